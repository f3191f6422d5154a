# detailed route of a repaired database whose untouched nets keep their wires, the filler cells again, and the
# checks that a routed database passes. Sourced by flow/eco.tcl and flow/eco_route.tcl with block, build and the
# level settings in scope

if {![info exists route_iterations]} {
  set route_iterations 64
}
# violations that the router leaves between new wires and kept ones (136 in the first touch-up of top-eco-9e,
# from the fourth round to the sixty-fourth): the nets on both sides of each lose their wires, and the route
# runs again, at most three times
set access_retries 0
set access_misses [dict create]
set clearing_rounds 0
while 1 {
  # a cell that legalisation moved can take the access points of an untouched neighbour's pin, and the router
  # then stops before its first round (DRT-1231). The blocked pin's cell loses the wires of its nets, and the
  # route starts again
  while 1 {
    # the error carries only its number, so the router's messages go to a file of their own, which is closed
    # and read after a failure
    set route_log $build/logs/${eco_to}_detailed_route.log
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $build/reports/${eco_to}_drc.rpt -droute_end_iter $route_iterations \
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

  set markers [detailed_route_num_drvs]
  if {!$markers || [incr clearing_rounds] > 3} break
  set channel [open $build/reports/${eco_to}_drc.rpt]
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    dict set names $name 1
  }
  close $channel
  set cleared 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "no net $name of the routing violations in $build/reports/${eco_to}_drc.rpt"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "routing violations $markers after the detailed route: $cleared nets on their sides routed again"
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
    puts "WARNING: $markers routing violations remain after the repair, see $build/reports/${eco_to}_drc.rpt"
  } else {
    write_db $build/${eco_to}_failed.odb
    error "$markers routing violations remain after the repair, see $build/reports/${eco_to}_drc.rpt"
  }
}
if {[check_antennas -report_file $build/reports/${eco_to}_antennas.txt]} {
  write_db $build/${eco_to}_failed.odb
  error "antenna violations after the repair, see $build/reports/${eco_to}_antennas.txt"
}
