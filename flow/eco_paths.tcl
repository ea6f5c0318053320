# NEW PATHS OF REVISION A1
# Worst setup (slow corner) and hold (fast corner) slack through every net that the change
# list made, in the mode FLOW_MODE, on the routed layout with its extracted parasitics.
source flow/settings.tcl
source flow/lib.tcl

set mode $::env(FLOW_MODE)
set ::clock_tree_built 1
read_stage_corners $::env(FLOW_IN)
read_constraints $mode
set stem [file rootname $::env(FLOW_IN)]
foreach corner {slow fast} {
    if {![file exists $stem.$corner.spef]} {
        error "eco_paths: no parasitics $stem.$corner.spef"
    }
    read_spef -corner $corner $stem.$corner.spef
}

set names {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match eco_a1_* [$net getName]]} {
        lappend names [$net getName]
    }
}
if {![llength $names]} {
    error "eco_paths: no net of the change list in $::env(FLOW_IN)"
}

set report [open $::env(FLOW_REPORTS)/eco_paths_$mode.txt w]
puts $report "mode $mode: worst slack through each net of the change list, ns (setup slow, hold fast)"
puts $report [format "%-28s %9s %9s  %s" net setup hold "worst setup path"]
set worst_setup 1e30
set worst_hold 1e30
set untimed 0
foreach name [lsort $names] {
    set pins [get_pins -of_objects [get_nets $name]]
    set setup [find_timing_paths -through $pins -path_delay max -corner slow -group_path_count 1]
    set hold [find_timing_paths -through $pins -path_delay min -corner fast -group_path_count 1]
    if {![llength $setup] || ![llength $hold]} {
        puts $report [format "%-28s %9s %9s" $name - -]
        incr untimed
        continue
    }
    set setup_slack [sta::time_sta_ui [[lindex $setup 0] slack]]
    set hold_slack [sta::time_sta_ui [[lindex $hold 0] slack]]
    set path [lindex $setup 0]
    set from [get_full_name [[$path path] pin]]
    set start [get_full_name [[[$path path] start_path] pin]]
    puts $report [format "%-28s %9.3f %9.3f  %s -> %s" $name $setup_slack $hold_slack $start $from]
    set worst_setup [expr {min($worst_setup, $setup_slack)}]
    set worst_hold [expr {min($worst_hold, $hold_slack)}]
}
puts $report [format "worst setup %.3f ns, worst hold %.3f ns, %d of %d nets on no timed path" \
    $worst_setup $worst_hold $untimed [llength $names]]
close $report
puts [format "eco_paths: mode %s, worst setup %.3f ns, worst hold %.3f ns, %d nets untimed" $mode $worst_setup $worst_hold $untimed]
if {$worst_setup < 0 || $worst_hold < 0} {
    error "eco_paths: a new path misses timing in mode $mode"
}
