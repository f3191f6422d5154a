set handoff $env(HANDOFF)
set corners $env(CORNERS)

# the report keeps what was read up to a failure, and has no result line after a crash
set report $handoff/check.txt
file delete $report
proc note {line} {
  puts "HANDOFF: $line"
  if {[file isdirectory $::handoff]} {
    set channel [open $::report a]
    puts $channel $line
    close $channel
  }
}

proc finish {result} {
  note "result: $result"
  exit [expr {$result eq "pass" ? 0 : 1}]
}

proc fail {message} {
  note "error: $message"
  finish fail
}

proc required {name} {
  set path $::handoff/$name
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  return $path
}

# a command whose messages hold no warning and no error
proc quietly {what command} {
  upvar 1 messages messages
  set failed [catch {uplevel 1 [list tee -variable messages $command]} result]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\][^\n]*} $messages message]} {
    fail "$what: $message"
  }
  if {$failed} {
    fail "$what: $result"
  }
}

proc count {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,}
}

# kit, macros and the views that the level instantiates, as every flow stage loads them
if {[catch {source flow/setup.tcl} result]} {
  fail "loading the libraries: $result"
}
note "level $top from $handoff, corners $corners"

# files
set gds [required $top.gds]
set channel [open $gds rb]
binary scan [read $channel 4] H8 head
seek $channel -4 end
binary scan [read $channel 4] H8 tail
close $channel
if {$head ne "00060002" || $tail ne "00040400"} {
  fail "$gds does not open with a HEADER record and close with ENDLIB"
}
note "$top.gds: [count [file size $gds]] bytes, HEADER to ENDLIB"
set database [required $top.odb]
note "$top.odb: [count [file size $database]] bytes"
foreach file [lsort [glob -nocomplain constraints/$top.*.sdc]] {
  set sdc [required [file tail $file]]
  note "[file tail $sdc]: [count [file size $sdc]] bytes"
}

# abstract
set lef [required $top.lef]
quietly "reading $lef" [list read_lef $lef]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  fail "$lef holds no block $top"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    dict set signal_pins [$mterm getName] $mterm
  }
}
note [format "%s: block %s, %.3f x %.3f um, %d signal and %d supply pins" [file tail $lef] $top $width $height \
  [dict size $signal_pins] [llength $supply_pins]]

# timing models, one corner each
foreach corner $corners {
  set liberty [required ${top}_$corner.lib]
  quietly "reading $liberty" [list read_liberty -corner $corner $liberty]
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {[llength $cell] != 1} {
    fail "$liberty holds no cell ${top}_$corner/$top"
  }
  set bits {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    if {![$pin is_bus] && ![$pin is_bundle] && $name ni $supply_pins} {
      lappend bits $name
    }
  }
  if {[lsort $bits] ne [lsort [dict keys $signal_pins]]} {
    fail "$liberty and $top.lef differ in their signal pins"
  }
  note "[file tail $liberty]: cell $top, [llength $bits] signal pins as in the abstract"
}

# netlist
set netlist [required $top.v]
quietly "reading $netlist" [list read_verilog $netlist]
quietly "linking $top" [list link_design $top]
set ports [lmap port [get_ports *] {get_full_name $port}]
if {[lsort $ports] ne [lsort [dict keys $signal_pins]]} {
  fail "$top.v and $top.lef differ in their ports"
}
set instances [get_cells *]
set references {}
foreach instance $instances {
  set reference [get_property $instance ref_name]
  dict incr references $reference
  if {[get_property $instance liberty_cell] eq ""} {
    fail "[get_full_name $instance] ($reference) has no Liberty cell"
  }
}
set views {}
foreach reference [lsort [dict keys $references]] {
  if {![string match *_ASAP7_75t_* $reference]} {
    lappend views "[dict get $references $reference] $reference"
  }
}
if {[info exists blocks]} {
  foreach block $blocks {
    foreach corner $corners {
      if {[llength [get_lib_cells -quiet ${block}_$corner/$block]] != 1} {
        fail "no $corner timing model of $block"
      }
    }
  }
}
set nets [llength [get_nets *]]
note [format "%s: %s instances (%s), %s nets, %d ports, every instance linked to a Liberty cell" [file tail $netlist] \
  [count [llength $instances]] [join $views {, }] [count $nets] [llength $ports]]

# parasitics of each corner
# the extraction writes no net without wires, so a driver without loads (an unused input port, SRAM read bit
# or constant slice output) is left out and needs no parasitics
foreach corner $corners {
  set spef [required ${top}_$corner.spef]
  quietly "reading $spef" [list read_spef -name $corner -corner $corner $spef]
  if {[catch {exec grep -c {^\*D_NET } $spef} written]} {
    fail "$spef holds no *D_NET"
  }
  quietly "annotation at $corner" [list report_parasitic_annotation -name $corner -report_unannotated]
  set section ""
  set counts {}
  set drivers {}
  foreach line [split $messages \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> number]} {
      set section unannotated
      dict set counts unannotated $number
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> number]} {
      set section partial
      dict set counts partial $number
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      lappend drivers $name
    } elseif {$section eq "partial" && [regexp {^  ?\S+$} $line]} {
      continue
    } elseif {$line ne ""} {
      fail "annotation at $corner: unparsed line '$line'"
    }
  }
  if {[lsort [dict keys $counts]] ne {partial unannotated} || [llength $drivers] != [dict get $counts unannotated]} {
    fail "annotation at $corner: [llength $drivers] drivers listed against the counts $counts"
  }
  if {[dict get $counts partial]} {
    fail "annotation at $corner: [dict get $counts partial] nets are partly annotated"
  }
  set loaded {}
  set unused_ports 0
  foreach name $drivers {
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
      set driver [get_ports -quiet $name]
      incr unused_ports
    }
    if {[llength $driver] != 1} {
      fail "annotation at $corner: no driver $name"
    }
    if {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "annotation at $corner: [llength $loaded] nets with loads have no parasitics ([join [lrange $loaded 0 4] {, }])"
  }
  note [format "%s: %s nets written, %s of %s nets annotated, %d drivers without loads (%d input ports, %d cell pins)" \
    [file tail $spef] [count $written] [count [expr {$nets - [llength $drivers]}]] [count $nets] [llength $drivers] \
    $unused_ports [expr {[llength $drivers] - $unused_ports}]]
}

# pin order of the slice against its abstract
if {$top eq "vru_slice"} {
  set table [required pin_order.rst]
  set channel [open $table]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set header "   pin,layer,edge,offset,NE R0 x,NE R0 y,NW MY x,NW MY y,SE MX x,SE MX y,SW R180 x,SW R180 y"
  set opening [list {^\.\. generated by scripts/pin_order\.tcl from the routed slice} {^$} {^Slice pin order$} {^=+$} {^$} \
    {^\.\. csv-table:: } {^   :header-rows: 1$} {^$} "^[string map {. \\.} $header]\$"]
  foreach pattern $opening line [lrange $lines 0 8] {
    if {![regexp $pattern $line]} {
      fail "pin order: unparsed line '$line'"
    }
  }
  set number {(-?\d+\.\d{3})}
  set row "^   (\[^,\]+),(M\\d),(west|east|south|north),$number[string repeat ,$number 8]\$"
  set tolerance 0.0015
  set listed {}
  foreach line [lrange $lines 9 end] {
    if {![regexp $row $line -> name layer edge offset x y my_x my_y mx_x mx_y r180_x r180_y]} {
      fail "pin order: unparsed line '$line'"
    }
    if {![dict exists $signal_pins $name] || $name in $listed} {
      fail "pin order: $name is not a pin of the abstract, or is listed twice"
    }
    lappend listed $name
    set shapes [concat {*}[lmap mpin [[dict get $signal_pins $name] getMPins] {$mpin getGeometry}]]
    set box [lindex $shapes 0]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set expected [list $centre_x $centre_y [expr {$width - $centre_x}] $centre_y $centre_x [expr {$height - $centre_y}] \
      [expr {$width - $centre_x}] [expr {$height - $centre_y}] [expr {$edge in {west east} ? $centre_y : $centre_x}]]
    foreach value [list $x $y $my_x $my_y $mx_x $mx_y $r180_x $r180_y $offset] want $expected {
      if {abs($value - $want) > $tolerance} {
        fail "pin order: $name at $value where the abstract gives [format %.3f $want]"
      }
    }
    if {[llength $shapes] != 1 || [[$box getTechLayer] getName] ne $layer} {
      fail "pin order: $name on $layer, the abstract has [llength $shapes] shapes on [[$box getTechLayer] getName]"
    }
    set sides [dict filter [dict create west [$box xMin] east [expr {[$master getWidth] - [$box xMax]}] \
      south [$box yMin] north [expr {[$master getHeight] - [$box yMax]}]] script {side gap} {expr {$gap == 0}}]
    if {[dict keys $sides] ne [list $edge]} {
      fail "pin order: $name on the $edge edge, the abstract has it on [join [dict keys $sides] { and }]"
    }
  }
  if {[llength $listed] != [dict size $signal_pins]} {
    fail "pin order: [llength $listed] of [dict size $signal_pins] pins listed"
  }
  note "pin_order.rst: [llength $listed] pins, each on the abstract's layer and centre in all four orientations"
}

finish pass
