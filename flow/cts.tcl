# Clock trees for clk and hclk, then setup and hold repair against the built trees
source [file dirname [info script]]/common.tcl
load_stage 3_3_repair.odb
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder puts clock gates and macros on a tree of their own and matches it to the registers' tree only
# coarsely: release-1's SRAM pins arrived up to 169 ps before the registers' mean at slow. They leave their net here
# and are hung on the registers' tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set nets [lsort -unique [lmap name {A_CLK B_CLK} { [[$inst findITerm $name] getNet] getName }]]
    if {[llength $nets] != 1} {
        error "[$inst getName]: clock pins on more than one net ($nets)"
    }
    lappend sram_clocks [list $inst $nets]
    foreach name {A_CLK B_CLK} {
        [$inst findITerm $name] disconnect
    }
}

# Trees
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold at most 8 sinks. Each clock gate drives
# at most 16 registers, and its own small tree is built below it. The gates themselves sit on the builder's macro
# tree, which by default clusters them four at a time over up to half the die; they are clustered like registers.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none -repair_clock_nets
dump_step builder
split_clock_fanout
dump_step fanout_split

# Clock buffer sizes
# The builder takes its characterization buffer, the largest in the list, for every level, so the small tree
# below each clock gate was built of sg13g2_buf_16 driving about 20 fF: 1,479 of them gave most of the 16 mW that
# release 1.4's tree buffers drew. Each buffer below a gate, and each leaf buffer of the trunks, gets the smallest
# size whose load stays within its bound, leaves first, so that a parent sees its children's new input pins. The
# trunks' other buffers keep the builder's sizes: shrunk too, their long wires moved the two trunks apart by up to
# 0.25 ns at global route, while the gates' trees and the leaves are short and alike enough to shift together.
proc gated_buffer {cell} {
    global clock_gate_master
    while 1 {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {$driver eq ""} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {$master eq $clock_gate_master} {
            return 1
        }
        if {![string match sg13g2_buf_* $master]} {
            return 0
        }
    }
}

proc leaf_buffer {cell} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            return 0
        }
    }
    return 1
}

proc size_clock_buffers {} {
    global clock_buffer_loads
    set cells [lmap cell [get_cells -quiet clkbuf_*] {
        if {[gated_buffer $cell] || [leaf_buffer $cell]} { set cell } else continue
    }]
    set resized 0
    for {set pass 1} {$pass <= 2} {incr pass} {
        estimate_parasitics -placement
        foreach cell $cells {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set load [[get_nets -of_objects $output] capacitance [sta::cmd_scene] max]
            set master [get_property $cell ref_name]
            set size $master
            foreach {candidate bound} $clock_buffer_loads {
                if {$load <= $bound * 1e-12} {
                    set size $candidate
                    break
                }
            }
            if {$size ne $master} {
                replace_cell $cell $size
                incr resized
            }
        }
    }
    puts "clock buffers below the gates or at the leaves: [llength $cells], resized to their loads: $resized"
}
size_clock_buffers
dump_step buffer_sizes

# Long leaves
# Below a clock gate the builder makes a small tree of its own, whose last buffers can reach registers that the
# placer spread along their data over 500 um and more. In route-8, 100 leaf nets spanned more than 300 um (half
# perimeter of their sinks), and the six register clock pins over the 150 ps slew limit at typical sat on two of
# them: 212.65 ps on a leaf of 562 um whose wire the router took round an SRAM's pin strip, and 167.59 ps behind an
# early-leaf buffer on one of 675 um. Such a leaf's sinks are cut at the widest gap along the longer side until each
# group spans at most clock_leaf_span. The driver moves to the centre of the group nearest to it, and a copy of it,
# fed from the same parent net, drives each other group from that group's centre. The leaf keeps its level, so its
# arrival moves only by the wire that it no longer drives; an extra level below the leaf (cts-11) doubled the
# register skew.
proc leaf_groups {sinks limit} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || $dx + $dy <= [um $limit]} {
        return [list $sinks]
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set cut 0
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [leaf_groups [lrange $sorted $cut end] $limit]
}

proc group_centre {group} {
    set n [llength $group]
    list [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / $n}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / $n}]
}

proc place_centred {inst centre} {
    set master [$inst getMaster]
    lassign $centre x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc split_long_leaves {limit} {
    global clock_max_fanout
    set block [ord::get_db_block]
    set split 0
    set copies 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    set leaf 0
                }
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        if {!$leaf || $driver eq "" || [llength $sinks] < 2} continue
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set parent [[$inst findITerm A] getNet]
        if {$parent eq "NULL"} continue
        set groups [leaf_groups $sinks $limit]
        if {[llength $groups] < 2} continue
        set parent_loads [llength [lmap iterm [$parent getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
        if {$parent_loads + [llength $groups] - 1 > $clock_max_fanout} {
            incr kept
            puts "long leaf [$net getName] kept: its parent [$parent getName] has $parent_loads loads"
            continue
        }
        incr split
        lassign [$driver getAvgXY] found driver_x driver_y
        set nearest ""
        foreach group $groups {
            lassign [group_centre $group] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $group]
            }
        }
        set own [lindex $nearest 1]
        place_centred $inst [group_centre $own]
        foreach group $groups {
            if {$group eq $own} continue
            incr copies
            set copy [odb::dbInst_create $block [$inst getMaster] clkleaf_$copies]
            place_centred $copy [group_centre $group]
            set copy_net [odb::dbNet_create $block clkleaf_net_$copies]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $parent
            [$copy findITerm X] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
    }
    global_connect
    puts "long clock leaves split: $split, with $copies copies of their drivers; kept for the parent's fanout: $kept"
}
split_long_leaves $clock_leaf_span
estimate_parasitics -placement
detailed_placement
dump_step long_leaves

# Constraints again, now against the built tree
# Port budgets count from the registers' mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
free_test_controls
estimate_parasitics -placement

# Clock created on a net's port or pin
proc clock_of_net {net} {
    set names {}
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] in $names} {
                return $clock
            }
        }
    }
    error "no clock is created on net [$net getName]"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of a clock's registers and SRAMs, by net and kind
proc clock_pin_groups {clock} {
    global sram_master
    set groups [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master ? "SRAM" : "register"}]
        dict lappend groups [list [get_name $net] $kind] $pin
    }
    return $groups
}

proc register_mean {clock} {
    global sram_master
    report_worst_slack -max > /dev/null
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master && [clock_arrival $pin] > -Inf} {
            lappend arrivals [clock_arrival $pin]
        }
    }
    return [mean $arrivals]
}

# Nets of a clock tree that reach registers through buffers alone, with those registers' clock pins
proc free_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[get_property $pin is_register_clock]} {
                lappend registers $pin
            }
        }
        if {[llength $registers]} {
            lappend leaves [list $net $registers]
        }
    }
    return $leaves
}

proc pin_location {pin} {
    lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2
}

# SRAM clock pins on the registers' tree
# Each SRAM takes the free-running leaf net near its clock pins whose registers arrive closest to the clock's mean,
# among the nets with room for its two pins under the fanout limit. Where every leaf within reach is full, as
# route-11 found beside lane 2's bank, the search goes on to twice the reach.
foreach entry $sram_clocks {
    lassign $entry inst root
    set clock [clock_of_net [$block findNet $root]]
    set target [register_mean $clock]
    set pins [lmap name {A_CLK B_CLK} { $inst findITerm $name }]
    lassign [lrange [[lindex $pins 0] getAvgXY] 1 2] x y
    set best ""
    foreach reach [list $sram_clock_reach [expr {2 * $sram_clock_reach}]] {
        foreach leaf [free_leaves [sta::find_net $root]] {
            lassign $leaf net registers
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] + [llength $pins] > $clock_max_fanout} continue
            set distance Inf
            foreach pin $registers {
                lassign [pin_location $pin] px py
                set distance [expr {min($distance, [microns [expr {abs($px - $x) + abs($py - $y)}]])}]
            }
            if {$distance > $reach} continue
            set offset [expr {[mean [lmap pin $registers { clock_arrival $pin }]] - $target}]
            if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
                set best [list $net $offset $distance]
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "[$inst getName]: no free-running leaf of [get_name $clock] within $reach um of its clock pins"
    }
    lassign $best net offset distance
    foreach pin $pins {
        $pin connect [sta::sta_to_db_net $net]
    }
    puts [format "%s: clock pins on %s, %.0f um away, whose registers arrive %+.3f ns from the mean" \
        [$inst getName] [get_name $net] $distance $offset]
}
estimate_parasitics -placement
dump_step sram_pins

# Early leaves
# Registers on a leaf net that arrives more than clock_trim_threshold before its clock's mean get a buffer between
# the net and their clock pins, and SRAM clock pins more than sram_clock_tolerance before it one of their own, for as
# many rounds as it takes. The builder's levels differ by a buffer or two: release-1 clocked 17 registers straight
# from the fourth level of the registers' tree, 0.24 ns before the mean.
set trimmed 0
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
    set inserted 0
    foreach clock [all_clocks] {
        set target [register_mean $clock]
        dict for {key pins} [clock_pin_groups $clock] {
            lassign $key name kind
            set threshold [expr {$kind eq "SRAM" ? $sram_clock_tolerance : $clock_trim_threshold}]
            set arrival [mean [lmap pin $pins { clock_arrival $pin }]]
            if {$arrival >= $target - $threshold} continue
            incr inserted
            # The builder hangs a few registers on upper-level nets as well, which span the die: in the tree stage's
            # first trial of the leaf split, one trim buffer drove three such registers over 600 um (199 ps of
            # slew at typical). The pins are grouped as long leaves are, with a buffer at each group's centre.
            set sinks [lmap pin $pins { list $pin {*}[pin_location $pin] }]
            foreach group [leaf_groups $sinks $clock_leaf_span] {
                incr trimmed
                lassign [group_centre $group] x y
                set group_pins [lmap sink $group { lindex $sink 0 }]
                insert_buffer -buffer_cell $clock_trim_buffer -load_pins $group_pins -buffer_name clktrim_$trimmed \
                    -net_name clktrim_net_$trimmed -location [list [microns $x] [microns $y]]
                [[sta::sta_to_db_pin [lindex $group_pins 0]] getNet] setSigType CLOCK
            }
            puts [format "round %d: %d %s clock pins of %s at %+.3f ns from the mean of %s" $round [llength $pins] \
                $kind $name [expr {$arrival - $target}] [get_name $clock]]
        }
    }
    estimate_parasitics -placement
    if {!$inserted} break
}
puts "clock buffers added ahead of early registers and SRAMs: $trimmed"
detailed_placement
dump_step early_leaves

# Spare flops are on their trees now, and repair leaves them alone from here on
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port budgets follow the registers' mean again
read_sdc $sdc_file
free_test_controls
estimate_parasitics -placement
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair at both corners
repair_drv
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
dump_step repair_setup
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffering -skip_last_gasp
dump_step repair_setup2
repair_hold
detailed_placement
dump_step repair_hold
mirror_cells
dump_step mirroring
check_placement -verbose

# Sign-off constraints for the reports
read_sdc $sdc_file
estimate_parasitics -placement
report_stage 4_1_cts
report_flow_targets 4_1_cts
report_corners 4_1_cts
report_stall 4_1_cts
report_clock_gates 4_1_cts
save_stage 4_1_cts.odb
