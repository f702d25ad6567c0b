foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_db $::env(POWER_ODB)

# parasitics in their own divider
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS_SDC)

# the activity file keeps its table in this namespace
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# The timer rounds the activity that it gives back, so pins are put back from
# the annotation itself.
proc annotated {pin} {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} {
        puts "Error: $name has no activity in the annotation"
        exit 1
    }
    return $::so::activity($name)
}

# registers by plain name
set wanted [dict create]
set names [open $::env(POWER_REGISTERS)]
foreach name [split [string trim [read $names]] \n] {
    dict set wanted $name 1
}
close $names
set registers [dict create]
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    if {[dict exists $wanted $name]} {
        dict set registers $name $instance
    }
}
if {[dict size $registers] != [dict size $wanted]} {
    puts "Error: [expr {[dict size $wanted] - [dict size $registers]}] registers not found in the layout"
    exit 1
}

# power as annotated
set before [dict create]
dict for {name instance} $registers {
    dict set before $name [lindex [sta::instance_power $instance [sta::cmd_scene]] 0]
}

# Only the toggle rates of the pins other than the clock are cleared. Their
# duties stay, because the clock pin's tables can depend on the pin states.
set quiet [list]
dict for {name instance} $registers {
    set clocks 0
    foreach pin [get_pins -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin is_clock]} {
            incr clocks
            continue
        }
        lappend quiet $pin [lindex [annotated $pin] 1]
    }
    if {$clocks != 1} {
        puts "Error: $name has $clocks clock pins"
        exit 1
    }
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
}

set table [open $::env(POWER_OUTPUT) w]
puts $table "instance\tinternal_w\tclock_only_internal_w"
dict for {name instance} $registers {
    set after [lindex [sta::instance_power $instance [sta::cmd_scene]] 0]
    puts $table [join [list $name [dict get $before $name] $after] \t]
}
close $table
puts "REGISTERS [dict size $registers] PINS CLEARED [expr {[llength $quiet] / 2}]"

# Each enable of the macros is held low in turn (no toggle, duty zero) and
# their power read again, then its activity is put back.
set macros [dict create]
foreach instance [sta::network_leaf_instances] {
    if {[string match RM_* [get_property $instance ref_name]]} {
        dict set macros [string map {\\ {}} [get_full_name $instance]] $instance
    }
}
set total [dict create]
dict for {name instance} $macros {
    dict set total $name [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
}
set table [open $::env(POWER_MACRO_OUTPUT) w]
puts $table "instance\tpin\ttotal_w\ttotal_without_w\ttotal_restored_w"
foreach port {A_MEN A_REN A_WEN B_MEN B_WEN} {
    set held [list]
    dict for {name instance} $macros {
        set pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name == $port"]
        if {$pin eq "" || [$pin net] eq "NULL"} continue
        lappend held $name $pin [annotated $pin]
    }
    foreach {name pin activity} $held {
        sta::set_power_pin_activity $pin 0 0
    }
    set without [dict create]
    foreach {name pin activity} $held {
        dict set without $name [lindex [sta::instance_power [dict get $macros $name] [sta::cmd_scene]] 3]
    }
    foreach {name pin activity} $held {
        sta::set_power_pin_activity $pin {*}$activity
    }
    foreach {name pin activity} $held {
        set restored [lindex [sta::instance_power [dict get $macros $name] [sta::cmd_scene]] 3]
        puts $table [join [list $name $port [dict get $total $name] [dict get $without $name] $restored] \t]
    }
}
close $table
