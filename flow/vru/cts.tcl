# clock arrival window of the spine's registers at SS, placement estimate
# the slices' registers arrive 240.8 to 309.3 ps after their clock pins at SS in slice-route-7's view, and the
# pins are reached at about 206 to 213 ps, so the slices' registers spanned about 447 to 522 ps. A window of
# 80 ps that ends there keeps the spread across both levels near 100 ps
set clock_trim_high 525
set clock_trim_low 445
set clock_trim_block_offsets [list vru_slice [block_clock_offsets SS]]

# the late branches left after the trim get stronger gates, higher inputs or pads (flow/clock_balance.tcl)
set clock_balance_high $clock_trim_high
set clock_balance_low $clock_trim_low
set clock_balance_pad_cell BUFx4_ASAP7_75t_L
set clock_balance_pad_delay 25
set clock_balance_reach 30
set clock_gate_leaves 12

# a flattened gate drives leaves up to 160 um apart. ICGx5 keeps their inputs clear of the 320 ps limit at SS,
# where the DC gates would cost the enables 20 to 30 ps of setup
set clock_balance_gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_gate_leaf_sinks 16

# the register files' clock buffers behind a driver of their own (flow/cts.tcl)
set macro_clock_driver_cell BUFx24_ASAP7_75t_L
