source flow/settings.tcl

set views $::env(VIEWS_DIR)
set report [open $views/check_netlist.txt w]

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "views: $message"
    }
}

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_verilog $views/$design.v
link_design $design
set ports [llength [get_ports *]]
set cells [llength [get_cells *]]
puts $report [format "%-8s %-32s %d ports, %d instances" netlist $design.v $ports $cells]

# HAND-OFF CONSTRAINTS AND PARASITICS
read_sdc $views/$design.sdc
set clocks [lmap clock [all_clocks] {format "%s %.1f" [get_name $clock] [get_property $clock period]}]
require {[llength $clocks] == 3} "clocks in $design.sdc: $clocks"
puts $report [format "%-8s %-32s clocks %s ns, read on %s.v" sdc $design.sdc [join $clocks {, }] $design]

# Only outputs that nothing reads (the memories' write-port data) may lack parasitics. The
# annotation report covers the command scene alone, so it is switched to each corner in turn.
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
dict for {scene corner} $corners {
    read_spef -corner $scene $views/$design.$corner.spef
    sta::set_cmd_scene [sta::find_scene $scene]
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set missing {}
    set unread 0
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line - pin]} continue
        set net [get_nets -of_objects [get_pins $pin]]
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend missing $pin
        } else {
            incr unread
        }
    }
    require {![llength $missing]} "drivers without parasitics in $design.$corner.spef: [lrange $missing 0 4]"
    dict set unread_outputs $scene $unread
}

# The corners differ only in the capacitance unit of the SPEF, which the reader must apply.
foreach scene {slow fast} {
    with_output_to_variable text [list report_net -scene $scene -digits 6 m_llr_valid]
    require {[regexp {Wire capacitance: ([\d.e-]+)} $text - wire($scene)] && $wire($scene) > 0} "no wire on m_llr_valid at $scene"
}
set scale [expr {$wire(slow) / $wire(fast)}]
require {abs($scale - 1.12 / 0.88) < 0.01} "wire capacitance of m_llr_valid is $scale times as high at slow as at fast"

proc worst_slack {scene side} {
    set worst ""
    foreach path [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack -group_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    require {$worst ne ""} "no $side path at $scene"
    return $worst
}

dict for {scene corner} $corners {
    puts $report [format "%-8s %-32s setup %.3f ns, hold %.3f ns, m_llr_valid wire %.2f fF, %d unread outputs without parasitics" \
        spef $design.$corner.spef [worst_slack $scene max] [worst_slack $scene min] [expr {$wire($scene) * 1000}] \
        [dict get $unread_outputs $scene]]
}
close $report
