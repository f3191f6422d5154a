# the L2 data inputs (flow/hold_ports.tcl)
set ::hold_skip_ports {l2_rdata[*]}

# the beat registers are clocked after the mean arrival, 41 to 53 ps at FF in top-eco-17a, where the port
# buffer alone gave 43.5 ps and 324 inputs missed hold by up to 20 ps. They cannot move earlier, since the
# register files' write data then keep under 20 ps of hold above the files' 50 (top-route-11c, top-eco-17a).
# The inputs have over 170 ps of setup slack at SS, so a second hold cell behind each port buffer gives
# about 30 ps more at FF
set ::hold_port_cell HB4xp67_ASAP7_75t_R
set ::hold_port_second_cell HB3xp67_ASAP7_75t_R
