source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# PICTURE
# The whole die, about 1,600 pixels across.
set resolution [expr {$die_width / 1600.0}]
save_image -resolution $resolution $::env(FLOW_PICTURE)
