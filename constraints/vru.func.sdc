# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan controls low. The flow sets scan_controls_free to leave them free,
# so that the enable net is buffered and the shift paths are repaired as well.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_enable]
  # test mode is off in functional operation
  set_case_analysis 0 [get_ports scan_mode]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have only a typical view, so their arcs take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# neighbours
# every input is driven through a BUFx4 as from a neighbour's port register, and every output
# sees such a register's input (0.6 fF) behind about 20 um of wire (3.4 fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# views leave the clock drivers out, since write_timing_model would count them into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
}
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the unit's registers, at every corner. The
# integration notes give that arrival as a requirement on the neighbours' port registers.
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

# l2 read port
port_budget $clk_edge 550 l2_*

# draw command
port_budget $clk_edge 400 draw_*

# vertex launch and connectivity, ready inputs included
port_budget $clk_edge 450 vtx_*
port_budget $clk_edge 450 conn_*

# scan ports stand with the southern outputs and take their budget here, so they need no exception
port_budget $clk_edge 450 scan_in*
port_budget $clk_edge 450 scan_out*

# register port
port_budget $cfg_clk_edge 2000 reg_*

# clk and cfg_clk are asynchronous. The request's fields leave cfg_clk registers that change only at
# the edge that raises the request, and the read data stays in clk registers while the acknowledge
# is high. The request and the acknowledge each pass two synchroniser stages before the far side
# takes the fields or the data, so a bound of one clk period keeps them settled by then. Hold has no
# meaning across the crossing.
set_max_delay 1000 -from [get_clocks clk] -to [get_clocks cfg_clk] -ignore_clock_latency
set_max_delay 1000 -from [get_clocks cfg_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# rst_n and cfg_rst_n are asserted asynchronously at the pins and sampled by each domain's reset
# synchroniser. They count from their own clock's edge with no external delay, the bound of one clk
# period keeps the pin wire short, and hold is not checked. rst_n also masks l2_arvalid through one
# gate, since AXI4 wants ARVALID low throughout reset. The same bound covers that path and leaves it
# 450 ps after the port's output budget. Hold does not apply to it either, because the register behind
# the gate is 0 whenever rst_n rises and only the asynchronous fall passes. The top testbench checks
# l2_arvalid at every rise of rst_n.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 1000 -from [get_ports {rst_n cfg_rst_n}] -ignore_clock_latency
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
