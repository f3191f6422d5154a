set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the spine between the slices' pin edges, and the channel between NW and SW
set spine_x0 [[[$block findInst u_slice_nw] getBBox] xMax]
set spine_x1 [[[$block findInst u_slice_ne] getBBox] xMin]
set channel_y0 [[[$block findInst u_slice_sw] getBBox] yMax]
set channel_y1 [[[$block findInst u_slice_nw] getBBox] yMin]

# pins by interface and edge
set north {}
set west {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    l2_* - clk - rst_n { lappend north $name }
    draw_* - reg_* - cfg_clk - cfg_rst_n { lappend west $name }
    vtx_* - conn_* - scan_* { lappend south $name }
    default { error "no edge for port $name" }
  }
}
set inset 500

# l2_rdata over the pin channel of its register file
# the return buffer stripes each line over its eight register files, 64 bits to a file, and each file's pins face
# one of two pin channels. Left free, the pin placer put a west file's 64 bits and half of two others above the
# east channel, so that 390 of the 512 beat registers and their hold buffers filled it (top-route-8)
set channel_pins [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^l2_rdata\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set file_name "u_spine.u_return.g_column\\\[[expr {$bit / 64}]\\\].u_sram.g_64x64.u_macro"
  set file [$block findInst $file_name]
  if {$file eq "NULL"} {
    error "no register file $file_name for l2_rdata\[$bit\]"
  }
  set box [$file getBBox]
  # pins on the west edge, or on the east edge when mirrored
  set facing [expr {[$file getOrient] eq "MY" ? 1 : -1}]
  set pin_x [expr {$facing > 0 ? [$box xMax] : [$box xMin]}]
  # the nearest file in the same row that faces it closes the channel
  set partner_x {}
  foreach other [$block getInsts] {
    if {$other eq $file || [[$other getMaster] getName] ne [[$file getMaster] getName]} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || ([$other getOrient] eq "MY" ? 1 : -1) != -$facing} continue
    set other_x [expr {$facing > 0 ? [$other_box xMin] : [$other_box xMax]}]
    if {($other_x - $pin_x) * $facing <= 0} continue
    if {$partner_x eq "" || abs($other_x - $pin_x) < abs($partner_x - $pin_x)} {
      set partner_x $other_x
      set partner $other
    }
  }
  if {$partner_x eq ""} {
    error "no register file faces [$file getName]"
  }
  # the pins spread over both files as well as the channel, since the files block only M1 to M4
  set partner_box [$partner getBBox]
  set channel [list [expr {min([$box xMin], [$partner_box xMin])}] [expr {max([$box xMax], [$partner_box xMax])}]]
  dict lappend channel_pins $channel [$bterm getName]
  set north [lsearch -all -inline -exact -not $north [$bterm getName]]
}
proc north_and_south_regions {} {
  upvar channel_pins channel_pins north north south south spine_x0 spine_x0 spine_x1 spine_x1 inset inset
  dict for {channel names} $channel_pins {
    lassign $channel x0 x1
    set_io_pin_constraint -pin_names $names -region top:[um [expr {$x0 + $inset}]]-[um [expr {$x1 - $inset}]]
    puts [format "l2_rdata pins over the pin channel and its files %.3f to %.3f: %d" [um $x0] [um $x1] [llength $names]]
  }
  set_io_pin_constraint -pin_names $north -region top:[um [expr {$spine_x0 + $inset}]]-[um [expr {$spine_x1 - $inset}]]
  set_io_pin_constraint -pin_names $south -region bottom:[um [expr {$spine_x0 + $inset}]]-[um [expr {$spine_x1 - $inset}]]
}

# west pins on adjacent tracks
# the channel between NW and SW offers about 437 tracks to about 215 pins, so the west edge needs the pin
# placer's least spacing. Its pins are then held, and the north and south edges are placed again apart
foreach name [concat $north $south $west {*}[dict values $channel_pins]] {
  foreach pin [[$block findBTerm $name] getBPins] {
    $pin setPlacementStatus PLACED
  }
}
clear_io_pin_constraints
north_and_south_regions
set_io_pin_constraint -pin_names $west -region left:[um [expr {$channel_y0 + $inset}]]-[um [expr {$channel_y1 - $inset}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks
foreach name $west {
  foreach pin [[$block findBTerm $name] getBPins] {
    $pin setPlacementStatus FIRM
  }
}

# north and south pins four tracks apart
# on adjacent tracks the pin placer packed the 526 southern pins into 24 um and each half of the L2 data into
# 12 um over its channel, and the detailed router stopped at 17,360 violations there, nearly all of them within
# 20 um of those two fields (top-route-10). Four tracks apart the pins fill the spine's width
clear_io_pin_constraints
north_and_south_regions
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 4 -min_distance_in_tracks
puts "pins north [llength $north] west [llength $west] south [llength $south]"

# slice reset registers beside the slice pins
# synthesis merges the per-slice reset registers with the return buffer's l2_rready register, which the placer
# then pulls to the north edge. From there the reset reached the slices' rst_n pins, 70 um south, 41 ps after
# the setup arc of the slice's view allows, once the tree was built (top-cts-7b). The
# registers and gates that feed only the slices' rst_n nets move to the middle of those pins before legalisation
set reset_pins {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "vru_slice"} continue
  lappend reset_pins [$slice findITerm rst_n]
}
set reset_cells [dict create]
set frontier [lmap pin $reset_pins {$pin getNet}]
for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
  set next {}
  foreach net $frontier {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8} continue
    set cell [$driver getInst]
    if {[$cell getPlacementStatus] ni {PLACED}} continue
    # port buffers stay at their pins
    set at_port [llength [$net getBTerms]]
    foreach iterm [$cell getITerms] {
      set pin_net [$iterm getNet]
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND} && [llength [$pin_net getBTerms]]} {
        set at_port 1
      }
    }
    if {$at_port} continue
    dict set reset_cells [$cell getName] $cell
    if {[string match SDF* [[$cell getMaster] getName]]} continue
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}
if {[dict size $reset_cells]} {
  set sum_x 0
  set sum_y 0
  foreach pin $reset_pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $reset_pins]}]
  set centre_y [expr {$sum_y / [llength $reset_pins]}]
  dict for {name cell} $reset_cells {
    $cell setLocation $centre_x $centre_y
    puts [format "slice reset cell %s moved to %.3f %.3f" $name [um $centre_x] [um $centre_y]]
  }
}
