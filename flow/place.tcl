source flow/setup.tcl
load_design $build/4_scan.odb
set block [ord::get_db_block]
source flow/report.tcl

# global placement
global_placement -density $place_density -timing_driven -routability_driven
source flow/boundary.tcl

# scan chains by location
# flops are dealt into chains by height, and each chain runs out along its lower half and back along its upper half,
# so that it starts and ends at the west edge, where the slice's ports are; the top places its pins after this
set main_clock [lindex $clock_ports 0]
set other_flops {}
foreach clock [all_clocks] {
  if {[get_name $clock] eq $main_clock} continue
  foreach cell [all_registers -clock $clock -cells] {
    lappend other_flops [sta::sta_to_db_inst $cell]
  }
}
set flops {}
set tail {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set entry [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $inst]
    if {$inst in $other_flops} {
      lappend tail $entry
    } else {
      lappend flops $entry
    }
  }
}
set chain_count [llength $scan_in_ports]
set chain_length [expr {int(ceil(double([llength $flops]) / $chain_count))}]
set by_height [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $by_height [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set half [expr {[llength $members] / 2}]
  lappend chains [concat [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 0 [lrange $members $half end]]]
}

# the flops behind each clock gate run consecutively in their chain, placed where they lie on average along
# it, so that few shift paths cross between gated branches, whose arrivals differ by tens of ps after the tree
if {[info exists scan_group_by_clock] && $scan_group_by_clock} {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set groups [dict create]
    set index 0
    foreach entry [lindex $chains $chain] {
      set net [[[lindex $entry 2] findITerm CLK] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict lappend groups [$net getName] [list $index $entry]
      } else {
        dict lappend groups "free $index" [list $index $entry]
      }
      incr index
    }
    set keyed {}
    dict for {net members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      set key [expr {double($sum) / [llength $members]}]
      foreach member $members {
        lappend keyed [list $key [lindex $member 0] [lindex $member 1]]
      }
    }
    lset chains $chain [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  }
}

# flops of the other clock (cfg_clk) join the chain that passes nearest them, where it passes, so that the
# chain starts and ends on clk flops and its ports are timed on clk. A lockup latch on the launching flop's
# clock stands at each change of clock and holds the shifted bit for half a cycle against the skew between
# the two trees
set lockups [dict create]
if {[llength $tail]} {
  set tail [lsort -integer -index 0 $tail]
  lassign [lindex $tail 0] tail_x tail_y
  set nearest {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index 0
    foreach entry [lindex $chains $chain] {
      lassign $entry x y
      set distance [expr {abs($x - $tail_x) + abs($y - $tail_y)}]
      if {$index > 0 && (![llength $nearest] || $distance < [lindex $nearest 2])} {
        set nearest [list $chain $index $distance]
      }
      incr index
    }
  }
  lassign $nearest lockup_chain split
  set order [lindex $chains $lockup_chain]
  set before [lrange $order 0 [expr {$split - 1}]]
  set after [lrange $order $split end]
  foreach {launch capture} [list [lindex $before end 2] [lindex $tail 0 2] [lindex $tail end 2] [lindex $after 0 2]] {
    set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] \
      scan_lockup_${lockup_chain}_[dict size $lockups]]
    [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
    $lockup setLocation {*}[$launch getLocation]
    $lockup setPlacementStatus PLACED
    dict set lockups $capture $lockup
  }
  lset chains $lockup_chain [concat $before $tail $after]
  global_connect
}

set chain_file [open $build/reports/5_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  # a chain must not end on a synchroniser's first stage
  if {[string match *stage1* [[lindex $order end 2] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set previous [[$block findBTerm [lindex $scan_in_ports $chain]] getNet]
  foreach entry $order {
    set inst [lindex $entry 2]
    if {[dict exists $lockups $inst]} {
      set lockup [dict get $lockups $inst]
      [$lockup findITerm D] connect $previous
      set previous [odb::dbNet_create $block "[$lockup getName]_out"]
      [$lockup findITerm Q] connect $previous
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the scan output port leaves its tie cell for the chain's last flop
  set port [$block findBTerm [lindex $scan_out_ports $chain]]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  } else {
    # a tie net that keeps other loads would keep the port's name, and the netlist would then tie the port
    $tied rename "scan_tie_$chain"
  }
  puts $chain_file [format "chain %d %s -> %s flops %d first %s last %s" $chain [lindex $scan_in_ports $chain] \
    [lindex $scan_out_ports $chain] [llength $order] [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
}
dict for {capture lockup} $lockups {
  puts $chain_file "lockup [$lockup getName] before [$capture getName]"
}
if {[llength $tail]} {
  puts $chain_file "[llength $tail] flops of other clocks in chain $lockup_chain"
}
close $chain_file
puts [exec cat $build/reports/5_scan_chains.txt]

# a tie cell for each constant output
# remove_buffers in the floorplan stage leaves every constant output of one value on a single tie net. Through
# the block's metal that net would join the separate nets of those pins at the level above, so each port gets
# a tie cell and a net of its own, named after the port
set core [$block getCoreArea]
set tie_count 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  set shared [$port getNet]
  if {$shared eq "NULL"} continue
  set driver [$shared getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  if {[llength [$shared getBTerms]] == 1 && [llength [$shared getITerms]] == 1} continue

  $port disconnect
  if {[$shared getName] eq [$port getName]} {
    $shared rename "constant_tie_$tie_count"
  }
  set master [[$driver getInst] getMaster]
  set tie [odb::dbInst_create $block $master "constant_tie_cell_$tie_count"]
  set net [odb::dbNet_create $block [$port getName]]
  [$tie findITerm [[$driver getMTerm] getName]] connect $net
  $port connect $net

  # beside the pin, or beside the shared cell where pins are placed later (the top)
  if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    set pin [$port getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  incr tie_count

  if {![llength [$shared getBTerms]] && [llength [$shared getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $shared
  }
}
puts "constant outputs given their own tie cell: $tie_count"

# a level whose pin order is free places its pins again beside the cells that they serve
if {[file exists flow/$level/pins.tcl]} {
  source flow/$level/pins.tcl
}

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
# repair_design judges slew without the wire's resistance, so long nets such as the scan enable's branches are
# only split by the wire length limit
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 60
# setup with the scan controls low, as functional mode times it (flow/route.tcl)
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -repair_tns 100
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 60

# room round the cells at this level's ports
if {[info exists boundary_padding]} {
  set padded {}
  foreach name $boundary_port_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set padded $name $inst
    }
  }
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        dict set padded [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $padded {
    dpl::set_padding_inst $inst $boundary_padding $boundary_padding
  }
  puts "placement padding of $boundary_padding sites each side on [dict size $padded] cells at the ports"
}

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# repair buffers and the lockup latch take their supplies here
global_connect
check_supply_pins

estimate_parasitics -placement
report_cells $build/reports/5_place_cells.txt
report_floorplan $build/reports/5_place.txt
report_timing_summary $build/reports/5_place
check_constraints $build/reports/5_place_check_setup.txt
write_db $build/5_place.odb
