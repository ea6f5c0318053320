# GEOMETRY
proc snap_down {value grid origin} {
    expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

proc snap_up {value grid origin} {
    expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}
}

proc core_box {} {
    list $::core_margin_x $::core_margin_y \
        [expr {$::die_width - $::core_margin_x}] [expr {$::die_height - $::core_margin_y}]
}

# The keep-out sits in the die's corner named by keepout_corner (ne, nw, se or sw). Its size is
# keepout_width and keepout_height in microns, or else a share of the die's width and height.
# It is snapped outwards to the site and row grid, so it is never below its size.
proc keepout_box {} {
    lassign [core_box] core_x0 core_y0
    set corner [keepout_corner]
    if {[info exists ::keepout_width]} {
        set east_edge [expr {$::die_width - $::keepout_width}]
        set west_edge $::keepout_width
        set north_edge [expr {$::die_height - $::keepout_height}]
        set south_edge $::keepout_height
    } else {
        set east_edge [expr {$::die_width * (1.0 - $::keepout_width_share)}]
        set west_edge [expr {$::die_width * $::keepout_width_share}]
        set north_edge [expr {$::die_height * (1.0 - $::keepout_height_share)}]
        set south_edge [expr {$::die_height * $::keepout_height_share}]
    }
    if {[string index $corner 1] eq "e"} {
        set x0 [snap_down $east_edge $::site_width $core_x0]
        set x1 $::die_width
    } else {
        set x0 0.0
        set x1 [snap_up $west_edge $::site_width $core_x0]
    }
    if {[string index $corner 0] eq "n"} {
        set y0 [snap_down $north_edge $::row_height $core_y0]
        set y1 $::die_height
    } else {
        set y0 0.0
        set y1 [snap_up $south_edge $::row_height $core_y0]
    }
    list $x0 $y0 $x1 $y1
}

proc keepout_corner {} {
    if {$::keepout_corner ni {ne nw se sw}} {
        error "keepout_corner is '$::keepout_corner', not ne, nw, se or sw"
    }
    return $::keepout_corner
}

# The keep-out with the row beside its inner horizontal edge: that row's rail lies on the
# keep-out's edge, and the keep-out's blockage would cut the rail from under its cells.
proc keepout_row_box {} {
    lassign [keepout_box] x0 y0 x1 y1
    if {[string index [keepout_corner] 0] eq "n"} {
        set y0 [expr {$y0 - $::row_height}]
    } else {
        set y1 [expr {$y1 + $::row_height}]
    }
    list $x0 $y0 $x1 $y1
}

# Whether two boxes {x0 y0 x1 y1} overlap with an area.
proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Bounding box of an instance widened by {left bottom right top}, in the placed frame.
proc halo_box {inst halo} {
    set box [$inst getBBox]
    lassign $halo left bottom right top
    list [expr {[ord::dbu_to_microns [$box xMin]] - $left}] \
        [expr {[ord::dbu_to_microns [$box yMin]] - $bottom}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $right}] \
        [expr {[ord::dbu_to_microns [$box yMax]] + $top}]
}

proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

proc clip_box {box limit} {
    lassign $box x0 y0 x1 y1
    lassign $limit lx0 ly0 lx1 ly1
    list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]
}

# ROWS
# Each row loses the parts that lie under any of the boxes (microns); the pieces left keep
# the row's site grid.
proc cut_rows_at {boxes} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set site [$row getSite]
        set pitch [$row getSpacing]
        set orient [$row getOrient]
        set name [$row getName]
        set bbox [$row getBBox]
        set row_x0 [$bbox xMin]
        set row_x1 [$bbox xMax]
        set row_y0 [$bbox yMin]
        set row_y1 [$bbox yMax]
        set cuts {}
        foreach box $boxes {
            lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
            if {$y0 < $row_y1 && $y1 > $row_y0 && $x0 < $row_x1 && $x1 > $row_x0} {
                lappend cuts [list $x0 $x1]
            }
        }
        if {![llength $cuts]} continue
        set pieces [list [list $row_x0 $row_x1]]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_x0 cut_x1
            set left {}
            foreach piece $pieces {
                lassign $piece piece_x0 piece_x1
                if {$cut_x1 <= $piece_x0 || $cut_x0 >= $piece_x1} {
                    lappend left $piece
                    continue
                }
                if {$cut_x0 > $piece_x0} {
                    lappend left [list $piece_x0 $cut_x0]
                }
                if {$cut_x1 < $piece_x1} {
                    lappend left [list $cut_x1 $piece_x1]
                }
            }
            set pieces $left
        }
        odb::dbRow_destroy $row
        set count 0
        foreach piece $pieces {
            lassign $piece piece_x0 piece_x1
            set start [expr {$row_x0 + (($piece_x0 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
            set sites [expr {($piece_x1 - $start) / $pitch}]
            if {$sites < 10} continue
            odb::dbRow_create $block ${name}_$count $site $start $row_y0 $orient HORIZONTAL $sites $pitch
            incr count
        }
    }
}

# AREA
# Standard-cell area, with the growth of the scan swap added where the flops are not yet swapped.
proc cell_area {} {
    set db [ord::get_db]
    set area 0.0
    set growth 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set name [$master getName]
        if {[dict exists $::scan_swaps $name]} {
            set twin [$db findMaster [dict get $::scan_swaps $name]]
            set growth [expr {$growth + [ord::dbu_to_microns [expr {[$twin getWidth] - [$master getWidth]}]] \
                * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    list $area $growth
}

proc report_free_area {cuts} {
    set core [core_box]
    lassign $core x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set taken [union_area [lmap box $cuts {clip_box $box $core}]]
    set free [expr {$core_area - $taken}]
    lassign [cell_area] area growth
    set total [expr {$area + $growth}]
    puts [format "core area %.0f um2, keep-out and macros with halos %.0f um2, free %.0f um2" $core_area $taken $free]
    puts [format "cell area %.0f um2 + scan growth %.0f um2 = %.0f um2" $area $growth $total]
    puts [format "utilization of the free area %.1f%% (target %.1f%%)" [expr {100.0 * $total / $free}] [expr {100.0 * $::target_utilization}]]
}

# DESIGN
set both_corners 0

proc read_stage {odb} {
    read_db $odb
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_constraints {mode} {
    set ::SIGNOFF_MODE $mode
    read_sdc $::sdc_file
    # Both sign-off modes hold the test controls constant, so their own paths (the reset bypass,
    # the clock gates' and flops' scan enables) are never timed there. The layout mode leaves
    # them free only for the shift paths they open, and drops their own paths here.
    if {$mode eq "layout"} {
        set_false_path -from [get_ports {scan_en test_mode}]
    }
    set_parasitic_values
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
}

# Both corners, each with its own cells and memories: slow for setup, fast for hold.
proc read_stage_corners {odb} {
    read_db $odb
    define_corners slow fast
    set ::both_corners 1
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# PARASITICS
# Resistance of each cut layer in the technology LEF, in ohms.
proc lef_cut_resistance {} {
    set handle [open $::tech_lef]
    set cuts {}
    set layer ""
    set cut 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^LAYER (\w+)} $line - layer]} {
            set cut 0
        } elseif {[string match END* $line]} {
            set layer ""
        } elseif {[regexp {^\s+TYPE\s+CUT\M} $line]} {
            set cut 1
        } elseif {$cut && $layer ne "" && [regexp {^\s+RESISTANCE\s+([\d.]+)} $line - ohms]} {
            dict set cuts $layer $ohms
        }
    }
    close $handle
    if {![dict exists $cuts Via1]} {
        error "no resistance for Via1 in $::tech_lef"
    }
    return $cuts
}

# Values for the estimates of each corner, and the LEF's via resistance in the database for the
# extraction. Session units are the Liberty's: kohm and pF.
proc set_parasitic_values {} {
    source $::rc_file
    set cuts [lef_cut_resistance]
    dict for {cut ohms} $cuts {
        set_layer_rc -via $cut -resistance [expr {$ohms * 1e-3}]
    }
    # A session with the slow Liberty alone takes the slow corner's values.
    set corners [list slow [list -corner slow] fast [list -corner fast]]
    if {!$::both_corners} {
        set corners [list slow {}]
    }
    foreach {corner option} $corners {
        set scale [dict get $::corner_cap_scale $corner]
        dict for {cut ohms} $cuts {
            set_layer_rc {*}$option -via $cut -resistance [expr {$ohms * 1e-3}]
        }
        foreach {layer ohms femtofarads} $::layer_rc {
            set_layer_rc {*}$option -layer $layer -resistance [expr {$ohms * 1e-3}] \
                -capacitance [expr {$femtofarads * 1e-3 * $scale}]
        }
        foreach {kind ohms femtofarads} $::placed_wire_rc {
            set_wire_rc {*}$option -$kind -resistance [expr {$ohms * 1e-3}] \
                -capacitance [expr {$femtofarads * 1e-3 * $scale}]
        }
    }
}

# Extraction of the routed layout as sign-off makes it: nominal rules, then each corner's
# capacitance scaled through the unit line of its own SPEF. The files go beside the database.
proc read_flow_parasitics {odb} {
    set stem [file rootname $odb]
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $stem.spef
    set handle [open $stem.spef]
    set nominal [read $handle]
    close $handle
    dict for {corner scale} $::corner_cap_scale {
        if {![regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n" scaled]} {
            error "no *C_UNIT 1 PF line in $stem.spef"
        }
        set handle [open $stem.$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner $stem.$corner.spef
    }
}

# MEMORY CLOCKS
proc memory_clock_iterms {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $::memory_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Extra hold margin at the memory inputs, as hold uncertainty on their clock pins. Read after
# the constraints, each time they are read.
proc add_memory_hold_margin {} {
    set extra [expr {$::memory_hold_margin - $::hold_margin}]
    if {$extra <= 0} return
    set pins {}
    foreach iterm [memory_clock_iterms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $extra}] [get_pins $pins]
}

# STAGE REPORT
proc worst_slack_at {corner side} {
    set paths [find_timing_paths -corner $corner -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return 0.0
    }
    set worst 1e30
    foreach path $paths {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}

proc report_stage {name} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            incr buffers
        }
    }
    lassign [core_box] x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set lines [list "stage $name"]
    foreach {corner side label} {slow max setup fast min hold slow min hold fast max setup} {
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
        lappend lines [format "%-5s WNS %-4s %8.3f ns  TNS %10.3f ns" $label $corner [worst_slack_at $corner $side] $tns]
    }
    lappend lines [format "cells %d (buffers and delay cells %d), cell area %.0f um2" $cells $buffers $cell_area]
    lappend lines [format "utilization %.1f%% of the core (cells and macros)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    set report [open $::env(FLOW_REPORTS)/${name}.txt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

# ROUTER MARKERS
# Markers in a report of the router's checker, one "violation type" line each.
proc count_markers {report} {
    set count 0
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[string match "*violation type*" $line]} {
            incr count
        }
    }
    close $handle
    return $count
}
