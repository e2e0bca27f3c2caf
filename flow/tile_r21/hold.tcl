# hold repair in the sign-off's modes and the chains stitched by leaf, as release 1.2's
source [file join [file dirname [info script]] .. tile_r12 hold.tcl]
