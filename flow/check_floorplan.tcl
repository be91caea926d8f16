# Floorplan and scan targets, held against a placed database and the flow's settings
#   ODB=placed.odb SETTINGS=flow/settings.tcl openroad -exit flow/check_floorplan.tcl

# Targets of the plan
set utilization_target 52.0
# A placed layout has the clock tree and later repair still to come. With the tree sized to its loads they added
# 2.3 points in release-6 and route-22 and at most 2.9 in route-13, so a placed layout is held 3.0 points below the
# target.
set utilization_growth 3.0
set utilization_limit [expr {[info exists ::env(FINAL)] ? $utilization_target : $utilization_target - $utilization_growth}]
set spare_reach 150.0
set keepout_size 150.0
set frozen_outline {2376 1485}
set planned_macros {
    G0  {R0 x 655 top}
    G1  {R0 x 1400 top}
    G2  {MX x 655 bottom}
    G3  {MX x 1400 bottom}
    IB0 {R0 left y 795.5}
    IB1 {MX left y 455.5}
}
set pin_sides {
    {^shot_in_         west}
    {^shot_out_        east}
    {^ahb_             south}
    {^scan_            south}
    {^(hclk|hresetn)$  south}
    {^(clk|rst_n)$     south}
}
set blocked_layers {Metal1 Metal2 Metal3}
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set chip_layer TopMetal2
set chains 9
set chain_balance 0.10

source $::env(SETTINGS)
source [file dirname [info script]]/scan_tails.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

proc um {value} {
    global units
    return [expr {$value / double($units)}]
}

proc overlap {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc covers {box x1 y1 x2 y2} {
    expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Outline as frozen at RTL freeze
lassign $frozen_outline frozen_width frozen_height
result [expr {abs([um [$die dx]] - $frozen_width) < 0.01 && abs([um [$die dy]] - $frozen_height) < 0.01}] \
    [format "die %.2f x %.2f um is the frozen outline (%s x %s um)" [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]

# Keep-out: the plan's square at the die's north-east corner, in the settings and in the database
lassign $keepout kx1 ky1 kx2 ky2
set corner_ok [expr {abs($kx2 - [um [$die xMax]]) < 0.01 && abs($ky2 - [um [$die yMax]]) < 0.01 \
    && abs($kx2 - $kx1 - $keepout_size) < 1 && abs($ky2 - $ky1 - $keepout_size) < 1}]
result $corner_ok "keep-out $keepout is the ${keepout_size} um square at the north-east corner"
set kx1 [expr {round($kx1 * $units)}]
set ky1 [expr {round($ky1 * $units)}]
set kx2 [expr {round($kx2 * $units)}]
set ky2 [expr {round($ky2 * $units)}]
set intruders [lmap inst [$block getInsts] { expr {[overlap [$inst getBBox] $kx1 $ky1 $kx2 $ky2] ? [$inst getName] : [continue]} }]
result [expr {![llength $intruders]}] "keep-out holds no cell ([llength $intruders] inside [lrange $intruders 0 2])"
set rows [lmap row [$block getRows] { expr {[overlap [$row getBBox] $kx1 $ky1 $kx2 $ky2] ? [$row getName] : [continue]} }]
result [expr {![llength $rows]}] "keep-out holds no row"
set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $kx1 $ky1 [expr {min($kx2, [$core xMax])}] [expr {min($ky2, [$core yMax])}]]} {
        set hard 1
    }
}
result $hard "keep-out has a hard placement blockage"
foreach name $blocked_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq [$tech findLayer $name] && [covers [$obstruction getBBox] $kx1 $ky1 $kx2 $ky2]} {
            set found 1
        }
    }
    result $found "keep-out has a routing blockage on $name"
    if {$name ni $keepout_layers} {
        result 0 "settings block $name in the keep-out"
    }
}
set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $blocked_layers && [overlap $box $kx1 $ky1 $kx2 $ky2]} {
                incr wires
            }
        }
    }
}
result [expr {$wires == 0}] "no supply wire below Metal4 in the keep-out ($wires)"

# Utilization of cells and macros over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cut_x [expr {max(0, min($kx2, [$core xMax]) - max($kx1, [$core xMin]))}]
set cut_y [expr {max(0, min($ky2, [$core yMax]) - max($ky1, [$core yMin]))}]
set free_area [expr {$core_area - [um $cut_x] * [um $cut_y]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
puts [format "cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2" $cell_area $macro_area $free_area]
result [expr {$utilization <= $utilization_limit}] \
    [format "utilization %.1f %% (target %.0f %%, limit %.1f %%)" $utilization $utilization_target $utilization_limit]

# Outline at the target: a 1.6:1 die with the present margins around the core and the keep-out at its corner
set margin_x [expr {[um [$die dx]] - [um [$core dx]]}]
set margin_y [expr {[um [$die dy]] - [um [$core dy]]}]
set needed [expr {($cell_area + $macro_area) / ($utilization_target / 100.0) + [um $cut_x] * [um $cut_y]}]
set a 1.6
set b [expr {-($margin_x + 1.6 * $margin_y)}]
set c [expr {$margin_x * $margin_y - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
puts [format "OUTLINE at %.0f %%: die %.0f x %.0f um (1.6:1), core %.0f um2 less the keep-out" $utilization_target \
    [expr {1.6 * $height}] $height [expr {$needed - [um $cut_x] * [um $cut_y]}]]

# Macros: orientation and place
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set names [lmap inst $macros { string map {\\ {}} [$inst getName] }]
set placed_roles {}
foreach entry $macro_plan {
    lassign $entry name role x row orientation
    if {[dict exists $planned_macros $role]} {
        set target [dict get $planned_macros $role]
        result [expr {$orientation eq [lindex $target 0]}] "settings turn macro $role to [lindex $target 0] ($orientation)"
    }
    set index [lsearch -exact $names $name]
    if {$index < 0} {
        result 0 "macro $role: no instance $name"
        continue
    }
    dict set placed_roles $role [lindex $macros $index]
}
result [expr {[llength $macros] == [dict size $planned_macros]}] "[llength $macros] macros, [dict size $planned_macros] planned"
dict for {role target} $planned_macros {
    set orientation [lindex $target 0]
    set place [lrange $target 1 end]
    if {![dict exists $placed_roles $role]} {
        result 0 "macro $role is in the settings"
        continue
    }
    set inst [dict get $placed_roles $role]
    set box [$inst getBBox]
    result [expr {[$inst getOrient] eq $orientation}] "macro $role [$inst getName] is $orientation ([$inst getOrient])"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $role is fixed ([$inst getPlacementStatus])"
    switch -- [lindex $place 0] {
        x {
            set x_ok [expr {abs([um [$box xMin]] - [lindex $place 1]) < 1.0}]
            if {[lindex $place 2] eq "top"} {
                set y_ok [expr {[$box yMax] == [$core yMax]}]
            } else {
                set y_ok [expr {[$box yMin] == [$core yMin]}]
            }
        }
        left {
            set x_ok [expr {[$box xMin] - [$core xMin] < round(1.0 * $units)}]
            set y_ok [expr {abs([um [$box yMin]] - [lindex $place 2]) < 1.0}]
        }
    }
    result [expr {$x_ok && $y_ok}] [format "macro %s at (%.2f %.2f) as planned (%s)" $role [um [$box xMin]] [um [$box yMin]] $place]
}

# Rows in the input buffer channel
if {[dict exists $placed_roles IB0] && [dict exists $placed_roles IB1]} {
    set low [[dict get $placed_roles IB1] getBBox]
    set high [[dict get $placed_roles IB0] getBBox]
    set channel_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$low yMax] && [$box yMax] <= [$high yMin] && [$box xMin] <= [$low xMin] && [$box xMax] >= [$low xMax]} {
            incr channel_rows
        }
    }
    set expected [expr {int(([um [$high yMin]] - [um [$low yMax]] - 2 * $halo_pin_edge) / 3.78) - 1}]
    result [expr {$channel_rows >= $expected}] "$channel_rows rows span the input buffer channel (at least $expected)"
}

# Pin sides
set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend unplaced $name
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set side ""
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    foreach rule $pin_sides {
        lassign $rule pattern target
        if {[regexp $pattern $name]} {
            if {$side ne $target || ($target eq "east" && [$box yMax] > $ky1)} {
                lappend wrong "$name:$side"
            }
            break
        }
    }
    if {[[$box getTechLayer] getNumber] > [[$tech findLayer $top_signal_layer] getNumber]} {
        lappend wrong "$name:[[$box getTechLayer] getName]"
    }
}
result [expr {![llength $unplaced]}] "every signal pin is placed ([llength $unplaced] not)"
result [expr {![llength $wrong]}] "pins on their planned sides, east pins below the keep-out ([lrange $wrong 0 5])"

# Layers: signals up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set signal_top [lindex $signal_layers end]
result [expr {[[$tech findLayer $signal_top] getNumber] <= [[$tech findLayer $top_signal_layer] getNumber] \
    && [[$tech findLayer [lindex $signal_layers 0]] getNumber] >= [[$tech findLayer Metal1] getNumber]}] \
    "signal layers $signal_layers within Metal1 to $top_signal_layer"
set supply_pins {}
set chip_shapes 0
foreach net [$block getNets] {
    foreach bterm [$net getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $chip_layer} {
                incr chip_shapes
            }
        }
    }
}
set supply_pins [lsort -unique $supply_pins]
result [expr {$supply_pins eq [list $supply_pin_layer]}] "supply pins on $supply_pin_layer ($supply_pins)"
result [expr {$chip_shapes == 0}] "nothing drawn on $chip_layer ($chip_shapes shapes)"

# A spare cell that a metal ECO has wired in drives a net; a tie drives its own group's spares in any case
proc spare_in_use {inst} {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Scan: every flop a scan flop, and when stitched, the planned chains
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} continue
    if {[string match spare_g* [$inst getName]] && ![spare_in_use $inst]} continue
    if {[string match sg13g2_sdf* [$master getName]]} {
        lappend scan_flops $inst
    } else {
        lappend plain [$inst getName]
    }
}
result [expr {![llength $plain]}] "[llength $scan_flops] scan flops, [llength $plain] without scan ([lrange $plain 0 2])"
result [expr {$scan_chains == $chains}] "settings plan $scan_chains chains ($chains)"
# From a net on a chain, through repair buffers, to the next flop's output net or to the ports at its end
proc scan_next {net} {
    set nets [list $net]
    set ports {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend ports [$port getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list [[$inst findITerm Q] getNet] {}]
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list NULL $ports]
}

set stitched [llength [lmap inst $scan_flops { expr {[[$inst findITerm SCD] getNet] ne "NULL" ? 1 : [continue]} }]]
if {$stitched == 0} {
    puts "NOTE chains not stitched yet"
} else {
    set lengths {}
    set on_chain 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bterm [$block findBTerm scan_in\[$chain\]]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set ends ""
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            lassign [scan_next $net] next ends
            if {$next ne "NULL"} {
                incr length
            }
            set net $next
        }
        lappend lengths $length
        incr on_chain $length
        # A chain's last flop may also drive a functional output port
        set scan_ends [lsearch -all -inline -glob $ends scan_out*]
        result [expr {$scan_ends eq [list scan_out\[$chain\]]}] "chain $chain: $length flops from scan_in\[$chain\] to $ends"
    }
    result [expr {$on_chain == [llength $scan_flops]}] "$on_chain of [llength $scan_flops] scan flops on the chains"
    set core_lengths [lrange $lengths 0 end-1]
    set mean [expr {double([tcl::mathop::+ {*}$core_lengths]) / [llength $core_lengths]}]
    set spread [expr {([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / $mean}]
    result [expr {$spread <= $chain_balance}] [format "core chains balanced within %.0f %% (%.1f %%)" [expr {100 * $chain_balance}] [expr {100 * $spread}]]
    set bad_tails [first_stage_tails $block $chains]
    result [expr {![llength $bad_tails]}] "no chain ends on a synchronizer's first stage ($bad_tails)"
}


# Spare cells: whole groups of the planned mix, inputs tied by the group's own ties, outputs open, the flops on a
# clock tree and off the chains, and every functional cell within reach of a whole group
set planned [dict create]
foreach row_cells $spare_rows {
    foreach entry $row_cells {
        dict incr planned [lindex $entry 1]
    }
}
set groups [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind]} continue
    dict lappend groups $group $inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set kinds [dict create]
set whole {}
set broken {}
set loose {}
set unfixed {}
set untouched {}
set clocks [dict create]
set tree_built 0
set in_use {}
foreach group [lsort [dict keys $groups]] {
    set found [dict create]
    set xs {}
    set ys {}
    foreach inst [dict get $groups $group] {
        regexp {^spare_g[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
        dict incr found $kind
        dict incr kinds $kind
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend unfixed [$inst getName]
        }
        # Cells in use keep their place, and their pins are the ECO's
        if {[spare_in_use $inst]} {
            lappend in_use [$inst getName]
            continue
        }
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                # Tie outputs feed their own group, every other output is open
                if {$kind eq "tielo"} {
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal] && ![string match ${group}_* [[$load getInst] getName]]} {
                            lappend loose "[$net getName] reaches [[$load getInst] getName]"
                        }
                    }
                } elseif {$net ne "NULL"} {
                    lappend loose "[$inst getName]/$pin drives [$net getName]"
                }
            } elseif {$pin eq "CLK"} {
                set root [clock_root $inst]
                dict lappend clocks $root $group
                if {[driver_of $net] ne ""} {
                    set tree_built 1
                }
            } else {
                set source [expr {$net eq "NULL" ? "" : [driver_of $net]}]
                if {$source eq "" || ![string match ${group}_tielo_* [[$source getInst] getName]]} {
                    lappend loose "[$inst getName]/$pin is not held by its group's tie"
                }
            }
        }
    }
    if {[lsort -stride 2 $found] eq [lsort -stride 2 $planned]} {
        lappend whole [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    } else {
        lappend broken $group
    }
}
puts "SPARES [dict size $groups] groups: [join [lmap {kind count} $kinds { list $kind $count }] {, }]; [format %.0f $spare_area] um2, [format %.2f [expr {100.0 * $spare_area / $cell_area}]] % of the cell area"
result [expr {[dict size $groups] > 0 && ![llength $broken]}] \
    "[llength $whole] whole spare groups of the planned mix, [llength $broken] not ([lrange $broken 0 3])"
puts "SPARES in use by metal ECOs: [llength $in_use] ([join $in_use { }])"
result [expr {![llength $loose]}] "spare inputs tied by their group, outputs open ([llength $loose]: [lrange $loose 0 2])"
result [expr {![llength $unfixed]}] "spare cells fixed in place ([llength $unfixed] not: [lrange $unfixed 0 2])"
set roots [lsort [dict keys $clocks]]
result [expr {[llength $roots] && [llength [lsearch -all -not -regexp $roots {^h?clk$}]] == 0}] \
    "spare flops on the clocks [join [lmap root $roots { format "%s (%d)" $root [llength [dict get $clocks $root]] }] {, }]"
if {$tree_built} {
    foreach inst [$block getInsts] {
        if {[string match spare_g* [$inst getName]] && ![$inst isDoNotTouch] && [$inst getName] ni $in_use} {
            lappend untouched [$inst getName]
        }
    }
    result [expr {![llength $untouched]}] "spare cells dont_touch ([llength $untouched] not: [lrange $untouched 0 2])"
}

# Reach: from the centre of each functional standard cell to the nearest edge of a whole group
set worst 0.0
set worst_cell ""
set far 0
set boxes [lmap entry $whole { lrange $entry 1 4 }]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_g* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set nearest [expr {min($nearest, hypot(max(0, $x1 - $x, $x - $x2), max(0, $y1 - $y, $y - $y2)))}]
    }
    set nearest [um $nearest]
    if {$nearest > $spare_reach} {
        incr far
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
result [expr {$far == 0 && [llength $boxes]}] [format "every functional cell within %.0f um of a whole spare group (%d farther; worst %.1f um, %s)" \
    $spare_reach $far $worst $worst_cell]

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
