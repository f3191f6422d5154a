# touch-up of the eco's routed database (Makefile, flow/eco.tcl)
# after the eco of top-eco-9e, routed again in full, sign-off read setup -2.7 ps on one endpoint and 12 pins
# up to 3.8% over the slew limit at SS, where the eco's own estimate had left 20 ps of setup and no slew miss.
# The touch-up repairs them on the routed database's extracted parasitics by sizing, and slew by buffers,
# and routes only the nets that changed, so that the rest of the route and its timing stand
set eco_by_difference 1
set eco_reroute_all 0
set eco_constraints_again 1
set eco_setup_sizing_only 1

# the margins cover what a route of only the changed nets moves
set eco_setup_margin 5
set eco_hold_margin 5
set eco_slew_margin 10
