set ::clock_tree_built 1
source flow/setup.tcl
load_design $build/6_cts.odb
source flow/report.tcl
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}
set_propagated_clock [all_clocks]

# clock nets lose the tree's non-default rule. At the top the global router, once its rounds were spent,
# took the rule off one clock net at a time and started its rounds again, and in the slice the incremental
# route of the timing repair stopped with an edge usage of 65535 (GRT-0228) while the rule was on
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setNonDefaultRule NULL
  }
}

# global route
if {![info exists clock_layers]} {
  set clock_layers M5-M6
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
if {![info exists routing_adjustment]} {
  set routing_adjustment 0.25
}
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
pin_access
# the router writes its map of congested cells only where overflow remains, so its usage table is kept too
utl::teeFileBegin $build/reports/7_congestion.txt
if {![info exists congestion_iterations]} {
  set congestion_iterations 50
}
set congestion_options {}
if {[info exists allow_congestion] && $allow_congestion} {
  lappend congestion_options -allow_congestion
}
global_route -congestion_iterations $congestion_iterations {*}$congestion_options \
  -congestion_report_file $build/reports/7_congestion.rpt -verbose
utl::teeFileEnd

# repair on global route wires
estimate_parasitics -global_routing
report_timing_summary $build/reports/7_grt_pre_repair
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}

# the repairs run on placement estimates, and the global route is made again from scratch after them. Kept
# up to date incrementally through the repairs, it stopped on an edge usage of 65535 (GRT-0228, GRT-0229)
# in both levels' runs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
# setup is repaired with the scan controls low, as functional mode times it. With them free, the repair
# worked on 1 GHz paths into every scan enable pin, which only the 100 MHz shift mode uses
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin 10 -repair_tns 100
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
# the reroute after repair took about 20 ps of hold from the paths it had just fixed
if {![info exists route_hold_margin]} {
  set route_hold_margin 25
}
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
source flow/hold_ports.tcl
set held [hold_skip_begin]
if {[info exists hold_buffer_percent]} {
  # a bounded repair stops with RSZ-0060 at its limit, and the misses left are reported below
  if {[catch {repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold repair stopped at $hold_buffer_percent% new buffers"
  }
} else {
  repair_timing -hold -hold_margin $route_hold_margin
}
hold_skip_end $held
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}
detailed_placement
global_route -congestion_iterations $congestion_iterations {*}$congestion_options \
  -congestion_report_file $build/reports/7_congestion_repair.rpt

estimate_parasitics -global_routing
report_timing_summary $build/reports/7_grt
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
write_guides $build/7_route.guide
write_db $build/7_1_grt.odb

# detailed route
if {![info exists route_iterations]} {
  set route_iterations 64
}
detailed_route -output_drc $build/reports/7_route_drc.rpt -output_maze $build/logs/7_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
write_db $build/7_2_droute.odb

# antennas
if {[check_antennas -report_file $build/reports/7_antennas.txt]} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route -output_drc $build/reports/7_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  if {[check_antennas -report_file $build/reports/7_antennas.txt]} {
    error "antenna violations remain, see $build/reports/7_antennas.txt"
  }
}

# fill
# filler cells alone, since decap cells carry M1 shapes that would break spacing to wires already routed.
# every flavour is offered, because a gap takes the flavour of its neighbours
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

set markers [detailed_route_num_drvs]
puts "router markers $markers"
report_cells $build/reports/7_route_cells.txt
report_floorplan $build/reports/7_route.txt
write_db $build/7_route.odb
if {$markers} {
  if {[info exists allow_congestion] && $allow_congestion} {
    puts "WARNING: $markers routing violations remain, see $build/reports/7_route_drc.rpt"
  } else {
    error "$markers routing violations remain, see $build/reports/7_route_drc.rpt"
  }
}
