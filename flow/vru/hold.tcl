# the L2 data inputs (flow/hold_ports.tcl)
set ::hold_skip_ports {l2_rdata[*]}

# the beat registers are clocked up to about 25 ps after the mean at FF, and their register files up to 60 ps
# after them, so the beat registers cannot move earlier without hold buffers on the files' write data
# (top-route-11c). The port buffer gives the delay instead
set ::hold_port_cell HB4xp67_ASAP7_75t_R
