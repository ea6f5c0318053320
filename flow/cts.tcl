source flow/settings.tcl
source flow/lib.tcl

read_stage_corners $::env(FLOW_IN)
read_constraints layout
set block [ord::get_db_block]

# TREE CELLS
proc is_repeater {master_name} {
    expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# PORT BUFFERS
# Every switching port gets a buffer of its own. It comes only now because the scan ports
# were rewired by the stitching; clock ports are left to the tree.
buffer_ports
detailed_placement

# TREE
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew

# The spare flops are sinks of the tree now; no repair may resize or remove them.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# MEMORY CLOCKS
# Each memory clock pin must hang on a net of the tree, like a register.
set report [open $::env(FLOW_REPORTS)/cts_memory_clocks.txt w]
foreach iterm [memory_clock_iterms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq "" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
        close $report
        error "cts: $name is not clocked from the tree"
    }
    puts $report [format "%-32s %-24s %s" $name [$net getName] [[$driver getInst] getName]]
}
close $report

# SMALL CLOCKS
# Every clock port must drive a tree cell; one that still drives its sinks straight gets a
# buffer, since the builder may leave a clock of a few registers without a tree.
foreach port {clk axi_clk llr_clk} {
    set net [[$block findBTerm $port] getNet]
    set repeaters 0
    foreach iterm [$net getITerms] {
        if {[is_repeater [[[$iterm getInst] getMaster] getName]]} {
            incr repeaters
        }
    }
    if {!$repeaters} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name ${port}_root \
            -net_name ${port}_root
        puts "cts: $port drove its sinks straight, buffered"
    }
}

# FAN-OUT OF THE CLOCK NETS
set widest 0
set wide_nets {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver ne ""} {
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {![sta::is_clock $pin]} continue
    } elseif {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ni {clk axi_clk llr_clk}} {
        continue
    }
    set count [sink_count $net]
    set widest [expr {max($widest, $count)}]
    if {$count > $clock_fanout_limit} {
        lappend wide_nets "[$net getName] ($count)"
    }
}
puts "cts: widest clock net drives $widest pins"
if {[llength $wide_nets]} {
    error "cts: clock nets over the fan-out limit: [lrange $wide_nets 0 9]"
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets now count from the mean arrival of the tree, so the constraints are read
# again with the tree in place.
set ::clock_tree_built 1
read_constraints layout
add_memory_hold_margin
estimate_parasitics -placement
report_clock_skew -digits 3 > $::env(FLOW_REPORTS)/cts_skew.txt
report_stage cts_tree

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $recovery_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_stage cts
report_cts -out_file $::env(FLOW_REPORTS)/cts_tree.txt
write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF)
