set ::clock_tree_built 1
source flow/setup.tcl
# a second round repairs the first round's result (ECO_INPUT=7_eco_1, see the Makefile)
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "7_route"}]
load_design $build/$eco_input.odb
source flow/report.tcl
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

if {[info exists eco_repair] && !$eco_repair} {
  puts "no repair at this level, the routed database goes on unchanged"
  write_db $build/7_eco.odb
  exit
}

# global routes of every net, which the incremental route after the repair starts from
if {![info exists clock_layers]} {
  set clock_layers M5-M6
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
if {![info exists routing_adjustment]} {
  set routing_adjustment 0.25
}
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
pin_access
global_route -allow_congestion

# extracted parasitics, as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/7_eco_$corner.spef
  read_spef -corner $corner $build/7_eco_$corner.spef
}
# the constraints again: port delays count from the register nearest the mean clock arrival, which the timer
# picked on the netlist without wires when the database was loaded. In top-eco-9a that left the eco reading
# l2_rdata[455] at -2.9 ps or better where sign-off read -21.8 ps. A level turns this on with
# eco_constraints_again; the slice's signed-off eco (slice-route-5) ran without it
if {[info exists eco_constraints_again] && $eco_constraints_again} {
  foreach file $sdc_files {
    read_sdc $file
  }
}
report_timing_summary $build/reports/7_eco_pre_repair

# the repair also sees the shift paths, so the scan controls are free
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
puts [format "extracted worst slack: setup %.1f ps, hold %.1f ps, slew misses %d" $setup_slack $hold_slack $slew_misses]

if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0} {
  # a cell's state includes its pins' nets, which a pin swap changes and nothing else
  proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
}

if {($setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0) && [info exists eco_threshold_only] && $eco_threshold_only} {
  # threshold swaps alone
  # the kit's threshold flavours of a cell differ only in their implant layers, so the routed wires stand as
  # they are, and nothing is placed or routed again
  foreach port $test_ports {
    set_case_analysis 0 [get_ports $port]
  }
  # the last pass of the repair sizes cells up, which changes their footprint
  repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -skip_last_gasp
  foreach port $test_ports {
    unset_case_analysis [get_ports $port]
  }
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "the threshold swaps added $name"
    }
    lassign [dict get $before $name] master location orient nets
    lassign [cell_state $inst] now_master now_location now_orient now_nets
    if {$now_location ne $location || $now_orient ne $orient || $now_nets ne $nets} {
      error "the threshold swaps moved or rewired $name"
    }
    if {$now_master eq $master} continue
    set old_master [[ord::get_db] findMaster $master]
    set new_master [$inst getMaster]
    if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
      error "the threshold swap of $name from $master to $now_master changes its footprint"
    }
    lappend swaps $name $now_master
  }

  # the repair's trial moves take the wires off the nets of the cells that they try, kept or not, and 1,242
  # nets lost theirs in top-route-9. The swaps are made again on a fresh copy of the routed database
  proc unwired_nets {block} {
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} {
        incr count
      }
    }
    return $count
  }
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $build/$eco_input.odb
  set routed_block [[$routed getChip] getBlock]
  set unwired [unwired_nets $routed_block]
  foreach {name master_name} $swaps {
    set inst [$routed_block findInst $name]
    set master [$routed findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
      error "threshold swap of $name to $master_name failed on the routed database"
    }
  }
  if {[unwired_nets $routed_block] != $unwired} {
    error "the threshold swaps took wires off [expr {[unwired_nets $routed_block] - $unwired}] nets of the routed database"
  }
  puts "threshold swaps: [expr {[llength $swaps] / 2}] cells, made on the routed database with every wire kept"
} elseif {($setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0) && [info exists eco_by_difference] && $eco_by_difference} {
  source flow/eco_difference.tcl
} elseif {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0} {

  # the incremental route starts ahead of every repair, so that the nets that the repairs create get global
  # routes. Started after them, it left a net of a slew buffer without one, and open (slice-route-3)
  foreach {name value} {eco_setup_margin 5 eco_hold_margin 5 eco_slew_margin 5} {
    if {![info exists $name]} {
      set $name $value
    }
  }
  remove_fillers
  global_route -start_incremental
  if {$slew_misses > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  }

  # setup is repaired by sizing and threshold swaps alone. moves that add or remove buffers build their
  # wire trees from global routes, which fail on nets with detailed wires (RSZ-0074)
  # setup with the scan controls low, as functional mode times it (flow/route.tcl)
  foreach port $test_ports {
    set_case_analysis 0 [get_ports $port]
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
  foreach port $test_ports {
    unset_case_analysis [get_ports $port]
  }
  if {[info exists eco_hold_repair] && !$eco_hold_repair} {
    puts "no hold repair in the eco at this level"
  } else {
    source flow/hold_ports.tcl
    set held [hold_skip_begin]
    if {[info exists hold_buffer_percent]} {
      if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
        if {![string match *RSZ-0060* $message]} {
          error $message
        }
        puts "hold repair stopped at $hold_buffer_percent% new buffers"
      }
    } else {
      repair_timing -hold -hold_margin $eco_hold_margin
    }
    hold_skip_end $held
  }
  detailed_placement

  # every net on a new, resized, moved or reconnected cell is routed again
  set touched {}
  foreach inst [$block getInsts] {
    set now [cell_state $inst]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets routed again: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $build/reports/7_eco_congestion.rpt

  source flow/eco_tail.tcl
}

if {[info exists eco_routed_file]} {
  # the repaired copy, routed and reported in its own session
  file rename -force $eco_routed_file $build/7_eco.odb
} elseif {[info exists routed]} {
  report_cells $build/reports/7_eco_cells.txt
  odb::write_db $routed $build/7_eco.odb
} else {
  report_cells $build/reports/7_eco_cells.txt
  write_db $build/7_eco.odb
}
