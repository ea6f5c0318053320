# MACRO VIEWS
set macro_lefs [list \
    $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
    $sram_dir/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
    $sram_dir/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
set slow_libs [list \
    $cell_slow_lib \
    $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
    $cell_fast_lib \
    $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]
set cell_gds [list \
    $cell_dir/gds/sg13g2_stdcell.gds \
    $sram_dir/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
    $sram_dir/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds \
    $sram_dir/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds]

# DIE
# Sized like tcm_sova's for 46% of the free area, fixed at the RTL freeze of tcm_sova_b. Its
# netlist gave 846,158 um2 of cells after global route and its repair (where tcm_sova's figure
# equals its routed one), so the free area must be 1.839 mm2. The memories of the stacked
# floorplan with their halos and channels take 1.857 mm2, and the core less the keep-out is
# 1.48 H^2 - 98.8 H + 1450 um2, which gives H = 1614 um, rounded up to 427 rows (1614.06 um),
# and W = 1.6 H on the site grid (2582.40 um).
set die_width 2582.40
set die_height 1614.06
set core_margin_x 20.16
set core_margin_y 22.68
set target_utilization 0.46
set placed_cell_share 0.965

# KEEP-OUT
set keepout_corner ne
set keepout_width_share 0.30
set keepout_height_share 0.25

# MACROS
# Each entry: instance pattern, master, row, orientation, halo {left bottom right top}.
# The two banks of each decision memory stand face to face with a channel of rows between
# them, bank 0 on the core's edge, so both read ports and the capture registers share the
# channel. The macros' pins are all on one edge: MX faces up, R0 down.
set macro_slots {
    *u_dmem0*bank0*     RM_IHPSG13_2P_512x32_c2_bm_bist  south MX {10 0 10 20}
    *u_dmem0*bank1*     RM_IHPSG13_2P_512x32_c2_bm_bist  south R0 {10 20 10 10}
    *u_dmem1*bank0*     RM_IHPSG13_2P_512x32_c2_bm_bist  south MX {10 0 10 20}
    *u_dmem1*bank1*     RM_IHPSG13_2P_512x32_c2_bm_bist  south R0 {10 20 10 10}
    *u_smem*            RM_IHPSG13_2P_1024x32_c2_bm_bist south MX {10 0 10 30}
    *u_dmem2*bank0*     RM_IHPSG13_2P_512x32_c2_bm_bist  north R0 {10 20 10 0}
    *u_dmem2*bank1*     RM_IHPSG13_2P_512x32_c2_bm_bist  north MX {10 10 10 20}
    *u_dmem3*bank0*     RM_IHPSG13_2P_512x32_c2_bm_bist  north R0 {10 20 10 0}
    *u_dmem3*bank1*     RM_IHPSG13_2P_512x32_c2_bm_bist  north MX {10 10 10 20}
    *u_reorder*u_rmem1* RM_IHPSG13_1P_256x48_c2_bm_bist  east  R0 {10 30 0 10}
    *u_reorder*u_rmem0* RM_IHPSG13_1P_256x48_c2_bm_bist  east  R0 {10 30 0 10}
}
# A pair gap of 100.8 um overflowed by 1,476 tracks at global route where 60.48 um left 6.
set macro_gap 60.48      ;# between neighbouring pairs
set bank_channel 90.72   ;# between the facing pin edges of a pair
set axi_gap 80.16        ;# south row, between the D1 pair and S
set axi_gap_slots {*u_dmem1*bank0* *u_smem*}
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
set layer_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.15}

# REPORTS
# Every read address is selected from registers, so the loop from the capture registers ends at
# registers.
set trace_loop_end registers

# ECO
set eco_hold_buffers {}
