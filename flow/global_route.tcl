source flow/settings.tcl
source flow/lib.tcl

set ::clock_tree_built 1
read_stage_corners $::env(FLOW_IN)
read_constraints layout
add_memory_hold_margin

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# REPAIR
# Setup reads worse on global routes than on the placement, and hold buffers may have moved
# cells: both corners are repaired again, and the routes follow the edits.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/congestion_repaired.rpt

# ANTENNAS
# Diodes on the global routes; the detailed router cures what is left with bridges.
set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
puts "global_route: [llength $diodes] antenna diodes"
check_placement
set antenna_nets [check_antennas -report_file $::env(FLOW_REPORTS)/antenna_global_route.rpt]
puts "global_route: $antenna_nets antenna violations left on the global routes"

estimate_parasitics -global_routing
report_stage global_route
write_db $::env(FLOW_OUT)
