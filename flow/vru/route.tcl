# the spine's global route did not remove its overflow in 100 rounds at a capacity derate of 0.25, nor in
# 12 rounds at 0.10. the top is routed through its overflow, with fewer rounds in both routers, so that a
# routed database and its GDS exist to judge, and the congestion map is kept in the reports
set allow_congestion 1
set congestion_iterations 20
set route_iterations 20

# the hold misses come from the spine's clock tree, which a repair on the routed top would not mend
set eco_repair 0

# clock nets lose the tree's non-default rule, since the router, once its rounds are spent, takes the rule
# off one clock net at a time and starts its rounds again
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setNonDefaultRule NULL
  }
}
