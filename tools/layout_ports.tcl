# laypnr: every port keeps its own buffer through all repairs, as sign-off
# asks, instead of losing it to setup repair where the port's outside is given
set_opt_config -keep_port_buffers 1
