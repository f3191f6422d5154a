# the repair once more on the first round's routed result: slice-route-6 ended its single round at -28.1 ps, on
# paths through cells that the first round had left at their size (flow/eco.tcl, the Makefile's eco rule)
set eco_rounds 2
