# clock
# the tester shifts at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# the top's share of the tree ahead of the clock pin. Views and the routed check leave it out, since the
# top's own tree gives the arrival at the pin and the slice's share is counted from the pin
if {![info exists ::timing_view]} {
  set_clock_latency -source 220 [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register files have a typical view alone, so they get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]

# shift mode
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_enable]
# test mode is held on throughout scan
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 3 $outputs

# port budgets from the mean clock arrival
# the chains run over the same spine wires as in functional operation, so the budgets stay in ps
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0 $outputs
