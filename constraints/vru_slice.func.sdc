# clock
create_clock -name clk -period 1000 [get_ports clk]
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

# functional mode
# the flow sets scan_controls_free, so that repair buffers the enable tree and sizes the shift paths
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_enable]
  # test mode is off in functional operation
  set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# a spine buffer drives every input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
# the tree's last buffer in the top drives clk; views leave it out, since write_timing_model would count it into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
# a spine buffer input and a short wire load every output
set_load 3 $outputs

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# link, sret_ready, vret_ready and controls leave spine registers up to 90 um away
set_input_delay {*}$outside -max 400 $inputs
# the nearest spine register is clock-to-output plus a buffer away
set_input_delay {*}$outside -min 20 $inputs
# sret and vret cross the spine into its connectivity and drain registers
set_output_delay {*}$outside -max 400 $outputs
# spine registers hold for less than the wire back to them
set_output_delay {*}$outside -min 0 $outputs
