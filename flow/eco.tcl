source flow/settings.tcl
source flow/lib.tcl

set ::clock_tree_built 1
read_stage_corners $::env(FLOW_IN)
read_constraints layout
set block [ord::get_db_block]

# PARASITICS
# The detailed-route stage's extraction, made as sign-off makes it. Fill added no wires since.
set routed [file join [file dirname $::env(FLOW_IN)] 8_detail_route]
foreach corner {slow fast} {
    if {![file exists $routed.$corner.spef]} {
        error "eco: no parasitics $routed.$corner.spef from the detailed route"
    }
    read_spef -corner $corner $routed.$corner.spef
}

# Every instance with its master and place, to find what an edit touched.
proc placement_snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# The wires of every signal net on a new, resized or moved instance are taken out, so that the
# router lays them anew.
proc unroute_touched {before} {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $touched]
}

# Inputs whose net meets logic with no buffer between. A repair can take a port buffer out for
# setup, and each such port gets a buffer again.
proc bare_inputs {} {
    set bare {}
    foreach port [[ord::get_db_block] getBTerms] {
        set name [$port getName]
        if {[$port getIoType] ne "INPUT" || $name in {clk axi_clk llr_clk} || [$port getNet] eq "NULL"} continue
        set loads {}
        foreach iterm [[$port getNet] getITerms] {
            if {![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
                lappend loads [[[$iterm getInst] getMaster] getName]
            }
        }
        if {[llength $loads] > 1 || ([llength $loads] == 1 && ![string match sg13g2_buf_* [lindex $loads 0]]
                                       && ![string match sg13g2_inv_* [lindex $loads 0]])} {
            lappend bare $name
        }
    }
    return $bare
}

# EDITS
# Hold is repaired once more on the extracted wires, which read hold within 0.02 ns of
# sign-off where the estimates of the earlier repairs did not, and so is setup where it is
# missed there. Listed delay cells ahead of load pins come first. The fillers go while cells
# are added and come back once the new wires are routed.
set eco_resizes {}
set eco_reroutes {}
if {$::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}
set worst_hold [expr {min([worst_slack_at fast min], [worst_slack_at slow min])}]
set worst_setup [worst_slack_at slow max]
set bare [bare_inputs]
if {[llength $eco_hold_buffers] || [llength $eco_resizes] || [llength $eco_reroutes] || [llength $bare]
    || $worst_hold < $routed_hold_margin
    || $worst_setup < $routed_setup_margin} {
    remove_fillers
    set before [placement_snapshot]
    global_route -start_incremental
    set index 0
    foreach {pin cell} $eco_hold_buffers {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name eco_hold_$index \
            -net_name eco_hold_$index
        incr index
    }
    foreach {inst cell} $eco_resizes {
        replace_cell $inst $cell
    }
    foreach name $bare {
        set label [regsub -all {[^A-Za-z0-9_]} $name _]
        insert_buffer -net [[[$block findBTerm $name] getNet] getName] -buffer_cell sg13g2_buf_1 \
            -buffer_name eco_${label}_input -net_name eco_${label}_input
    }
    puts "eco: $index listed delay cells, [expr {[llength $eco_resizes] / 2}] listed resizes, [llength $bare] port buffers ([join $bare {, }]), worst setup\
[format %.3f $worst_setup] ns, worst hold [format %.3f $worst_hold] ns"
    if {$worst_setup < $routed_setup_margin} {
        repair_timing -setup -setup_margin $routed_setup_margin
    }
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    check_placement
    foreach name $eco_reroutes {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "eco: no routed net $name to route again"
        }
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [unroute_touched $before] nets and [llength $eco_reroutes] listed nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -top_routing_layer $route_layer_high -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement
} else {
    puts "eco: no edits, worst setup [format %.3f $worst_setup] ns, worst hold [format %.3f $worst_hold] ns"
}
write_db $::env(FLOW_OUT)
