# detailed route of a repaired database whose untouched nets keep their wires, the filler cells again, and the
# checks that a routed database passes. Sourced by flow/eco.tcl and flow/eco_route.tcl with block, build and the
# level settings in scope

if {![info exists route_iterations]} {
  set route_iterations 64
}
# a cell that legalisation moved can take the access points of an untouched neighbour's pin, and the router
# then stops before its first round (DRT-1231). The blocked pin's cell loses the wires of its nets, and the route starts again
set access_retries 0
set access_misses [dict create]
if {[info exists access_file] && [file exists $access_file]} {
  set channel [open $access_file]
  foreach pin [split [string trim [read $channel]] \n] {
    dict incr access_misses $pin
    incr access_retries
  }
  close $channel
}
while 1 {
  # the error carries only its number, so the router's messages go to a file of their own, which is closed
  # and read after a failure
  set route_log $build/logs/7_eco_detailed_route.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter $route_iterations \
    -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} break
  set blocked ""
  if {[string match *DRT-1231* $message]} {
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} $text] {
      set blocked $pin
    }
  }
  if {$blocked eq "" || [incr access_retries] > 8} {
    error $message
  }
  set blocked [string map {\\ {}} $blocked]
  set found ""
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $blocked} {
      set found $inst
      break
    }
  }
  if {$found eq ""} {
    error "no instance $blocked for the pin without access point: $message"
  }
  # the same pin again: its neighbours within 2 um lose their wires too
  dict incr access_misses $blocked
  set cells [list $found]
  if {[dict get $access_misses $blocked] > 1} {
    set box [$found getBBox]
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach &&
          [$other yMax] >= [$box yMin] - $reach && [$other yMin] <= [$box yMax] + $reach} {
        lappend cells $inst
      }
    }
  }
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "pin without access point on $blocked, the nets of [llength $cells] cells routed again"
  # a second route in the same session kept the markers of the stopped one and stood at 93 violations from
  # its 5th to its 33rd round (slice-route-8), so where a new session can be started the copy is saved for it
  if {[info exists access_file]} {
    set channel [open $access_file a]
    puts $channel $blocked
    close $channel
    write_db $build/7_eco_placed.odb
    exit
  }
}

# markers that the router's rounds leave. top-route-11's route stage stopped at five, each a signal wire on M3
# beside the power grid's M3 via pads among the return buffer's beat registers. The signal nets named at each
# marker and every net of the cells within marker_reach of it lose their wires, so the next route has room to
# move them, up to marker_rounds times
if {![info exists marker_rounds]} {
  set marker_rounds 0
}
if {![info exists marker_reach]} {
  set marker_reach 2.0
}
if {![info exists marker_iterations]} {
  set marker_iterations $route_iterations
}
proc marker_boxes {report} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set markers {}
  set nets {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "violation type:*" $line]} {
      set nets {}
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
        match x0 y0 x1 y1 layer]} {
      lappend markers [list $x0 $y0 $x1 $y1 $nets]
    } else {
      error "unparsed line in $report: $line"
    }
  }
  return $markers
}
set marker_round 0
while {[detailed_route_num_drvs] > 0 && $marker_round < $marker_rounds} {
  incr marker_round
  set markers [marker_boxes $build/reports/7_eco_drc.rpt]
  if {[llength $markers] != [detailed_route_num_drvs]} {
    error "[llength $markers] markers read from $build/reports/7_eco_drc.rpt, the router counts [detailed_route_num_drvs]"
  }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($marker_reach * $dbu)}]
  set rerouted [dict create]
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 names
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
    set x0 [expr {round($x0 * $dbu) - $reach}]
    set y0 [expr {round($y0 * $dbu) - $reach}]
    set x1 [expr {round($x1 * $dbu) + $reach}]
    set y1 [expr {round($y1 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      if {[[$inst getMaster] getType] ne "CORE"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "marker round $marker_round: [llength $markers] markers, [dict size $rerouted] nets routed again"
  file copy -force $build/reports/7_eco_drc.rpt $build/reports/7_eco_drc_before_$marker_round.rpt
  detailed_route -output_drc $build/reports/7_eco_drc.rpt -droute_end_iter $marker_iterations -verbose 1
}

set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

set markers [detailed_route_num_drvs]
puts "router markers $markers"
if {$markers} {
  if {[info exists allow_congestion] && $allow_congestion} {
    puts "WARNING: $markers routing violations remain after the repair, see $build/reports/7_eco_drc.rpt"
  } else {
    write_db $build/7_eco_failed.odb
    error "$markers routing violations remain after the repair, see $build/reports/7_eco_drc.rpt"
  }
}
if {[check_antennas -report_file $build/reports/7_eco_antennas.txt]} {
  write_db $build/7_eco_failed.odb
  error "antenna violations after the repair, see $build/reports/7_eco_antennas.txt"
}
