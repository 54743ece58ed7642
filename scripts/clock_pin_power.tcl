if {[catch {
    # The power check's own session settings: libraries, layout, parasitics and activity
    namespace eval ::so {}
    set power_dir $::env(POWER_RUN)/power
    set script [open $power_dir/power.tcl]
    foreach line [split [read $script] \n] {
        if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} { eval $line }
    }
    close $script
    foreach name {libs odb spef annotate} {
        if {![info exists ::so::$name]} { error "$power_dir/power.tcl sets no ::so::$name" }
    }
    foreach lib $::so::libs { read_liberty $lib }
    read_db $::so::odb
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $power_dir/ports.sdc
    source $::so::annotate

    # The SRAM model has no sequential arcs, so the timer does not count it as a register.
    set registers [all_registers -cells]
    foreach inst [sta::network_leaf_instances] {
        if {[get_property $inst is_memory]} { lappend registers $inst }
    }

    # Every pin of a register or SRAM but its clock is held still, so that only the clock-pin arcs
    # are left. The duty is kept because the state-dependent (when) tables are weighted by it.
    set held 0
    foreach inst $registers {
        foreach pin [get_pins -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
            set name [string map {\\ {} / .} [get_full_name $pin]]
            set duty 0.5
            if {[info exists ::so::activity($name)]} { set duty [lindex $::so::activity($name) 1] }
            sta::set_power_pin_activity $pin 0 $duty
            incr held
        }
    }

    set table [open $::env(OUT).tmp w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst $registers {
        set power [sta::instance_power $inst [sta::cmd_scene]]
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
    }
    close $table
    file rename -force $::env(OUT).tmp $::env(OUT)
    puts "REGISTERS [llength $registers] HELD PINS $held"
} message]} {
    puts "Error: $message"
    exit 1
}
