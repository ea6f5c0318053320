source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# PICTURE
# The whole die, 1,600 pixels across unless FLOW_PICTURE_WIDTH asks for another width.
set width 1600.0
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
    set width $::env(FLOW_PICTURE_WIDTH)
}
set resolution [expr {$die_width / double($width)}]
save_image -resolution $resolution $::env(FLOW_PICTURE)
