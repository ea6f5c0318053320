# DESIGN
# FLOW_DESIGN names the design, tcm_sova unless it is set. Its own settings, sourced at the end,
# give its macro views, die, keep-out corner and size, macro slots, pin edges and spans, and
# the edge of its scan ports. FLOW_LEVEL names a sign-off level built from the design with
# settings of its own (a speed grade, or a derivative on another outline), sourced after the
# design's, which change only that level. The floorplan script that places the macros is the
# design's own unless the level names another (floorplan_script).
set design tcm_sova
if {[info exists ::env(FLOW_DESIGN)] && $::env(FLOW_DESIGN) ne ""} {
    set design $::env(FLOW_DESIGN)
}

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
# The cells' Liberty is the platform's copy, the one sign-off times with. The kit's own release
# gives each input pin a capacitance range, whose upper end read setup 0.37 ns worse and hold
# 0.03 ns worse on the same routed block.
set cell_slow_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_fast_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_file $platform_dir/setRC.tcl
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

# PARASITICS
# Sign-off extracts the routed block once with the kit's rules and the technology LEF's via
# resistance (20 ohm a cut up to Via4), then scales every capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, resistance nominal. The flow's extraction does the same.
# The platform's RC script gives vias 2 ohm, so the estimates take the values below instead,
# nominal, in ohm/um and fF/um. They were fitted to sign-off's extraction of a routed build:
# by layer over the routed lengths of 47,757 nets, and for placed nets (vias included) over
# the Steiner lengths of the 13,565 signal nets longer than 50 um and the routed clock nets.
set corner_cap_scale {slow 1.12 fast 0.88}
set layer_rc {
    Metal2 0.44 0.131
    Metal3 0.44 0.176
    Metal4 0.44 0.138
    Metal5 0.44 0.135
}
set placed_wire_rc {
    signal 2.22 0.148
    clock 2.22 0.128
}
set sdc_file constraints/tcm_sova.sdc
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    set sdc_file $::env(FLOW_SDC)
}
set site CoreSite
set row_height 3.78
set site_width 0.48
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# PINS
set pin_layer_horizontal Metal3
set pin_layers_vertical {Metal2 Metal4}
# Each design's settings give pin_edges, the ports of each edge (west, east, south, north) in
# the order they are placed, and scan_edge, the edge of the scan ports. The floorplan check holds
# the pins of an edge in pin_gaps between two macro slots, and those in pin_limits within a
# span, both along the edge.

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set signal_layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}

# POWER
set rail_width 0.44
# Straps on Metal5 wider than 0.8 um leave the rails beside them without a via stack up to
# TopMetal1, so the core straps stay narrow and the memories get their own wider ones.
set core_m5_width 0.80
set core_m5_pitch 75.60
set core_tm1_width 3.00
set core_tm1_spacing 10.00
set core_tm1_pitch 60.48
set core_tm1_offset 15.00
set macro_m5_width 2.00
set macro_m5_spacing 2.00
set macro_m5_pitch 20.00
set macro_m5_offset 4.00

# PLACEMENT
set place_density 0.62

# SCAN
# Chains by domain, in the order of scan_in and scan_out: 0 to 5 on clk, 6 on axi_clk, 7 on llr_clk.
set scan_chains {clk 6 axi_clk 1 llr_clk 1}
# First stages of the synchronizers (tcm_sync, tcm_reset_sync), which end no chain. Flops fed
# straight from a port or another domain count as well.
set sync_first_stages {*.first_stage* *.stage?0?$*}
set scan_swaps {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# CLOCK TREE
# The kit's fan-out limit of 8 holds on clock nets too, at the leaves and along the trunk.
# The builder spaces the trunk repeaters itself: a forced spacing of 160 um (its least is 40
# rows) gave a tree of 36 levels and 4.6 ns of latency.
# The memory clock pins stay on clk and are balanced with the registers. Hung on leaf nets
# after the tree, they came 0.2 to 0.55 ns ahead of the registers at the slow corner and
# doubled the skew.
# The skew bound holds the builder's own estimate and a reserve for routing. The estimate
# reads the long clock wires slower than the extraction does, by 0.03 to 0.17 ns a gated
# branch, so with the memories in the tree a bound of 0.15 ns ended at 0.30 ns of spread at
# the slow corner. With 0.05 ns and clusters of 8 it ended at 0.21 ns, but the balancing
# took 1.4 mW of the tree's 9.6 mW on the workload. 0.10 ns ends at about 0.3 ns.
# The builder's own slew aim, 84 ps at the slow corner, gave registers 52 ps at the typical
# corner against a limit of 150 ps, with buffers of 8 and 16 drives at most leaves. An aim of
# 200 ps gives 124 ps there and takes 2.7 mW off the tree.
set cts_cluster_size 8
set clock_fanout_limit 8
set cts_max_skew 0.10
set cts_max_slew 0.20
set memory_clock_pins {A_CLK B_CLK}

# TIMING REPAIR
# Margins from the slack of the 20 worst ends of each kind against sign-off's on the same
# routed build. The global-route estimate, which the last repair before routing reads, put
# setup 0.39 to 0.63 ns below sign-off's and the routed extraction 0.03 to 0.10 ns below, so
# setup needs no margin.
set setup_margin 0.0
set route_setup_margin 0.0
# Once the tree is built, slack above this is given back to power and area by smaller cells.
# It is kept above the spread between the placement estimate and sign-off.
set recovery_margin 0.3
# That estimate put hold up to 0.12 ns above sign-off's, 0.03 to 0.06 ns on average over two
# builds, since it reads the clock wires apart from their routes. The repairs before routing
# take 0.06 ns, and the routed layout is repaired again for the rest.
set hold_margin 0.06
# The memory inputs read alike, so they take the same margin. A larger one may be given as
# extra hold uncertainty on their clock pins on top of the constraints' own.
set memory_hold_margin 0.06
set sdc_hold_uncertainty 0.05
# The extraction of the routed layout put hold at most 0.011 ns above sign-off's. With the
# slower clock edges of the tree (above), 0.02 ns left 0.026 ns at sign-off's fast corner.
set routed_hold_margin 0.04
# Setup misses left on the routed layout's extraction are repaired there as well.
set routed_setup_margin 0.0

# SPARE CELLS
# Groups spread over the standard-cell area, each within reach of the cells it covers, for a
# metal-only fix: gating, an enable or a read multiplexer bit (NAND, NOR, an inverter, a 2:1
# multiplexer, AND-OR, OR-AND-invert, XOR), a repeater and a delay cell for hold. Inputs are
# tied low, at most eight pins to a tie cell. A state bit is a register change, which this RTL
# has only in its control units: their clusters hold the spare flops, each a scan flop of the
# unit's clock domain, with the decode and crossing cells that a register change needs.
set spare_reach 150.0
set spare_lattice_share 1.0
set spare_sample 1
set spare_group_width 20.0
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_group_flops 0
set spare_group_gates {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    inv sg13g2_inv_1 1
    mux2 sg13g2_mux2_1 1
    ao21 sg13g2_a21o_1 1
    oai21 sg13g2_o21ai_1 1
    xor2 sg13g2_xor2_1 1
    buf sg13g2_buf_1 1
    dly sg13g2_dlygate4sd3_1 1
}
# Each cluster: name, the unit's register pattern, domain, flops and gates. The register
# block and the status unit get the decode of a new address or field, and two delay cells for
# each new crossing between clk and axi_clk.
set spare_clusters {
    regs *u_regs.* axi_clk 4 {nand2 sg13g2_nand2_1 4 nor2 sg13g2_nor2_1 6 inv sg13g2_inv_1 2
        mux2 sg13g2_mux2_1 3 ao21 sg13g2_a21o_1 2 dly sg13g2_dlygate4sd3_1 2}
    status *u_status.* clk 4 {nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 inv sg13g2_inv_1 1
        mux2 sg13g2_mux2_1 1 ao21 sg13g2_a21o_1 1 dly sg13g2_dlygate4sd3_1 2}
    ctrl *u_ctrl.* clk 2 {}
    trace *u_trace.* clk 2 {}
    fifo *u_fifo.m_llr* llr_clk 2 {}
}

# GLOBAL ROUTE
set route_layer_high Metal5

# ANTENNAS AND FILL
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# Plain fillers only: the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# GDS
set layer_tech $platform_dir/sg13g2.lyt

set floorplan_script flow/designs/${design}_floorplan.tcl
source flow/designs/$design.tcl
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne ""} {
    source flow/designs/$::env(FLOW_LEVEL).tcl
}
