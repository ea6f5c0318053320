# REVISION A1 ON METAL
# The change list of revision A1 (eco/tcm_sova_a1_rtl.patch): STATUS[3] SYMBOL_LOSS with its
# clear, and REVISION at 0x20. It starts from A0's routed database and only connects spare
# cells: no cell is added, removed, moved or resized, the fill stays, and only the nets whose
# pins changed are routed again. Spares, registers and nets are found by query (RTL register
# names, ports, unused spares nearest a place), never by a build's generated names.
source flow/settings.tcl
source flow/lib.tcl

set ::clock_tree_built 1
read_stage_corners $::env(FLOW_IN)
read_constraints layout
set block [ord::get_db_block]
set report [open $::env(FLOW_REPORTS)/eco_a1.txt w]

# QUERIES
proc center {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {[ord::dbu_to_microns $x] + [ord::dbu_to_microns [$master getWidth]] / 2.0}] \
        [expr {[ord::dbu_to_microns $y] + [ord::dbu_to_microns [$master getHeight]] / 2.0}]
}

# A register by its RTL name: the flop whose name, less escapes and synthesis's suffix, is that
# name.
proc rtl_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} continue
        if {[lindex [split [string map {\\ {}} [$inst getName]] \$] 0] eq $name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco_a1: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco_a1: [$inst getName]/$pin has no net"
    }
    return $net
}

proc register_q {name} {
    pin_net [rtl_register $name] Q
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# An input port's signal, behind its port buffer where it has one.
proc port_in {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco_a1: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [pin_net [[lindex $loads 0] getInst] X]
    }
    return $net
}

# An output port's signal, ahead of its port buffer.
proc port_out {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
        return [pin_net [$driver getInst] A]
    }
    return $net
}

# A clock gate's enable, by the gate's RTL instance.
proc gate_enable {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_a1: no clock gate $name"
    }
    pin_net $inst GATE
}

proc is_tie_net {net} {
    set driver [driver_of $net]
    expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# The clock port behind a clock pin, through the tree.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm A]
        if {$next eq "NULL"} {
            set next [$inst findITerm CLK]
        }
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# SPARES
# An unused spare gate has every input on a tie net and no output net; an unused spare flop
# has D tied. The nearest unused one of the wanted master is taken.
set taken [dict create]
proc unused_spare {inst} {
    if {[dict exists $::taken [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$inst findITerm CLK] ne "NULL"} {
            if {$pin eq "D" && ($net eq "NULL" || ![is_tie_net $net])} {
                return 0
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![is_tie_net $net]} {
            return 0
        }
    }
    return 1
}

proc take_spare {master x y {domain ""}} {
    set best ""
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![$inst isDoNotTouch]} continue
        if {![string match spare_* [$inst getName]] || ![unused_spare $inst]} continue
        if {$domain ne "" && [clock_port [pin_net $inst CLK]] ne $domain} continue
        lassign [center $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_a1: no unused spare $master $domain"
    }
    dict set ::taken [$best getName] 1
    return $best
}

# EDITS
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Spares, tie nets and the tree are kept from repair; their hold is lifted for each edit and
# set again.
proc with_touch_allowed {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $script
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# The kit's fan-out limit of 8 holds for every net the change loads.
proc feed {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    with_touch_allowed [list $inst $old $net] {
        if {$old ne "NULL"} {
            touch $old
            $iterm disconnect
        }
        $iterm connect $net
    }
    touch $net
    if {[sink_count $net] > $::max_fanout} {
        error "eco_a1: [$net getName] would drive [sink_count $net] pins"
    }
}
set max_fanout 8

# A copy of NET through a spare buffer near X Y, for a net at its fan-out limit or a port.
proc buffered {name net x y} {
    gate $name sg13g2_buf_1 $x $y [list A $net]
}

# The nets that carry NET's signal, with their polarity: NET and those behind the buffers
# and inverters that synthesis and repair put on it.
proc copies_of {net} {
    set found [list [list $net 0]]
    for {set k 0} {$k < [llength $found]} {incr k} {
        lassign [lindex $found $k] copy inverted
        foreach iterm [$copy getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found [list [$out getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
                }
            }
        }
    }
    return $found
}

# A net with NET's signal that can take LOADS more pins; else one made by a spare buffer on a
# copy, or a spare inverter on an inverted copy, that can take one more.
proc tap {name net loads x y} {
    set copies [copies_of $net]
    foreach item $copies {
        lassign $item copy inverted
        if {!$inverted && [sink_count $copy] + $loads <= $::max_fanout} {
            return $copy
        }
    }
    foreach item $copies {
        lassign $item copy inverted
        if {[sink_count $copy] < $::max_fanout} {
            if {$inverted} {
                return [gate $name sg13g2_inv_1 $x $y [list A $copy]]
            }
            return [buffered $name $copy $x $y]
        }
    }
    error "eco_a1: no copy of [$net getName] can take another pin"
}

# An input port's pin, in um.
proc port_place {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare gate of MASTER near X Y, its inputs fed, its output on a new net NAME.
proc gate {name master x y inputs} {
    set inst [take_spare $master $x $y]
    foreach {pin net} $inputs {
        feed $inst $pin $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set out $iterm
        }
    }
    set net [odb::dbNet_create [ord::get_db_block] eco_a1_$name]
    with_touch_allowed [list $inst] {
        $out connect $net
    }
    touch $net
    lassign [center $inst] gx gy
    puts $::report [format "%-22s %-20s %-18s %7.1f %7.1f" eco_a1_$name [$inst getName] $master $gx $gy]
    return $net
}

# A spare flop of DOMAIN near X Y: its Q net (which also feeds its chain) and the flop.
proc flop {name domain x y} {
    set inst [take_spare $::spare_flop_cell $x $y $domain]
    lassign [center $inst] gx gy
    puts $::report [format "%-22s %-20s %-18s %7.1f %7.1f  %s" $name [$inst getName] $::spare_flop_cell $gx $gy $domain]
    touch [pin_net $inst Q]
    list $inst [pin_net $inst Q]
}

# PLACES
lassign [center [rtl_register u_regs.overflow_clear]] rx ry
lassign [center [rtl_register u_status.overflow]] sx sy
puts $report "register block at [format {%.1f %.1f} $rx $ry], status unit at [format {%.1f %.1f} $sx $sy]"

global_route -start_incremental

# SIGNALS OF A0
# Each with the count of pins the change adds to it; one that would pass the fan-out limit
# is taken through a spare buffer.
foreach {i aw_loads ar_loads} {2 1 2  3 1 2  4 1 2  5 1 2  6 1 1  7 1 1} {
    set aw($i) [tap aw${i}_copy [port_in "s_axi_awaddr\[$i\]"] $aw_loads $rx $ry]
    set ar($i) [tap ar${i}_copy [port_in "s_axi_araddr\[$i\]"] $ar_loads $rx $ry]
    set held([expr {$i - 2}]) [tap held[expr {$i - 2}]_copy \
        [register_q "u_regs.aw_word_held\[[expr {$i - 2}]\]"] 1 $rx $ry]
}
set aw_held [tap aw_held_copy [register_q u_regs.aw_held] 3 $rx $ry]
set w_held [tap w_held_copy [register_q u_regs.w_held] 3 $rx $ry]
set awvalid [tap awvalid_copy [port_in s_axi_awvalid] 1 $rx $ry]
set wvalid [tap wvalid_copy [port_in s_axi_wvalid] 1 $rx $ry]
set awready [tap awready_copy [port_out s_axi_awready] 1 $rx $ry]
set wready [tap wready_copy [port_out s_axi_wready] 1 $rx $ry]
set wstrb0 [tap wstrb0_copy [port_in "s_axi_wstrb\[0\]"] 1 $rx $ry]
set strb_held0 [tap strb_held0_copy [register_q "u_regs.w_strb_held\[0\]"] 1 $rx $ry]
# Write data bit 3 is read nowhere in A0, so its port has no buffer yet: a spare one by the pin.
set wdata3 [buffered wdata3_port [port_in "s_axi_wdata\[3\]"] {*}[port_place "s_axi_wdata\[3\]"]]
set w_take [tap w_take_copy [gate_enable u_regs.u_w_gate.u_cell] 1 $rx $ry]
set symbol_drop [tap symbol_drop_copy [register_q u_ctrl.symbol_drop_inc] 2 $sx $sy]
set rdata0 [rtl_register "u_regs.s_axi_rdata\[0\]"]
set rdata3 [rtl_register "u_regs.s_axi_rdata\[3\]"]
set read_bit0 [pin_net $rdata0 D]
set read_bit3 [pin_net $rdata3 D]

# WRITE DATA BIT 3, HELD FOR A DATA-FIRST WRITE
lassign [flop w_bit3_held axi_clk $rx $ry] bit3_flop bit3
feed $bit3_flop D [gate bit3_next sg13g2_mux2_1 $rx $ry [list A0 $bit3 A1 $wdata3 S $w_take]]

# STATUS WRITE WITH BIT 3
# The word address decoded on both sources, then chosen as the write chooses them.
set port_hi [gate aw_hi_zero sg13g2_nor2_1 $rx $ry [list A $aw(7) B $aw(6)]]
set port_mid [gate aw_mid_zero sg13g2_nor2_1 $rx $ry [list A $aw(5) B $aw(4)]]
set port_n [gate aw_upper_n sg13g2_nand2_1 $rx $ry [list A $port_hi B $port_mid]]
set port_z [gate aw_zero sg13g2_nor2_1 $rx $ry [list A $port_n B $aw(2)]]
set held_hi [gate held_hi_zero sg13g2_nor2_1 $rx $ry [list A $held(5) B $held(4)]]
set held_mid [gate held_mid_zero sg13g2_nor2_1 $rx $ry [list A $held(3) B $held(2)]]
set held_n [gate held_upper_n sg13g2_nand2_1 $rx $ry [list A $held_hi B $held_mid]]
set held_z [gate held_zero sg13g2_nor2_1 $rx $ry [list A $held_n B $held(0)]]
set word_z [gate word_zero sg13g2_mux2_1 $rx $ry [list A0 $port_z A1 $held_z S $aw_held]]
set word_b1 [gate word_bit1 sg13g2_mux2_1 $rx $ry [list A0 $aw(3) A1 $held(1) S $aw_held]]
set aw_ok [gate aw_ready_or_held sg13g2_a21o_1 $rx $ry [list A1 $awvalid A2 $awready B1 $aw_held]]
set w_ok [gate w_ready_or_held sg13g2_a21o_1 $rx $ry [list A1 $wvalid A2 $wready B1 $w_held]]
set strb [gate write_strb0 sg13g2_mux2_1 $rx $ry [list A0 $wstrb0 A1 $strb_held0 S $w_held]]
set data3 [gate write_bit3 sg13g2_mux2_1 $rx $ry [list A0 $wdata3 A1 $bit3 S $w_held]]
set go_n [gate write_go_n sg13g2_nand2_1 $rx $ry [list A $aw_ok B $w_ok]]
set word_n [gate status_word_n sg13g2_nand2_1 $rx $ry [list A $word_z B $word_b1]]
set bit_n [gate strobe_bit3_n sg13g2_nand2_1 $rx $ry [list A $strb B $data3]]
set go_word [gate status_go sg13g2_nor2_1 $rx $ry [list A $go_n B $word_n]]
set go_word_n [gate status_go_n sg13g2_inv_1 $rx $ry [list A $go_word]]
set clear_next [gate loss_clear_next sg13g2_nor2_1 $rx $ry [list A $go_word_n B $bit_n]]
lassign [flop symbol_loss_clear axi_clk $rx $ry] clear_flop clear
feed $clear_flop D $clear_next

# SYMBOL LOSS, ON clk
# The clear reaches clk through three delay cells, for hold across the clocks: at the fast
# corner axi_clk reaches the clear's flop about 0.6 ns ahead of clk at the status unit, and
# the two clocks' hold uncertainty is 0.35 ns; with two cells (0.62 ns) a first trial layout
# missed hold there by 0.070 ns.
set clear_d0 [gate loss_clear_d0 sg13g2_dlygate4sd3_1 $sx $sy [list A $clear]]
set clear_d1 [gate loss_clear_d1 sg13g2_dlygate4sd3_1 $sx $sy [list A $clear_d0]]
set clear_d [gate loss_clear_d2 sg13g2_dlygate4sd3_1 $sx $sy [list A $clear_d1]]
lassign [flop loss_clear_seen clk $sx $sy] seen_flop seen
feed $seen_flop D $clear_d
lassign [flop loss_history0 clk $sx $sy] history0_flop history0
feed $history0_flop D $symbol_drop
lassign [flop loss_history1 clk $sx $sy] history1_flop history1
feed $history1_flop D $history0
lassign [flop symbol_loss clk $sx $sy] loss_flop loss
set quiet [gate loss_no_history sg13g2_nor2_1 $sx $sy [list A $history0 B $history1]]
set armed_n [gate loss_clear_armed_n sg13g2_nand2_1 $sx $sy [list A $clear_d B $quiet]]
set pulse [gate loss_clear_pulse sg13g2_nor2_1 $sx $sy [list A $armed_n B $seen]]
set pulse_n [gate loss_clear_pulse_n sg13g2_inv_1 $sx $sy [list A $pulse]]
feed $loss_flop D [gate loss_next sg13g2_a21o_1 $sx $sy [list A1 $loss A2 $pulse_n B1 $symbol_drop]]

# READ DATA
# STATUS (word 2) gets bit 3 and word 8 reads 1 on bit 0; both words read 0 there in A0.
set loss_d1 [gate loss_d1 sg13g2_dlygate4sd3_1 $rx $ry [list A $loss]]
set loss_d [gate loss_d2 sg13g2_dlygate4sd3_1 $rx $ry [list A $loss_d1]]
set ar_hi [gate ar_hi_zero sg13g2_nor2_1 $rx $ry [list A $ar(7) B $ar(6)]]
set ar_mid [gate ar_mid_zero sg13g2_nor2_1 $rx $ry [list A $ar(5) B $ar(4)]]
set ar_upper_n [gate ar_upper_n sg13g2_nand2_1 $rx $ry [list A $ar_hi B $ar_mid]]
set ar_upper [gate ar_upper_zero sg13g2_inv_1 $rx $ry [list A $ar_upper_n]]
set loss_word_n [gate ar_loss_n sg13g2_nand2_1 $rx $ry [list A $ar(3) B $loss_d]]
set loss_word [gate ar_loss sg13g2_nor2_1 $rx $ry [list A $ar(2) B $loss_word_n]]
feed $rdata3 D [gate read_bit3 sg13g2_a21o_1 $rx $ry [list A1 $ar_upper A2 $loss_word B1 $read_bit3]]
set ar_low [gate ar_low_zero sg13g2_nor2_1 $rx $ry [list A $ar(4) B $ar(3)]]
set ar_rev_n [gate ar_revision_n sg13g2_nand2_1 $rx $ry [list A $ar_hi B $ar_low]]
set ar_rev [gate ar_revision sg13g2_nor2_1 $rx $ry [list A $ar_rev_n B $ar(2)]]
feed $rdata0 D [gate read_bit0 sg13g2_a21o_1 $rx $ry [list A1 $ar_rev A2 $ar(5) B1 $read_bit0]]

# ROUTING
# The wires of every net whose pins changed go, tie nets included; the router lays them anew.
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts $report "[dict size $taken] spares taken, $rerouted nets routed again"
set handle [open $::env(FLOW_REPORTS)/eco_a1_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
close $report
puts "eco_a1: [dict size $taken] spares taken, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_REPORTS)/eco_a1_drc.rpt -top_routing_layer $route_layer_high -verbose 1
global_connect
check_placement

write_db $::env(FLOW_OUT)
