# MACRO VIEWS
set macro_lefs [list \
    $sram_dir/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
    $sram_dir/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
set slow_libs [list \
    $cell_slow_lib \
    $sram_dir/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
    $cell_fast_lib \
    $sram_dir/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]
set cell_gds [list \
    $cell_dir/gds/sg13g2_stdcell.gds \
    $sram_dir/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds \
    $sram_dir/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds]

# DIE
# Sized for 46% of the free area: the core less the keep-out (with the row under it) and the
# memories with their halos. The routed cell area at UPDATE_DEPTH 24 (scan flops, clock tree
# and repair cells, no fill) is 806,400 um2, so the free area must be 1.753 mm2. The memories
# with their halos take 1.65 mm2, and the core less the keep-out is 1.48 H^2 - 98.8 H + 1450 um2
# for a die of 1.6 H by H with these margins. That gives H = 1550 um, rounded to 410 rows
# (1549.80 um), and W = 2479.68 um. The margins keep the core 20 um inside the die, as a core
# ring would need.
set die_width 2479.68
set die_height 1549.80
set core_margin_x 20.16
set core_margin_y 22.68
set target_utilization 0.46
# Before the clock tree the placed cells are 96.5% of the routed cell area (778,500 of 806,400 um2).
set placed_cell_share 0.965

# KEEP-OUT
# Northeast corner of the die, reserved for the integration: no cells, macros, routing or grid.
set keepout_corner ne
set keepout_width_share 0.30
set keepout_height_share 0.25

# MACROS
# Each entry: instance pattern, master, row, orientation, halo {left bottom right top}.
# The memories' pins are all on their bottom edge, so the south row is mirrored (MX) to face
# the logic above it, and the others stay R0 with the pins facing down.
set macro_slots {
    u_dmem0*           RM_IHPSG13_2P_1024x32_c2_bm_bist south MX {10 0 10 30}
    u_dmem1*           RM_IHPSG13_2P_1024x32_c2_bm_bist south MX {10 0 10 30}
    u_smem*            RM_IHPSG13_2P_1024x32_c2_bm_bist south MX {10 0 10 30}
    u_dmem2*           RM_IHPSG13_2P_1024x32_c2_bm_bist north R0 {10 30 10 0}
    u_dmem3*           RM_IHPSG13_2P_1024x32_c2_bm_bist north R0 {10 30 10 0}
    u_reorder*u_rmem1* RM_IHPSG13_1P_256x48_c2_bm_bist  east  R0 {10 30 0 10}
    u_reorder*u_rmem0* RM_IHPSG13_1P_256x48_c2_bm_bist  east  R0 {10 30 0 10}
}
set macro_gap 20.16      ;# between neighbours in a row
set axi_gap 80.16        ;# south row, between u_dmem1 and u_smem
set axi_gap_slots {u_dmem1* u_smem*}
set reorder_channel 60.48

# PINS
# Symbols, clk, rst_n and the scan ports west, the LLR stream east, AXI4-Lite south. The west
# span lies between the south and north rows of memories, the south one in the AXI gap (both
# set by the floorplan script), the east one below the keep-out.
set pin_edges {
    west {clk rst_n sym_i* sym_q* sym_valid scan_en test_mode scan_in* scan_out*}
    east {llr_clk llr_rst_n m_llr_*}
    south {axi_clk axi_rst_n s_axi_*}
}
set scan_edge west
set east_pin_span {400 700}
# What the floorplan check holds: the south pins lie in the gap between the AXI gap's memories,
# the east ones within east_pin_span.
set pin_gaps [list south $axi_gap_slots]
set pin_limits [list east $east_pin_span]

# GLOBAL ROUTE
# Capacity cut by layer: Metal2 is crowded by the pin access of the cells. At 410 rows the
# channel west of the reorder memories overflowed by 3 Metal3 tracks at a cut of 0.50, with
# its gcells at 87% of what the detailed router can fill, so Metal3 is cut by 0.45.
set layer_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.15}

# REPORTS
# The trace's select loop ends at the decision memories' read address pins.
set trace_loop_end address

# ECO
# Delay cells ahead of load pins on the routed database, as pairs of pin and cell, for hold
# misses found after routing. Empty while the routed timing needs none.
set eco_hold_buffers {}
