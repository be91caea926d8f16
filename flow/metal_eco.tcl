# Metal-only ECO on a routed database: spare cells are wired into the logic by the edits in EDITS, and only the
# nets that changed are routed again. No cell is added, moved or resized, so the base layers stay as they were.
#   RESULTS=in ODB=6_final.odb EDITS=edits.tcl OUT=out openroad -exit flow/metal_eco.tcl
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage $::env(ODB)
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
estimate_parasitics -placement

# Spare cells of a kind whose outputs are still open, nearest first to a point (um)
proc free_spares {kind x y} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_g\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} continue
        lassign [$inst getLocation] left bottom
        lappend found [list $inst [expr {hypot([microns $left] - $x, [microns $bottom] - $y)}]]
    }
    return [lmap entry [lsort -real -index 1 $found] { lindex $entry 0 }]
}

# A spare cell leaves its group's ties: dont_touch is lifted from it and from the tie nets that it leaves
set touched [dict create]
proc take_spare {inst} {
    global touched
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch 1
        dict set touched [$net getName] 1
    }
    puts "spare cell taken: [$inst getName]"
}

proc connect {inst pin net} {
    global touched
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
}

# An inverter pair on a net, from the group nearest its driver: the driver feeds the first inverter and the second
# drives every old load
proc insert_inverter_pair {net_name} {
    global touched
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [$driver getAvgXY] found x y
    set inverters [lrange [free_spares inv [microns $x] [microns $y]] 0 1]
    if {[llength $inverters] != 2} {
        error "no two free spare inverters"
    }
    lassign $inverters first second
    foreach inst $inverters {
        take_spare $inst
    }
    set middle [odb::dbNet_create $block ${net_name}_eco_pair]
    set output [odb::dbNet_create $block ${net_name}_eco_out]
    connect $first A $net
    connect $first Y $middle
    connect $second A $middle
    connect $second Y $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    dict set touched [$output getName] 1
    puts "inverter pair [$first getName] [$second getName] on $net_name: [llength $loads] loads moved behind it"
}

# The edits run inside an incremental global route, so that every other net keeps its wires
set cells_before [llength [$block getInsts]]
global_route -start_incremental
source $::env(EDITS)
if {[llength [$block getInsts]] != $cells_before} {
    error "the edits added or removed cells"
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [dict size $touched] ([join [dict keys $touched] {, }])"
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion.rpt
detailed_route -output_drc $::env(OUT)/drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $::env(OUT)/antennas.rpt
if {![design_is_routed]} {
    error "nets left unrouted"
}

# Views for sign-off and the stream
set base $::env(OUT)/6_final
write_db $base.odb
write_def $base.def
write_verilog $base.v
write_sdc -no_timestamp $base.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
