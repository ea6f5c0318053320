source flow/settings.tcl
source flow/lib.tcl

read_stage $::env(FLOW_IN)
read_constraints layout
set block [ord::get_db_block]

# NET TRACING
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc is_repeater {master_name} {
    expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]
          || [string match sg13g2_dlygate* $master_name]}
}

# The clock port behind a net, through buffers, inverters and clock gates; odd inversions
# are refused since no chain takes a falling-edge flop.
proc clock_root {net} {
    global clock_roots
    set key [$net getName]
    if {[info exists clock_roots($key)]} {
        return $clock_roots($key)
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "stitch: clock net $key has no driver"
    }
    if {[string match *dbBTerm* $driver]} {
        set root [list [$driver getName] 0]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[is_repeater $master]} {
            lassign [clock_root [[$inst findITerm A] getNet]] port inverted
            set root [list $port [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
        } else {
            error "stitch: clock net $key is driven by $master [$inst getName]"
        }
    }
    set clock_roots($key) $root
    return $root
}

# The instance that drives a net through buffers, or the port name.
proc source_of {net} {
    set driver [driver_of $net]
    while {$driver ne "" && ![string match *dbBTerm* $driver]} {
        set inst [$driver getInst]
        if {![is_repeater [[$inst getMaster] getName]]} {
            return $inst
        }
        set driver [driver_of [[$inst findITerm A] getNet]]
    }
    if {$driver eq ""} {
        return ""
    }
    return [$driver getName]
}

# DOMAINS
set scan_masters [dict values $scan_swaps]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [clock_root [[$inst findITerm CLK] getNet]] port inverted
    if {$inverted} {
        error "stitch: [$inst getName] takes the falling edge of $port"
    }
    if {![dict exists $scan_chains $port]} {
        error "stitch: [$inst getName] is clocked from $port, which has no chain"
    }
    dict lappend flops $port $inst
    set domain([$inst getName]) $port
}

# A flop whose data or clear comes straight from a port or from another domain is the first
# stage of a synchronizer, and ends no chain.
set first_stages {}
foreach {port insts} $flops {
    foreach inst $insts {
        foreach pattern $sync_first_stages {
            if {[string match $pattern [$inst getName]]} {
                dict set first_stages [$inst getName] 1
            }
        }
        foreach pin {D RESET_B} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} continue
            set source [source_of $net]
            if {$source eq ""} continue
            if {[string match *dbInst* $source]} {
                set source_name [$source getName]
                if {[info exists domain($source_name)] && $domain($source_name) ne $port} {
                    dict set first_stages [$inst getName] 1
                }
            } elseif {[$block findBTerm $source] ne "NULL" && [[$block findBTerm $source] getIoType] eq "INPUT"} {
                dict set first_stages [$inst getName] 1
            }
        }
    }
}
puts "stitch: [dict size $first_stages] synchronizer first stages"

# ORDER
# Each domain is cut into horizontal bands of equal flop count, one chain a band, so that no
# chain runs across a row of memories more than once. A chain runs through its band in strips
# of two rows, across and back, so that it starts and ends on the side of the core nearer to
# its scan ports (the design's scan_edge): the west side for ports on the west edge, the east
# side for the east edge, and for the north or south edge the side nearer to the port's place.
proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc serpentine {insts from_east} {
    set strip [expr {2 * $::row_height}]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        lappend keyed [list [expr {int(floor($y / $strip))}] $x $inst]
    }
    set strips [lsort -unique [lmap item $keyed {lindex $item 0}]]
    set order {}
    set index 0
    foreach strip_id $strips {
        set members [lsearch -all -inline -index 0 -integer $keyed $strip_id]
        set direction [expr {($index + $from_east) % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -real -index 1 $direction $members] {
            lappend order [lindex $item 2]
        }
        incr index
    }
    return $order
}

proc starts_from_east {index} {
    set bterm [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        error "stitch: no port scan_in\[$index\]"
    }
    set box [$bterm getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set die [[ord::get_db_block] getDieArea]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" \
        : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$edge ne $::scan_edge} {
        error "stitch: scan_in\[$index\] is on the $edge edge, not on the scan edge $::scan_edge"
    }
    expr {$pin_x > $::die_width / 2.0}
}

set chains {}
set chain_index 0
foreach {port count} $scan_chains {
    if {![dict exists $flops $port]} {
        error "stitch: no flops on $port"
    }
    set by_height [lsort -real -index 1 [lmap inst [dict get $flops $port] {list $inst [lindex [location $inst] 1]}]]
    set total [llength $by_height]
    for {set band 0} {$band < $count} {incr band} {
        set start [expr {$band * $total / $count}]
        set end [expr {($band + 1) * $total / $count - 1}]
        set order [serpentine [lmap item [lrange $by_height $start $end] {lindex $item 0}] [starts_from_east $chain_index]]
        # Move a first stage off the end of the chain.
        set last [expr {[llength $order] - 1}]
        for {set k $last} {$k >= 0} {incr k -1} {
            if {![dict exists $first_stages [[lindex $order $k] getName]]} break
        }
        if {$k < 0} {
            error "stitch: chain $chain_index holds only synchronizer first stages"
        }
        if {$k != $last} {
            set tail [lindex $order $k]
            set order [lreplace $order $k $k]
            lappend order $tail
        }
        lappend chains [list $chain_index $port $order]
        incr chain_index
    }
}

# STITCH
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# scan_out is tied low until now: the port leaves its tie net, and a tie cell left with no load goes.
proc free_output {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    set driver [driver_of $net]
    set loads [expr {[llength [$net getITerms]] - ($driver ne "" ? 1 : 0) + [llength [$net getBTerms]]}]
    if {$loads == 0} {
        if {$driver ne "" && ![string match *dbBTerm* $driver]} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $net
    }
}

set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
foreach chain $chains {
    lassign $chain index port order
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }
    free_output "scan_out\[$index\]"
    # The last flop reaches scan_out through an AND with scan_en, so that the port stays low in
    # function mode, as the RTL ties it, and is never unknown after reset.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net scan_en]
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    [$gate findITerm X] connect $out_net
    [$block findBTerm "scan_out\[$index\]"] connect $out_net
    puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $index $port [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCD] getNet] eq "NULL"} {
        error "stitch: [$inst getName] is in no chain"
    }
}

# CONSTANT OUTPUTS
# Synthesis ties the four AXI response outputs to one tie cell, and the freed scan_out tie net
# is left to them. Each tied output gets a tie cell and a net of its own, so that no two ports
# share a net.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "" || [catch {$driver getInst} cell]} {
        continue
    }
    if {![string match sg13g2_tie* [[$cell getMaster] getName]]} {
        continue
    }
    set name [regsub -all {[][]} [$bterm getName] _]
    set tie [odb::dbInst_create $block [$cell getMaster] "tie_$name"]
    $tie setLocation {*}[$cell getLocation]
    $tie setPlacementStatus PLACED
    set own [odb::dbNet_create $block "tied_$name"]
    [$tie findITerm [[$driver getMTerm] getName]] connect $own
    $bterm disconnect
    $bterm connect $own
}

# A tie net that still bears a port's name, but no longer reaches that port, is renamed, so
# that the name stands for one net only.
foreach bterm [$block getBTerms] {
    set namesake [$block findNet [$bterm getName]]
    if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
        $namesake rename "[regsub -all {[][]} [$bterm getName] _]_tie"
    }
}

# SCAN ENABLE AND DESIGN RULES
# The scan enable reaches every flop, so it gets its buffer tree here with the other long nets.
estimate_parasitics -placement
repair_design
set scan_en [[$block findBTerm scan_en] getNet]
puts "stitch: scan_en drives [llength [$scan_en getITerms]] pins after repair"

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

# Spare cells are legal now and keep their places from here on.
set firm 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr firm
    }
}
puts "stitch: $firm spare cells fixed in place"

write_db $::env(FLOW_OUT)
write_def $::env(FLOW_DEF)
