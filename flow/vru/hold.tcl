# the L2 data inputs, whose beat registers are clocked ahead of the mean arrival (flow/vru/cts.tcl)
set hold_skip_ports {l2_rdata[*]}
