source flow/settings.tcl
source flow/lib.tcl

# A routed database is timed on its extracted parasitics. FLOW_MODE=placement times a placed
# database before the tree, with ideal clocks and the placement's wire estimate.
set stage final
if {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) ne ""} {
    set stage $::env(FLOW_MODE)
}
if {$stage ni {final placement}} {
    error "path_groups: unknown stage '$stage'"
}
set stem [file rootname $::env(FLOW_IN)]
read_stage_corners $::env(FLOW_IN)
if {$stage eq "final"} {
    foreach corner {slow fast} {
        if {![file exists $stem.$corner.spef]} {
            error "path_groups: no parasitics $stem.$corner.spef from the final stage"
        }
    }
    set ::clock_tree_built 1
    read_constraints func
    foreach corner {slow fast} {
        read_spef -corner $corner $stem.$corner.spef
    }
} else {
    set ::clock_tree_built 0
    read_constraints func
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# QUERIES
# Each group is found by name in the database. A pattern that matches nothing stops the
# report, so that a renamed unit cannot pass as a group without paths.
proc must {what objects} {
    if {![llength $objects]} {
        error "path_groups: no $what in the database"
    }
    return $objects
}

proc registers_matching {patterns} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    return $found
}

proc names {objects} {
    lmap object $objects {get_full_name $object}
}

# Path-metric registers of the ACS array: the metric bank and the predecessor registers that
# the units read it through. The patterns hold in a derivative's top, which adds a level.
set acs_patterns {*u_acs*.metric\\[* *u_acs*.pred\\[*}
foreach pattern $acs_patterns {
    must "ACS path-metric registers ($pattern)" [registers_matching [list $pattern]]
}
set acs_metric [registers_matching $acs_patterns]

# Memories, the decision memories among them, and the registers that capture the decision
# memories' read data
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [get_cells [$inst getName]]
    }
}
must "memories" $memories
set decision_memories [must "decision memories (u_dmem*)" [lsearch -all -inline -glob [names $memories] *u_dmem*]]
set decision_data [must "decision memory read data pins (B_DOUT)" \
    [get_pins -quiet [lmap memory $decision_memories {string cat $memory /B_DOUT*}]]]
set decision_address [must "decision memory read address pins (B_ADDR)" \
    [get_pins -quiet [lmap memory $decision_memories {string cat $memory /B_ADDR*}]]]
# The read address and read enable of each decision memory, which in a banked build pass the
# bank select on their way from the trace's registers to the macro pins
set decision_read [must "decision memory read address and enable pins" \
    [get_pins -quiet [concat {*}[lmap memory $decision_memories {list $memory/B_ADDR* $memory/B_MEN $memory/B_REN}]]]]
set trace_capture {}
foreach pin [get_fanout -from $decision_data -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] ni [names $trace_capture]} {
        lappend trace_capture $cell
    }
}
must "registers fed by the decision memories" $trace_capture
# The trace's loop closes at the read address pins, or at registers where every read address
# comes from a register (trace_loop_end).
if {$trace_loop_end eq "address"} {
    set trace_loop_ends $decision_address
} else {
    set trace_loop_ends [all_registers -data_pins]
}

set clock_ports [get_ports {clk axi_clk llr_clk}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [names $clock_ports]} {
        lappend data_inputs $port
    }
}
must "data input ports" $data_inputs
must "output ports" [all_outputs]
foreach clock {clk axi_clk llr_clk} {
    must "clock $clock" [get_clocks -quiet $clock]
}

# GROUPS
# Each group is a list of path queries, each a script that gives the options; the group's
# worst path is the worst of them.
set groups [dict create]
dict set groups acs_loop {
    label "ACS metric loop"
    setup {{list -from $acs_metric -to $acs_metric}}
    hold {{list -from $acs_metric -to $acs_metric}}
}
dict set groups trace_loop {
    label "trace select loop"
    setup {{list -from $trace_capture -to $trace_loop_ends}}
    hold {{list -from $trace_capture -to $trace_loop_ends}}
}
dict set groups read_address {
    label "read address select"
    setup {{list -from [all_registers -clock_pins] -to $decision_read}}
    hold {{list -from [all_registers -clock_pins] -to $decision_read}}
}
dict set groups memory_reads {
    label "memory reads"
    setup {{list -from $memories -to [all_registers -data_pins]}}
    hold {{list -from $memories -to [all_registers -data_pins]}}
}
# Hold is false between clk and llr_clk, so only the clk and axi_clk pair has a hold group.
dict set groups crossings {
    label "crossings"
    setup {
        {list -from [get_clocks clk] -to [get_clocks axi_clk]}
        {list -from [get_clocks axi_clk] -to [get_clocks clk]}
        {list -from [get_clocks clk] -to [get_clocks llr_clk]}
        {list -from [get_clocks llr_clk] -to [get_clocks clk]}
    }
    hold {
        {list -from [get_clocks clk] -to [get_clocks axi_clk]}
        {list -from [get_clocks axi_clk] -to [get_clocks clk]}
    }
}
dict set groups ports {
    label "ports"
    setup {{list -from $data_inputs} {list -to [all_outputs]}}
    hold {{list -from $data_inputs} {list -to [all_outputs]}}
}
dict set groups all {
    label "all paths"
    setup {{list}}
    hold {{list}}
}

# PATH LINES
proc ns {time} {
    format %.3f [sta::time_sta_ui $time]
}

proc group_of {path_end} {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set start_cell [file dirname $start]
    set end [get_full_name [$path_end pin]]
    set end_cell [file dirname $end]
    if {$start_cell in $::acs_metric_names && $end_cell in $::acs_metric_names} {
        return acs_loop
    }
    if {$start_cell in $::trace_capture_names && $end in $::trace_loop_end_names} {
        return trace_loop
    }
    if {$end in $::decision_read_names} {
        return read_address
    }
    if {$start_cell in $::memory_names} {
        return memory_reads
    }
    if {$start in $::data_input_names || $end in $::output_names} {
        return ports
    }
    if {[dict exists $::domain $start_cell] && [dict exists $::domain $end_cell]
        && [dict get $::domain $start_cell] ne [dict get $::domain $end_cell]} {
        return crossings
    }
    return other
}

# The launch clock arrives at the pin after the startpoint on the path. The late arrival there
# is the slow corner's and the early one the fast corner's, which are the corners of the setup
# and hold reports.
proc launch_clock {path_end} {
    set path [$path_end path]
    set pins [$path pins]
    set index [lsearch -exact $pins [[$path start_path] pin]]
    set clock_pin [lindex $pins [expr {$index + 1}]]
    if {$index < 0 || $clock_pin eq ""} {
        return "none (port)"
    }
    set side [expr {[$path_end min_max] eq "max" ? "max" : "min"}]
    format "%.3f ns" [get_property $clock_pin arrival_${side}_rise]
}

proc path_lines {path_end} {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    if {$::stage eq "placement"} {
        return [list [format "    from %s" $start] [format "    to   %s" $end] \
            [format "    arrival %s ns, required %s ns, clocks ideal" [ns [$path_end data_arrival_time]] \
                [ns [$path_end data_required_time]]]]
    }
    list \
        [format "    from %s" $start] \
        [format "    to   %s" $end] \
        [format "    arrival %s ns, required %s ns, launch clock %s, capture clock %s ns" \
            [ns [$path_end data_arrival_time]] [ns [$path_end data_required_time]] [launch_clock $path_end] \
            [ns [$path_end target_clk_delay]]]
}

set domain [dict create]
foreach clock {clk axi_clk llr_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [get_full_name $cell] $clock
    }
}
set acs_metric_names [names $acs_metric]
set trace_capture_names [names $trace_capture]
set trace_loop_end_names [names $trace_loop_ends]
set memory_names [names $memories]
set decision_read_names [names $decision_read]
set data_input_names [names $data_inputs]
set output_names [names [all_outputs]]

set lines [list [expr {$stage eq "final" ? "worst paths by group, final database, function mode"
    : "worst paths by group, placed database before the tree (ideal clocks, placement estimate), function mode"}]]
lappend lines "groups: ACS metric loop [llength $acs_metric] registers, trace select loop\
[llength $trace_capture] capture registers to [llength $trace_loop_ends]\
[expr {$trace_loop_end eq "address" ? "address pins" : "register inputs"}],\
[llength $decision_read] read address and enable pins of the decision memories,\
[llength $memories] memories, [llength $data_inputs] data inputs, [llength [all_outputs]] outputs"

# WORST OVERALL
foreach {check side corner} {setup max slow hold min fast} {
    lappend lines "" [string toupper "worst $check paths, $corner corner"]
    set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack]
    set ends [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends]
    if {![llength $ends]} {
        error "path_groups: no $check path at the $corner corner"
    }
    set rank 0
    foreach path_end [lrange $ends 0 9] {
        incr rank
        set group [group_of $path_end]
        set label [expr {$group eq "other" ? "other" : [dict get $groups $group label]}]
        lappend lines [format "%2d  slack %s ns  %s" $rank [ns [$path_end slack]] $label]
        lappend lines {*}[path_lines $path_end]
    }
}

# WORST BY GROUP
# Each group's failing endpoints and their total negative slack count each endpoint once, at
# its worst path within the group.
set failing_limit 100000
foreach {check side corner} {setup max slow hold min fast} {
    lappend lines "" [string toupper "worst $check path by group, $corner corner"]
    dict for {group spec} $groups {
        set worst ""
        set failing [dict create]
        foreach query [dict get $spec $check] {
            foreach path_end [find_timing_paths -path_delay $side -corner $corner {*}[eval $query] \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
                if {$worst eq "" || [$path_end slack] < [$worst slack]} {
                    set worst $path_end
                }
            }
            foreach path_end [find_timing_paths -path_delay $side -corner $corner {*}[eval $query] \
                -group_path_count $failing_limit -endpoint_path_count 1 -slack_max 0] {
                set end [get_full_name [$path_end pin]]
                set slack [sta::time_sta_ui [$path_end slack]]
                if {![dict exists $failing $end] || $slack < [dict get $failing $end]} {
                    dict set failing $end $slack
                }
            }
        }
        if {$worst eq ""} {
            error "path_groups: [dict get $spec label] has no $check path at the $corner corner"
        }
        if {[dict size $failing] >= $failing_limit} {
            error "path_groups: [dict get $spec label] has $failing_limit or more failing endpoints"
        }
        set tns 0.0
        foreach slack [dict values $failing] {
            set tns [expr {$tns + $slack}]
        }
        lappend lines [format "%-18s slack %s ns  TNS %.3f ns  failing endpoints %d" [dict get $spec label] \
            [ns [$worst slack]] $tns [dict size $failing]]
        lappend lines {*}[path_lines $worst]
    }
}

# CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
lappend lines "" [format "standard cell area %.0f um2 (fill excluded)" $cell_area]

set report_file $::env(FLOW_REPORTS)/[expr {$stage eq "final" ? "path_groups.txt" : "path_groups_placement.txt"}]
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
