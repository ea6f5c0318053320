# Places a slot's macro in its slot's orientation, lower-left corner at (x, y) on the site and
# row grid, and returns its box.
proc place_slot {pattern x y} {
    set inst [dict get $::macros $pattern]
    set orient [lindex $::macro_slots [expr {[lsearch -exact $::macro_slots $pattern] + 3}]]
    lassign [core_box] core_x0 core_y0
    set x [snap_down $x $::site_width $core_x0]
    set y [snap_down $y $::row_height $core_y0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-32s %s at (%.2f %.2f)" [$inst getName] $orient $x $y]
    return [halo_box $inst {0 0 0 0}]
}

proc halo_of {pattern} {
    lindex $::macro_slots [expr {[lsearch -exact $::macro_slots $pattern] + 4}]
}

lassign [macro_size [dict get $macros u_dmem0*]] dmem_width dmem_height
lassign [macro_size [dict get $macros u_reorder*u_rmem0*]] rmem_width rmem_height

# North row on the core's edge, D2 west and D3 east.
set north_y [expr {$core_y1 - $dmem_height}]
set d2 [place_slot u_dmem2* $core_x0 $north_y]
set d3 [place_slot u_dmem3* [expr {$core_x1 - $dmem_width}] $north_y]

# Middle row: band 1 between the halos, D0 and D1 under the same columns as D2 and D3.
set band1_y0 [expr {[lindex $d2 1] - [lindex [halo_of u_dmem2*] 1] - $band1_height}]
set middle_y [expr {$band1_y0 - [lindex [halo_of u_dmem0*] 3] - $dmem_height}]
set d0 [place_slot u_dmem0* $core_x0 $middle_y]
set d1 [place_slot u_dmem1* [lindex $d3 0] $middle_y]

# R0 under D0 and R1 under D1, their inner edges on the channel's.
set rmem_y [expr {[lindex $d0 1] - [lindex [halo_of u_reorder*u_rmem0*] 3] - $rmem_height}]
set r0 [place_slot u_reorder*u_rmem0* [expr {[lindex $d0 2] - $rmem_width}] $rmem_y]
set r1 [place_slot u_reorder*u_rmem1* [lindex $d1 0] $rmem_y]

# S on the core's south edge, its halo on the keep-out's east edge, so that no sliver of rows
# is left between them.
set s_x [expr {$keepout_x1 + [lindex [halo_of u_smem*] 0]}]
set s [place_slot u_smem* [snap_up $s_x $site_width $core_x0] $core_y0]

# CHANNEL
# Every net between the bands passes the channel between D0 and D1. It takes no cells, so that
# its Metal2 tracks are free for those nets.
set channel [list [lindex $d0 2] [lindex $d0 1] [lindex $d1 0] [expr {$band1_y0 - 5.0}]]
odb::dbBlockage_create $block {*}[lmap value $channel {ord::microns_to_dbu $value}]
puts [format "channel (%.2f %.2f) to (%.2f %.2f), no cells" {*}$channel]

# PIN SPANS
# North: the gap between D2 and D3, clear of their halos.
set north_x0 [expr {[lindex $d2 2] + [lindex [halo_of u_dmem2*] 2] + 5.0}]
set north_x1 [expr {[lindex $d3 0] - [lindex [halo_of u_dmem3*] 0] - 5.0}]
set pin_spans [list north [list $north_x0 $north_x1] east $east_pin_span west $west_pin_span]
