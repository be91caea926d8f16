# Power of a signed-off layout by unit, clock tree kind and register pin: openroad -exit tests/power/split.tcl
# RESULTS names the sign-off folder (build/signoff/full by default).
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/signoff/full"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set spef $results/parasitics/typ_1p20V_25C.spef

# Sign-off's power session
read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $results/power/macro0.lib
read_db $results/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $results/power/ports.sdc
namespace eval ::so {}
source $results/activity/activity.tcl
report_power -digits 4

proc plain {name} {
    string map {\\ {}} $name
}

proc add {var key value} {
    upvar $var sums
    if {![info exists sums($key)]} {
        set sums($key) 0.0
    }
    set sums($key) [expr {$sums($key) + $value}]
}

# Units by instance name
# Registers, clock gates, macros and hand-placed cells carry their unit in their name. Synthesized logic does
# not, and is counted below with the units whose registers, gates, macros or ports it feeds.
proc unit_of {name} {
    switch -regexp -matchvar match -- $name {
        {^gen_lane\[(\d)\]\.} { return "lane [lindex $match 1]" }
        {^u_weights\.} { return "weights" }
        {^u_correct\.} { return "correction" }
        {^u_decode\.} { return "decode" }
        {^u_inbuf\.} { return "input buffer" }
        {^u_regs\.} { return "register block" }
        {^(u_ahb|u_cdc|u_reset_sync)\.} { return "AHB slave and crossings" }
        {^u_output\.} { return "output" }
        {^spare_g} { return "spares" }
        {^(clkbuf|clkleaf|clkload|clktrim|delaybuf)} { return "clock tree" }
        {^(fanout|wire|rebuffer|load_slew|max_length|max_cap|eco)\d} { return "repair buffers" }
        {^hold\d} { return "hold buffers" }
        {^(input|output)\d} { return "port buffers" }
    }
    return ""
}

proc unit_of_port {name} {
    switch -glob -- $name {
        shot_out_* { return "output" }
        shot_in_* { return "input buffer" }
        ahb_* { return "AHB slave and crossings" }
    }
    return ""
}

# Power of every instance
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    set power($name) [sta::instance_power $inst $scene]
    set master($name) [get_property $inst ref_name]
}

# Units that a cell's output reaches through synthesized logic and buffers
# Each load of the output takes an equal part, and a load that is itself synthesized logic or a buffer passes
# its part on in the same proportions as its own loads, so a cell's share of a unit is the chance that a walk
# forward from it ends there.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set db_inst([plain [$inst getName]]) $inst
}

proc reached {name} {
    global db_inst reach_memo
    if {[info exists reach_memo($name)]} {
        return $reach_memo($name)
    }
    set reach_memo($name) {}
    set parts {}
    foreach iterm [$db_inst($name) getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set unit [unit_of_port [$bterm getName]]
            if {$unit ne ""} {
                lappend parts [dict create $unit 1.0]
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_name [plain [[$load getInst] getName]]
            set unit [unit_of $load_name]
            if {$unit eq "" || [string match "* buffers" $unit]} {
                set part [reached $load_name]
                if {[dict size $part]} {
                    lappend parts $part
                }
            } elseif {$unit ne "clock tree"} {
                lappend parts [dict create $unit 1.0]
            }
        }
    }
    set shares {}
    foreach part $parts {
        dict for {unit share} $part {
            dict set shares $unit [expr {([dict exists $shares $unit] ? [dict get $shares $unit] : 0.0) + $share / [llength $parts]}]
        }
    }
    set reach_memo($name) $shares
    return $shares
}

# Totals by unit and kind
# A register or a cell named in a unit counts there, and synthesized logic by its shares.
foreach name [lsort [array names power]] {
    set watts [lindex $power($name) 3]
    set cell $master($name)
    set unit [unit_of $name]
    if {[string match "RM_*" $cell]} {
        set kind "macro $name"
    } elseif {$cell eq "sg13g2_slgcp_1"} {
        set kind "clock gates"
    } elseif {$unit eq "clock tree"} {
        regexp {^(clkbuf|clkleaf|clkload|clktrim|delaybuf)} $name -> prefix
        set kind "clock tree $prefix"
    } elseif {[string match "sg13g2_sdf*" $cell] && $unit ne "spares"} {
        set kind "registers"
        dict incr register_cells $unit
        add register_watts $unit $watts
    } elseif {$unit ne "" && $unit ne "spares" && ![string match "* buffers" $unit]} {
        set kind "logic"
        add logic_watts $unit $watts
    } elseif {$unit ne ""} {
        set kind $unit
    } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $cell]} {
        set kind "fill and antennas"
    } else {
        set kind "logic"
        set shares [reached $name]
        if {![dict size $shares]} {
            set shares {unreached 1.0}
        }
        dict for {target share} $shares {
            add logic_watts $target [expr {$watts * $share}]
        }
    }
    dict incr kind_cells $kind
    add kind_watts $kind $watts
}

set total 0.0
foreach kind [lsort [array names kind_watts]] {
    puts [format "KIND %-40s %6d cells %9.4f mW" $kind [dict get $kind_cells $kind] [expr {$kind_watts($kind) * 1e3}]]
    set total [expr {$total + $kind_watts($kind)}]
}
puts [format "KIND %-40s %6s       %9.4f mW" total "" [expr {$total * 1e3}]]
foreach unit [lsort [array names logic_watts]] {
    set registers [expr {[info exists register_watts($unit)] ? $register_watts($unit) : 0.0}]
    set count [expr {[dict exists $register_cells $unit] ? [dict get $register_cells $unit] : 0}]
    puts [format "UNIT %-28s registers %5d %8.4f mW logic %8.4f mW" $unit $count [expr {$registers * 1e3}] [expr {$logic_watts($unit) * 1e3}]]
}

# Clock tree below each clock gate
# Each gate's output is followed through the tree's cells to its registers.
set shapes {}
set below_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set cells {}
    set levels 0
    set sinks 0
    set front [list [[$inst findITerm GCLK] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                set load_name [plain [$load_inst getName]]
                if {![regexp {^(clkbuf|clkleaf|clkload|clktrim|delaybuf)} $load_name -> prefix]} {
                    incr sinks
                    continue
                }
                dict incr cells "$prefix [[$load_inst getMaster] getName] level [expr {$levels + 1}]"
                foreach iterm [$load_inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next [$iterm getNet]
                    }
                }
            }
        }
        if {[llength $next]} {
            incr levels
        }
        set front $next
    }
    dict for {key count} $cells {
        dict incr below_gates [lindex $key 0] $count
    }
    set shape "$levels levels, $sinks sinks:"
    foreach key [lsort [dict keys $cells]] {
        append shape " [dict get $cells $key] $key,"
    }
    dict incr shapes [string trimright $shape ,]
}
foreach shape [lsort [dict keys $shapes]] {
    puts [format "GATED %4d gates: %s" [dict get $shapes $shape] $shape]
}
dict for {prefix count} $below_gates {
    puts "GATED $prefix cells below the gates: $count of [dict get $kind_cells "clock tree $prefix"]"
}

# Register clock pins against register data
# The data pins' and then the outputs' rates are set to zero, each with its duty kept, and the registers are
# summed again; what is left is the clock pins' energy and leakage.
set registers {}
foreach inst [all_registers -cells] {
    set name [plain [get_full_name $inst]]
    if {[string match "sg13g2_sdf*" [get_property $inst ref_name]] && ![string match "spare_g*" $name]} {
        lappend registers $inst
    }
}

proc register_sum {registers scene} {
    set sum {0.0 0.0 0.0 0.0}
    foreach inst $registers {
        set sum [lmap a $sum b [sta::instance_power $inst $scene] {expr {$a + $b}}]
    }
    format "internal %.4f switching %.4f leakage %.4f total %.4f mW" {*}[lmap watts $sum {expr {$watts * 1e3}}]
}

proc quiet_pins {registers names} {
    foreach inst $registers {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ni $names} continue
            set key [string map {\\ {} / .} [get_full_name $pin]]
            set duty [expr {[info exists ::so::activity($key)] ? [lindex $::so::activity($key) 1] : 0.5}]
            sta::set_power_pin_activity $pin 0 $duty
        }
    }
}

puts "REGISTERS [llength $registers] as signed off: [register_sum $registers $scene]"
quiet_pins $registers {D}
puts "REGISTERS [llength $registers] D still: [register_sum $registers $scene]"
quiet_pins $registers {SCD SCE}
puts "REGISTERS [llength $registers] and SCD, SCE still: [register_sum $registers $scene]"
quiet_pins $registers {Q}
puts "REGISTERS [llength $registers] and Q still: [register_sum $registers $scene]"
