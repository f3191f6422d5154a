# VIEW is lef, or the corner of a Liberty timing model
# each corner is written in a session of its own, since with several corners loaded the fast model takes the
# slow corner's clock-to-output and hides hold misses at the top
set view $env(VIEW)
if {$view ne "lef"} {
  set corners [list $view]
}
set ::clock_tree_built 1

# no driving cell on the clock, which write_timing_model would count into every arc
set ::timing_view 1
source flow/setup.tcl
load_design $build/8_final.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
} else {
  set_propagated_clock [all_clocks]
  read_spef -corner $view $build/8_final_$view.spef
  write_timing_model -scene $view -library_name ${top}_$view -cell_name $top $build/${top}_$view.lib

  # the top's tree allows for this level's own tree by the clock pin's tree path, so a view without one is refused
  set channel [open $build/${top}_$view.lib]
  set text [read $channel]
  close $channel
  set paths [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  set values [lmap {match value} $paths {set value}]
  puts "clock tree paths at $view: $values ps"
  if {![llength $values] || [tcl::mathfunc::min {*}$values] <= 0} {
    error "the $view view gives no clock tree path at [join $clock_ports {, }]"
  }
}
