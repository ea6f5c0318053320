source flow/settings.tcl
source flow/lib.tcl
source flow/views_wrapper.tcl

set views $::env(VIEWS_DIR)
set report [open $views/check_views.txt w]

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "views: $message"
    }
}

set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set inputs [list $design.v $design.lef]
foreach corner [dict values $corners] {
    lappend inputs ${design}_$corner.lib reports/block_arcs_$corner.txt reports/bounds_$corner.txt
}
foreach input $inputs {
    require {[file exists $views/$input] && [file size $views/$input] > 0} "$input is missing or empty"
}

# NETLIST PORTS
set port_bits [write_view_wrapper $views/$design.v $views/check/views_wrapper.v]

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
    require {[$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1 || [$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} \
        "obstruction on $layer in the keep-out"
    dict incr obstructions $layer
}
require {[dict size $obstructions]} "no obstructions"
puts $report [format "%-8s %-32s %.2f x %.2f um, %d signal pins, supply pins on TopMetal1 (%s), obstructions %s" \
    lef $design.lef $width $height $signal_pins [join $supplies {, }] $obstructions]

# TIMING VIEWS
define_corners {*}[dict keys $corners]
dict for {scene corner} $corners {
    read_liberty -corner $scene $views/${design}_$corner.lib
}
read_verilog $views/check/views_wrapper.v
link_design views_wrapper

# The block's figures at each corner, as its own derated paths gave them: the worst bit of each
# port group, and every clocked output and clock on its own.
set block_arcs {}
set bounds {}
dict for {scene corner} $corners {
    set handle [open $views/reports/block_arcs_$corner.txt]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match "#*" $line]} continue
        lassign $line name kind clock port endpoint derated
        dict set block_arcs $name $scene [list $kind $clock $port $derated]
    }
    close $handle
    set handle [open $views/reports/bounds_$corner.txt]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match "#*" $line]} continue
        lassign $line pin kind edge clock block
        lappend bounds [list $scene $pin $kind $edge $clock $block]
    }
    close $handle
}
require {[dict size $block_arcs] > 0} "no block arcs in reports/"
dict for {name figures} $block_arcs {
    require {[dict size $figures] == [dict size $corners]} "$name at [dict keys $figures] only"
}

set constrained {}
dict for {name figures} $block_arcs {
    dict for {scene figure} $figures {
        lappend constrained {*}[lrange $figure 0 2]
    }
}
foreach bound $bounds {
    lassign $bound scene pin kind edge clock
    lappend constrained $kind $clock $pin
}
constrain_view $constrained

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
    set text [read $handle]
    close $handle
    require {[regexp {nom_voltage : ([\d.]+);} $text - volts] && [regexp {nom_temperature : ([-\d.]+);} $text - celsius]} \
        "no operating point in $library.lib"
    regexp {_(\d)p(\d+)V_(m?)(\d+)C$} $corner - unit tenths minus degrees
    require {$volts == "$unit.$tenths" && $celsius == [expr {($minus eq "m" ? -1 : 1) * $degrees}]} \
        "$library.lib is for $volts V and $celsius C"
    dict set view_text $scene $text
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

# PORT ARCS AGAINST THE BLOCK
# The view must bound the block's own derated timing: setup, max outputs and the late latency
# no smaller than the block's, hold, min outputs and the early latency no larger. A view that
# is optimistic by more than 5 ps on any arc fails. The latency of a group is the rising edge's,
# which every register and memory of the block takes.
set tolerance 0.005

proc view_figure {scene kind pin {edge rise}} {
    if {$kind in {late early}} {
        return [view_latency [dict get $::view_text $scene] $pin $kind $edge]
    }
    return [view_arc $kind $pin $scene]
}

proc optimism {kind view block} {
    expr {$kind in {setup max late} ? $block - $view : $view - $block}
}

set arcs [open $views/arcs.txt w]
puts $arcs "# ns; block derated: the block's own paths at the corner, with the derates of its constraints;"
puts $arcs "# OPTIMISTIC: setup, max or late below the block's, or hold, min or early above it, by more than 5 ps"
puts $arcs [format "%-22s %-16s %-16s %8s %14s %11s  %s" arc corner port view "block derated" difference verdict]
set misses {}
set worst_optimism ""
dict for {name figures} $block_arcs {
    dict for {scene figure} $figures {
        lassign $figure kind clock port block
        set view [view_figure $scene $kind $port]
        set optimism [optimism $kind $view $block]
        if {$worst_optimism eq "" || $optimism > $worst_optimism} {
            set worst_optimism $optimism
        }
        set verdict ok
        if {$optimism > $tolerance} {
            set verdict OPTIMISTIC
            lappend misses [format "%s at %s: %s view %.3f ns, block %.3f ns" $name [dict get $corners $scene] \
                $port $view $block]
        }
        puts $arcs [format "%-22s %-16s %-16s %8.3f %14.3f %+11.3f  %s" $name [dict get $corners $scene] $port \
            $view $block [expr {$view - $block}] $verdict]
    }
}
close $arcs

# The same test for every clocked output and clock of the view, bit by bit.
set worst_pin_optimism ""
foreach bound $bounds {
    lassign $bound scene pin kind edge clock block
    set view [view_figure $scene $kind $pin $edge]
    set optimism [optimism $kind $view $block]
    if {$worst_pin_optimism eq "" || $optimism > $worst_pin_optimism} {
        set worst_pin_optimism $optimism
    }
    if {$optimism > $tolerance} {
        lappend misses [format "%s %s (%s edge) at %s: view %.3f ns, block %.3f ns" $pin $kind $edge \
            [dict get $corners $scene] $view $block]
    }
}

foreach miss $misses {
    puts "views: optimistic: $miss"
}
require {![llength $misses]} \
    "[llength $misses] timing view arcs optimistic against the block's derated timing, first: [lindex $misses 0]"
puts $report [format "%-8s %-32s %d port arcs at %d corners bound the block's derated timing, optimism at most %.2f ps" \
    arcs arcs.txt [dict size $block_arcs] [dict size $corners] [expr {1000 * $worst_optimism}]]
puts $report [format "%-8s %-32s %d figures of clocked outputs and clocks, bit by bit, optimism at most %.2f ps" \
    bounds reports/bounds_*.txt [llength $bounds] [expr {1000 * $worst_pin_optimism}]]
close $report
