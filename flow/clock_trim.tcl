# delay chains trimmed to the arrival window
# the tree builder balances the spine's registers against the slices' insertion delay from their views, but on
# its own delay estimates. In top-route-10 it put twelve delay buffers ahead of the register tree and ten or
# eleven ahead of single clock gates, and the spine's registers arrived at 540 to 680 ps at SS (placement
# estimate), while the slices' registers arrive at about 434 to 505 ps. Inputs that the port budgets count
# from the mean arrival then needed hold buffers into the latest branches, and the clock skew across both levels
# was over 200 ps. Each chain loses buffers, nearest the root first, while the latest sink below it arrives
# after clock_trim_high and the earliest stays at or after clock_trim_low. Sourced by flow/cts.tcl
source flow/clock_balance.tcl
set clock_balance_block_offsets $clock_trim_block_offsets

proc is_delay_buffer {inst} {
  return [string match delaybuf_* [$inst getName]]
}

# the delay buffer that alone loads a net, if any
proc next_delay_buffer {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_delay_buffer [[lindex $loads 0] getInst]]} {
    return [[lindex $loads 0] getInst]
  }
  return ""
}

# chains as lists of buffers from the root side, the earliest chain first
proc delay_chains {} {
  set chains {}
  foreach inst [$::balance_block getInsts] {
    if {![is_delay_buffer $inst]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_delay_buffer [$driver getInst]] &&
        [next_delay_buffer [[$inst findITerm A] getNet]] eq $inst} continue
    set chain [list $inst]
    while {[set next [next_delay_buffer [[[lindex $chain end] findITerm Y] getNet]]] ne ""} {
      lappend chain $next
    }
    lappend chains [list [pin_arrival [$inst findITerm A]] $chain]
  }
  return [lmap entry [lsort -real -index 0 $chains] {lindex $entry 1}]
}

# the buffer leaves, its loads take its input net
proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# shallow gated branches
# a clock gate clocks its enable's setup at its own clock pin, so every level of tree below it moves that
# check earlier than the registers that launch the enable. The command queue's gates stood three levels above
# their 83 registers and 250 ps ahead of them, and draw_valid missed the gates' enable setup by 90 to 108 ps
# (placement estimate after the trim). Where a gate's branch has more than one level and at most
# clock_gate_leaves leaf buffers, the leaves are driven by the gate itself, which becomes the strongest gate
# cell. The window's pads then go ahead of the gate's clock pin and give its enable that time
proc branch_leaves {net} {
  set leaves {}
  set inner {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        set buffers_below 0
        foreach load [$output getITerms] {
          if {![$load isOutputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
            set buffers_below 1
          }
        }
        if {$buffers_below} {
          lappend inner $inst
          lappend next $output
        } else {
          lappend leaves $inst
        }
      }
    }
    set frontier $next
  }
  return [list $leaves $inner]
}

set flattened 0
set flattened_gates {}
foreach gate [$balance_block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  lassign [branch_leaves $gated] leaves inner
  if {![llength $inner] || [llength $leaves] > $clock_gate_leaves} continue
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $gated
  }
  set outputs [lmap buffer $inner {[$buffer findITerm Y] getNet}]
  foreach buffer $inner {
    odb::dbInst_destroy $buffer
  }
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  $gate swapMaster [[ord::get_db] findMaster [lindex $clock_balance_gate_cells end]]
  incr flattened
  lappend flattened_gates $gate
  puts [format "clock trim: %s drives its %d leaf buffers, %d buffers above them out" [$gate getName] \
    [llength $leaves] [llength $inner]]
}
puts "clock trim: $flattened gated branches flattened"

# registers regrouped among a flattened gate's leaves
# the tree builder clusters a branch's registers before the trim, so a leaf of a command queue entry, whose
# registers stand in groups up to 160 um apart, can take registers from two groups and slew near the 60 ps limit
# at TT. Each register goes to the nearest leaf with room for it, those with most to lose first, and each leaf
# moves to the middle of its registers, until no register moves. A leaf left without registers is removed
proc leaf_middle {leaf} {
  set xs {}
  set ys {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc regroup_leaves {gate leaves} {
  global clock_gate_leaf_sinks
  set sinks {}
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
  }
  set room [expr {max($clock_gate_leaf_sinks, (([llength $sinks] + [llength $leaves] - 1) / [llength $leaves]))}]
  set moved 0
  for {set round 0} {$round < 20} {incr round} {
    foreach leaf $leaves {
      set middle [leaf_middle $leaf]
      if {![llength $middle]} continue
      set box [$leaf getBBox]
      $leaf setLocation [expr {[lindex $middle 0] - [$box getDX] / 2}] [expr {[lindex $middle 1] - [$box getDY] / 2}]
      $leaf setPlacementStatus PLACED
    }
    set order {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set distances {}
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        lappend distances [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
      }
      set distances [lsort -integer -index 0 $distances]
      set regret [expr {[llength $distances] > 1 ? [lindex $distances 1 0] - [lindex $distances 0 0] : 0}]
      lappend order [list $regret $iterm [lmap entry $distances {lindex $entry 1}]]
    }
    set taken [dict create]
    set changes 0
    foreach entry [lsort -integer -decreasing -index 0 $order] {
      lassign $entry regret iterm choices
      foreach leaf $choices {
        if {[dict exists $taken $leaf] && [dict get $taken $leaf] >= $room} continue
        dict incr taken $leaf
        set net [[$leaf findITerm Y] getNet]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
          incr changes
        }
        break
      }
    }
    incr moved $changes
    if {!$changes} break
  }
  set removed 0
  foreach leaf $leaves {
    set output [[$leaf findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $output
    incr removed
  }
  puts [format "clock trim: %s, %d register moves among %d leaves in %d rounds, %d leaves removed" [$gate getName] \
    $moved [llength $leaves] [expr {$round + 1}] $removed]
}

if {[info exists clock_gate_leaf_sinks]} {
  foreach gate $flattened_gates {
    lassign [branch_leaves [[$gate findITerm GCLK] getNet]] leaves inner
    regroup_leaves $gate $leaves
  }
}

# chains
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set trimmed 0
foreach chain [delay_chains] {
  set head [lindex $chain 0]
  lassign [branch_range [[$head findITerm Y] getNet]] least most
  set first_most $most
  set count 0
  foreach inst $chain {
    if {$most <= $clock_trim_high} break
    set delay [expr {[pin_arrival [$inst findITerm Y]] - [pin_arrival [$inst findITerm A]]}]
    if {$least - $delay < $clock_trim_low} break
    set least [expr {$least - $delay}]
    set most [expr {$most - $delay}]
    remove_delay_buffer $inst
    incr count
  }
  if {$count} {
    # arrivals below this chain change before the next chain, which may lie below it, is read
    estimate_parasitics -placement
    puts [format "clock trim: %d of %d delay buffers out, latest sink below %.1f -> about %.1f ps" $count \
      [llength $chain] $first_most $most]
    incr trimmed $count
  }
}
set clock_root [[$balance_block findBTerm [lindex $clock_ports 0]] getNet]
lassign [branch_range $clock_root] least most
puts [format "clock trim: %d delay buffers out, %s sinks now at %.1f to %.1f ps" $trimmed [$clock_root getName] $least $most]
