source flow/settings.tcl
source flow/lib.tcl

set mode $::env(FLOW_MODE)
read_stage $::env(FLOW_IN)
read_constraints $mode
estimate_parasitics -placement

# SLACK BY PATH GROUP
# Slow corner, ideal clocks, placement wires, with the SDC's derates and uncertainty.
set summary [open $::env(FLOW_REPORTS)/timing_${mode}_summary.txt w]
puts $summary "placed timing, mode $mode, slow corner (1.08 V, 125 C), ideal clocks"
puts $summary [format "%-14s %6s %10s %10s %10s %10s" group paths setup_wns setup_tns hold_wns hold_tns]
set groups {}
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set group [sta::PathEnd_path_group_name $path_end]
        set slack [sta::time_sta_ui [$path_end slack]]
        dict lappend groups $group $side $slack
    }
}
dict for {group slacks} $groups {
    set figures {}
    foreach side {max min} {
        set worst ""
        set total 0.0
        set count 0
        foreach {which slack} $slacks {
            if {$which ne $side} continue
            incr count
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        if {$count} {
            set worst [format %.3f $worst]
        } else {
            set worst -
        }
        lappend figures $count $worst [format %.2f $total]
    }
    lassign $figures setup_count setup_worst setup_total hold_count hold_worst hold_total
    puts $summary [format "%-14s %6d %10s %10s %10s %10s" $group [expr {max($setup_count, $hold_count)}] \
        $setup_worst $setup_total $hold_worst $hold_total]
}
close $summary

# WORST PATHS
set paths $::env(FLOW_REPORTS)/timing_${mode}_paths.txt
report_checks -path_delay max -group_path_count 5 -format end > $paths
report_checks -path_delay min -group_path_count 5 -format end >> $paths
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $paths
report_checks -path_delay min -group_path_count 1 -digits 3 >> $paths
