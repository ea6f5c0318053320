source flow/settings.tcl
source flow/lib.tcl

read_stage_corners $::env(FLOW_IN)
read_constraints layout
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# Left on the clk net, the memories would get a tree of their own, balanced apart from the
# registers that feed them and read them. They leave the net here and join the leaf nets of
# the register tree once it stands.
set memory_pins {}
foreach iterm [memory_clock_iterms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    lappend memory_pins $iterm
    $iterm disconnect
}
puts "cts: [llength $memory_pins] memory clock pins taken off their nets"

# PORT BUFFERS
# Every switching port gets a buffer of its own. It comes only now because the scan ports
# were rewired by the stitching; clock ports are left to the tree.
buffer_ports
detailed_placement

# TREE
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# LEAF NETS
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

# The port behind a clock net through repeaters, with the count of inversions, or "" when a
# clock gate or other logic stands between.
proc tree_root {net} {
    set inverted 0
    while 1 {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![is_repeater $master]} {
            return ""
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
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

# Loads of a tree net that are no tree cells: registers and clock gates.
proc tree_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![is_repeater [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Leaf nets of clk ahead of the clock gates: driven by a tree repeater, upright, and reaching
# registers or clock gates. A memory clocked there runs a gate's delay ahead of the gated
# registers, which eases its hold and its read path.
set leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [[[$driver getInst] getMaster] getName]]} continue
    if {![tree_sinks $net]} continue
    if {[tree_root $net] ne [list clk 0]} continue
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
    }
    lappend leaves [list $net $points]
}
puts "cts: [llength $leaves] leaf nets on clk"

# HANG THE MEMORIES
# Each pin goes to the leaf net with a pin nearest to it that still has room under the
# fan-out limit.
set report [open $::env(FLOW_REPORTS)/cts_memory_clocks.txt w]
foreach iterm $memory_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf net points
        if {[sink_count $net] >= $clock_fanout_limit} continue
        foreach point $points {
            lassign $point x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no leaf net of clk has room for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts $report [format "%-28s %-6s -> %-24s %7.1f um from its nearest pin" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_stage cts
report_cts -out_file $::env(FLOW_REPORTS)/cts_tree.txt
write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF)
