set corner $env(FLAT_CORNER)
set instances {u_slice_nw u_slice_ne u_slice_sw u_slice_se}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# a check that cannot run stops the session, so that its corner never completes
proc stop {message} {
  puts "FLAT ERROR: $::corner: $message"
  exit 2
}

proc input_file {name default} {
  set path [string map [list %s $::corner] [setting $name $default]]
  if {![file isfile $path] || ![file readable $path]} {
    stop "$name names $path, which cannot be read"
  }
  return $path
}

set failures 0
proc judge {ok message} {
  if {$ok} {
    puts "FLAT PASS: $::corner: $message"
  } else {
    puts "FLAT FAIL: $::corner: $message"
    incr ::failures
  }
}

# the report text of a script, which must not fail
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    stop "$result\n$text"
  }
  return $text
}

# a number from a timing property, or empty where the pin has none
proc figure {object property} {
  set value [get_property $object $property]
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return ""
}

set out [file join [setting FLAT_OUT build/flat] $corner]
file mkdir $out

set top_build [setting FLAT_TOP_BUILD build/vru]
set top_netlist [input_file FLAT_TOP_NETLIST $top_build/8_final.v]
set top_spef [input_file FLAT_TOP_SPEF $top_build/8_final_%s.spef]
set slice_netlist [input_file FLAT_SLICE_NETLIST build/vru_slice/8_final.v]
set slice_spef [input_file FLAT_SLICE_SPEF build/vru_slice/8_final_%s.spef]
set top_sdc [input_file FLAT_TOP_SDC constraints/vru.func.sdc]
set slice_sdc [input_file FLAT_SLICE_SDC constraints/vru_slice.func.sdc]
puts "FLAT INPUT: $corner: $top_netlist $top_spef $slice_netlist $slice_spef $top_sdc $slice_sdc"

# only the macro list is taken from the top's configuration, which also sets flow variables that the SDC reads
set config [interp create]
set macros [$config eval {source flow/vru/config.tcl; set macros}]
interp delete $config

# libraries of this corner only
set build $top_build
source flow/libraries.tcl
foreach file [liberty_files $corner] {
  if {![file readable $file]} {
    stop "no Liberty $file"
  }
  read_liberty $file
}

read_verilog $slice_netlist
read_verilog $top_netlist
link_design vru
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "vru_slice"} {
    stop "$instance is not a vru_slice"
  }
}

# parasitics, each slice instance from the one slice extraction
proc read_parasitics {} {
  set messages [capture {
    read_spef $::top_spef
    foreach instance $::instances {
      read_spef -path $instance $::slice_spef
    }
  }]
  set channel [open $::out/spef_messages.txt w]
  puts -nonewline $channel $messages
  close $channel
}
read_parasitics

# nets without parasitics
set text [capture {
  report_parasitic_annotation -report_unannotated
}]
set section ""
set unannotated {}
set partial {}
set tied {}
set unloaded {}
set counts {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] != 1 || $section eq ""} {
      stop "parasitic annotation: unparsed line '$line'"
    }
    if {[sta::object_type $object] eq "Port"} {
      set cell ""
    } else {
      set cell [get_property [$object instance] ref_name]
    }
    # tie cells hold their nets constant, so their parasitics time nothing
    if {[string match TIE* $cell]} {
      lappend tied $name
    } elseif {[llength [get_fanout -from $object -pin_levels 1 -flat]] < 2} {
      lappend unloaded $name
    } else {
      lappend $section $name
    }
  } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
    stop "parasitic annotation: unparsed line '$line'"
  }
}
set listed [llength [concat $unannotated $partial $tied $unloaded]]
if {[dict size $counts] != 2 || $listed != [dict get $counts unannotated] + [dict get $counts partial]} {
  stop "parasitic annotation: $listed drivers listed against the counts $counts"
}
set missing [concat $unannotated $partial]
set limit [setting FLAT_UNANNOTATED_LIMIT 4]
set channel [open $out/unannotated.txt w]
foreach name $missing {
  puts $channel "missing $name"
}
foreach name $tied {
  puts $channel "tie $name"
}
foreach name $unloaded {
  puts $channel "unloaded $name"
}
close $channel
puts [format "FLAT INFO: %s: annotation: %d unannotated and %d partial drivers reported, %d of them loaded and not tied" \
  $corner [dict get $counts unannotated] [dict get $counts partial] [llength $missing]]
if {[llength $missing] > $limit} {
  stop "[llength $missing] loaded nets lack parasitics, at most $limit allowed (first: [lrange $missing 0 4])"
}

# functional constraints after the tree
set ::clock_tree_built 1
set messages [capture {
  read_sdc $top_sdc
}]
puts -nonewline $messages
if {[regexp {Warning[^\n]*} $messages warning]} {
  stop "$top_sdc: $warning"
}
set_propagated_clock [all_clocks]

# the SDC sets loads, which the timer takes only with parasitics read afterwards
read_parasitics
set text [capture {
  report_parasitic_annotation
}]
if {![regexp {Found (\d+) unannotated drivers} $text -> count] || $count != [dict get $counts unannotated]} {
  stop "parasitics changed when read again: $text"
}

# slack
proc slack_of {side} {
  set text [capture {
    report_worst_slack -$side -digits 2
    report_tns -$side -digits 2
  }]
  if {![regexp -line {^worst slack \S+ (\S+)$} $text -> worst] || ![regexp -line {^tns \S+ (\S+)$} $text -> total] \
      || ![string is double -strict $worst] || ![string is double -strict $total]} {
    stop "unparsed slack report: $text"
  }
  return [list $worst $total]
}

if {$corner eq "SS"} {
  lassign [slack_of max] worst total
  judge [expr {$worst >= 0}] [format "setup WNS %.1f ps, TNS %.1f ps" $worst $total]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
}
lassign [slack_of min] worst total
judge [expr {$worst >= 0}] [format "hold WNS %.1f ps, TNS %.1f ps" $worst $total]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt

# paths across each slice boundary
foreach instance $instances {
  set pins {input {} output {}}
  foreach pin [get_pins $instance/*] {
    if {[get_full_name $pin] ne "$instance/clk"} {
      dict lappend pins [get_property $pin direction] $pin
    }
  }
  set report $out/boundary_$instance.rpt
  file delete $report
  foreach side {max min} {
    if {$side eq "max" && $corner ne "SS"} continue
    foreach direction {input output} {
      set through [dict get $pins $direction]
      set text [capture {
        report_checks -path_delay $side -through $through -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1
      }]
      set channel [open $report a]
      puts $channel $text
      close $channel
      set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$} $text]
      if {![llength $slacks]} {
        stop "no $side path through the $direction pins of $instance"
      }
      set worst [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
      puts [format "FLAT INFO: %s: %s %s paths through %s pins, worst slack %.1f ps" $corner $instance \
        [expr {$side eq "max" ? "setup" : "hold"}] $direction $worst]
    }
  }
}

# clock arrival at every register and register file, as the port budgets measure it
if {[info procs ::clock_arrival::latencies] eq "" || [info procs ::clock_arrival::active_edge] eq ""} {
  stop "the SDC did not load the mean clock arrival procedures"
}
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  stop "clk reaches no register"
}
set sinks {}
set clock_pin_of {}
set channel [open $out/clock_pins.tsv w]
puts $channel "pin\tcell\tgroup\tearly_ps\tlate_ps\tmean_ps"
dict for {pin corners} [dict get $latencies clk] {
  if {[dict size $corners] != 1} {
    stop "more than one corner in the session"
  }
  set name [get_full_name $pin]
  set instance [$pin instance]
  set cell [get_property $instance ref_name]
  dict set clock_pin_of [get_full_name $instance] $name
  set group top
  regexp {^(u_slice_\w+)/} $name -> group
  # the tree's delay is that of the rising edge at every sink. The scan lockup latch opens on the falling
  # edge, half a period later, so it is measured on the rising edge here and left out of the means
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  set early [figure $pin arrival_min_rise]
  set late [figure $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    stop "no clock arrival at $name"
  }
  set mean ""
  if {$edge eq "rise"} {
    set mean [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  dict set sinks $name [list $cell $group $early $late $mean]
  set shown [expr {$mean eq "" ? "-" : [format %.1f $mean]}]
  puts $channel [format "%s\t%s\t%s\t%.1f\t%.1f\t%s" $name $cell $group $early $late $shown]
}

# a register file's write clock has checks but no output arc, so the mean's procedures pass it by
set register_files [lsearch -all -inline $macros fakeregfile_*]
set register_file_clocks {}
foreach macro $register_files {
  foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin is_clock]} {
        lappend register_file_clocks $pin
      }
    }
  }
}
foreach pin $register_file_clocks {
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  if {[dict exists $sinks $name]} continue
  set group top
  regexp {^(u_slice_\w+)/} $name -> group
  set early [figure $pin arrival_min_rise]
  set late [figure $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    stop "no clock arrival at $name"
  }
  dict set sinks $name [list $cell $group $early $late ""]
  puts $channel [format "%s\t%s\t%s\t%.1f\t%.1f\t-" $name $cell $group $early $late]
}
close $channel

# the budgets' mean leaves out the register files, which are macros to the flow
set means {}
set latest {}
dict for {name sink} $sinks {
  lassign $sink cell group early late mean
  dict lappend latest $group $late
  dict lappend latest all $late
  if {$cell ni $register_files && $mean ne ""} {
    dict lappend means $group $mean
  }
}
proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach group [concat top $instances] {
  if {![dict exists $means $group]} {
    stop "no register of $group on clk"
  }
  set late [dict get $latest $group]
  puts [format "FLAT INFO: %s: clk at %s: late arrival %.1f to %.1f ps at %d sinks, mean %.1f ps over %d flip-flops" \
    $corner $group [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [llength $late] \
    [average [dict get $means $group]] [llength [dict get $means $group]]]
}

# insertion delay limit and skew across both levels, from the specification's clock tree
set late [dict get $latest all]
set highest [tcl::mathfunc::max {*}$late]
set spread [expr {$highest - [tcl::mathfunc::min {*}$late]}]
if {$corner eq "SS"} {
  judge [expr {$highest <= 595}] [format "latest clk arrival %.1f ps over %d sinks, at most 595 ps" $highest [llength $late]]
}
judge [expr {$spread <= 100}] [format "clk arrival spread %.1f ps, at most 100 ps" $spread]

# the unit's own port registers against the arrival that the integration notes give its neighbours
# (Integration, Port timing), to be kept equal to them when they are remeasured
set expected [dict get {SS 545 TT 408 FF 335} $corner]
set port_patterns {l2_* draw_* vtx_* conn_*}
set reached [concat \
  [get_fanout -from [get_ports -filter "direction == input" $port_patterns] -endpoints_only -flat -trace_arcs enabled] \
  [get_fanin -to [get_ports -filter "direction == output" $port_patterns] -startpoints_only -flat -trace_arcs enabled]]
set port_registers {}
foreach pin $reached {
  if {[sta::object_type $pin] eq "Port"} continue
  set instance [get_full_name [$pin instance]]
  if {[dict exists $clock_pin_of $instance]} {
    set name [dict get $clock_pin_of $instance]
    if {[lindex [dict get $sinks $name] 0] ni $register_files} {
      dict set port_registers $name [lindex [dict get $sinks $name] 4]
    }
  }
}
if {![dict size $port_registers]} {
  stop "no register on the unit's clk ports"
}
set port_mean [average [dict values $port_registers]]
puts [format "FLAT INFO: %s: port registers: mean arrival %.1f to %.1f ps" $corner \
  [tcl::mathfunc::min {*}[dict values $port_registers]] [tcl::mathfunc::max {*}[dict values $port_registers]]]
judge [expr {abs($port_mean - $expected) <= 30}] [format "mean clk arrival %.1f ps at %d port registers, %d ps expected within 30 ps" \
  $port_mean [dict size $port_registers] $expected]

# the slice's one budget set
set channel [open $slice_sdc]
set text [read $channel]
close $channel
if {![regexp {\mat_mean_arrival\M} $text]} {
  stop "$slice_sdc: port delays are not counted from at_mean_arrival"
}
if {![regexp -line {^\s*create_clock\s.*-period\s+([0-9.]+)\s} $text -> period]
    || ![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s} $text -> setup_margin]
    || ![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s} $text -> hold_margin]} {
  stop "$slice_sdc: no period or uncertainty of clk"
}
set budget {}
foreach line [split $text \n] {
  if {![regexp {^\s*set_(input|output)_delay\s} $line]} continue
  if {![regexp {^\s*set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+(-?[0-9.]+)\s+\$\w+\s*$} $line -> direction side value]
      || [dict exists $budget $direction $side]} {
    stop "$slice_sdc: unparsed budget line '$line'"
  }
  dict set budget $direction $side $value
}
foreach key {{input max} {input min} {output max} {output min}} {
  if {![dict exists $budget {*}$key]} {
    stop "$slice_sdc: no $key budget"
  }
}
if {![regexp -line {^\s*set_clock_latency\s+-source\s+([0-9.]+)\s+\[get_clocks clk\]\s*$} $text -> latency_budget]} {
  stop "$slice_sdc: no source latency of clk"
}

# the top's share of the tree at each slice's clock pin, read at the nearest cell that the pin drives inside,
# since the net also runs on to the clock gate's tree at the slice's centre
set channel [open $out/slice_clocks.tsv w]
puts $channel "corner\tinstance\tbudget_ps\tearly_ps\tlate_ps"
foreach instance $instances {
  set net [get_nets -quiet $instance/clk]
  if {[llength $net] != 1} {
    stop "no net $instance/clk inside the slice"
  }
  set early ""
  set late ""
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set value [figure $load arrival_min_rise]
    if {$value ne "" && ($early eq "" || $value < $early)} {
      set early $value
    }
    set value [figure $load arrival_max_rise]
    if {$value ne "" && ($late eq "" || $value < $late)} {
      set late $value
    }
  }
  if {$early eq "" || $late eq ""} {
    stop "no clock arrival at the cells behind $instance/clk"
  }
  puts $channel [format "%s\t%s\t%s\t%.1f\t%.1f" $corner $instance $latency_budget $early $late]
  puts [format "FLAT INFO: %s: clk pin of %s: arrival %.1f to %.1f ps, %s ps in the slice constraints" \
    $corner $instance $early $late $latency_budget]
}
close $channel

# external delay that the top presents at each slice pin, against the instance's own mean arrival
set channel [open $out/ports.tsv w]
puts $channel "corner\tinstance\tpin\tdirection\tmean_ps\tbudget_max_ps\tbudget_min_ps\tactual_max_ps\tactual_min_ps\tstatus\tinside_max_ps\tinside_min_ps"
set over 0
foreach instance $instances {
  set mean [average [dict get $means $instance]]
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {$port eq "clk"} continue
    set direction [get_property $pin direction]
    set net [get_nets -quiet $instance/$port]
    if {[llength $net] != 1} {
      stop "no net $instance/$port inside the slice"
    }
    set inner [get_pins -of_objects $net -filter "direction == $direction"]
    set highest ""
    set lowest ""
    # the external delays that the slice's side of the pin could take, latest and earliest
    set inside_max ""
    set inside_min ""
    set status ok
    if {$direction eq "input"} {
      # the arrival at the first cells inside stands for the pin, which includes the short wire behind it
      foreach load $inner {
        foreach edge {rise fall} {
          set value [figure $load arrival_max_$edge]
          if {$value ne "" && ($highest eq "" || $value > $highest)} {
            set highest $value
          }
          set slack [figure $load slack_max_$edge]
          if {$value ne "" && $slack ne "" && ($inside_max eq "" || $value + $slack < $inside_max)} {
            set inside_max [expr {$value + $slack}]
          }
          set value [figure $load arrival_min_$edge]
          if {$value ne "" && ($lowest eq "" || $value < $lowest)} {
            set lowest $value
          }
          set slack [figure $load slack_min_$edge]
          if {$value ne "" && $slack ne "" && ($inside_min eq "" || $value - $slack > $inside_min)} {
            set inside_min [expr {$value - $slack}]
          }
        }
      }
      if {![llength $inner]} {
        # an input that the slice does not read (scan_mode)
        set status unloaded
        set inside_max ""
        set inside_min ""
      } elseif {$highest eq "" || $lowest eq "" || $inside_max eq "" || $inside_min eq ""} {
        set status [expr {[sta::pin_sim_logic_value [lindex $inner 0]] in {0 1} ? "constant" : "untimed"}]
        set inside_max ""
        set inside_min ""
      } else {
        set highest [expr {$highest - $mean}]
        set lowest [expr {$lowest - $mean}]
        set inside_max [expr {$inside_max - $mean}]
        set inside_min [expr {$inside_min - $mean}]
      }
    } elseif {$direction eq "output"} {
      # required times at the driver inside, from the loads outside the instance alone
      if {[llength $inner] != 1} {
        stop "$instance/$port has [llength $inner] drivers"
      }
      set driver [lindex $inner 0]
      set setup_required ""
      set hold_required ""
      set loads 0
      foreach load [get_fanout -from $driver -pin_levels 1 -flat] {
        if {[string match $instance/* [get_full_name $load]]} continue
        incr loads
        foreach edge {rise fall} {
          set arrival [figure $driver arrival_max_$edge]
          set slack [figure $load slack_max_$edge]
          if {$arrival ne "" && $slack ne ""} {
            set value [expr {$arrival + $slack}]
            if {$setup_required eq "" || $value < $setup_required} {
              set setup_required $value
            }
          }
          set arrival [figure $driver arrival_min_$edge]
          set slack [figure $load slack_min_$edge]
          if {$arrival ne "" && $slack ne ""} {
            set value [expr {$arrival - $slack}]
            if {$hold_required eq "" || $value > $hold_required} {
              set hold_required $value
            }
          }
        }
      }
      set latest ""
      set earliest ""
      foreach edge {rise fall} {
        set value [figure $driver arrival_max_$edge]
        if {$value ne "" && ($latest eq "" || $value > $latest)} {
          set latest $value
        }
        set value [figure $driver arrival_min_$edge]
        if {$value ne "" && ($earliest eq "" || $value < $earliest)} {
          set earliest $value
        }
      }
      if {!$loads} {
        set status unloaded
      } elseif {$setup_required eq "" || $hold_required eq "" || $latest eq "" || $earliest eq ""} {
        set status untimed
      } else {
        set highest [expr {$mean + $period - $setup_margin - $setup_required}]
        set lowest [expr {$mean + $hold_margin - $hold_required}]
        set inside_max [expr {$mean + $period - $setup_margin - $latest}]
        set inside_min [expr {$mean + $hold_margin - $earliest}]
      }
    } else {
      stop "$instance/$port is neither input nor output"
    }
    set budget_max [dict get $budget $direction max]
    set budget_min [dict get $budget $direction min]
    if {$status eq "ok" && ($highest > $budget_max || $lowest < $budget_min)} {
      set status over
      incr over
    }
    if {$status eq "untimed"} {
      incr over
    }
    puts $channel [join [list $corner $instance $port $direction [format %.1f $mean] $budget_max $budget_min \
      [expr {$highest eq "" ? "-" : [format %.1f $highest]}] [expr {$lowest eq "" ? "-" : [format %.1f $lowest]}] $status \
      [expr {$inside_max eq "" ? "-" : [format %.1f $inside_max]}] [expr {$inside_min eq "" ? "-" : [format %.1f $inside_min]}]] \t]
  }
}
close $channel
judge [expr {$over == 0}] "$over slice pins over budget or untimed, see $out/ports.tsv"

puts "FLAT COMPLETE: $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
