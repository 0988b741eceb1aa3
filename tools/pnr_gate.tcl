source $::env(PNR_LOAD)
check_run -last {placement power_grid clocked timed}
