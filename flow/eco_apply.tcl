# the differences between this session's repaired database and the database as it was read, made on a fresh copy
# of the latter, which is then routed in a session of its own (flow/eco_route.tcl). Sourced with before, cell_state,
# block and eco_input in scope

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
