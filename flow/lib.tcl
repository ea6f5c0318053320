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

# The keep-out is snapped outwards to the site and row grid, so it is never below its share.
proc keepout_box {} {
    lassign [core_box] core_x0 core_y0
    set x0 [snap_down [expr {$::die_width * (1.0 - $::keepout_width_share)}] $::site_width $core_x0]
    set y0 [snap_down [expr {$::die_height * (1.0 - $::keepout_height_share)}] $::row_height $core_y0]
    list $x0 $y0 $::die_width $::die_height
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
proc read_stage {odb} {
    read_db $odb
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_constraints {mode} {
    set ::SIGNOFF_MODE $mode
    read_sdc $::sdc_file
    source $::rc_file
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
}
