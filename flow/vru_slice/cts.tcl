# the clock port's root buffer stands at the pin (flow/cts.tcl)
set clock_root_at_port 1
