source flow/settings.tcl
source flow/lib.tcl

read_stage $::env(FLOW_IN)
read_constraints layout

# SYNTHESIS BUFFERS
# Buffers chosen before the cells had places lengthen wires; repair puts back those needed.
remove_buffers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SPARE CELLS
source flow/spares.tcl

write_db $::env(FLOW_OUT)
