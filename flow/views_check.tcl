source flow/settings.tcl
source flow/lib.tcl

set views $::env(VIEWS_DIR)
set report [open $views/check_views.txt w]

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "views: $message"
    }
}

# NETLIST PORTS
# The wrapper that instantiates the timing view takes the ports of the routed netlist.
set handle [open $views/$design.v]
set netlist [read $handle]
close $handle
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist]
set port_bits 0
set names {}
set wrapper [list "module views_check ("]
foreach {- direction range name} $declarations {
    lappend names $name
    incr port_bits [expr {[regexp {\[(\d+):(\d+)\]} $range - high low] ? abs($high - $low) + 1 : 1}]
}
lappend wrapper "  [join $names {, }]);"
foreach {- direction range name} $declarations {
    lappend wrapper "  $direction $range$name;"
}
lappend wrapper "  $design u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);" endmodule
require {$port_bits > 0} "no ports in $design.v"

# ABSTRACT
# The die and the keep-out are taken from the layout's DEF, since the settings may already be
# ahead of the layout.
set handle [open $::env(VIEWS_DEF)]
set def_head [read $handle 20000]
close $handle
require {[regexp {UNITS DISTANCE MICRONS (\d+)} $def_head - def_units]} "no units in the DEF"
require {[regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $def_head - die_x die_y]} "no die area in the DEF"
set die_width [expr {double($die_x) / $def_units}]
set die_height [expr {double($die_y) / $def_units}]

read_lef $tech_lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
require {$master ne "NULL"} "no macro $design in $design.lef"
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
require {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001} "macro is $width x $height um"

set signal_pins 0
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
        continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    require {[llength $layers] && [lsort -unique $layers] eq "TopMetal1"} "[$mterm getName] on [lsort -unique $layers]"
    lappend supplies "[$mterm getName] [llength $layers]"
}
require {$signal_pins == $port_bits} "$signal_pins signal pins in the abstract, $port_bits port bits in $design.v"
require {[llength $supplies] == 2} "supply pins: $supplies"

# No obstruction may reach into the keep-out or onto TopMetal2, which are the chip's.
lassign [lmap value [keepout_box] {ord::microns_to_dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1
set obstructions {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    require {$layer ne "TopMetal2"} "obstruction on TopMetal2"
    require {[$box xMax] <= $keep_x0 || [$box yMax] <= $keep_y0} "obstruction on $layer in the keep-out"
    dict incr obstructions $layer
}
require {[dict size $obstructions]} "no obstructions"
puts $report [format "%-8s %-32s %.2f x %.2f um, %d signal pins, supply pins on TopMetal1 (%s), obstructions %s" \
    lef $design.lef $width $height $signal_pins [join $supplies {, }] $obstructions]

# TIMING VIEWS
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
define_corners {*}[dict keys $corners]
dict for {scene corner} $corners {
    read_liberty -corner $scene $views/${design}_$corner.lib
}
file mkdir $views/check
set handle [open $views/check/views_check.v w]
puts $handle [join $wrapper \n]
close $handle
read_verilog $views/check/views_check.v
link_design views_check

# Clock to output of m_llr_valid, with the port budget's load. The clock is propagated, or the
# timer would take the view's own clock latency off the arc.
create_clock -name llr_clk -period 8.0 [get_ports llr_clk]
set_propagated_clock [all_clocks]
set_load 0.020 [get_ports m_llr_valid]
set_output_delay 0.0 -clock llr_clk [get_ports m_llr_valid]
set last ""
dict for {scene corner} $corners {
    set library ${design}_$corner
    set bits 0
    foreach pin [get_lib_pins $library/$design/*] {
        if {![$pin is_bus]} {
            incr bits
        }
    }
    require {$bits == $port_bits} "$bits pins in $library, $port_bits port bits in $design.v"
    set handle [open $views/$library.lib]
    set head [read $handle 4000]
    close $handle
    require {[regexp {nom_voltage : ([\d.]+);} $head - volts] && [regexp {nom_temperature : ([-\d.]+);} $head - celsius]} \
        "no operating point in $library.lib"
    regexp {_(\d)p(\d+)V_(m?)(\d+)C$} $corner - unit tenths minus degrees
    require {$volts == "$unit.$tenths" && $celsius == [expr {($minus eq "m" ? -1 : 1) * $degrees}]} \
        "$library.lib is for $volts V and $celsius C"
    # Each corner must be faster than the one before: a view written with several corners loaded
    # takes the slow corner's clock-to-output.
    set path [find_timing_paths -scenes $scene -path_delay max -to [get_ports m_llr_valid]]
    require {[llength $path] == 1} "no arc from llr_clk to m_llr_valid at $corner"
    set delay [sta::time_sta_ui [$path data_arrival_time]]
    require {$last eq "" || $delay < $last} "llr_clk to m_llr_valid $delay ns at $corner, not below $last ns"
    set last $delay
    puts $report [format "%-8s %-32s %s V, %s C, %d pins, llr_clk to m_llr_valid %.3f ns" \
        liberty $library.lib $volts $celsius $bits $delay]
}
close $report
