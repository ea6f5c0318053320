source flow/settings.tcl

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# One corner a session: with several loaded, the fast view takes the slow clock-to-output.
set corner_libs [dict create \
    slow_1p08V_125C $slow_libs \
    typ_1p20V_25C [string map {slow_1p08V_125C typ_1p20V_25C} $slow_libs] \
    fast_1p32V_m40C $fast_libs]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(FLOW_IN)

# The SPEF goes in after the constraints, so that their loads reach every reduced net.
read_sdc $views/timing_views.sdc
read_spef $views/$design.$corner.spef

# SLACK AT THE CORNER
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
