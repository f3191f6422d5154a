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
