source flow/settings.tcl
source flow/lib.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, TopMetal1 straps across them and narrow Metal5 straps between the rails.
# The routing blockage of the keep-out stops every layer of the grid at its edge.
lassign [core_box] core_x0 core_y0
set m5_offset [expr {$row_height + ($row_height - $core_m5_width) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_m5_width -spacing [expr {$row_height - $core_m5_width}] \
    -pitch $core_m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $core_tm1_width -spacing $core_tm1_spacing \
    -pitch $core_tm1_pitch -offset $core_tm1_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MEMORY GRID
# The memories' supplies (VDD!, VDDARRAY!, VSS!) stand upright on Metal4; wider Metal5 straps
# cross them and reach up to the TopMetal1 straps.
# A memory turned a quarter has its Metal4 supply pins lying across, parallel to Metal5, so its
# pins join the core grid's TopMetal1 straps straight above them through stacked vias.
set memories {}
set turned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
            lappend turned [$inst getName]
        } else {
            lappend memories [[$inst getMaster] getName]
        }
    }
}
if {[llength $turned]} {
    define_pdn_grid -name memories -macro -cells [lsort -unique $memories] -orient {R0 MX MY R180} \
        -grid_over_boundary
} else {
    define_pdn_grid -name memories -macro -cells [lsort -unique $memories] -grid_over_boundary
}
add_pdn_stripe -grid memories -layer Metal5 -width $macro_m5_width -spacing $macro_m5_spacing \
    -pitch $macro_m5_pitch -offset $macro_m5_offset -starts_with POWER
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
if {[llength $turned]} {
    define_pdn_grid -name memories_turned -macro -instances $turned -grid_over_boundary
    add_pdn_connect -grid memories_turned -layers {Metal4 TopMetal1}
}

pdngen -failed_via_report $::env(FLOW_REPORTS)/pdn_failed_vias.rpt

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $::env(FLOW_OUT)
