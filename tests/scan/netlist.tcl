read_db $::env(DATABASE)
set block [ord::get_db_block]
set top [$block getName]

# optional bad input: the flop after FLOP on its chain takes FLOP's scan input, so the chain skips FLOP
if {[info exists ::env(BYPASS)] && $::env(BYPASS) ne ""} {
  set skipped [$block findInst $::env(BYPASS)]
  if {$skipped eq "NULL"} {
    error "no instance $::env(BYPASS)"
  }

  # the next scan input, past the buffers and inverters that repair and hold repair put on the path
  set successor {}
  set frontier [list [[$skipped findITerm QN] getNet]]
  for {set depth 0} {$depth < 16 && $successor eq {} && $frontier ne {}} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend successor $iterm
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] &&
          [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next_frontier [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  if {[llength $successor] != 1} {
    error "[$skipped getName] reaches [llength $successor] scan inputs at its nearest, one wanted"
  }
  set successor [lindex $successor 0]
  $successor connect [[$skipped findITerm SI] getNet]
  puts "bypass [$skipped getName], [[$successor getInst] getName] now reads [[[$skipped findITerm SI] getNet] getName]"
}

# netlist without the physical-only cells, which have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# Every model has zero delay, so where a flop's clock passes more tree buffers than that of the flop before it
# on its chain, the simulator's event order decides whether it takes that flop's old or new output. Each flop
# therefore instantiates a wrapper whose outputs follow the clock edge by 1 ns.
set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel
set flops [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(SDF|DFF|ASYNC_DFF)}]]
set wrapped [regsub -all -line {^(\s+)((SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL))(\s)} $text {\1\2_delayed\5} text]
if {$wrapped != $flops} {
  error "$wrapped of $flops flops found in the netlist"
}
set channel [open $::env(NETLIST) w]
puts -nonewline $channel $text
close $channel

# the kit models only the regular threshold flavour, so every other flavour's cell and every flop's wrapper
# instantiate the regular twin, which has the same function and pins
set channel [open $::env(MODELS) w]
puts $channel "`timescale 1ns/1ps\n"
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set flop [regexp {^(SDF|DFF|ASYNC_DFF)} $name]
    if {!$flop && [string match *_R $name]} continue
    set pins {}
    set declarations {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      lappend pins $pin
      lappend declarations "  [string tolower [$mterm getIoType]] $pin;"
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend outputs $pin
      }
    }
    if {$flop} {
      puts $channel "module ${name}_delayed ([join $pins {, }]);"
      puts $channel [join $declarations "\n"]
      foreach pin $outputs {
        puts $channel "  wire settled_$pin;"
      }
      set connections [lmap pin $pins {format ".%s(%s)" $pin [expr {$pin in $outputs ? "settled_$pin" : $pin}]}]
      puts $channel "  ${stem}R twin ([join $connections {, }]);"
      foreach pin $outputs {
        puts $channel "  assign #1 $pin = settled_$pin;"
      }
    } else {
      puts $channel "module $name ([join $pins {, }]);"
      puts $channel [join $declarations "\n"]
      puts $channel "  ${stem}R twin ([join [lmap pin $pins {format ".%s(%s)" $pin $pin}] {, }]);"
    }
    puts $channel "endmodule\n"
  }
}
close $channel

# the testbench drives the clocks, resets and scan pins, and holds every other input at 0
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name [string tolower [$bterm getIoType]]
  if {![dict exists $widths $name] || $index + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$index + 1}]
  }
}
set driven {clk cfg_clk rst_n cfg_rst_n scan_enable scan_mode}
set channel [open $::env(PORTS) w]
foreach name [lsort [dict keys $widths]] {
  if {$name in $driven} continue
  set width [dict get $widths $name]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$name eq "scan_in"} {
    puts $channel "logic ${range}$name;"
  } elseif {[dict get $directions $name] eq "input"} {
    puts $channel "wire ${range}$name = '0;"
  } else {
    puts $channel "wire ${range}$name;"
  }
}
set connections [lmap name [lsort [dict keys $widths]] {format ".%s(%s)" $name $name}]
puts $channel "$top dut ([join $connections {, }]);"
close $channel
