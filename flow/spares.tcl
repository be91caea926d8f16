# Spare cells for metal-only ECOs, sourced by the placement repair stage after global placement
# Each group is a fixed block of two rows at a point of a staggered grid over the rows. Its inputs are tied low by
# tie cells of its own and its outputs are left open. The flop's clock pin joins clk, or hclk for the groups nearest
# the AHB slave's registers, so that the tree stage balances it with the rest.

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Rows by their lower edge
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Width of each row of a group
set group_widths {}
foreach row_cells $spare_rows {
    set width 0
    foreach entry $row_cells {
        incr width [[$db findMaster [lindex $entry 0]] getWidth]
    }
    lappend group_widths $width
}
set group_width [tcl::mathfunc::max {*}$group_widths]
set group_height [expr {[llength $spare_rows] * $row_height}]

# The orientation of each row that holds the box, or an empty list if a row is missing or cut
proc spare_fit {x y} {
    global rows_at row_height group_width spare_rows
    set orients {}
    for {set i 0} {$i < [llength $spare_rows]} {incr i} {
        set row_y [expr {$y + $i * $row_height}]
        set found ""
        if {[dict exists $rows_at $row_y]} {
            foreach segment [dict get $rows_at $row_y] {
                lassign $segment x1 x2 orient
                if {$x1 <= $x && $x + $group_width <= $x2} {
                    set found $orient
                }
            }
        }
        if {$found eq ""} {
            return {}
        }
        lappend orients $found
    }
    return $orients
}

# Lower-left corner on the rows and sites nearest to a point
set core [$block getCoreArea]
proc spare_snap {x y} {
    global core row_height site_width
    set row [expr {int(floor(double($y - [$core yMin]) / $row_height))}]
    set site [expr {int(round(double($x - [$core xMin]) / $site_width))}]
    return [list [expr {[$core xMin] + $site * $site_width}] [expr {[$core yMin] + $row * $row_height}]]
}

# Grid points, each moved to the nearest place on the rows within the search window
lassign $spare_pitch pitch_x pitch_y
lassign $spare_origin origin_x origin_y
lassign $spare_search search_x search_y
set step_x [um [expr {10 * [microns $site_width]}]]
set places {}
set line 0
for {set y [um $origin_y]} {$y < [$core yMax]} {incr y [um $pitch_y]} {
    set x [expr {[um $origin_x] + ($line % 2 ? [um $pitch_x] / 2 : 0)}]
    for {} {$x < [$core xMax]} {incr x [um $pitch_x]} {
        set place ""
        for {set dy 0} {$dy < [um $search_y] && $place eq ""} {incr dy $row_height} {
            foreach sign_y {1 -1} {
                for {set dx 0} {$dx < [um $search_x] && $place eq ""} {incr dx $step_x} {
                    foreach sign_x {1 -1} {
                        lassign [spare_snap [expr {$x + $sign_x * $dx - $group_width / 2}] \
                            [expr {$y + $sign_y * $dy - $group_height / 2}]] left bottom
                        set orients [spare_fit $left $bottom]
                        if {[llength $orients]} {
                            set place [list $left $bottom $orients]
                            break
                        }
                    }
                }
                if {$place ne ""} break
            }
        }
        if {$place ne ""} {
            lappend places $place
        }
    }
    incr line
}

# Registers of hclk, through the clock gates
set hclk_registers {}
set nets [list [[$block findBTerm hclk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $clock_gate_master} {
            lappend nets [[$inst findITerm GCLK] getNet]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend hclk_registers $inst
        }
    }
}

# The group nearest to each hclk register takes hclk
set hclk_groups [dict create]
foreach inst $hclk_registers {
    lassign [$inst getLocation] x y
    set nearest -1
    set best Inf
    set index 0
    foreach place $places {
        lassign $place left bottom
        set distance [expr {hypot($left + $group_width / 2 - $x, $bottom + $group_height / 2 - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    dict set hclk_groups $nearest 1
}

# Groups
set report [open $::env(REPORTS)/spare_groups.rpt w]
puts $report [format "%-10s %9s %9s  %s" group x y clock]
set index 0
foreach place $places {
    lassign $place left bottom orients
    set group [format "spare_g%02d" $index]
    set clock [expr {[dict exists $hclk_groups $index] ? "hclk" : "clk"}]
    set inputs {}
    set ties {}
    set row 0
    foreach row_cells $spare_rows orient $orients {
        set x $left
        set y [expr {$bottom + $row * $row_height}]
        set counts [dict create]
        foreach entry $row_cells {
            lassign $entry master_name kind
            set master [$db findMaster $master_name]
            set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            set inst [odb::dbInst_create $block $master ${group}_${kind}_$number]
            dict set counts $kind [incr number]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            if {$kind eq "tielo"} {
                lappend ties $inst
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
                } else {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
        }
        incr row
    }
    # Each tie cell holds at most spare_tie_fanout inputs
    if {[llength $ties] * $spare_tie_fanout < [llength $inputs]} {
        error "$group: [llength $inputs] inputs for [llength $ties] tie cells"
    }
    set number 0
    foreach tie $ties {
        set net [odb::dbNet_create $block ${group}_tie_$number]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$number * $spare_tie_fanout}] [expr {($number + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr number
    }
    puts $report [format "%-10s %9.2f %9.2f  %s" $group [microns $left] [microns $bottom] $clock]
    incr index
}
close $report

# Supplies of the new cells
global_connect

# Gates and ties are left alone by repair from here on. The flops join the trees first (the tree builder moves their
# clock pins to its leaves) and are kept from the end of the tree stage.
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
puts [format "spare groups: %d, %d on hclk, %d cells" [llength $places] [dict size $hclk_groups] \
    [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_g*]]]
