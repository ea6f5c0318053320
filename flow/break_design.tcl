source flow/settings.tcl
source flow/lib.tcl

# A copy of the placed design with known faults, to see the checks fail.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# Memory moved into the keep-out
lassign [keepout_box] keepout_x0 keepout_y0
set memory ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_dmem3.* [$inst getName]]} {
        set memory $inst
        break
    }
}
if {$memory eq ""} {
    error "break_design: no decision memory u_dmem3"
}
$memory setPlacementStatus PLACED
$memory setLocation [ord::microns_to_dbu $keepout_x0] [ord::microns_to_dbu [expr {$keepout_y0 + 10.0}]]
$memory setPlacementStatus FIRM

# Cell without its supply
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
        [$inst findITerm VDD] disconnect
        puts "break_design: [$inst getName] loses VDD"
        break
    }
}
write_db $::env(FLOW_OUT)
