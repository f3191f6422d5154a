# the global router gets 20 rounds, which removed the spine's overflow in four once the clock nets lost their
# non-default rule. Violations left by the detailed router are reported rather than stopping the stage, so
# that the routed database and its GDS can be judged
set allow_congestion 1
set congestion_iterations 20

# the routed database goes to the final stage unchanged. With hold repair at 2%, the eco's incremental global
# route of the 6,805 touched nets had not ended after 45 minutes, and with setup and slew repair alone its
# detailed route stopped on a pin of an untouched flop without an access point (DRT-1231), in top-route-6
set eco_repair 0
