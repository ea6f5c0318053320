source flow/settings.tcl
source flow/lib.tcl

# One corner a session: typical for the power, slow for the insertion delay.
set corner $::env(POWER_DETAIL_CORNER)
if {$corner ni {typical slow}} {
    error "power_detail: unknown corner '$corner'"
}
set out $::env(POWER_DETAIL_DIR)

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
if {$corner eq "typical"} {
    read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach lib [lrange $slow_libs 1 end] {
        read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
    }
    set spef $::env(POWER_SPEF)
} else {
    foreach lib $slow_libs {
        read_liberty $lib
    }
    set spef [file rootname $::env(POWER_SPEF)].slow.spef
}
if {![file exists $spef]} {
    error "power_detail: no parasitics $spef"
}
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_constraints func
read_spef $spef

proc sink_kind {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    expr {[[$inst getMaster] isBlock] ? "memory" : "register"}
}

# INSERTION DELAY
# Arrivals at the register and memory clock pins, early and late, as the clock report takes them.
if {$corner eq "slow"} {
    set arrivals [open $out/insertion_slow.tsv w]
    puts $arrivals "clock\tpin\tkind\tarrival_min_ns\tarrival_max_ns"
    foreach clock {clk axi_clk llr_clk} {
        set pins [all_registers -clock $clock -clock_pins]
        if {![llength $pins]} {
            error "power_detail: $clock reaches no register or memory clock pin"
        }
        foreach pin $pins {
            set min [get_property $pin arrival_min_rise]
            set max [get_property $pin arrival_max_rise]
            if {![string is double -strict $max] || ![string is double -strict $min]
                    || abs($max) > 1e6 || abs($min) > 1e6} {
                error "power_detail: [get_full_name $pin] has no arrival of $clock"
            }
            puts $arrivals [join [list $clock [get_full_name $pin] [sink_kind $pin] $min $max] \t]
        }
    }
    close $arrivals
    puts "power_detail: slow corner arrivals written"
    exit
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_power -digits 6 > $out/report_power.txt
set scene [sta::cmd_scene]

# NETS
# Pins by direction, the capacitance that power is computed with (pins and the parasitic
# network apart, in fF) and the driver's activity. A net driven from a port takes the activity
# of a load pin, which the simulation annotates with the same net.
set nets [open $out/net_detail.tsv w]
puts $nets "net\tdrivers\tloads\tpin_cap_ff\twire_cap_ff\tdensity\tduty\torigin\tclock"
set caps [open $out/clock_pin_caps.tsv w]
puts $caps "pin\tcap_ff"
set count 0
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} continue
    set drivers {}
    set loads {}
    set probe ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[$pin is_pwr_gnd]} continue
        if {[$pin is_driver]} {
            lappend drivers [get_full_name $pin]
            set probe $pin
        } else {
            lappend loads [get_full_name $pin]
            if {$probe eq ""} {
                set probe $pin
            }
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers port:[get_full_name $port]
        } else {
            lappend loads port:[get_full_name $port]
        }
    }
    set activity {0 0 none}
    set clock 0
    if {$probe ne ""} {
        set activity [get_property $probe activity]
        set clock [sta::is_clock $probe]
    }
    puts $nets [join [list [get_full_name $net] [join $drivers " "] [join $loads " "] \
        [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}] \
        {*}$activity $clock] \t]
    if {$clock} {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[$pin is_load] && ![$pin is_pwr_gnd]} {
                puts $caps "[get_full_name $pin]\t[expr {[[$pin liberty_port] capacitance $scene max] * 1e15}]"
            }
        }
    }
    incr count
}
close $nets
close $caps
puts "power_detail: $count nets"

# CLOCK PINS OF THE SINKS
# OpenSTA gives no power by pin, so each sink's clock pin is set to one transition a second,
# with its duty kept so that the when-conditions of the other pins do not move, and the drop of
# the instance's internal power is its clock pin's share. At exactly no transitions STA also
# drops the output's internal power from the clock arcs. Pins on a tree with no clock gate keep
# the clock's own activity whatever is set, so their drop is zero.
set sink_pins [all_registers -clock_pins]
set sink_insts {}
set duties {}
set sinks [open $out/sink_pins.tsv w]
puts $sinks "pin\tcell\tkind\tslew_rise_ns\tslew_fall_ns\tdensity\tduty\torigin\tother_duties"
foreach pin $sink_pins {
    set inst [get_cells -of_objects $pin]
    set activity [get_property $pin activity]
    dict set sink_insts [get_full_name $inst] $inst
    lappend duties [lindex $activity 1]
    set others {}
    foreach other [get_pins -of_objects $inst] {
        if {$other ne $pin && ![$other is_pwr_gnd]} {
            lappend others [get_property $other name]=[lindex [get_property $other activity] 1]
        }
    }
    puts $sinks [join [list [get_full_name $pin] [get_property $inst ref_name] [sink_kind $pin] \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] {*}$activity [join $others " "]] \t]
}
close $sinks

set before [dict create]
dict for {name inst} $sink_insts {
    dict set before $name [sta::instance_power $inst $scene]
}
# Reading an activity between the settings would propagate them all again, once a pin.
foreach pin $sink_pins duty $duties {
    set_power_activity -pins $pin -density 1e-9 -duty $duty
}
set power [open $out/sink_power.tsv w]
puts $power "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tinternal_idle_w\tswitching_idle_w\tleakage_idle_w"
dict for {name inst} $sink_insts {
    set idle [sta::instance_power $inst $scene]
    puts $power [join [list $name [get_property $inst ref_name] {*}[lrange [dict get $before $name] 0 2] \
        {*}[lrange $idle 0 2]] \t]
}
close $power
puts "power_detail: [llength $sink_pins] sink clock pins on [dict size $sink_insts] instances"
