# registers at the slice boundary
# a slice port's budget assumes a flop beside the pin on each side, so after global placement every register that
# a boundary net joins straight (or through inverters and buffers) is drawn toward its pin, to within
# boundary_reach um of it along the line to where the placer put it, and left for detailed placement to
# legalise. Moving them onto the pins themselves packed 330 flops into a band 4 um wide along the slice's edge,
# which global routing could not get out of. Nets that fan out to more registers than boundary_fanout (the
# connectivity rings) are left to the placer, which already pulls their loads toward the pin
set boundary_fanout 4
set boundary_gap 1.0
if {![info exists boundary_reach]} {
  set boundary_reach 7.0
}

# a level may give its own ports a reach of their own (boundary_port_reach) and ask for room round the cells drawn
# to them (boundary_padding, in sites on each side, flow/place.tcl)
if {![info exists boundary_port_reach]} {
  set boundary_port_reach $boundary_reach
}

proc boundary_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] || [string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]]}]
}

proc boundary_single {iterm} {
  return [string match {[IB][NU][VF]*} [[[$iterm getInst] getMaster] getName]]
}

# the cells from a boundary net to its registers, past inverters and buffers: the driving register where this
# level drives the net, else the loads where all of them are registers, else nothing
proc boundary_cells {net skip} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [$driver getInst] ne $skip} {
    set inst [$driver getInst]
    if {[boundary_register $driver]} {
      return [list $inst]
    }
    set chain {}
    while {[boundary_single $driver] && [llength $chain] < 4} {
      lappend chain [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} { return {} }
    }
    if {[boundary_register $driver]} {
      return [concat $chain [list [$driver getInst]]]
    }
    return {}
  }
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    if {[boundary_register $iterm]} {
      lappend cells $inst
      continue
    }
    if {[boundary_single $iterm]} {
      set far [[$inst findITerm Y] getNet]
      set loads [lmap load [$far getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] == 1 && [boundary_register [lindex $loads 0]]} {
        lappend cells $inst [[lindex $loads 0] getInst]
        continue
      }
    }
    return {}
  }
  return $cells
}

# a point beside the pin, pushed away from the box that holds the pin (a slice at the top) by the gap
proc boundary_target {pin outside} {
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$outside ne {}} {
    set gap [ord::microns_to_dbu $::boundary_gap]
    lassign $outside left bottom right top
    set distances [list [expr {abs($x - $left)}] [expr {abs($x - $right)}] [expr {abs($y - $bottom)}] [expr {abs($y - $top)}]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set x [expr {$left - $gap}] }
      1 { set x [expr {$right + $gap}] }
      2 { set y [expr {$bottom - $gap}] }
      3 { set y [expr {$top + $gap}] }
    }
  }
  return [list $x $y]
}

proc boundary_move {cells target reach_um} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu $reach_um]
  lassign $target x y
  foreach inst $cells {
    if {[$inst isFixed]} continue
    set master [$inst getMaster]
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
    set distance [expr {abs($dx) + abs($dy)}]
    if {$distance <= $reach} continue
    set scale [expr {double($reach) / $distance}]
    set centre_x [expr {$x + round($dx * $scale)}]
    set centre_y [expr {$y + round($dy * $scale)}]
    set left [expr {min(max($centre_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max($centre_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
  }
}

set block [ord::get_db_block]
set boundary_moved 0
set boundary_nets 0
set boundary_port_cells {}

# the slice's own ports
set skipped [concat $clock_ports $test_ports $scan_in_ports $scan_out_ports]
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL" || [$port getName] in $skipped} continue
  if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set cells [boundary_cells $net NULL]
  if {![llength $cells] || [llength $cells] > 2 * $boundary_fanout} continue
  boundary_move $cells [boundary_target [$port getBBox] {}] $boundary_port_reach
  foreach inst $cells {
    lappend boundary_port_cells [$inst getName]
  }
  incr boundary_moved [llength $cells]
  incr boundary_nets
}

# the spine's side of each placed slice
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "vru_slice"} continue
  set box [$slice getBBox]
  set outside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$slice getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in $skipped} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set cells [boundary_cells $net $slice]
    if {![llength $cells] || [llength $cells] > 2 * $boundary_fanout} continue
    boundary_move $cells [boundary_target [$iterm getBBox] $outside] $boundary_reach
    incr boundary_moved [llength $cells]
    incr boundary_nets
  }
}
puts "boundary registers drawn toward their pins: $boundary_moved cells on $boundary_nets nets, to within\
  $boundary_port_reach um of a port and $boundary_reach um of a slice pin"
