source flow/settings.tcl
source flow/lib.tcl

read_db $::env(FLOW_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    error "scan_swap: no net on port scan_en"
}
set scan_en [$scan_en_port getNet]

# SWAP
# The flops are rebuilt in place as their scan twins, with the same name and connections,
# since the twins have more pins than the plain flops. SCE joins scan_en here, and SCD is
# left open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_swaps $name]} {
        if {[string match sg13g2_*df* $name]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_swaps $name]]
    set inst_name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_en
    if {$dont_touch} {
        $scan setDoNotTouch 1
    }
    incr swapped
}
if {[llength $kept]} {
    error "scan_swap: flops without a scan twin: [lrange $kept 0 9]"
}
puts "scan_swap: $swapped flops swapped to scan twins"

write_db $::env(FLOW_OUT)
