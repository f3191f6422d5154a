set top vru
set blackboxes {vru_slice}

# read only while designs/vru.json is missing
set rtl_files {rtl/common/*.sv rtl/slice/*.sv rtl/spine/*.sv rtl/vru.sv}

# vru_sram names all three register files, so synthesis needs every one of them
set macros {fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64}

# hardened slice, as written by make abstract LEVEL=vru_slice
set blocks {vru_slice}
set block_views build/vru_slice
if {[info exists env(SLICE_VIEWS)] && $env(SLICE_VIEWS) ne ""} {
  set block_views $env(SLICE_VIEWS)
}
set block_lefs [list $block_views/vru_slice.lef]
proc block_liberty_files {corner} {
  global block_views
  return [list $block_views/vru_slice_$corner.lib]
}

# the least and most insertion delay behind the slice's clock pin at a corner, from its timing view
proc block_clock_offsets {corner} {
  set channel [open [lindex [block_liberty_files $corner] 0]]
  set text [read $channel]
  close $channel
  set offsets {}
  foreach kind {min max} {
    set pattern "timing_type : $kind"
    append pattern {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path in the slice's $corner view"
    }
    lappend offsets $value
  }
  return $offsets
}

# unit outline
# the spine is 76 um wide, which makes the unit 1.6 to 1 with the 115.7 x 89.6 um slice and keeps it within
# 60,000 um2. Its synthesized cells take about 5,550 um2 besides the register files, against 7,400 in the design
# that needed 100 um (top-route-9), because the link readers read the return buffer in place of link buffers
set spine_width 76.0
set channel_height 12.0
set edge_margin 1.08

# the die follows the slice abstract, so it is only known once that exists
set slice_lef [lindex $block_lefs 0]
if {[file exists $slice_lef]} {
  set channel [open $slice_lef]
  set text [read $channel]
  close $channel
  if {![regexp {MACRO\s+vru_slice\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> slice_width slice_height]} {
    error "no SIZE for vru_slice in $slice_lef"
  }
  set core_width [expr {2 * $slice_width + $spine_width}]
  set core_height [expr {2 * $slice_height + $channel_height}]
  set die_width [expr {$core_width + 2 * $edge_margin}]
  set die_height [expr {$core_height + 2 * $edge_margin}]
  set die_area [list 0 0 $die_width $die_height]
  set core_area [list $edge_margin $edge_margin [expr {$edge_margin + $core_width}] [expr {$edge_margin + $core_height}]]
}

# standard cells over the spine's free area after scan, derived in the floorplan manual
set target_utilization 60

set min_layer M2
set max_layer M7
set clock_ports {clk cfg_clk}
set clock_period 1000
set sdc_files {constraints/vru.func.sdc}

# case analysis would hold the scan controls at 0 and leave the enable net unbuffered, so the flow
# reads the functional constraints with the controls free
set scan_controls_free 1

# the spine's own chains; the slices carry chains 4 to 19 through their own ports
set scan_enable scan_enable
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# channels closed to global placement beyond this band along the spine (flow/vru/floorplan.tcl)
set channel_band 5.4

# the spine's cells fill 63% of the rows beside the return buffer and the keep-out. At 0.70 the detailed
# router left thousands of violations among them, so the placer gets the lowest density it accepts, which it
# raises to 0.64 (GPL-0302) and, with timing-driven repair, to about 0.67
set place_density 0.62

# the return buffer's 512 beat registers, drawn to within 7 um of the l2_rdata pins with their port buffers and
# the hold buffers that followed, filled the north ends of the register files' two pin channels to 98 to 100% of
# their rows, with up to 1,209 pins in a 5.4 um square. Every detailed route of this floorplan left its last
# markers there (17 after 21 rounds in top-route-13, 20 after 20 in top-eco-13c). Drawn to within 14 um with a
# site of room on each side, they still stood at 40 to 50 to a 5.4 um square. Drawn to within 20 um with two
# sites each side, they spread from 21 um below the north edge, against 13 um, and the route stage and the eco's
# route left no marker (top-route-15, top-eco-15a)
set boundary_port_reach 20.0
set boundary_padding 2

# shift paths stay inside one gated branch where they can (flow/place.tcl)
set scan_group_by_clock 1

# hold misses after the tree fall on the unit's input ports (the return buffer's beat registers from l2_rdata,
# the command queue from draw_data), on the return buffer's register-file write inputs, which need about 50 ps,
# and on shift paths between gated branches. With buffers alone, bounded at 2%, about 1,400 stayed (top-route-6).
# The kit's hold buffers (HB*xp67), barred elsewhere with the other fractional drives, are freed for hold
# repair alone. On top-route-6's placement 2,021 of them removed every miss after the tree, under the bound
# (top-cts-7a)
set hold_cells {HB*xp67_ASAP7*}

# tree buffers more than this far (um) from the middle of their sinks are moved there after the tree (flow/cts.tcl)
set clock_buffer_reach 10.0

# cfg_clk's sinks go to their nearest leaf buffer after the tree (flow/cts.tcl)
set clock_nearest_leaf {cfg_clk}

# the return buffer's register files are clocked up to this many ps (SS) ahead of the register leaves, so that
# the beat registers' writes meet the files' 50 ps of hold without buffers in their pin channels (flow/cts.tcl)
set macro_clock_advance 100
set hold_buffer_percent 5
set route_hold_margin 10

# the derate of every layer's capacity, lowered from the slice's 0.25 while the top's global route did not
# converge. the cause was the clock nets' non-default rule (flow/vru/route.tcl), and 0.10 stays as routed
set routing_adjustment 0.10

# clock nets may use M4, on which the slices' clock pins lie
set clock_layers M4-M6
