set ::clock_tree_built 1
set corners {SS TT FF}
source flow/setup.tcl
load_design $build/7_eco.odb
source flow/report.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
global_connect

# database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $build/8_final.odb
write_def $build/8_final.def
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[cell_kind $master] in {tap fill}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $build/8_final.v

# parasitics
# the kit has one set of extraction rules, so every corner's SPEF holds the same extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/8_final_$corner.spef
  read_spef -corner $corner $build/8_final_$corner.spef
}

# reports
report_timing_summary $build/reports/8_final
report_checks -path_delay max -scenes TT -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build/reports/8_final_setup_TT.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $build/reports/8_final_hold_SS.txt
set latency $build/reports/8_final_latency.txt
file delete $latency
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1 >> $latency
  report_clock_skew -setup -scenes $corner -digits 1 >> $latency
}
puts [exec cat $latency]
report_cells $build/reports/8_final_cells.txt
report_floorplan $build/reports/8_final.txt

# GDS
# the kit ships no layout for its register files, so they stay empty cells, checked by their LEF
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set layouts [lmap vt {R L SL} {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set empty {}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
  if {[file exists $platform/gds/$macro.gds]} {
    lappend layouts $platform/gds/$macro.gds
  } else {
    lappend empty $macro
  }
}
if {[info exists block_lefs]} {
  lappend lefs {*}$block_lefs
  foreach lef $block_lefs {
    lappend layouts [file dirname $lef]/8_final.gds
  }
}

# the technology file names its LEFs relative to the DEF's folder
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files {*}$lefs --reference-dir $build >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) "^([join $empty |])$"
exec klayout -zz -rd design_name=$top -rd in_def=$build/8_final.def -rd in_files=$layouts -rd seal_file= \
  -rd out_file=$build/8_final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
