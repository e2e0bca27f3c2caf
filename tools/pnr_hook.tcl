# every port keeps a buffer of its own, which the block's timing views and the top's
# checks of port drivers expect
set_opt_config -keep_port_buffers 1
