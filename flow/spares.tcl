# SPARE CELLS
# Sourced by the placement stage after global placement. Groups of spare cells go where the
# logic lies, so that every standard cell has a group within $spare_reach um; the register
# block and the status unit get clusters of their own. Spare gates have every input on a tie
# net and no output net. Spare flops are scan flops of their region's clock domain: the clock
# pin on the domain's clock net (the tree takes them as sinks), the reset on the domain's
# synchronized reset, scan enable on scan_en, scan input left for the stitching, D tied low.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]

proc spare_location {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {[ord::dbu_to_microns $x] + [ord::dbu_to_microns [$master getWidth]] / 2.0}] \
        [expr {[ord::dbu_to_microns $y] + [ord::dbu_to_microns [$master getHeight]] / 2.0}]
}

proc is_logic_cell {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![string match sg13g2_fill* [$master getName]]
          && ![string match sg13g2_decap* [$master getName]]}
}

# The clock port behind a flop's clock pin, through buffers and clock gates.
proc spare_clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# The source of a net through the buffers and inverter pairs that placement may have put on
# it: the net that leaves the last other cell, or a port, and whether an odd count of
# inverters lies between. A tie cell's net counts as tied.
proc spare_net_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list [$net getName] $inverted 0]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return [list [$net getName] $inverted 1]
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return [list [$net getName] $inverted 0]
        }
        set input [[$driver getInst] findITerm A]
        if {[$input getNet] eq "NULL"} {
            return [list [$net getName] $inverted 0]
        }
        set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        set net [$input getNet]
    }
    error "spares: no source found for [$net getName]"
}

# FLOPS BY DOMAIN
# Each domain's synchronized reset is the reset source that most of its flops share; flops
# without a reset have theirs on a tie cell, which does not count. A spare flop takes the
# reset net of the nearest flop on that source, so that it joins the reset tree where it
# stands.
set spare_flops {}
array unset reset_votes
array unset reset_leaves
foreach inst [$spare_block getInsts] {
    set clock_pin [$inst findITerm CLK]
    set reset_pin [$inst findITerm RESET_B]
    if {$clock_pin eq "NULL" || $reset_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set port [spare_clock_port [$clock_pin getNet]]
    if {$port eq ""} continue
    lassign [spare_location $inst] x y
    lappend spare_flops [list $port $x $y]
    set reset_net [$reset_pin getNet]
    if {$reset_net eq "NULL"} continue
    lassign [spare_net_root $reset_net] root inverted tied
    if {$tied} continue
    incr reset_votes($port,$root,$inverted)
    lappend reset_leaves($port,$root,$inverted) [list $x $y [$reset_net getName]]
}
set spare_domain_reset {}
foreach key [lsort [array names reset_votes]] {
    set port [lindex [split $key ,] 0]
    if {![dict exists $spare_domain_reset $port]
        || $reset_votes($key) > $reset_votes([dict get $spare_domain_reset $port])} {
        dict set spare_domain_reset $port $key
    }
}
foreach port [dict keys $spare_domain_reset] {
    set key [dict get $spare_domain_reset $port]
    puts "spares: $port flops reset from [lindex [split $key ,] 1] ($reset_votes($key) flops)"
}

proc spare_reset_net {domain x y} {
    set best ""
    set best_distance 1e30
    foreach leaf $::reset_leaves([dict get $::spare_domain_reset $domain]) {
        lassign $leaf fx fy net
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [[ord::get_db_block] findNet $best]
}

proc nearest_domain {x y} {
    set best ""
    set best_distance 1e30
    foreach flop $::spare_flops {
        lassign $flop port fx fy
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$distance < $best_distance} {
            set best $port
            set best_distance $distance
        }
    }
    return $best
}

# GROUP SITES
# A triangular lattice whose points lie within $spare_reach of everything they cover, moved
# to the mean of the cells nearest them; points that cover no cell go. Cells still beyond
# reach then get a group of their own, farthest first.
set logic_points {}
set index 0
foreach inst [$spare_block getInsts] {
    if {![is_logic_cell $inst]} continue
    if {[incr index] % $spare_sample} continue
    lappend logic_points [spare_location $inst]
}
# The port buffers come later, beside their pins, so the pins count as cells too.
foreach bterm [$spare_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend logic_points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set pitch [expr {$spare_reach * sqrt(3.0) * $spare_lattice_share}]
set row_pitch [expr {$pitch * sqrt(3.0) / 2.0}]
set sites {}
set row 0
for {set y [expr {$core_y0 + $row_pitch / 2.0}]} {$y < $core_y1} {set y [expr {$y + $row_pitch}]} {
    set shift [expr {($row % 2) * $pitch / 2.0}]
    for {set x [expr {$core_x0 + $pitch / 4.0 + $shift}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
        lappend sites [list $x $y]
    }
    incr row
}

proc nearest_site {sites x y} {
    set best -1
    set best_distance 1e30
    set index 0
    foreach site $sites {
        lassign $site sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

array unset sum_x
array unset sum_y
array unset members
foreach point $logic_points {
    lassign $point x y
    set k [lindex [nearest_site $sites $x $y] 0]
    set sum_x($k) [expr {[info exists sum_x($k)] ? $sum_x($k) + $x : $x}]
    set sum_y($k) [expr {[info exists sum_y($k)] ? $sum_y($k) + $y : $y}]
    incr members($k)
}
set moved {}
for {set k 0} {$k < [llength $sites]} {incr k} {
    if {![info exists members($k)]} continue
    lappend moved [list [expr {$sum_x($k) / $members($k)}] [expr {$sum_y($k) / $members($k)}]]
}
set sites $moved
# Reach counts from the middle of a group's block, which legalization may move a few um, and
# repair adds cells after this stage: a margin of 10 um is kept for both.
set cover_reach [expr {$spare_reach - 10.0}]
while 1 {
    set farthest ""
    set farthest_distance $cover_reach
    foreach point $logic_points {
        lassign $point x y
        set distance [lindex [nearest_site $sites $x $y] 1]
        if {$distance > $farthest_distance} {
            set farthest $point
            set farthest_distance $distance
        }
    }
    if {$farthest eq ""} break
    lappend sites $farthest
}

# CLUSTERS
# The register block and the status unit sit by their registers' mean place.
proc registers_mean {pattern} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {[$inst findITerm CLK] eq "NULL"} continue
        lassign [spare_location $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    if {!$count} {
        error "spares: no register matches $pattern"
    }
    list [expr {$sx / $count}] [expr {$sy / $count}]
}

# INSERTION
set spare_tie_count 0
proc spare_tie {group} {
    global spare_block spare_db spare_tie_count spare_tie_net spare_tie_loads
    if {[info exists spare_tie_net] && $spare_tie_loads < $::spare_tie_fanout} {
        incr spare_tie_loads
        return $spare_tie_net
    }
    set name "spare_${group}_tie$spare_tie_count"
    set tie [odb::dbInst_create $spare_block [$spare_db findMaster $::spare_tie_cell] $name]
    $tie setLocation {*}$::spare_cursor
    $tie setPlacementStatus PLACED
    set spare_tie_net [odb::dbNet_create $spare_block ${name}_lo]
    [$tie findITerm $::spare_tie_pin] connect $spare_tie_net
    set spare_tie_loads 1
    incr spare_tie_count
    return $spare_tie_net
}

proc spare_cell {group kind master} {
    global spare_block spare_db
    set cell [$spare_db findMaster $master]
    if {$cell eq "NULL"} {
        error "spares: no master $master"
    }
    set index 0
    while {[$spare_block findInst "spare_${group}_${kind}$index"] ne "NULL"} {
        incr index
    }
    set inst [odb::dbInst_create $spare_block $cell "spare_${group}_${kind}$index"]
    $inst setLocation {*}$::spare_cursor
    $inst setPlacementStatus PLACED
    lassign $::spare_cursor x y
    set x [expr {$x + [$cell getWidth]}]
    # A group stands in a block of rows rather than one long row.
    if {$x - $::spare_row_start >= [ord::microns_to_dbu $::spare_group_width]} {
        set x $::spare_row_start
        set y [expr {$y + [ord::microns_to_dbu $::row_height]}]
    }
    set ::spare_cursor [list $x $y]
    return $inst
}

proc add_group {group x y domain flops gates} {
    global spare_block spare_tie_net
    unset -nocomplain spare_tie_net
    set ::spare_row_start [ord::microns_to_dbu [expr {$x - $::spare_group_width / 2.0}]]
    set ::spare_cursor [list $::spare_row_start [ord::microns_to_dbu [expr {$y - $::row_height}]]]
    set added 0
    foreach {kind master count} $gates {
        for {set k 0} {$k < $count} {incr k} {
            set inst [spare_cell $group $kind $master]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [spare_tie $group]
                }
            }
            incr added
        }
    }
    for {set k 0} {$k < $flops} {incr k} {
        set inst [spare_cell $group ff $::spare_flop_cell]
        [$inst findITerm CLK] connect [[$spare_block findBTerm $domain] getNet]
        [$inst findITerm RESET_B] connect [spare_reset_net $domain $x $y]
        [$inst findITerm SCE] connect [[$spare_block findBTerm scan_en] getNet]
        [$inst findITerm D] connect [spare_tie $group]
        incr added
    }
    return $added
}

set report [open $::env(FLOW_REPORTS)/spares_placed.txt w]
set total 0
set group_index 0
foreach site [lsort -real -index 0 [lsort -real -index 1 $sites]] {
    lassign $site x y
    set domain [nearest_domain $x $y]
    set group [format g%02d $group_index]
    set added [add_group $group $x $y $domain $spare_group_flops $spare_group_gates]
    puts $report [format "%-6s %8.1f %8.1f  %-8s %3d cells" $group $x $y $domain $added]
    incr total $added
    incr group_index
}
foreach {name pattern domain flops gates} $spare_clusters {
    lassign [registers_mean $pattern] x y
    set added [add_group $name $x $y $domain $flops $gates]
    puts $report [format "%-6s %8.1f %8.1f  %-8s %3d cells (by %s)" $name $x $y $domain $added $pattern]
    incr total $added
}
puts $report "$group_index groups, [expr {[llength $spare_clusters] / 5}] clusters, $total spare cells, $spare_tie_count tie cells"
close $report

# Repair and recovery leave the gates, the tie cells and their nets alone; the flops follow
# once the tree has taken them.
foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}
foreach net [$spare_block getNets] {
    if {[string match spare_*_tie* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: $group_index groups and [expr {[llength $spare_clusters] / 5}] clusters, $total cells, $spare_tie_count tie cells"
