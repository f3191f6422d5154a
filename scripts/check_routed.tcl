set ::clock_tree_built 1
# no driving cell on the clock and no derate, since the slice's share of the insertion delay is counted
# from its clock pin on the tree alone
set ::timing_view 1
set corners {SS TT FF}
source flow/setup.tcl
set database $build/8_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
load_design $database
source flow/report.tcl
set block [ord::get_db_block]
set failures 0

proc judge {ok message} {
  global failures
  if {$ok} {
    puts "ROUTED PASS: $message"
  } else {
    puts "ROUTED FAIL: $message"
    incr failures
  }
}

# the top's skew here runs from its clock pin to the slices' clock pins and its own registers, so it is
# only reported. Across both levels skew is judged by the flat timing check, which adds the slices' own trees
set limits [dict get {
  vru_slice {utilization_points 2.0 slvt_pct 35.0 insertion_ps 300.0 skew_ps 100.0}
  vru {utilization_points {} slvt_pct 35.0 insertion_ps 595.0 skew_ps {}}
} $level]

# utilization of cells and macros over the core, fill and decap aside
lassign [utilization] used core_area percent
if {[dict get $limits utilization_points] eq ""} {
  puts [format "ROUTED INFO: utilization %.2f%% (%.1f of %.1f um2), no target at this level" $percent $used $core_area]
} else {
  set lowest [expr {$target_utilization - [dict get $limits utilization_points]}]
  set highest [expr {$target_utilization + [dict get $limits utilization_points]}]
  judge [expr {$percent >= $lowest && $percent <= $highest}] \
    [format "utilization %.2f%% (%.1f of %.1f um2), %.0f to %.0f%% allowed" $percent $used $core_area $lowest $highest]
}

# threshold flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_kind $master] in {macro tap fill}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
judge [expr {$cells && $share <= [dict get $limits slvt_pct]}] \
  [format "SLVT %d of %d cells, %.1f%%, at most %.0f%% allowed" $slvt $cells $share [dict get $limits slvt_pct]]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file tempfile spef_path .spef]
close $spef
write_spef $spef_path
foreach corner $corners {
  read_spef -corner $corner $spef_path
}
file delete $spef_path
unset_timing_derate
set_propagated_clock [all_clocks]

# insertion delay and skew over every register and SRAM clock pin, at each corner
foreach corner $corners {
  tee -quiet -variable text [list report_clock_latency -scenes $corner -digits 1]
  set clock ""
  set edge ""
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> earliest latest]} {
      dict set found $clock [list $earliest $latest]
    }
  }
  if {![dict size $found]} {
    judge 0 "no clock latency at $corner"
  }
  dict for {clock times} $found {
    lassign $times earliest latest
    set skew [expr {$latest - $earliest}]
    puts [format "clock %s at %s: earliest %.1f ps, latest %.1f ps" $clock $corner $earliest $latest]
    if {$corner eq "SS"} {
      judge [expr {$latest <= [dict get $limits insertion_ps]}] \
        [format "%s insertion %.1f ps at %s, at most %.0f ps allowed" $clock $latest $corner [dict get $limits insertion_ps]]
    }
    if {[dict get $limits skew_ps] eq ""} {
      puts [format "ROUTED INFO: %s skew %.1f ps at %s, judged across both levels by flat timing" $clock $skew $corner]
    } else {
      judge [expr {$skew <= [dict get $limits skew_ps]}] \
        [format "%s skew %.1f ps at %s, at most %.0f ps allowed" $clock $skew $corner [dict get $limits skew_ps]]
    }
  }
}

if {$failures} {
  puts "ROUTED: $failures checks failed"
  exit 1
}
puts "ROUTED: every check passed"
