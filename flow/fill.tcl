source flow/settings.tcl
source flow/lib.tcl

read_db $::env(FLOW_IN)

# FILLERS
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(FLOW_OUT)
