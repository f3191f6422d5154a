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

# the fresh copy
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $build/$eco_input.odb
set fresh_block [[$fresh getChip] getBlock]
set touched [dict create]
proc touch {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
  dict set ::touched [$net getName] 1
}
proc net_name {net} {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc signal_term {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}}]
}

# cells that are gone: the filler cells, which the repairs took out, and any cell that a repair removed
set removed 0
set fillers_removed 0
foreach inst [$fresh_block getInsts] {
  if {[$block findInst [$inst getName]] ne "NULL"} continue
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers_removed
  } else {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    incr removed
  }
  odb::dbInst_destroy $inst
}

# new nets
foreach net [$block getNets] {
  if {[$fresh_block findNet [$net getName]] eq "NULL"} {
    set copy [odb::dbNet_create $fresh_block [$net getName]]
    $copy setSigType [$net getSigType]
  }
}

# new and changed cells
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set target [$fresh_block findInst $name]
  if {$target eq "NULL"} {
    set master [$fresh findMaster [[$inst getMaster] getName]]
    set target [odb::dbInst_create $fresh_block $master $name]
    $target setOrient [$inst getOrient]
    $target setLocation {*}[$inst getLocation]
    $target setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![signal_term $iterm]} continue
      set copy [$fresh_block findNet [$net getName]]
      [$target findITerm [[$iterm getMTerm] getName]] connect $copy
      touch $copy
    }
    incr added
    continue
  }
  if {![dict exists $before $name]} {
    error "$name is in both copies but was not recorded before the repairs"
  }
  if {[dict get $before $name] eq [cell_state $inst]} continue
  incr changed
  set moved 0
  set master_name [[$inst getMaster] getName]
  if {[[$target getMaster] getName] ne $master_name} {
    set master [$fresh findMaster $master_name]
    set old [$target getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      set moved 1
    }
    if {![$target swapMaster $master]} {
      error "$name: swap to $master_name failed on the fresh copy"
    }
  }
  if {[$target getLocation] ne [$inst getLocation] || [$target getOrient] ne [$inst getOrient]} {
    $target setOrient [$inst getOrient]
    $target setLocation {*}[$inst getLocation]
    set moved 1
  }
  foreach iterm [$inst getITerms] {
    if {![signal_term $iterm]} continue
    set copy_term [$target findITerm [[$iterm getMTerm] getName]]
    set now [net_name [$iterm getNet]]
    set was [net_name [$copy_term getNet]]
    if {$now ne $was} {
      touch [$copy_term getNet]
      $copy_term disconnect
      if {$now ne ""} {
        $copy_term connect [$fresh_block findNet $now]
        touch [$fresh_block findNet $now]
      }
    } elseif {$moved} {
      touch [$copy_term getNet]
    }
  }
}

# ports whose net changed, as when a buffer is put at a port
foreach bterm [$block getBTerms] {
  set copy_term [$fresh_block findBTerm [$bterm getName]]
  set now [net_name [$bterm getNet]]
  if {$now ne [net_name [$copy_term getNet]]} {
    touch [$copy_term getNet]
    $copy_term disconnect
    $copy_term connect [$fresh_block findNet $now]
    touch [$fresh_block findNet $now]
  }
}

# nets that are gone
foreach net [$fresh_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$block findNet [$net getName]] eq "NULL"} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# the two copies must now hold the same netlist
proc terms_of {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
set compared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set copy [$fresh_block findNet [$net getName]]
  if {$copy eq "NULL" || [terms_of $copy] ne [terms_of $net]} {
    error "net [$net getName] differs between the repaired copy and the fresh one"
  }
  incr compared
}
foreach inst [$block getInsts] {
  set copy [$fresh_block findInst [$inst getName]]
  if {[[$copy getMaster] getName] ne [[$inst getMaster] getName] || [$copy getLocation] ne [$inst getLocation]} {
    error "cell [$inst getName] differs between the repaired copy and the fresh one"
  }
}
if {[llength [$block getInsts]] != [llength [$fresh_block getInsts]]} {
  error "the repaired copy has [llength [$block getInsts]] cells and the fresh one [llength [$fresh_block getInsts]]"
}

set unwired 0
foreach name [dict keys $touched] {
  set net [$fresh_block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "repair by difference: $added cells added, $changed changed, $removed removed ($fillers_removed filler cells\
  out), $compared nets compared, [dict size $touched] nets to route again ($unwired had wires)"
odb::write_db $fresh $build/7_eco_placed.odb

# the fresh copy's route, in a session of its own since the router works on the session's database
file delete -force $build/7_eco_routed.odb $build/7_eco_access.txt
for {set session 1} {$session <= 9} {incr session} {
  if {[catch {exec openroad -threads $::env(THREADS) -no_init -exit -log $build/logs/7_eco_route_$session.log \
        flow/eco_route.tcl >@ stdout 2>@ stderr} message]} {
    error "route of the repaired copy failed: $message"
  }
  if {[file exists $build/7_eco_routed.odb]} break
  if {![file exists $build/7_eco_access.txt]} {
    error "the route of the repaired copy wrote no database"
  }
  set channel [open $build/7_eco_access.txt]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  puts "route of the repaired copy again in a new session, pins without access point: [join $pins {, }]"
}
if {![file exists $build/7_eco_routed.odb]} {
  error "the route of the repaired copy wrote no database after $session sessions"
}
set eco_routed_file $build/7_eco_routed.odb
