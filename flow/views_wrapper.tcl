# TIMING VIEW IN A WRAPPER
# The wrapper takes the ports of the routed netlist and holds the view as its one instance.
proc write_view_wrapper {netlist_file wrapper_file} {
    set handle [open $netlist_file]
    set netlist [read $handle]
    close $handle
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist]
    set names {}
    set bits 0
    foreach {- direction range name} $declarations {
        lappend names $name
        incr bits [expr {[regexp {\[(\d+):(\d+)\]} $range - high low] ? abs($high - $low) + 1 : 1}]
    }
    if {!$bits} {
        error "views: no ports in $netlist_file"
    }

    set lines [list "module views_wrapper ([join $names {, }]);"]
    foreach {- direction range name} $declarations {
        lappend lines "  $direction $range$name;"
    }
    lappend lines "  $::design u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);" endmodule
    file mkdir [file dirname $wrapper_file]
    set handle [open $wrapper_file w]
    puts $handle [join $lines \n]
    close $handle
    return $bits
}

# The clock edge reaches the view's pins with no wire, and every port of an arc is constrained
# at 0 ns, so each figure is the view's own. Outputs carry the port budget's load. The clocks
# are propagated, or the timer would take the view's own clock latency off the arcs.
proc constrain_view {arcs} {
    create_clock -name clk -period 10.0 [get_ports clk]
    create_clock -name axi_clk -period 20.0 [get_ports axi_clk]
    create_clock -name llr_clk -period 8.0 [get_ports llr_clk]
    set_propagated_clock [all_clocks]
    foreach {kind clock port} $arcs {
        if {$kind in {setup hold}} {
            set_input_delay 0.0 -clock $clock [get_ports $port]
        } elseif {$kind in {max min}} {
            set_output_delay 0.0 -clock $clock [get_ports $port]
            set_load 0.020 [get_ports $port]
        }
    }
}

# Setup, hold, max and late figures are worst when largest, min and early ones when smallest.
proc worse {kind value than} {
    expr {$kind in {min early} ? $value < $than : $value > $than}
}

proc view_arc {kind port {scene ""}} {
    set side [expr {$kind in {hold min} ? "min" : "max"}]
    set direction [expr {$kind in {max min} ? "-to" : "-from"}]
    set options [list $direction [get_ports $port] -path_delay $side -group_path_count 1]
    if {$scene ne ""} {
        lappend options -scenes $scene
    }
    set worst ""
    foreach path [find_timing_paths {*}$options] {
        set value [sta::time_sta_ui [expr {$kind in {max min} ? [$path data_arrival_time] : [$path margin]}]]
        if {$worst eq "" || [worse $kind $value $worst]} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        error "views: no $kind arc at $port in the view[expr {$scene eq "" ? "" : " at $scene"}]"
    }
    return $worst
}

# Clock arrival inside the view at a sharp edge, from max_clock_tree_path for the late latency
# and from min_clock_tree_path for the early one.
proc view_latency {text pin side edge} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "views: no pin $pin in the view"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set type [expr {$side eq "late" ? "max" : "min"}]
    set pattern "timing_type : ${type}_clock_tree_path;"
    append pattern {\s*cell_rise\(\w+\) \{\s*values\("([-\d.]+)[^\}]*\}}
    append pattern {\s*cell_fall\(\w+\) \{\s*values\("([-\d.]+)}
    if {![regexp $pattern $body - rise fall]} {
        error "views: no ${type}_clock_tree_path on $pin"
    }
    return [dict get [list rise $rise fall $fall] $edge]
}
