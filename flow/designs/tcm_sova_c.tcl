# tcm_sova_c: tcm_sova on the second chip's portrait slot. Sourced after tcm_sova's settings,
# whose macro views, repair margins and reports it keeps.

# DIE
# Given by the second chip: 3229 sites by 656 rows, with the same core margins as tcm_sova.
set die_width 1549.92
set die_height 2479.68

# KEEP-OUT
# The chip's process monitor, in the south-west corner: 743.90 um along the south edge and
# 387.45 um up the west edge, snapped outwards to the grid (744.00 x 389.34 um).
set keepout_corner sw
set keepout_width 743.90
set keepout_height 387.45

# MACROS
# Rows, from the north: D2 and D3 (R0, pins down) on the north edge, facing band 1; D0 and D1
# (MX, pins up) under band 1, with the channel between them that every north-south net takes;
# R0 and R1 (R0, pins down) under D0 and D1, the channel running on between them into band 2;
# S (MX, pins up) east of the keep-out, facing band 2.
set floorplan_script flow/designs/tcm_sova_c_floorplan.tcl
set macro_slots {
    u_dmem2*           RM_IHPSG13_2P_1024x32_c2_bm_bist north  R0 {10 30 10 0}
    u_dmem3*           RM_IHPSG13_2P_1024x32_c2_bm_bist north  R0 {10 30 10 0}
    u_dmem0*           RM_IHPSG13_2P_1024x32_c2_bm_bist middle MX {10 10 10 30}
    u_dmem1*           RM_IHPSG13_2P_1024x32_c2_bm_bist middle MX {10 10 10 30}
    u_reorder*u_rmem0* RM_IHPSG13_1P_256x48_c2_bm_bist  band2  R0 {10 30 10 10}
    u_reorder*u_rmem1* RM_IHPSG13_1P_256x48_c2_bm_bist  band2  R0 {10 30 10 10}
    u_smem*            RM_IHPSG13_2P_1024x32_c2_bm_bist south  MX {10 0 10 30}
}
# Band 1 (ACS array, BMU and trace) between the north row's halos and the middle row's.
set band1_height 830.0

# GLOBAL ROUTE
# The channel between D0 and D1 holds no cells, so its Metal2 is cut like the layers above it.
set route_region_adjustments {{705.65 793.80 843.84 1209.17} Metal2 0.15}

# PINS
# Symbols, clk, rst_n and the scan ports north through the gap between D2 and D3; the LLR
# stream east and AXI4-Lite west, both into band 2, clear of the keep-out and the memories.
set pin_edges {
    north {clk rst_n sym_i* sym_q* sym_valid scan_en test_mode scan_in* scan_out*}
    east {llr_clk llr_rst_n m_llr_*}
    west {axi_clk axi_rst_n s_axi_*}
}
set scan_edge north
set east_pin_span {445 625}
set west_pin_span {400 625}
set pin_gaps {north {u_dmem2* u_dmem3*}}
set pin_limits [list east $east_pin_span west $west_pin_span]

# The outline is the chip's, so the utilization is held within a point of the target. Before
# the clock tree, with the spares placed, tcm_sova's cells are 97.6% of its routed cell area
# (794,999 of 814,386 um2 at release 1.4).
set utilization_points 1.0
set placed_cell_share 0.976
