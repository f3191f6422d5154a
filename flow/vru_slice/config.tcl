set top vru_slice
set blackboxes {}

# read only while designs/vru_slice.json is missing
set rtl_files {rtl/common/*.sv rtl/slice/*.sv}

set macros {fakeregfile_32x46 fakeregfile_128x64}

# die and core in um, 115.7 x 89.6 um (10,368 um2, 1.29 to 1), which holds the four-bank slice with its
# boundary registers and 32-lane buffer at about 54% once routed
set die_area {0 0 115.668 89.64}
set core_area {0.54 1.08 115.128 88.56}
set target_utilization 54

set min_layer M2
set max_layer M6
set clock_ports {clk}
set clock_period 1000
set sdc_files {constraints/vru_slice.func.sdc}

# the flow reads the functional constraints with the scan controls free, since case analysis would hold
# the enable at 0 and leave its net unbuffered
set scan_controls_free 1
set scan_enable scan_enable
set test_ports {scan_enable scan_mode}
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

set place_density 0.62
# boundary registers are drawn to 6 um of their pins, since legalisation moved three of them from 7 um to 10.0 to
# 10.5 um, past the 10 um that the floorplan check allows, once the control logic changed
set boundary_reach 6.0

# the eco's repair reads the routed parasitics, but the nets that it reroutes move again: on the first slice with
# boundary registers (slice-trial-6) the repair saw +5.4 ps where the routed result was -9.65 ps, and a buffer
# net that it passed left 16 pins at up to 338 ps of slew. The margins cover that move
set eco_setup_margin 20
set eco_slew_margin 15
