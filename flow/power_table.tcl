source flow/settings.tcl

set out $::env(POWER_DIR)

# DESIGN AT THE TYPICAL CORNER
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [lrange $slow_libs 1 end] {
    read_liberty [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
}
read_def $::env(POWER_DEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(POWER_SPEF)

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt
report_power -digits 6 > $out/report_power.txt

# The annotation is counted over the pins that power is computed on: cell pins on a net.
set origins [dict create]
set macro_pins {}
set others [open $out/unannotated.txt w]
set scene [sta::cmd_scene]
set instances [open $out/instances.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock\tliberty"
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set liberty [expr {[$inst liberty_cell] ne "NULL"}]
    set clock 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
            set clock 1
        }
        if {$liberty} {
            set origin [lindex [get_property $pin activity] 2]
            dict incr origins $origin
            if {$origin ni {saif clock}} {
                puts $others "[get_full_name $pin] [get_property $pin activity]"
            }
        }
    }
    if {[string match RM_IHPSG13_* $cell]} {
        lappend macro_pins $inst
    }
    puts $instances [join [list $name $cell {*}[sta::instance_power $inst $scene] $clock $liberty] \t]
}
close $instances
close $others

set annotation [open $out/annotation_origins.tsv w]
dict for {origin count} $origins {
    puts $annotation "$origin\t$count"
}
close $annotation

# MEMORY ENABLES
# The pins' nets and their annotated activity (transitions a second, duty).
set macros [open $out/macros.tsv w]
puts $macros "instance\tcell\tpin\tnet\tdensity\tduty\torigin"
foreach inst $macro_pins {
    foreach port {A B} {
        foreach signal {CLK MEN WEN REN} {
            set pin [get_pins -quiet [get_full_name $inst]/${port}_$signal]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
            puts $macros [join [list [get_full_name $inst] [get_property $inst ref_name] ${port}_$signal $net_name \
                {*}[get_property $pin activity]] \t]
        }
    }
}
close $macros

# CONNECTIVITY
# Each signal net with its driving and loading instances from the database; ports are named
# port:NAME.
set nets [open $out/nets.tsv w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers port:[$bterm getName]
        } else {
            lappend loads port:[$bterm getName]
        }
    }
    puts $nets [join [list [$net getName] [join $drivers " "] [join [lsort -unique $loads] " "]] \t]
}
close $nets
puts "power_table: [llength [sta::network_leaf_instances]] instances"
