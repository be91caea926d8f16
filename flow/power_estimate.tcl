# Power estimate of a placed or routed database at typical, with a sign-off run's workload activity
#   ODB=4_1_cts.odb ACTIVITY=build/signoff/NAME/activity/activity.tcl [SPEF=file] openroad -exit power_estimate.tcl

source $::env(SETTINGS)

read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_db $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Activity by pin name, as sign-off writes it
namespace eval ::so {}
set annotated 0
proc activity_name {pin} {
    string map {\\ {} / .} [get_full_name $pin]
}
set source [open $::env(ACTIVITY)]
while {[gets $source line] >= 0} {
    if {[string match "set \"::so::activity(*" $line]} {
        eval $line
    }
}
close $source
foreach port [get_ports *] {
    set name [activity_name $port]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
}

# Buffers and inverters that the database holds and the workload's netlist did not (clock tree, repair) take the
# activity of their input, walking down from every annotated pin
set block [ord::get_db_block]
set known {}
foreach pin [get_pins -hierarchical *] {
    set name [activity_name $pin]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        dict set known [get_full_name $pin] $::so::activity($name)
        incr annotated
    }
}
set propagated 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} continue
        set input [$inst findITerm A]
        set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        if {$output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
        set out_name [$inst getName]/[[$output getMTerm] getName]
        if {[dict exists $known $out_name]} continue
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [[$input getNet] getBTerms]
            if {![llength $bterms]} continue
            set driver_name [[lindex $bterms 0] getName]
        } else {
            set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        }
        if {![dict exists $known $driver_name]} continue
        set value [dict get $known $driver_name]
        if {[string match sg13g2_inv_* [$master getName]]} {
            set value [list [lindex $value 0] [expr {1.0 - [lindex $value 1]}]]
        }
        foreach name [list [$inst getName]/A $out_name] {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                sta::set_power_pin_activity $pin {*}$value
            }
        }
        dict set known $out_name $value
        incr propagated
        set changed 1
    }
}
puts "activity: $annotated pins annotated, $propagated buffers and inverters propagated"

# By class, and the clock tree apart
report_power -digits 4
set tree 0.0
set tree_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|clkleaf|clktrim|clkload|delaybuf)} $name]} continue
    set power [sta::instance_power [get_cells $name] [sta::cmd_scene]]
    set tree [expr {$tree + [lindex $power 3]}]
    incr tree_cells
}
puts [format "ESTIMATE clock tree: %d cells, %.3f mW" $tree_cells [expr {$tree * 1e3}]]
