# route of the repaired copy that flow/eco_difference.tcl wrote: a global route of every net, then the detailed
# route, in which the nets that kept their wires start from them
set ::clock_tree_built 1
source flow/setup.tcl
load_design $build/7_eco_placed.odb
source flow/report.tcl
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
set block [ord::get_db_block]
if {![info exists clock_layers]} {
  set clock_layers M5-M6
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
if {![info exists routing_adjustment]} {
  set routing_adjustment 0.25
}
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_connect

# with eco_reroute_all set every signal net loses its wires, and the detailed route starts afresh on the global
# routes of the repaired netlist
if {[info exists eco_reroute_all] && $eco_reroute_all} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "every signal net routed again: $cleared nets lost their wires"
}
pin_access
global_route -allow_congestion -congestion_report_file $build/reports/7_eco_congestion.rpt

set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "nets without wires ahead of the detailed route: $unwired"

# a pin without access point ends this session with the copy saved, and flow/eco_difference.tcl starts another
set access_file $build/7_eco_access.txt
source flow/eco_tail.tcl
report_cells $build/reports/7_eco_cells.txt
write_db $build/7_eco_routed.odb
