lassign $argv kit file_list sdc out_dir units
set top tcm_sova
if {[info exists ::env(FLOW_DESIGN)] && $::env(FLOW_DESIGN) ne ""} {
    set top $::env(FLOW_DESIGN)
}
set pdk $::env(PDK_ROOT)
set platforms $::env(FLOW_HOME)/platforms
file mkdir $out_dir

# LIBRARIES
switch $kit {
    ihp {
        set cell_libs [list $platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
        set macro_libs [list \
            $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
            $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
            $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
        set tech_lef $platforms/ihp-sg13g2/lef/sg13g2_tech.lef
        set lefs [list $platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
            $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
            $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef]
        # Plain flops only: the layout swaps every one for its scan twin.
        set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
        set tie_high {sg13g2_tiehi L_HI}
        set tie_low {sg13g2_tielo L_LO}
        set clock_gate sg13g2_slgcp_1
        set ::env(SDC_KIT) ihp
    }
    sky130 {
        set cell_libs [list $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
        # The SRAMs ship a typical view only.
        set macro_libs [list \
            $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
        set tech_lef $platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
        set lefs [list $platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
            $pdk/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
            $pdk/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
        set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
        set tie_high {sky130_fd_sc_hd__conb_1 HI}
        set tie_low {sky130_fd_sc_hd__conb_1 LO}
        set clock_gate sky130_fd_sc_hd__sdlclkp_1
        set ::env(SDC_KIT) sky130
    }
    default {
        error "synth.tcl: unknown kit '$kit'"
    }
}

# The first library sets the units, so the macros come last.
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}
read_lef -tech $tech_lef
foreach lef $lefs {
    read_lef -library $lef
}
set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low
set_thread_count 4

# SOURCES
# Paths in the list count from the repository root, as with -f.
proc read_file_list {path} {
    set base [pwd]
    set channel [open $path]
    set files {}
    set includes {}
    foreach line [split [read $channel] "\n"] {
        regsub {//.*$|#.*$} $line "" line
        foreach word $line {
            if {[string match +incdir+* $word]} {
                foreach dir [lrange [split $word +] 2 end] {
                    if {$dir ne ""} { lappend includes [file join $base $dir] }
                }
            } elseif {[string match -I* $word]} {
                lappend includes [file join $base [string range $word 2 end]]
            } else {
                lappend files [file join $base $word]
            }
        }
    }
    close $channel
    return [list $files $includes]
}
lassign [read_file_list $file_list] sources includes
foreach dir $includes {
    read_rtl -include $dir
}
read_rtl -top $top -ignore_assertions {*}$sources

# DESIGN RULES
# Registers keep their names and count, so that the RTL check can pair them, and no flop
# may hold the complement of its register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$units eq "keep-units"} {
    set_keep_hierarchy -ports {tcm_bmu tcm_acs_array tcm_trace tcm_reorder
                               tcm_llr_fifo tcm_regs tcm_ctrl tcm_status tcm_reset_sync}
}

# CONSTRAINTS
set ::SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those whose enable is constant.
set gates [get_cells -hierarchical * -filter "ref_name == $clock_gate"]
puts "synth.tcl: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
# SYNTH_EFFORT raises the mapping effort for a build that needs it (the 110 MHz grade).
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
report_results
