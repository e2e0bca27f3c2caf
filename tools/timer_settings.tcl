# inputs of a gate that carry one signal are timed one by one, as the sign-off's timer
# does; the default times them as switching together, up to 14 ps slower on a tile path
set_joint_inputs 0
