# times in ps, capacitance in fF

# clocks
# the tester drives both clock pins in phase during shift, so clk and cfg_clk are timed as one
# synchronous pair here and chains may cross between them through their lockup latches
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift holds both scan controls high
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have only a typical view, so their arcs take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# neighbours, as in the functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# views leave the clock drivers out, since write_timing_model would count them into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
}
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_clk_edge [at_mean_arrival cfg_clk]

proc port_budget {edge budget pattern} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {![llength $inputs] && ![llength $outputs]} {
    error "no port matches $pattern"
  }
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $budget $inputs
    set_input_delay {*}$edge -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0 $outputs
  }
}

# scan chains
port_budget $clk_edge 2500 scan_in*
port_budget $clk_edge 2500 scan_out*

# functional ports keep their functional budgets, so that every endpoint stays constrained
port_budget $clk_edge 550 l2_*
port_budget $clk_edge 400 draw_*
port_budget $clk_edge 450 vtx_*
port_budget $clk_edge 450 conn_*
port_budget $cfg_clk_edge 2000 reg_*

# in test mode the reset pins drive the registers' resets directly, still asynchronously to the
# shift clocks, so they are bounded by one shift period and hold is not checked. The bound also
# covers the gate by which rst_n masks l2_arvalid.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 10000 -from [get_ports {rst_n cfg_rst_n}] -ignore_clock_latency
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# the register port's crossings into clk (the request synchroniser and the request's registered fields)
# are timed here because the two clocks are one pair in shift. Every clk register takes its scan
# input while the chains shift, so nothing that cfg_clk launches into a D input is captured. Those paths
# keep a bound of one shift period, and hold is not checked on them, as in the functional mode
set crossing_data_pins {}
foreach pin [all_registers -clock clk -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend crossing_data_pins $pin
  }
}
set_max_delay 10000 -from [get_clocks cfg_clk] -to $crossing_data_pins -ignore_clock_latency
set_false_path -hold -from [get_clocks cfg_clk] -to $crossing_data_pins
