# repair by difference (flow/eco_difference.tcl)
# the repair's trial moves took the wires off 481 nets of cells that it left as they were, 33 clock nets among
# them, and the incremental detailed route of those 743 nets stopped on a pin without access point (DRT-1231,
# u_staging.code[528]) and then stood at 1,192 violations from its 20th to its 44th round (slice-route-8). Made
# on a fresh copy of the routed database, the repair takes the wires off the nets of new, moved and resized
# cells only
set eco_by_difference 1

# leftover markers take their own nets and the nets of cells within 0.5 um (flow/eco_tail.tcl)
set route_iterations 40
set marker_rounds 2
set marker_reach 0.5
set marker_iterations 10

# the repair once more on the first round's routed result: slice-route-6 ended its single round at -28.1 ps, on
# paths through cells that the first round had left at their size (flow/eco.tcl, the Makefile's eco rule). The
# second round swaps thresholds alone, which keeps every wire
set eco_rounds 2
if {[info exists eco_input] && $eco_input eq "7_eco_1"} {
  set eco_threshold_only 1
}
