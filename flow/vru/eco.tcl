# repair by difference (flow/eco_difference.tcl)
# the eco's sizing of 141 cells took setup from -101.1 to -2.9 ps on extracted parasitics, but the repair had
# taken the wires off the nets of every cell that it tried, and the incremental detailed route that followed
# ended with 4,086 violations where the route stage had left none (top-route-9). Threshold swaps alone, made
# again on a fresh copy of the routed database, kept every wire but left setup at -21.7 ps, hold at -24.6 ps and
# five slew misses at sign-off. The repairs now run with sizing and hold buffers, and only their differences are
# made on a fresh copy, whose untouched nets keep their wires
set eco_by_difference 1

# the detailed route of the repaired copy, starting from the untouched nets' wires, stalls. It came down from
# 3,092 to 782 violations in five rounds and then stayed at 782 for sixty (top-eco-9a), and from 16,052 to 7,294
# in ten rounds (top-eco-13b), most of them shorts and end-of-line keep-outs around the new and resized cells.
# Every signal net routed again, as in the route stage, converged (top-eco-11b: 433 violations after eight
# rounds), and the route stage's 21 rounds take 63 minutes at 14 threads on the present machine
# (top-route-13), so the eco routes every signal net again. The markers left go to the marker rounds below
set eco_reroute_all 1

# the constraints are read again once the extracted parasitics are in (flow/eco.tcl)
set eco_constraints_again 1

# routing every net again moved the slack after the repair: setup from -2.9 to -13.0 ps at SS (20 endpoints),
# hold from +5.0 to -3.1 ps at FF (7 endpoints), and six pins came out up to 3.1 ps over the slew limit
# (top-eco-9b, sign-off). The repairs aim that much further. A hold margin of 15 ps took 1,292 endpoints into
# the repair on top-route-11, and 775 of its 856 hold buffers went into the return buffer's pin channels, most of
# them on the scan paths between beat registers. The detailed route was still at 2,057 violations there after
# eleven rounds (top-eco-11a). 10 ps covers the 8.1 ps seen in top-eco-9b
set eco_setup_margin 20
set eco_hold_margin 10
set eco_slew_margin 10

# clock balance on the extracted parasitics
# the tree stage balances to its window on placement estimates (flow/vru/cts.tcl), and its register file clock
# buffers all join the register tree at one level-2 net, whose 16 extra loads take it to 51.5 fF and a slew of
# 65.9 ps at SS. The two level-3 buffers behind it then take 85.7 ps in place of about 36, so the quarter of the
# spine's free registers below them arrives at 540 to 580 ps, while the drain's output gate and the link readers'
# gates clock their registers at about 440 ps and the slices' registers start at about 434 ps. Paths from those
# free registers into such a branch lost 120 to 145 ps of the cycle (setup -89.0 ps before the repair,
# top-route-13). A tree buffer whose output slews over 50 ps now takes the strongest buffer
# (the drivers step), and the early step of the balance then puts buffers ahead of each branch, gate or
# slice clock pin whose earliest register arrives before clock_balance_low, as many as keep its latest at or
# before clock_balance_high. The late side is left alone: moving leaf buffers of late branches up their chains
# on top-route-11 put 25 leaf buffers of the return buffer's registers 40 to 88 ps earlier and 26 more shift
# paths under 0 ps of hold (worst -47.9 ps). The
# window is the 100 ps spread that flat timing allows, ending about where the faster register tree will end
set clock_balance_steps {drivers early}
set clock_balance_slew 50
set clock_balance_driver_cell BUFx24_ASAP7_75t_L
set clock_balance_low 445
set clock_balance_high 545
set clock_balance_pad_cell BUFx4_ASAP7_75t_L
set clock_balance_pad_delay 25
set clock_balance_reach 30
set clock_balance_gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# the slices' registers arrive this long after their clock pins at SS, by the slice's view
set clock_balance_block_offsets [list vru_slice [block_clock_offsets SS]]

# the eco's full reroute stood at 20 violations after 20 rounds (48, 28, 25 and 20 over the last four,
# top-eco-13c), and top-route-11 took 45 rounds to reach none, so the router gets up to 64. A marker round
# that took the wires off every net within 2 um of those 20 markers routed 1,519 nets again and was still at 536
# violations after nine rounds, so the markers left after 64 rounds take only their own nets and the nets of
# cells within 0.5 um (flow/eco_tail.tcl)
set route_iterations 64
set marker_rounds 2
set marker_reach 0.5
set marker_iterations 10

# a second round on the first round's routed result swaps thresholds alone, which keeps every wire, so that a
# setup miss that the full reroute leaves costs no second detailed route. top-eco-11b's repair stopped at -8.9 ps
# on its estimate against a 20 ps margin, and a full reroute has moved setup by about 10 ps (top-eco-9b)
set eco_rounds 2
# eco_input is set by flow/eco.tcl, not by the route session of flow/eco_route.tcl
if {[info exists eco_input] && $eco_input eq "7_eco_1"} {
  set eco_threshold_only 1
}
