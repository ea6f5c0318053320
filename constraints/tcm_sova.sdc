# MODE
# func is the default. shift holds scan_en and test_mode at 1 and runs every clock at 25 MHz.
# layout is func with the test controls left free, so that placement and repair see the scan
# enable, the reset bypass and the shift paths.
set mode func
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
    error "tcm_sova.sdc: unknown mode '$mode'"
}

# KIT
# IHP SG13G2 is the product; sky130 only builds the reference netlist.
set kit ihp
if {[info exists ::env(SDC_KIT)] && $::env(SDC_KIT) ne ""} {
    set kit $::env(SDC_KIT)
}

# SPEED GRADE
# tcm_sova runs its core at 100 MHz. The 110 MHz grade (tcm_sova_110) is the same RTL with a
# shorter core period, and axi_clk stays clk divided by two.
set grade 100
if {[info exists ::SDC_GRADE] && $::SDC_GRADE ne ""} {
    set grade $::SDC_GRADE
} elseif {[info exists ::env(SDC_GRADE)] && $::env(SDC_GRADE) ne ""} {
    set grade $::env(SDC_GRADE)
}
set grade_periods {100 10.0 110 9.09}
if {![dict exists $grade_periods $grade]} {
    error "tcm_sova.sdc: unknown speed grade '$grade'"
}

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 40.0
    set axi_clk_period 40.0
    set llr_clk_period 40.0
} else {
    set clk_period [dict get $grade_periods $grade]
    set axi_clk_period [expr {2 * $clk_period}]
    set llr_clk_period 8.0
}

create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk is clk divided by two outside the block, with rising edges aligned at the pins,
# so it stays a port clock related to clk and both are timed together.
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

create_clock -name llr_clk -period $llr_clk_period [get_ports llr_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The clk and axi_clk pins may be up to 300 ps apart at the integration, so that skew is added
# to the setup and hold uncertainty of every path between the two, in both directions.
set_clock_uncertainty -setup 0.6 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.6 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks axi_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The sky130 memories have a typical view only, so their cells take 10% either way.
if {$kit eq "sky130"} {
    set typical_only [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# TEST CONTROLS
if {$mode eq "shift"} {
    # Shift: scan_en selects the scan input of every flop, and test_mode bypasses the reset
    # synchronizers and opens the clock gates.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
    # Function: both test controls are held low by the integration.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
set port_driver [dict get {ihp sg13g2_buf_4 sky130 sky130_fd_sc_hd__buf_4} $kit]
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Symbol input (clk)
set symbol_inputs [get_ports {sym_i[*] sym_q[*] sym_valid}]
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 4.5 $symbol_inputs
set_input_delay {*}$core_edge -min 0.0 $symbol_inputs

# Register interface (axi_clk)
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set axi_edge [at_mean_arrival axi_clk]
set_input_delay {*}$axi_edge -max 11.0 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 11.0 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# LLR stream (llr_clk)
set llr_inputs [get_ports m_llr_ready]
set llr_outputs [get_ports {m_llr_data[*] m_llr_valid}]
set llr_edge [at_mean_arrival llr_clk]
set_input_delay {*}$llr_edge -max 3.2 $llr_inputs
set_input_delay {*}$llr_edge -min 0.0 $llr_inputs
set_output_delay {*}$llr_edge -max 3.2 $llr_outputs
set_output_delay {*}$llr_edge -min 0.0 $llr_outputs

# Scan chains: 0 to 5 on clk, 6 on axi_clk, 7 on llr_clk
# In shift the scan ports have 10 ns of the 40 ns period outside. In the other modes the flops'
# scan inputs are still timed, so the ports keep budgets of the function clocks.
set scan_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 axi_clk 7 llr_clk}
set test_controls [get_ports {scan_en test_mode}]
set scan_budget [expr {$mode eq "shift" ? 10.0 : 4.5}]
set scan_out_budget [expr {$mode eq "shift" ? 10.0 : 2.0}]
if {$mode ne "func"} {
    set test_edge [at_mean_arrival clk]
    set_input_delay {*}$test_edge -max $scan_budget $test_controls
    set_input_delay {*}$test_edge -min 0.0 $test_controls
}
foreach {chain clock} $scan_clocks {
    set chain_edge [at_mean_arrival $clock]
    set_input_delay {*}$chain_edge -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_edge -max $scan_out_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
set reset_ports [get_ports {rst_n axi_rst_n llr_rst_n}]
foreach {port clock} {rst_n clk axi_rst_n axi_clk llr_rst_n llr_clk} {
    set_input_delay {*}[at_mean_arrival $clock] 0.0 [get_ports $port]
}

# The three resets are asynchronous. Each enters the first stage of its domain's reset
# synchronizer (in test_mode it passes straight to the clears), so only its delay is bounded
# and hold is not checked.
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CROSSINGS
# clk and llr_clk are asynchronous. Every path between them ends in a two-flop synchronizer
# (Gray pointers and the core reset) or is FIFO data that is only read after its pointer has
# crossed, so each is bounded to one llr_clk period to keep the pointer bits together.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks llr_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks llr_clk] -to [get_clocks clk]

# Hold between clk and llr_clk has no meaning for these asynchronous paths.
set_false_path -hold -from [get_clocks clk] -to [get_clocks llr_clk]
set_false_path -hold -from [get_clocks llr_clk] -to [get_clocks clk]
