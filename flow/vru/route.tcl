# the global router gets 20 rounds, which removed the spine's overflow in four once the clock nets lost their
# non-default rule. Violations left by the detailed router are reported rather than stopping the stage, so
# that the routed database and its GDS can be judged
set allow_congestion 1
set congestion_iterations 20

# the detailed router stops after 20 rounds, and the eco, which routes every net again, clears the markers
# that it leaves (flow/vru/eco.tcl): top-route-11 was at 20 violations after 20 rounds and took 25 more to
# reach none, the most of them spent on five markers among the beat registers
set route_iterations 20
