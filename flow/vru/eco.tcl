# repair by difference (flow/eco_difference.tcl)
# the eco's sizing of 141 cells took setup from -101.1 to -2.9 ps on extracted parasitics, but the repair had
# taken the wires off the nets of every cell that it tried, and the incremental detailed route that followed
# ended with 4,086 violations where the route stage had left none (top-route-9). Threshold swaps alone, made
# again on a fresh copy of the routed database, kept every wire but left setup at -21.7 ps, hold at -24.6 ps and
# five slew misses at sign-off. The repairs now run with sizing and hold buffers, and only their differences are
# made on a fresh copy, whose untouched nets keep their wires
set eco_by_difference 1

# the detailed route of the repaired copy, starting from the untouched nets' wires, came down from 3,092 to 782
# violations in five rounds and then stayed at 782 for sixty (top-eco-9a: 99 hold buffers, 141 resized cells, 310
# nets routed again). Shorts and end-of-line spacing around the new buffers on the vertex queues' return data
# were the most of them. Every signal net is routed again, as in the route stage, which converged
set eco_reroute_all 1

# the constraints are read again once the extracted parasitics are in (flow/eco.tcl)
set eco_constraints_again 1

# routing every net again moved the slack after the repair: setup from -2.9 to -13.0 ps at SS (20 endpoints),
# hold from +5.0 to -3.1 ps at FF (7 endpoints), and six pins came out up to 3.1 ps over the slew limit
# (top-eco-9b, sign-off). The repairs aim that much further
set eco_setup_margin 20
set eco_hold_margin 15
set eco_slew_margin 10

# clock arrivals balanced across both levels before the repairs (flow/clock_balance.tcl), on the extracted
# parasitics, in the window that the tree stage aims at (flow/vru/cts.tcl) widened by 5 ps each way. The slice's
# registers arrive 227.9 to 291.6 ps after its clock pin at SS in its own views (slice-route-6), and flat timing
# allows 595 ps at the latest register and a spread of 100 ps across both levels
set clock_balance_high 530
set clock_balance_low 440
set clock_balance_block_offsets {vru_slice {227.9 291.6}}
set clock_balance_pad_cell BUFx4_ASAP7_75t_L
set clock_balance_pad_delay 25
set clock_balance_gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
# a moved buffer's new wire stays short: on top-route-9 a leaf buffer 0.0 ps over the window would have moved
# up two levels onto a net 69 um away that already drove 73 fF
set clock_balance_reach 30
