# clock pin slew at clock_slew_corner, on the extracted parasitics of the eco's last round
# the repairs work at SS and FF, and the tree stage and the clock balance judge a driver by the slew at its own
# output, not at the far pins of its net, so nothing ahead of this round holds the limit on clock pins. The
# driver of each clock net with a pin over clock_slew_limit - clock_slew_margin takes its lower threshold twin,
# which keeps its footprint and every wire, or else the weakest stronger cell of clock_slew_cells that brings
# the net under, or failing that the one that gains most. Sized cells are legalised with every other cell
# locked, and only their nets are routed again. Sourced by flow/eco.tcl with before and cell_state in scope

proc pin_slew {pin} {
  tee -variable text -quiet [list report_slews -scenes $::clock_slew_corner -digits 3 $pin]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "clock slew: no slew read at [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

# every register's clock pin, with its slew and the cell that drives its net
# the limit is on the registers' pins, and the tree's own inputs are left to the tree stage
proc clock_pin_slews {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
  set slews {}
  foreach net [sta::find_all_clk_nets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach name $loads {
      if {![dict exists $sinks $name]} continue
      lappend slews [list $name [pin_slew [get_pins $name]] $driver]
    }
  }
  if {![llength $slews]} {
    error "clock slew: no clock pins found"
  }
  return $slews
}

proc report_clock_slews {slews title} {
  set sorted [lsort -real -decreasing -index 1 $slews]
  set over 0
  foreach entry $sorted {
    if {[lindex $entry 1] > $::clock_slew_limit} {
      incr over
    }
  }
  puts [format "%s: %d clock pins, %d over %.1f ps" $title [llength $slews] $over $::clock_slew_limit]
  foreach entry [lrange $sorted 0 9] {
    lassign $entry pin slew driver
    puts [format "  %6.1f ps  %s, driven by %s" $slew $pin $driver]
  }
}

# the worst pin of each driver's net over the threshold
proc slow_drivers {slews threshold} {
  set drivers {}
  foreach entry $slews {
    lassign $entry pin slew driver
    if {$slew <= $threshold} continue
    if {$driver eq ""} {
      error [format "clock slew: %s at %.1f ps is driven by a port" $pin $slew]
    }
    if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $slew} {
      dict set drivers $driver $slew
    }
  }
  return $drivers
}

proc net_worst_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
    }
  }
  return $worst
}

set threshold [expr {$clock_slew_limit - $clock_slew_margin}]
set fast_vt [lindex $cell_vts 0]
set slews [clock_pin_slews]
report_clock_slews $slews "slew at $clock_slew_corner before the round"
set timing_before [list [worst_slack -max] [worst_slack -min]]

set swaps {}
set sized 0
set unrepaired {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers [slow_drivers $slews $threshold]
  if {![dict size $drivers]} break
  dict for {name slew} $drivers {
    if {[dict exists $unrepaired $name]} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set twin [regsub {_[A-Z]+$} $master _$fast_vt]
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin ne $master && $twin_master ne "NULL"} {
      set old [$inst getMaster]
      if {[$old getWidth] != [$twin_master getWidth] || [$old getHeight] != [$twin_master getHeight]} {
        error "clock slew: $twin has another footprint than $master"
      }
      $inst swapMaster $twin_master
      lappend swaps $name $twin
      puts [format "clock slew: %s from %s to %s, worst pin %.1f ps, now %.1f ps" $name $master $twin $slew \
        [net_worst_slew $inst]]
      continue
    }
    # the stronger cells of the driver's own kind, weakest first. Where none brings the net under, the one
    # with the least slew is kept if it gains anything
    set index [lsearch -exact $clock_slew_cells $master]
    set chosen $master
    set least [net_worst_slew $inst]
    foreach candidate [lrange $clock_slew_cells [expr {$index + 1}] end] {
      if {$index < 0 || [string range $candidate 0 2] ne [string range $master 0 2]} continue
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set worst [net_worst_slew $inst]
      if {$worst < $least} {
        set chosen $candidate
        set least $worst
      }
      if {$worst <= $threshold} break
    }
    $inst swapMaster [[ord::get_db] findMaster $chosen]
    if {$least > $threshold} {
      dict set unrepaired $name $least
    }
    if {$chosen eq $master} continue
    incr sized
    puts [format "clock slew: %s from %s to %s, worst pin %.1f ps, now %.1f ps on the old wires" $name $master \
      $chosen $slew [net_worst_slew $inst]]
  }
  set slews [clock_pin_slews]
}
dict for {name slew} $unrepaired {
  puts [format "clock slew: %s (%s) drives a pin at %.1f ps, and no stronger cell brings it under" $name \
    [[[$block findInst $name] getMaster] getName] $slew]
}
report_clock_slews $slews "slew at $clock_slew_corner after the round"
puts [format "worst slack before the round: setup %.1f ps, hold %.1f ps; after: setup %.1f ps, hold %.1f ps\
  (sized nets on their old wires)" {*}$timing_before [worst_slack -max] [worst_slack -min]]

if {$sized} {
  # legalisation moves only the sized cells, and the differences go to a fresh copy, which is routed again
  remove_fillers
  global_route -start_incremental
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
  source flow/eco_apply.tcl
} else {
  # threshold swaps alone, on a fresh copy, since the extraction has taken the router's patches off this
  # session's database
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $build/$eco_input.odb
  set routed_block [[$routed getChip] getBlock]
  foreach {name master_name} $swaps {
    set inst [$routed_block findInst $name]
    set master [$routed findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
      error "clock slew: swap of $name to $master_name failed on the routed database"
    }
  }
  puts "clock slew: [expr {[llength $swaps] / 2}] threshold swaps on the routed database, every wire kept"
}
