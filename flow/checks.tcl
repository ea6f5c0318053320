source flow/settings.tcl
source flow/lib.tcl

set mode $::env(FLOW_MODE)
set failures {}
set notes {}
proc fail {text} {
    lappend ::failures $text
}

# CONSTRAINTS THAT MATCH NOTHING
# Every query of the SDC is watched while it is read: each name or pattern it is given must
# match on its own.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query watched_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [watched_QUERY {*}$options -quiet $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        return [watched_QUERY {*}$args]
    }]
}
set unmatched {}
read_stage $::env(FLOW_IN)
read_constraints $mode
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename watched_$query $query
}
foreach item $unmatched {
    fail "constraint matches nothing: $item"
}
set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
    fail "check_setup in mode $mode:\n$setup_report"
}

# MACROS
# Each memory is placed and fixed, on the manufacturing grid, in its slot's orientation,
# inside the core, clear of the keep-out and of every other memory.
lassign [lmap value [core_box] {ord::microns_to_dbu $value}] core_x0 core_y0 core_x1 core_y1
lassign [lmap value [keepout_box] {ord::microns_to_dbu $value}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set grid [ord::microns_to_dbu 0.005]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {$x0 % $grid || $y0 % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        fail "macro $name leaves the core"
    }
    if {$x0 < $keepout_x1 && $keepout_x0 < $x1 && $y0 < $keepout_y1 && $keepout_y0 < $y1} {
        fail "macro $name enters the keep-out"
    }
    set slot ""
    foreach {pattern master row orient halo} $macro_slots {
        if {[string match $pattern $name]} {
            set slot $orient
        }
    }
    if {$slot eq ""} {
        fail "macro $name has no slot"
    } elseif {[$inst getOrient] ne $slot} {
        fail "macro $name is [$inst getOrient], its slot wants $slot"
    }
    foreach {other other_box} $boxes {
        lassign $other_box ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list $x0 $y0 $x1 $y1]
}
if {[llength $boxes] / 2 != [llength $macro_slots] / 5} {
    fail "[expr {[llength $boxes] / 2}] macros for [expr {[llength $macro_slots] / 5}] slots"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "$open_supplies supply pins in all are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid $net: $message"
    }
}

# SCAN ENABLE TREE
# scan_en must reach every scan flop through buffers, with no stage above the fan-out limit.
set scan_masters [dict values $scan_swaps]
set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr flop_count
    }
}
set reached 0
set inverted 0
set depth 0
set widest 0
set front [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $front]} {
    set next {}
    foreach item $front {
        lassign $item net parity
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCE" && $master in $scan_masters} {
                incr [expr {$parity ? "inverted" : "reached"}]
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend next [list [[$inst findITerm X] getNet] $parity]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend next [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set front $next
    incr depth
}
lappend notes "scan_en reaches $reached of $flop_count scan flops through [expr {$depth - 1}] levels of buffers and inverter pairs, widest fan-out $widest"
if {$reached != $flop_count || $inverted} {
    fail "scan_en reaches $reached of $flop_count scan flops through buffers ($inverted inverted)"
}
if {$widest > 8} {
    fail "a stage of the scan_en tree drives $widest pins"
}

# PLACEMENT
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}

# RESULT
set report [open $::env(FLOW_REPORTS)/checks_$mode.txt w]
puts $report "checks of [file tail $::env(FLOW_IN)] in mode $mode"
foreach note $notes {
    puts $report "  $note"
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "FAILED: [llength $failures]" : "PASSED"}]
close $report
if {[llength $failures]} {
    error "checks: [llength $failures] failures in mode $mode, see checks_$mode.txt"
}
