set level $::env(LEVEL)
set database $::env(DATABASE)
if {![file exists $database]} {
  puts "FLOORPLAN FAIL: no database $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0

proc fail {message} {
  global failures
  puts "FLOORPLAN FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "FLOORPLAN PASS: $message"
}

# a miss that stands in signoff/pending under LEVEL_ITEM is reported as open and does not fail the check,
# and a row of this script's under which nothing fails is an error
set pending_rows {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne {} && ![string match #* $key] && [string first : $key] < 0} {
      dict set pending_rows $key 0
    }
  }
  close $channel
}
set open_items 0

proc missed {item message} {
  global level pending_rows open_items
  set key ${level}_$item
  if {[dict exists $pending_rows $key]} {
    puts "FLOORPLAN OPEN: $message (pending as $key)"
    dict set pending_rows $key 1
    incr open_items
  } else {
    fail $message
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

proc overlaps {one other} {
  return [expr {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]}]
}

# settings of the flow
source flow/$level/config.tcl
foreach {setting wanted} [dict get {
  vru_slice {max_layer M6}
  vru {max_layer M7}
} $level] {
  if {![info exists $setting]} {
    fail "the flow sets no $setting"
  } elseif {[set $setting] ne $wanted} {
    fail "$setting is [set $setting], the floorplan needs $wanted"
  } else {
    pass "$setting $wanted"
  }
}

# supply layers: the slice keeps its grid on M1 to M6, the top builds M7 to M9 over it
set top_signal [dict get {vru_slice 6 vru 7} $level]
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        dict set supply_layers [$layer getName] 1
      }
    }
  }
}
set supply_layers [lsort -dictionary [dict keys $supply_layers]]
set highest [tcl::mathfunc::max 0 {*}[lmap name $supply_layers {layer_number $name}]]
if {![llength $supply_layers]} {
  fail "no supply grid on this database"
} elseif {$level eq "vru_slice"} {
  if {$highest != 6} {
    fail "slice grid reaches M$highest, its supply pins belong on M6 and nothing above"
  } else {
    pass "slice grid on $supply_layers"
  }
} else {
  set missing {}
  foreach name {M7 M8 M9} {
    if {$name ni $supply_layers} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "top grid has no straps on $missing"
  } else {
    pass "top grid on $supply_layers"
  }
}

# die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "die %.2f x %.2f um, core %.1f um2" $die_width $die_height $core_area]
set aspect [expr {$die_width / $die_height}]
set planned_aspect [dict get {vru_slice 1.3 vru 1.6} $level]
if {abs($aspect / $planned_aspect - 1.0) > 0.1} {
  fail [format "die %.1f x %.1f um is %.2f to 1, more than 10%% from %.1f to 1" $die_width $die_height $aspect $planned_aspect]
} else {
  pass [format "die %.1f x %.1f um, %.2f to 1" $die_width $die_height $aspect]
}

# utilization of cells and macros over the core, fill, decap and taps aside
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# placed before the tree and repair, routed after them; the top has no target of its own
set stage [expr {[string match *final* $database] ? "routed" : "placed"}]
if {$level eq "vru_slice"} {
  lassign [dict get {placed {44.0 56.0} routed {52.0 56.0}} $stage] lowest highest
  if {$utilization < $lowest || $utilization > $highest} {
    fail [format "%s utilization %.1f%% outside %.0f to %.0f%%" $stage $utilization $lowest $highest]
  } else {
    pass [format "%s utilization %.1f%% within %.0f to %.0f%%" $stage $utilization $lowest $highest]
  }
} else {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  puts [format "top utilization %.1f%%, no target; standard cells take %.0f um2, %.1f%% of the %.0f um2 of rows" \
    $utilization $cell_area [expr {100.0 * $cell_area / $row_area}] $row_area]
}

# macros placed, inside the core, apart
foreach inst $macros {
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is $status"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    if {[overlaps $one [[lindex $macros $second] getBBox]]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# macro orientation
set sram_count 0
set misturned 0
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  if {[string match fakeregfile_* $master]} {
    incr sram_count
    if {$orientation ni {R0 MY}} {
      fail "SRAM [$inst getName] stands in $orientation, only R0 and MY keep its pins on a vertical edge"
      incr misturned
    }
  }
}
if {$level eq "vru"} {
  foreach {name wanted} {u_slice_nw MY u_slice_ne R0 u_slice_sw R180 u_slice_se MX} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no slice instance $name"
    } elseif {[$inst getOrient] ne $wanted} {
      fail "$name stands in [$inst getOrient], the floorplan needs $wanted"
    } else {
      pass "$name in $wanted"
    }
  }
}
set wanted_srams [dict get {vru_slice {6 10} vru {8}} $level]
if {$sram_count ni $wanted_srams} {
  fail "$sram_count SRAMs at this level, the floorplan holds [join $wanted_srams { or }]"
} elseif {!$misturned} {
  pass "$sram_count SRAMs, each in R0 or MY"
}

# pin sides
proc pin_box {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc side_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

# at the top the north and south pins stay within the spine, the west pins within the channel between NW and SW
set spans {}
if {$level eq "vru"} {
  set slice_boxes {}
  foreach name {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set slice_boxes $name [$inst getBBox]
    }
  }
  if {[dict size $slice_boxes] == 4} {
    set spine_left [[dict get $slice_boxes u_slice_nw] xMax]
    set spine_right [[dict get $slice_boxes u_slice_ne] xMin]
    set channel_low [[dict get $slice_boxes u_slice_sw] yMax]
    set channel_high [[dict get $slice_boxes u_slice_nw] yMin]
    set spans [dict create north [list $spine_left $spine_right] south [list $spine_left $spine_right] \
      west [list $channel_low $channel_high]]
  }
}

if {$level eq "vru_slice"} {
  set rules {{* west {M4 M6}}}
} else {
  set rules {
    {l2_* north {M5 M7}}
    {clk north {M5 M7}}
    {rst_n north {M5 M7}}
    {draw_* west {M4 M6}}
    {reg_* west {M4 M6}}
    {cfg_* west {M4 M6}}
    {vtx_* south {M5 M7}}
    {conn_* south {M5 M7}}
    {scan_* south {M5 M7}}
  }
}
set misplaced 0
set outside 0
set unplaced 0
set pin_count 0
set pin_y_sum 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach candidate $rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq {}} {
    fail "port $name has no side in the floorplan"
    continue
  }
  set boxes [pin_box $bterm]
  if {$boxes eq {}} {
    incr unplaced
    continue
  }
  foreach box $boxes {
    set side [side_of $box]
    set layer [[$box getTechLayer] getName]
    if {$side ne [lindex $rule 1] || $layer ni [lindex $rule 2]} {
      if {$misplaced < 10} {
        fail "port $name is on the $side edge on $layer, the floorplan puts it on the [lindex $rule 1] edge on [join [lindex $rule 2] { or }]"
      }
      incr misplaced
    } elseif {[dict exists $spans $side]} {
      lassign [dict get $spans $side] low high
      if {$side eq "west"} {
        set inside [expr {[$box yMin] >= $low && [$box yMax] <= $high}]
      } else {
        set inside [expr {[$box xMin] >= $low && [$box xMax] <= $high}]
      }
      if {!$inside} {
        if {$outside < 10} {
          fail [format "port %s at %.2f %.2f um lies outside the %s span %.2f to %.2f um" $name \
            [um [$box xMin]] [um [$box yMin]] $side [um $low] [um $high]]
        }
        incr outside
      }
    }
    incr pin_count
    set pin_y_sum [expr {$pin_y_sum + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
}
if {$unplaced > 0} {
  fail "$unplaced ports have no pin shape"
}
if {$misplaced > 0 || $outside > 0} {
  fail "$misplaced pin shapes off their side or layer, $outside outside the spine or channel"
} else {
  pass "$pin_count pin shapes on their sides and layers[expr {[dict size $spans] ? {, within the spine and the west channel} : {}}]"
}

# slice pins toward the corner nearest the unit's centre
if {$level eq "vru_slice" && $pin_count > 0} {
  set mean_y [expr {$pin_y_sum / $pin_count}]
  if {$mean_y > [um [$die yMin]] + $die_height / 2} {
    fail [format "slice pins centre at y = %.1f um, in the upper half" $mean_y]
  } else {
    pass [format "slice pins centre at y = %.1f um, toward the lower-left corner" $mean_y]
  }
}

# registers at the slice boundary
# every slice input but the clock, the scan ports and the reset is taken by registers alone and every output
# is driven by a register, through buffers and inverters at most, and where a pin joins a few registers they
# stand beside it; at the top the same holds for the spine's side of each slice pin. Judged once standard
# cells are placed
proc boundary_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}]
}

# the register that drives a net, past buffers and inverters, or the cell of logic that does
proc boundary_driver {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  if {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return [boundary_driver [[$inst findITerm A] getNet] [expr {$depth - 1}]]
  }
  return $inst
}

# the loads of a net on this level's side, past buffers and inverters: registers and cells of logic
proc boundary_reach {net skip depth} {
  set registers {}
  set logic {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    if {[boundary_sequential $inst]} {
      lappend registers $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set far [[$inst findITerm Y] getNet]
      if {$far eq "NULL"} continue
      lassign [boundary_reach $far $inst [expr {$depth - 1}]] more others
      lappend registers {*}$more
      lappend logic {*}$others
    } else {
      lappend logic $inst
    }
  }
  return [list $registers $logic]
}

# standard cells have no placement until global placement (taps and tie cells aside), so the rule is judged
# once most registers are placed
set boundary_registers 0
set boundary_placed_registers 0
foreach inst [$block getInsts] {
  if {![boundary_sequential $inst]} continue
  incr boundary_registers
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    incr boundary_placed_registers
  }
}
set boundary_placed [expr {$boundary_registers > 0 && $boundary_placed_registers > $boundary_registers / 2}]
set boundary_free [concat {clk cfg_clk rst_n scan_enable scan_mode} {scan_in*} {scan_out*}]
proc boundary_free_name {name} {
  foreach pattern $::boundary_free {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
if {!$boundary_placed} {
  puts "boundary registers: not judged before placement"
} else {
  # at the top a spine stage holds up to 141 flops beside pins 0.2 um apart, which legalisation spreads further
  set boundary_limit [expr {$level eq "vru_slice" ? 10.0 : 20.0}]
  set boundary_checked 0
  set boundary_unread 0
  set boundary_far 0
  set boundary_logic 0
  set boundary_points {}
  if {$level eq "vru_slice"} {
    foreach port [$block getBTerms] {
      if {[$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} continue
      set box [$port getBBox]
      lappend boundary_points [list [$port getName] [$port getNet] NULL $box]
    }
  } else {
    foreach slice [$block getInsts] {
      if {[[$slice getMaster] getName] ne "vru_slice"} continue
      foreach iterm [$slice getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        lappend boundary_points [list "[$slice getName]/[[$iterm getMTerm] getName]" [$iterm getNet] $slice [$iterm getBBox]]
      }
    }
  }
  foreach point $boundary_points {
    lassign $point name net skip box
    set pin_name [lindex [split $name /] end]
    if {[boundary_free_name $pin_name]} continue
    # this level drives the pin (a slice output, or at the top a slice input) or takes it
    set driver [boundary_driver $net 4]
    if {$driver ne {} && $driver ne $skip && [[$net getFirstOutput] getInst] ne $skip} {
      # a constant output keeps its tie cell
      if {[string match TIE* [[$driver getMaster] getName]]} continue
      set registers [expr {[boundary_sequential $driver] ? [list $driver] : {}}]
      set logic [expr {[boundary_sequential $driver] ? {} : [list $driver]}]
    } else {
      lassign [boundary_reach $net $skip 4] registers logic
    }
    # a slice output that this level does not read (the slot fields of vret_data, bit 7 of each code)
    if {![llength $logic] && ![llength $registers]} {
      incr boundary_unread
      continue
    }
    incr boundary_checked
    if {[llength $logic]} {
      incr boundary_logic
      if {$boundary_logic <= 5} {
        fail "boundary pin $name joins logic ([join [lmap inst [lrange $logic 0 2] {$inst getName}] {, }]) where the floorplan needs registers alone"
      }
      continue
    }
    if {[llength $registers] > 4} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst $registers {
      set cell [$inst getBBox]
      set distance [um [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $y)}]]
      if {$distance > $boundary_limit} {
        incr boundary_far
        if {$boundary_far <= 5} {
          fail [format "boundary register %s of %s is %.1f um from its pin, at most %.0f" [$inst getName] $name $distance $boundary_limit]
        }
      }
    }
  }
  if {$boundary_logic > 5 || $boundary_far > 5} {
    fail "$boundary_logic boundary pins join logic and $boundary_far boundary registers stand far from their pins in all"
  }
  if {$boundary_checked == 0} {
    fail "no boundary pin found to judge"
  } elseif {$boundary_logic == 0 && $boundary_far == 0} {
    pass [format "%d boundary pins join registers alone, each within %.0f um where it joins four or fewer (%d outputs unread)" $boundary_checked $boundary_limit $boundary_unread]
  }
}

# slices, channels, return buffer and keep-out at the top
if {$level eq "vru" && [dict size $slice_boxes] == 4} {
  foreach {upper lower} {u_slice_nw u_slice_sw u_slice_ne u_slice_se} {
    set channel [um [expr {[[dict get $slice_boxes $upper] yMin] - [[dict get $slice_boxes $lower] yMax]}]]
    if {$channel > 12.0 || $channel < 0.0} {
      fail [format "channel between %s and %s is %.2f um, at most 12" $upper $lower $channel]
    } else {
      pass [format "channel between %s and %s %.2f um" $upper $lower $channel]
    }
  }
  set spine_axis [expr {($spine_left + $spine_right) / 2}]

  set astray 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    if {[$box xMin] < $spine_left || [$box xMax] > $spine_right || [$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
      fail "return buffer SRAM [$inst getName] stands outside the north half of the spine"
      incr astray
    }
  }
  if {!$astray} {
    pass "return buffer in the north half of the spine"
  }

  # keep-out: routing obstructions on M1 to M6, each at least 25 x 30 um and at most one track wider, and a
  # placement blockage over their common area
  set keepout {}
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set dx [um [$box getDX]]
    set dy [um [$box getDY]]
    if {$dx >= 25.0 && $dx < 25.5 && $dy >= 30.0 && $dy < 30.5} {
      lappend blocked [[$box getTechLayer] getName]
      if {$keepout eq {}} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $keepout x0 y0 x1 y1
        set keepout [list [expr {max($x0, [$box xMin])}] [expr {max($y0, [$box yMin])}] \
          [expr {min($x1, [$box xMax])}] [expr {min($y1, [$box yMax])}]]
      }
    }
  }
  if {$keepout eq {}} {
    fail "no 25 x 30 um routing obstruction"
  } else {
    lassign $keepout kx0 ky0 kx1 ky1
    set centre_x [expr {($kx0 + $kx1) / 2}]
    set centre_y [um [expr {($ky0 + $ky1) / 2 - [$die yMin]}]]
    if {[um [expr {$kx1 - $kx0}]] < 25.0 || [um [expr {$ky1 - $ky0}]] < 30.0} {
      fail [format "the obstructions have only %.3f x %.3f um in common" [um [expr {$kx1 - $kx0}]] [um [expr {$ky1 - $ky0}]]]
    }
    if {abs([um [expr {$centre_x - $spine_axis}]]) > 1.0} {
      fail "keep-out centre is [um [expr {$centre_x - $spine_axis}]] um off the spine's axis"
    } elseif {$centre_y < 45.0 || $centre_y > 55.0} {
      fail [format "keep-out centre %.1f um above the south edge, about 50 wanted" $centre_y]
    } else {
      pass [format "keep-out on the spine axis, centre %.1f um above the south edge" $centre_y]
    }
    foreach layer {M1 M2 M3 M4 M5 M6} {
      if {$layer ni $blocked} {
        fail "keep-out has no routing obstruction on $layer"
      }
    }
    foreach layer {M7 M8 M9} {
      if {$layer in $blocked} {
        fail "keep-out blocks $layer, which must cross it"
      }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $kx0 && [$box xMax] >= $kx1 && [$box yMin] <= $ky0 && [$box yMax] >= $ky1} {
        set covered 1
      }
    }
    if {$covered} {
      pass "keep-out under a placement blockage"
    } else {
      fail "no placement blockage covers the keep-out"
    }
    set intruders 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
        incr intruders
      }
    }
    if {$intruders > 0} {
      fail "$intruders instances stand in the keep-out"
    } else {
      pass "no instance in the keep-out"
    }
  }
} elseif {$level eq "vru"} {
  fail "only [dict size $slice_boxes] of the four slice instances found"
}

# scan chains, traced from each scan input through the flops' SI and QN
# a scan path may pass repair and hold buffers, inverters and a lockup latch between two flops, and at the top a slice's chain
proc scan_successor {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && $frontier ne {}} {incr depth} {
    set next_frontier {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
          return [list flop $inst]
        }
        if {$master eq "vru_slice" && [string match scan_in* $pin]} {
          return [list slice $inst $pin]
        }
      }
      foreach bterm [$candidate getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$candidate getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|DLL)} [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return {}
}

set scan_flops 0
set registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    incr registers
  }
}
set own_chains [llength $scan_in_ports]

proc chain_lengths {report} {
  set lengths {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) .* flops (\d+)} $line -> index length]} {
      dict set lengths $index $length
    }
  }
  close $channel
  return $lengths
}

# the slice's own check traces its chains, and the top takes their lengths from the slice's chain report
set slice_chains {}
if {$level eq "vru"} {
  set chain_report $block_views/reports/5_scan_chains.txt
  if {![file exists $chain_report]} {
    fail "no slice chain report $chain_report"
  } else {
    set slice_chains [chain_lengths $chain_report]
  }
}

# the stages after placement must keep this level's chains at the lengths that the stitching reported
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : [file dirname $database]}]
set stitching_report $build/reports/5_scan_chains.txt
set stitched_lengths [expr {[file exists $stitching_report] ? [chain_lengths $stitching_report] : {}}]

set slice_order {u_slice_nw u_slice_ne u_slice_sw u_slice_se}
set chain_count [expr {$own_chains + 4 * [dict size $slice_chains]}]
if {$level eq "vru" && $chain_count != 20} {
  fail "the top has $chain_count chains, 20 wanted"
}

set before_stitching [expr {[regexp {^([0-9]+)_} [file tail $database] -> stage_number] && $stage_number < 5}]
set traced 0
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended {}
  set through {}
  while {$net ne "NULL" && $length <= 20000} {
    set step [scan_successor $net]
    if {[lindex $step 0] eq "flop"} {
      incr length
      set net [[[lindex $step 1] findITerm QN] getNet]
    } elseif {[lindex $step 0] eq "slice"} {
      lassign $step kind inst pin
      regexp {\[(\d+)\]} $pin -> index
      set through [list [$inst getName] $index]
      if {[dict exists $slice_chains $index]} {
        incr length [dict get $slice_chains $index]
      }
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } else {
      if {[lindex $step 0] eq "port"} {
        set ended [[lindex $step 1] getName]
      }
      break
    }
  }
  if {$through eq {}} {
    incr traced $length
  }
  if {$length > 0} {
    incr stitched
  }
  set owner [dict get {vru_slice slice vru spine} $level]
  if {$chain >= $own_chains} {
    set slice [expr {($chain - $own_chains) / 4}]
    set owner [lindex $slice_order $slice]
    set wanted [list $owner [expr {($chain - $own_chains) % 4}]]
    if {$through ne $wanted} {
      fail "chain $chain passes [expr {$through eq {} ? {no slice} : $through}], the numbering gives $wanted"
      continue
    }
  } elseif {$through ne {}} {
    fail "chain $chain passes the slice chain $through, chains 0 to [expr {$own_chains - 1}] belong to this level"
    continue
  }
  if {$length == 0 && $through eq {}} {
    # chains are stitched in placement, so an earlier database is held to the length that its registers will give
    set planned [expr {int(ceil(double($registers) / $own_chains))}]
    if {!$before_stitching} {
      fail "chain $chain is not stitched"
    } elseif {$planned >= 2000} {
      missed scan_chain_length "chain $chain is not stitched yet, and $registers registers in $own_chains chains give $planned flops, the limit is under 2000"
    } else {
      pass "chain $chain is not stitched yet, and $registers registers in $own_chains chains give $planned flops"
    }
  } elseif {$ended eq {}} {
    fail "chain $chain from scan_in\[$chain\] does not reach a scan output after $length flops"
  } elseif {$ended ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends on $ended"
  } elseif {$through eq {} && ![dict exists $stitched_lengths $chain]} {
    fail "chain $chain is stitched, but $stitching_report does not list it"
  } elseif {$through eq {} && [dict get $stitched_lengths $chain] != $length} {
    fail "chain $chain ($owner) holds $length flops, the stitching report gives [dict get $stitched_lengths $chain]"
  } elseif {$length >= 2000} {
    missed scan_chain_length "chain $chain ($owner) holds $length flops, the limit is under 2000"
  } else {
    pass "chain $chain ($owner) holds $length flops, as stitched"
  }
}
if {$stitched && $traced != $scan_flops} {
  fail "the chains hold $traced of $scan_flops scan flops"
}

foreach key [dict keys $pending_rows] {
  if {[string match ${level}_* $key] && [dict get $pending_rows $key] == 0 && $key in [list ${level}_scan_chain_length]} {
    fail "$pending_file lists $key, but nothing fails under it"
  }
}

if {$failures > 0} {
  puts "FLOORPLAN FAIL: $failures items"
  exit 1
}
if {$open_items > 0} {
  puts "FLOORPLAN OPEN: $open_items items pending, nothing else failed"
  exit 0
}
puts "FLOORPLAN PASS"
