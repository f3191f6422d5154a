source flow/setup.tcl
load_design $build/5_place.odb
source flow/report.tcl
set block [ord::get_db_block]
set clock_vt [lindex $cell_vts 0]

# the net at the top of a chain of buffers, which names a clock or one gate's output
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# register file clock pins
# the tree builder gives macros a tree of their own, which arrives well apart from the flops, so the register
# files leave the clock net here and join the register tree once it is built
# hardened blocks stay on the tree, which reads their insertion delay from their timing views
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] getName] in $macros} {
    lappend clock_nets [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  }
}
set macro_clocks {}
foreach net [lsort -unique $clock_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $macros} {
      dict lappend macro_clocks [$inst getName] [list [[$iterm getMTerm] getName] [tree_root $net]]
      $iterm disconnect
    }
  }
}
puts "register files off the clock net: [dict size $macro_clocks]"

# clock tree
set_routing_layers -signal $min_layer-$max_layer -clock M5-M6
if {![info exists cts_options]} {
  set cts_options {}
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$cts_options \
  -buf_list [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt] \
  -root_buf BUFx16f_ASAP7_75t_$clock_vt

# sinks on their nearest leaf
# the tree builder shares a clock's sinks out among its leaf buffers by count. cfg_clk's registers stand in two
# groups 145 um apart, and one leaf took sinks from both, so its pins saw 75.7 ps of slew at TT against 60
# (top-eco-17a). For each clock port in clock_nearest_leaf, every sink moves to the nearest leaf buffer of the
# same depth, and a leaf left without sinks is removed
if {[info exists clock_nearest_leaf]} {
  foreach port $clock_nearest_leaf {
    set leaves {}
    set frontier [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $frontier]} {
      set frontier [lassign $frontier entry]
      lassign $entry net depth
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
          lappend frontier [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        } else {
          incr sinks
        }
      }
      set driver [$net getFirstOutput]
      if {$sinks && $driver ne "NULL"} {
        dict lappend leaves $depth [$driver getInst]
      }
    }
    set moved 0
    set removed 0
    dict for {depth buffers} $leaves {
      foreach buffer $buffers {
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
          if {[$iterm isOutputSignal] || [string match clkbuf_* [[$iterm getInst] getName]]} continue
          lassign [$iterm getAvgXY] found x y
          set nearest ""
          foreach candidate $buffers {
            lassign [$candidate getLocation] candidate_x candidate_y
            set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
              set nearest $candidate
              set nearest_distance $distance
            }
          }
          if {$nearest ne $buffer} {
            $iterm disconnect
            $iterm connect [[$nearest findITerm Y] getNet]
            incr moved
          }
        }
      }
      foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] > 1} continue
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
      }
    }
    puts "$port: $moved sinks moved to their nearest leaf, $removed leaf buffers removed"
  }
}

# tree buffers beside their sinks
# the tree builder puts some branch points over the register files, and legalisation can move a buffer to the
# far side of a file from its sinks. In top-route-8 two level-2 buffers of the beat registers' gated tree stood
# each across a column pair from its own leaves, which left a third of the beat registers 55 ps late and gave
# their l2_rdata inputs 700 hold buffers. A tree buffer further than clock_buffer_reach from the middle of its
# sinks is moved there, the deepest first, so that a parent follows its moved children
if {[info exists clock_buffer_reach]} {
  set reach [expr {round($clock_buffer_reach * [$block getDbUnitsPerMicron])}]
  set moved 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set moves 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] < 2} continue
      set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $centre_x) + abs($y - $centre_y) <= $reach} continue
      puts [format "tree buffer %-50s moved %.1f um to its sinks" [$inst getName] \
        [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / [$block getDbUnitsPerMicron]}]]
      $inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
      $inst setPlacementStatus PLACED
      incr moves
    }
    incr moved $moves
    if {!$moves} break
    detailed_placement
  }
  puts "tree buffers moved to their sinks: $moved"
}

# the level's own settings
if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
}

# root buffers beside the clock pin
# the tree builder puts the root buffer of a clock port's net at the middle of its sinks. In the slice that is the
# one clock gate at the centre, 97 um from the pin, so the pin's driver alone drove that wire and the gated tree
# started 45 ps after the register tree (slice-route-7). With clock_root_at_port set, the root buffer drives it
if {[info exists clock_root_at_port] && $clock_root_at_port} {
  set core [$block getCoreArea]
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match clkbuf_* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      puts [format "root buffer %s moved %.1f um to the %s pin" [$inst getName] \
        [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / [$block getDbUnitsPerMicron]}] $port]
      $inst setLocation $pin_x [expr {min($pin_y, [$core yMax] - [[$inst getBBox] getDY])}]
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
}

# the window across both levels (flow/clock_trim.tcl)
if {[info exists clock_trim_high]} {
  source flow/clock_trim.tcl
  balance_clock [[[$block findBTerm [lindex $clock_ports 0]] getNet] getName]
  detailed_placement
}

# register files onto the register tree
# each clock pin gets a buffer of its own near the leaf buffer of the nearest flop on the same clock, fed from
# the same net, so it is clocked at the leaves' depth. a pin loads 25 fF, and one buffer for both pins was the
# worst spot of the slice's IR drop, so the buffers stand apart, each under a vertical strap of the grid
# a flop behind a clock gate is no candidate for an ungated pin: in the first top run the return buffer's
# register files took the beat register's gated clock, which the equivalence check rejected
set sinks {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $x $y $iterm [tree_root $net]]
}

set strap_layer [[ord::get_db_tech] findLayer M5]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] eq $strap_layer && [$box getDY] > [$box getDX]} {
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set straps [lsort -integer -unique $straps]
if {![llength $straps]} {
  error "no vertical VDD straps on M5 to place the register file clock buffers under"
}

# register file clocks ahead of the leaves
# the write inputs need 50 ps of hold at every corner, and their data come from registers at the leaves, so with
# macro_clock_advance set each buffer is fed from the highest tree net that arrives no more than that many ps
# (at SS) ahead of the leaf's input. Write data, addresses and read addresses keep over 250 ps of setup slack at
# SS (top-route-8 after the tree), and the read data gain what the clock loses
if {[info exists macro_clock_advance]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_$clock_vt]
set buffer_width [$macro_buffer getWidth]
set index 0
set strap_buffers [dict create]
dict for {name terms} $macro_clocks {
  set macro [$block findInst $name]
  foreach entry $terms {
    lassign $entry term clock_net
    set macro_pin [$macro findITerm $term]
    lassign [$macro_pin getAvgXY] found pin_x pin_y
    set nearest {}
    foreach sink $sinks {
      lassign $sink x y iterm root
      if {$root ne $clock_net} continue
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y $iterm]
      }
    }
    if {$nearest eq ""} {
      error "no flop on the tree of $clock_net for $name/$term"
    }
    lassign $nearest distance x y flop_clock
    set leaf [[[$flop_clock getNet] getFirstOutput] getInst]
    set feed [[$leaf findITerm A] getNet]
    set advance 0.0
    if {[info exists macro_clock_advance]} {
      set leaf_arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
      while {1} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set upper [[[$driver getInst] findITerm A] getNet]
        set upper_arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
        if {$leaf_arrival - $upper_arrival > $macro_clock_advance} break
        set feed $upper
        set advance [expr {$leaf_arrival - $upper_arrival}]
      }
    }

    set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $macro_pin connect $net

    # a strap takes no second buffer within 10 um, since two of them side by side beside a register file,
    # whose own current loads the same straps, were the worst spot of the slice's IR drop (1.07%)
    set target_x [expr {($x + $pin_x) / 2}]
    set strap_x ""
    foreach candidate $straps {
      set crowded 0
      foreach taken [dict get [dict merge [dict create $candidate {}] $strap_buffers] $candidate] {
        if {abs($taken - $pin_y) < 10 * [$block getDbUnitsPerMicron]} {
          set crowded 1
        }
      }
      if {$crowded} continue
      if {$strap_x eq "" || abs($candidate - $target_x) < abs($strap_x - $target_x)} {
        set strap_x $candidate
      }
    }
    dict lappend strap_buffers $strap_x $pin_y
    $buffer setLocation [expr {$strap_x - $buffer_width / 2}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%-50s %-5s fed from %-28s %5.1f ps ahead of %-24s %6.1f um from its nearest flop" $name $term \
      [$feed getName] $advance [$leaf getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    incr index
  }
}

# a driver of their own for the register files' clock buffers
# all 16 of the top's buffers took the same level-2 net of the register tree, whose 18 loads slowed the level-3
# buffers beside them (85.7 ps, top-route-13) and, on the global routes, the file buffers themselves (97.5 ps
# at FF, top-route-15). With macro_clock_driver_cell set, the buffers that share a net hang on one driver
# placed among them
if {[info exists macro_clock_driver_cell]} {
  set groups [dict create]
  for {set number 0} {$number < $index} {incr number} {
    set buffer [$block findInst macro_clock_buffer_$number]
    dict lappend groups [[[$buffer findITerm A] getNet] getName] $buffer
  }
  set driver_master [[ord::get_db] findMaster $macro_clock_driver_cell]
  set drivers 0
  dict for {feed_name buffers} $groups {
    if {[llength $buffers] < 2} continue
    set sum_x 0
    set sum_y 0
    foreach buffer $buffers {
      lassign [$buffer getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set driver [odb::dbInst_create $block $driver_master macro_clock_driver_$drivers]
    set net [odb::dbNet_create $block macro_clock_drive_$drivers]
    $net setSigType CLOCK
    [$driver findITerm A] connect [$block findNet $feed_name]
    [$driver findITerm Y] connect $net
    foreach buffer $buffers {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $net
    }
    $driver setLocation [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}]
    $driver setPlacementStatus PLACED
    puts "register file clock buffers on $feed_name: [llength $buffers], now behind [$driver getName]"
    incr drivers
  }
}
global_connect
detailed_placement

# constraints again, now that the tree is built, so that port delays count from the registers' mean arrival
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file delete $build/reports/6_cts_latency_pre_repair.txt
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1 >> $build/reports/6_cts_latency_pre_repair.txt
}
report_timing_summary $build/reports/6_cts_pre_repair
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}

# timing repair
# setup with the scan controls low, as functional mode times it (flow/route.tcl)
foreach port $test_ports {
  set_case_analysis 0 [get_ports $port]
}
repair_timing -setup -setup_margin 10 -repair_tns 100
foreach port $test_ports {
  unset_case_analysis [get_ports $port]
}
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
source flow/hold_ports.tcl
set held [hold_skip_begin]
if {[info exists hold_buffer_percent]} {
  # a bounded repair stops with RSZ-0060 at its limit, and the misses left are reported below
  if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent $hold_buffer_percent} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold repair stopped at $hold_buffer_percent% new buffers"
  }
} else {
  repair_timing -hold -hold_margin 10
}
hold_skip_end $held
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_cts -out_file $build/reports/6_cts_tree.txt
file delete $build/reports/6_cts_latency.txt
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1 >> $build/reports/6_cts_latency.txt
  report_clock_skew -setup -scenes $corner -digits 1 >> $build/reports/6_cts_latency.txt
}
puts [exec cat $build/reports/6_cts_latency.txt]
report_cells $build/reports/6_cts_cells.txt
report_floorplan $build/reports/6_cts.txt
report_timing_summary $build/reports/6_cts
write_db $build/6_cts.odb
