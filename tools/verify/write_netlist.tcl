read_db $::env(VERIFY_ODB)

# Fillers, decaps and taps carry no logic, and the checks and simulations take no power pins.
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]
        || [string match *decap* $master] || [string match *fill* $master]} {
        lappend physical $master
    }
}
puts "write_netlist: [llength [$block getInsts]] instances, physical masters left out: $physical"

write_verilog -remove_cells $physical $::env(VERIFY_NETLIST)
