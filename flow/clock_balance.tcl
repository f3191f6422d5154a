# clock arrivals across both levels, balanced on the routed tree
# the tree builder balances on its own wire estimates. After routing, two gated branches of the vertex queues
# reached 628.4 and 605.1 ps at SS against 595 allowed, and the SW slice's registers arrived from 468.7 ps, which
# left a spread of 159.8 ps across both levels (flat timing of top-eco-9c). With the extracted parasitics of the
# routed database, at SS and with late arrivals as flat timing reads them, this step:
#   - gives a clock gate whose branch arrives after clock_balance_high the weakest of clock_balance_gate_cells
#     that brings it under. Both late branches had the synthesised ICGx1 in RVT, which took 76 ps to drive its
#     branch's first buffer, and a faster gate also gains setup time at its enable, where moving the gate's own
#     clock earlier would cost the enable as much;
#   - moves the input of a buffer whose branch is still late, and holds no clock gate, to a higher net of its
#     chain of buffers within clock_balance_reach, where the whole branch lands between clock_balance_low and
#     clock_balance_high;
#   - puts buffers ahead of a branch or sink that arrives before clock_balance_low, as many as fit under
#     clock_balance_high.
# A hardened block's registers are read as its clock pin's arrival plus clock_balance_block_offsets, the least
# and most insertion inside it from its routed database. Arrivals on a changed net are read without its wire,
# which the window's distance from the limits allows for. Sourced by flow/eco_difference.tcl

set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDbUnitsPerMicron]

proc clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc clock_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
}

proc is_clock_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match ICG* $name]}]
}

proc pin_arrival {iterm} {
  set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  if {$arrival eq ""} {
    error "clock balance: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

# loads of a clock net: {kind iterm net} with kind cell (a buffer or gate, whose output net is given), block,
# or sink (register or register file)
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[dict exists $::clock_balance_block_offsets [[$inst getMaster] getName]]} {
        lappend loads [list block $iterm ""]
      } else {
        lappend loads [list sink $iterm ""]
      }
    } elseif {[is_clock_cell $inst] && [[$iterm getMTerm] getName] eq [clock_input $inst]} {
      set output [[$inst findITerm [clock_output $inst]] getNet]
      if {$output eq "NULL"} continue
      lappend loads [list cell $iterm $output]
    } else {
      lappend loads [list sink $iterm ""]
    }
  }
  return $loads
}

# earliest and latest arrival that a load stands for
proc load_range {load} {
  lassign $load kind iterm net
  if {$kind eq "cell"} {
    return [branch_range $net]
  }
  set arrival [pin_arrival $iterm]
  if {$kind eq "block"} {
    lassign [dict get $::clock_balance_block_offsets [[[$iterm getInst] getMaster] getName]] least most
    return [list [expr {$arrival + $least}] [expr {$arrival + $most}]]
  }
  return [list $arrival $arrival]
}

proc branch_range {net} {
  set least 1e9
  set most -1e9
  foreach load [clock_loads $net] {
    lassign [load_range $load] low high
    set least [expr {min($least, $low)}]
    set most [expr {max($most, $high)}]
  }
  return [list $least $most]
}

proc distance_um {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::balance_dbu}]
}

# late gated branches: stronger gates
proc balance_gates {net} {
  global clock_balance_high clock_balance_low clock_balance_gate_cells
  foreach load [clock_loads $net] {
    lassign $load kind iterm child
    if {$kind ne "cell"} continue
    balance_gates $child
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [branch_range $child] least most
    if {$most <= $clock_balance_high} continue
    set original [[$inst getMaster] getName]
    set chosen $original
    foreach name $clock_balance_gate_cells {
      $inst swapMaster [[ord::get_db] findMaster $name]
      lassign [branch_range $child] low high
      if {$low < $clock_balance_low} break
      set chosen $name
      if {$high <= $clock_balance_high} break
    }
    $inst swapMaster [[ord::get_db] findMaster $chosen]
    if {$chosen eq $original} continue
    lassign [branch_range $child] low high
    incr ::clock_balance_gates
    puts [format "clock balance: %s from %s to %s, branch from %.1f to %.1f ps to %.1f to %.1f ps" [$inst getName] \
      $original $chosen $least $most $low $high]
  }
}

proc holds_gate {net} {
  foreach load [clock_loads $net] {
    lassign $load kind iterm child
    if {$kind ne "cell"} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] || [holds_gate $child]} {
      return 1
    }
  }
  return 0
}

# late branches without a gate: a buffer's input moves up its buffer chain
proc balance_late {net} {
  global clock_balance_high clock_balance_low clock_balance_reach
  foreach load [clock_loads $net] {
    lassign $load kind iterm child
    if {$kind ne "cell"} continue
    lassign [branch_range $child] least most
    if {$most <= $clock_balance_high} continue
    set need [expr {$most - $clock_balance_high}]
    set arrival [pin_arrival $iterm]
    set target ""
    if {$least - $need >= $clock_balance_low && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
        ![holds_gate $child]} {
      set upper $net
      while {1} {
        set driver [$upper getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} break
        set upper [[$driver_inst findITerm A] getNet]
        if {$upper eq "NULL"} break
        set gain [expr {$arrival - [pin_arrival [$driver_inst findITerm A]]}]
        if {$least - $gain < $clock_balance_low} break
        if {[distance_um [$upper getFirstOutput] $iterm] > $clock_balance_reach} break
        if {$gain >= $need} {
          set target $upper
          break
        }
      }
    }
    if {$target eq ""} {
      balance_late $child
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    $iterm connect $target
    # the timer stops on the moved pin's nets until their parasitics are estimated again (EST-0104)
    estimate_parasitics -placement
    incr ::clock_balance_moved
    puts [format "clock balance: %s moved from %s to %s (%.1f um from its driver), branch %.1f to %.1f ps, %.1f ps early\
      before its wire" [$inst getName] [$net getName] [$target getName] [distance_um [$target getFirstOutput] $iterm] \
      $least $most $gain]
  }
}

# slow tree nets: a stronger driver
# a tree buffer whose output slews over clock_balance_slew at SS takes clock_balance_driver_cell, since the
# buffers that it drives lose far more than the driver's own delay
proc balance_drivers {net} {
  global clock_balance_slew clock_balance_driver_cell
  foreach load [clock_loads $net] {
    lassign $load kind iterm child
    if {$kind ne "cell"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && $master ne $clock_balance_driver_cell} {
      set pin [get_pins [$inst getName]/Y]
      set slew [get_property $pin slew_max_rise]
      if {$slew eq ""} {
        error "clock balance: no slew at [$inst getName]/Y"
      }
      if {$slew > $clock_balance_slew} {
        $inst swapMaster [[ord::get_db] findMaster $clock_balance_driver_cell]
        incr ::clock_balance_drivers
        puts [format "clock balance: %s from %s to %s, output slew %.1f ps, now %.1f ps" [$inst getName] $master \
          $clock_balance_driver_cell $slew [get_property $pin slew_max_rise]]
      }
    }
    balance_drivers $child
  }
}

# early branches and sinks: buffers ahead of them
proc balance_early {net} {
  global clock_balance_high clock_balance_low clock_balance_pad_cell clock_balance_pad_delay
  foreach load [clock_loads $net] {
    lassign $load kind iterm child
    lassign [load_range $load] least most
    if {$least >= $clock_balance_low} continue
    if {$most + $clock_balance_pad_delay > $clock_balance_high} {
      if {$kind eq "cell"} {
        balance_early $child
      }
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set first $least
    set count 0
    while {$least < $clock_balance_low && $most + $clock_balance_pad_delay <= $clock_balance_high} {
      lassign [$iterm getAvgXY] found x y
      set pad clock_pad_[incr ::clock_balance_pads]
      insert_buffer -buffer_cell $clock_balance_pad_cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $::balance_dbu}] [expr {double($y) / $::balance_dbu}]] \
        -buffer_name $pad -net_name ${pad}_net
      set made [[[$iterm getNet] getFirstOutput] getInst]
      if {![string match $pad* [$made getName]] || [[$made getMaster] getName] ne $clock_balance_pad_cell} {
        error "clock balance: no buffer $pad ahead of $name, [$made getName] drives it"
      }
      [$iterm getNet] setSigType CLOCK
      incr count
      lassign [load_range $load] least most
    }
    puts [format "clock balance: %d buffers ahead of %s, from %.1f to %.1f ps at its earliest" $count $name $first $least]
  }
}

# a level may name the steps that it wants in clock_balance_steps (drivers, gates, late, early), in order; the
# last three by default
proc balance_clock {root} {
  set ::clock_balance_gates 0
  set ::clock_balance_moved 0
  set ::clock_balance_pads 0
  set ::clock_balance_drivers 0
  set steps [expr {[info exists ::clock_balance_steps] ? $::clock_balance_steps : {gates late early}}]
  foreach step $steps {
    if {$step ni {drivers gates late early}} {
      error "clock balance: no step $step"
    }
  }
  set net [$::balance_block findNet $root]
  lassign [branch_range $net] least most
  puts [format "clock balance: %s before, %.1f to %.1f ps, steps %s" $root $least $most [join $steps {, }]]
  foreach step $steps {
    balance_$step $net
  }
  lassign [branch_range $net] least most
  puts [format "clock balance: %s after, %.1f to %.1f ps without the changed nets' wires; %d drivers changed, %d gates\
    changed, %d inputs moved, %d buffers put in" $root $least $most $::clock_balance_drivers $::clock_balance_gates \
    $::clock_balance_moved $::clock_balance_pads]
}
