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
# Columns: the five 2-port memories turned a quarter in a west and an east column, pins facing
# band 1 between them, which Metal5 crosses east to west over the memories; the reorder memories
# turned as well, in the pocket under D0 north of the keep-out. Rows of memories (D2 and D3
# north, D0 and D1 under band 1) left every net between the bands one channel of 138 um, which
# overflowed at global route by 4,901 tracks (3,250 with no cells in it); the columns left 53.
set floorplan_script flow/designs/tcm_sova_c_floorplan.tcl
set macro_slots {
    u_dmem2*           RM_IHPSG13_2P_1024x32_c2_bm_bist west   R90  {10 10 30 0}
    u_dmem0*           RM_IHPSG13_2P_1024x32_c2_bm_bist west   R90  {10 10 30 10}
    u_dmem3*           RM_IHPSG13_2P_1024x32_c2_bm_bist east   R270 {30 10 10 0}
    u_dmem1*           RM_IHPSG13_2P_1024x32_c2_bm_bist east   R270 {30 10 10 10}
    u_smem*            RM_IHPSG13_2P_1024x32_c2_bm_bist east   R270 {30 10 10 10}
    u_reorder*u_rmem0* RM_IHPSG13_1P_256x48_c2_bm_bist  west   R90  {10 10 30 10}
    u_reorder*u_rmem1* RM_IHPSG13_1P_256x48_c2_bm_bist  west   R270 {30 10 10 10}
}
set column_gap 10.0
set reorder_channel 60.48
set register_strip 80.16

# PINS
# Symbols, clk, rst_n and the scan ports north into band 1 between the columns; AXI4-Lite west
# between the keep-out and D0, the LLR stream east below S.
set pin_edges {
    north {clk rst_n sym_i* sym_q* sym_valid scan_en test_mode scan_in* scan_out*}
    east {llr_clk llr_rst_n m_llr_*}
    west {axi_clk axi_rst_n s_axi_*}
}
set scan_edge north
set east_pin_span {30 355}
set west_pin_span {400 1055}
set pin_gaps {north {u_dmem2* u_dmem3*}}
set pin_limits [list east $east_pin_span west $west_pin_span]

# The outline is the chip's, so the utilization is held within a point of the target. Before
# the clock tree, with the spares placed, tcm_sova's cells are 97.6% of its routed cell area
# (794,999 of 814,386 um2 at release 1.4).
set utilization_points 1.0
set placed_cell_share 0.976
