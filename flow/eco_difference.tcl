# repair by difference
# the repairs run on this session's copy of the routed database, whose wires they take off the nets of every
# cell that they try (1,242 nets after 125 threshold swaps in top-route-9). Their result is then compared cell by
# cell with the database as it was read, and the differences are made on a fresh copy of the routed database:
# new cells and nets, new masters, moves and pin connections. Only the nets of a new, moved or resized cell, and
# the nets whose pins changed, lose their wires there, and the copy is routed in a session of its own
# (flow/eco_route.tcl). Sourced by flow/eco.tcl with before, cell_state and the slacks in scope

# margins (ps, and percent for slew and capacitance), which a level may widen where its route moves after the repair
foreach {name value} {eco_setup_margin 5 eco_hold_margin 5 eco_slew_margin 5} {
  if {![info exists $name]} {
    set $name $value
  }
}

remove_fillers
global_route -start_incremental
if {[info exists clock_balance_high]} {
  source flow/clock_balance.tcl
  balance_clock clk
}
if {$slew_misses > 0} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
}
# setup by sizing and threshold swaps, with the scan controls low, as functional mode times it (flow/route.tcl)
# buffering and cloning gained nothing here (top-eco-9d stopped at -0.7 ps as sizing alone had), and in
# top-eco-9e three clones on the core reset's fanout net put five of its pins over the slew limit
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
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
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}

# legalisation moves only new and changed cells: the others are locked while it runs
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts [format "after the repairs on this copy: setup %.1f ps, hold %.1f ps, slew misses %d (changed nets estimated)" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count]]

source flow/eco_apply.tcl
