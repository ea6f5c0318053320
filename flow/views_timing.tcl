source flow/settings.tcl
source flow/views_wrapper.tcl

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner_libs [dict create \
    slow_1p08V_125C $slow_libs \
    typ_1p20V_25C [string map {slow_1p08V_125C typ_1p20V_25C} $slow_libs] \
    fast_1p32V_m40C $fast_libs]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(FLOW_IN)

# The SPEF goes in after the constraints, so that their loads reach every reduced net.
read_sdc $views/timing_views.sdc
read_spef $views/$design.$corner.spef

# SLACK AT THE CORNER
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# PORT ARCS OF THE BLOCK
# The arcs that the timing view must carry, taken from this session's own paths, as the view
# defines them: setup is the data delay from the port less the clock latency at the register
# plus its setup time, hold the latency less the data delay plus the hold time, and an output
# arc the arrival at the port after the clock edge. Each group gives its worst bit, which for
# hold and min is the bit with the earliest data.
set symbol_inputs {sym_i[*] sym_q[*] sym_valid}
set axi_inputs {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                s_axi_araddr[*] s_axi_arvalid s_axi_rready}
set axi_outputs {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                 s_axi_rresp[*] s_axi_rvalid}
set llr_outputs {m_llr_data[*] m_llr_valid}
set arc_groups [list \
    symbol_setup    setup clk     $symbol_inputs \
    symbol_hold     hold  clk     $symbol_inputs \
    axi_setup       setup axi_clk $axi_inputs \
    axi_hold        hold  axi_clk $axi_inputs \
    axi_output_max  max   axi_clk $axi_outputs \
    axi_output_min  min   axi_clk $axi_outputs \
    llr_output_max  max   llr_clk $llr_outputs \
    llr_output_min  min   llr_clk $llr_outputs \
    llr_ready_setup setup llr_clk m_llr_ready \
    llr_ready_hold  hold  llr_clk m_llr_ready]

# Worst path at one port: value, launching clock and endpoint, or nothing for a port without paths
proc block_arc {kind port} {
    set side [expr {$kind in {hold min} ? "min" : "max"}]
    set direction [expr {$kind in {max min} ? "-to" : "-from"}]
    set worst {}
    foreach path [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
        if {$kind in {max min}} {
            set start [sta::time_sta_ui [lindex [[$path source_clk] waveform] 0]]
        } else {
            set start [sta::time_sta_ui [[lindex [$path points] 0] arrival]]
        }
        set arrival [sta::time_sta_ui [$path data_arrival_time]]
        set latency [sta::time_sta_ui [$path target_clk_delay]]
        set margin [sta::time_sta_ui [$path margin]]
        switch $kind {
            setup {set value [expr {$arrival - $start - $latency + $margin}]}
            hold {set value [expr {$latency - ($arrival - $start) + $margin}]}
            default {set value [expr {$arrival - $start}]}
        }
        if {![llength $worst] || [worse $kind $value [lindex $worst 0]]} {
            set worst [list $value [get_name [$path source_clk]] [get_full_name [$path pin]]]
        }
    }
    return $worst
}

proc worst_arc {kind ports} {
    set worst {}
    foreach port [get_ports $ports] {
        set arc [block_arc $kind $port]
        if {[llength $arc] && (![llength $worst] || [worse $kind [lindex $arc 0] [lindex $worst 0]])} {
            set worst [list [lindex $arc 0] [get_full_name $port] [lindex $arc 2]]
        }
    }
    if {![llength $worst]} {
        error "views: no $kind path at $ports"
    }
    return $worst
}

# Earliest and latest arrival of the clock at a register or memory pin, as a dictionary by
# edge. Every register and memory of the block takes the rising edge, so its arcs do too.
proc clock_latency {clock} {
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 6]
    set lines [regexp -all -inline -line {^\s*([-\d.]+)\s+([-\d.]+) latency$} $text]
    if {[llength $lines] != 6} {
        error "views: no rise and fall latency of $clock in report_clock_latency"
    }
    lassign $lines - rise_early rise_late - fall_early fall_late
    dict create rise [list early $rise_early late $rise_late] fall [list early $fall_early late $fall_late]
}

file mkdir $views/reports
set report [open $views/reports/block_timing_$corner.txt w]
set figures {}
foreach {name kind clock ports} $arc_groups {
    lassign [worst_arc $kind $ports] value port endpoint
    dict set figures $name [list $kind $clock $port $endpoint $value]
    puts $report "$name: worst bit $port, ends at $endpoint"
    with_output_to_variable text [list report_checks [expr {$kind in {max min} ? "-to" : "-from"}] [get_ports $port] \
        -path_delay [expr {$kind in {hold min} ? "min" : "max"}] -format full_clock_expanded -digits 3]
    puts $report $text
}
foreach clock {clk axi_clk llr_clk} {
    set latency [clock_latency $clock]
    foreach side {late early} {
        dict set figures ${clock}_latency_$side [list $side $clock $clock - [dict get $latency rise $side]]
    }
}
close $report

# Every clocked output and every clock, each bit on its own, for the view's bounds. An output
# bound holds for the worse of its edges.
set bounds {}
foreach port [all_outputs] {
    foreach kind {max min} {
        set arc [block_arc $kind $port]
        if {[llength $arc]} {
            lappend bounds [list [get_full_name $port] $kind any [lindex $arc 1] [lindex $arc 0]]
        }
    }
}
foreach clock {clk axi_clk llr_clk} {
    dict for {edge sides} [clock_latency $clock] {
        dict for {side latency} $sides {
            lappend bounds [list $clock $side $edge $clock $latency]
        }
    }
}

# TIMING VIEW
set raw_view $views/reports/raw_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_view

# The view drops the derates from some of its arcs, so the same arcs are taken once more
# without them.
unset_timing_derate
set arcs [open $views/reports/block_arcs_$corner.txt w]
puts $arcs "# arc kind clock port endpoint derated plain"
dict for {name figure} $figures {
    lassign $figure kind clock port endpoint derated
    if {$kind in {late early}} {
        set plain [dict get [clock_latency $clock] rise $kind]
    } else {
        set plain [lindex [block_arc $kind [get_ports $port]] 0]
    }
    puts $arcs [list $name $kind $clock $port $endpoint [format %.6f $derated] [format %.6f $plain]]
}
close $arcs

# BOUNDS OF THE VIEW
# The view just written replaces the block in this session and is timed in the wrapper that
# flow/views_check.tcl uses, so that each pin's shift is the block's derated figure less the
# view's own under the same load and clock edge.
read_liberty $raw_view
read_lef $views/$design.lef
write_view_wrapper $views/$design.v $views/reports/wrapper_$corner.v
read_verilog $views/reports/wrapper_$corner.v
link_design views_wrapper
constrain_view [concat {*}[lmap bound $bounds {lassign $bound pin kind edge clock; list $kind $clock $pin}]]

set handle [open $raw_view]
set raw_text [read $handle]
close $handle
set bounds_file $views/reports/bounds_$corner.txt
set handle [open $bounds_file w]
puts $handle "# pin kind edge clock block view (ns): the block's derated figure and the view's as written"
foreach bound $bounds {
    lassign $bound pin kind edge clock block
    if {$kind in {late early}} {
        set view [view_latency $raw_text $pin $kind $edge]
    } else {
        set view [view_arc $kind $pin]
    }
    puts $handle [list $pin $kind $edge $clock [format %.6f $block] [format %.6f $view]]
}
close $handle

puts [exec python3 flow/views_bound.py $raw_view $bounds_file $views/${design}_$corner.lib]
