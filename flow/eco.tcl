source flow/settings.tcl
source flow/lib.tcl

set ::clock_tree_built 1
read_stage_corners $::env(FLOW_IN)
read_constraints layout

# EDITS
# Each edit is a delay cell ahead of a load pin. The fillers go while cells are added and
# come back once the new wires are routed. The wires of every net whose pins change are
# taken out, so that the router lays them anew.
proc apply_hold_buffers {edits} {
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental
    set index 0
    foreach {pin cell} $edits {
        set load [get_pins $pin]
        set net [[sta::sta_to_db_pin $load] getNet]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load -buffer_name eco_hold_$index \
            -net_name eco_hold_$index]
        foreach touched [list $net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]] {
            if {[$touched getWire] ne "NULL"} {
                odb::dbWire_destroy [$touched getWire]
            }
        }
        incr index
    }
    puts "eco: $index delay cells"
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt -top_routing_layer $::route_layer_high -verbose 1
    filler_placement $::fill_cells
    global_connect
    check_placement
}

if {[llength $eco_hold_buffers]} {
    apply_hold_buffers $eco_hold_buffers
} else {
    puts "eco: no edits"
}
write_db $::env(FLOW_OUT)
