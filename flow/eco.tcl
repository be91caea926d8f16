# Post-route ECO: timing repair on extracted parasitics, then routing of only the nets that changed
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_tails.tcl
set flow_dir [file dirname [file normalize [info script]]]
set ::clock_tree_built 1
load_stage 5_2_route.odb
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Scan chain tails
# Stitching ends every chain off a synchronizer's first stage, and this stage only repairs timing and design rules.
# A tail found there now stops the run: sign-off's crossing check fails on such a flop's Q reaching a scan output.
set bad_tails [first_stage_tails $block $scan_chains]
if {[llength $bad_tails]} {
    error "chains end on synchronizer first stages: $bad_tails"
}

# Cells as routed
proc cell_state {inst} {
    set nets [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        expr {$net eq "NULL" ? "-" : [$net getName]}
    }]
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
proc routed_cells {} {
    set routed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set routed [$inst getName] [cell_state $inst]
    }
    return $routed
}
set routed [routed_cells]

# Every change from here on is made inside an incremental global route, so that the routed nets keep their wires.
# eco-3 removed every wire and routed the block again: its repair reached +0.170 ns and ended at -0.147 ns.
global_route -start_incremental

# Input ports and clock fanout
# Sign-off wants a buffer at every port that switches, and route-3 buffered only the outputs. Its hclk root drove
# nine pins against the fanout limit of eight.
buffer_ports -inputs -buffer_cell sg13g2_buf_4
split_clock_fanout

# Parasitics at each corner
# Placement estimates come first, so that the nets that repair changes are timed on estimates of their own, not on
# bare pin loads (EST-0027). The extracted values then replace the estimates on every routed net.
# The constraints are read again on these parasitics, since the port budgets count from the registers' mean
# arrival, and its reference pin chosen without them read route-6's worst path 26 ps better than sign-off did.
proc read_parasitics {stage} {
    global corner_libs sdc_file
    estimate_parasitics -placement
    foreach corner [dict keys $corner_libs] {
        read_spef -corner $corner $::env(RESULTS)/${stage}_$corner.spef
    }
    read_sdc $sdc_file
}
read_parasitics 5_2_route
report_corners 6_1_eco_before

# A round of repair: design rules, setup and hold on the present parasitics, then legalization and routing of the
# nets that changed, and extraction. Nothing here removes a buffer. Inside the incremental route a removal merges two
# routed nets, and the router then stops on a pin that no stored segment reaches (GRT-0703, route-6 after 44 buffers
# of long runs were removed). Global route removes the long runs of repair buffers before its last repair.
proc eco_round {round routed setup_margin {buffer_stages 0}} {
    global drv_margin route_iterations antenna_rounds antenna_margin flow_dir sram_master sram_output_max_cap \
        flow_max_slew
    set block [ord::get_db_block]

    if {$buffer_stages} {
        buffer_slow_stages $round $setup_margin
    }

    # SRAM outputs
    # Design-rule repair weighs a net's new buffering on placement estimates, so an SRAM output whose routed wire
    # detoured through the macros' pin channels keeps its load: in the first trial of the clock leaf split
    # (route-9), an input buffer's read-data net ended both rounds at 66.7 fF of the 64 fF limit, 216 um from the
    # macro to its only load. An SRAM output over the limit less the design-rule margin on its extracted load
    # gets a buffer at the pin that drives the old loads.
    set count 0
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] \
        -filter "direction == output"] {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        set load 0.0
        foreach scene [sta::scenes] {
            set load [expr {max($load, [sta::Net_capacitance $net $scene max])}]
        }
        if {$load <= $sram_output_max_cap * 1e-12 * (1.0 - $drv_margin / 100.0)} continue
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
        incr count
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [microns $x] [microns $y]] \
            -buffer_name eco${round}_sram_$count -net_name eco${round}_sram_net_$count
        puts [format "round %d: %s drives %.1f fF, buffered at the pin" $round [get_full_name $pin] [expr {$load * 1e15}]]
    }
    puts "round $round: SRAM outputs buffered: $count"

    # Slew on the extracted parasitics
    # Design-rule repair weighs each net on placement estimates that it makes again, so a routed net that detours or
    # runs beside a wide neighbour keeps a slew that only extraction shows. Release-3 ended with seven pins over the
    # flow's 1.0 ns: segment 5's clock-gate enables behind an sg13g2_nor2_2 at 1.146 to 1.148 ns, and four pins of
    # u_ahb.request_addr[9]'s net at 1.004 to 1.012 ns. A net with a pin over the target less the design-rule margin
    # on the extracted parasitics gets a buffer at its driver that drives the old loads.
    set_max_transition [expr {$flow_max_slew * (1.0 - $drv_margin / 100.0)}] [current_design]
    with_output_to_variable report {report_check_types -max_slew -violators -digits 3}
    set_max_transition $flow_max_slew [current_design]
    set drivers [dict create]
    set worst_slew [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "round $round: slew over the target at $name, not a cell pin"
            continue
        }
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "round $round: slew over the target at $name, on a net without a cell driver"
            continue
        }
        set name [get_full_name $driver]
        dict set drivers $name [list $driver $net]
        if {![dict exists $worst_slew $name] || $slew > [dict get $worst_slew $name]} {
            dict set worst_slew $name $slew
        }
    }
    set count 0
    dict for {name entry} $drivers {
        lassign $entry driver net
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lassign [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2] x y
        incr count
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [microns $x] [microns $y]] \
            -buffer_name eco${round}_slew_$count -net_name eco${round}_slew_net_$count
        puts [format "round %d: %s drives %d loads at up to %.3f ns extracted, buffered at the pin" $round $name \
            [llength $loads] [dict get $worst_slew $name]]
    }
    puts "round $round: drivers buffered for slew: $count"

    repair_design -slew_margin $drv_margin -cap_margin $drv_margin
    # Sizes and pin swaps only. With buffering, route-13's first round strung 52 rebuffer cells in a row on one
    # path into decode's stage register (-2.887 ns once routed), and the second round stopped building a buffered
    # net from the incremental global routes (RSZ-0074).
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_buffering
    # A small hold margin: each hold buffer costs a rerouted net.
    repair_timing -hold -hold_margin 0.03 -setup_margin 0.0

    # Hold misses that repair leaves (RSZ-0064) get a delay cell in front of the endpoint, if setup has 1 ns to
    # spare
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slack_max] < 1.0} {
            puts "hold left at [get_full_name $pin]: [get_property $path slack] ns, setup too short for a delay cell"
            continue
        }
        incr count
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name eco${round}_hold_$count \
            -net_name eco${round}_hold_net_$count
    }
    puts "round $round: delay cells inserted for hold: $count"

    # Clock nets keep their wires, so every cell on one keeps its master. In the second round of eco-6 two resized
    # cells on a clock net had that net routed again, and 58 register paths ended at -0.238 ns.
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $routed $name]} continue
        set master [lindex [dict get $routed $name] 0]
        if {$master eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                incr kept
                break
            }
        }
    }
    puts "round $round: cells on clock nets given back their masters: $kept"

    # Unchanged cells are locked, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dump_step round${round}_placed
    check_placement -verbose
    report_corners 6_1_eco_round${round}_repaired

    # Nets whose pins changed or moved, on either side of the change, lose their wires and are routed again. A cell
    # that kept its master and place touches only the nets of the pins it was reconnected at.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        if {[dict exists $routed $name] && [dict get $routed $name] eq $state} continue
        set names [lindex $state 3]
        if {[dict exists $routed $name]} {
            set before [dict get $routed $name]
            if {[lrange $before 0 2] eq [lrange $state 0 2]} {
                set names {}
                foreach old_net [lindex $before 3] new_net [lindex $state 3] {
                    if {$old_net ne $new_net} {
                        lappend names $old_net $new_net
                    }
                }
            } else {
                lappend names {*}[lindex $before 3]
            }
        }
        foreach net_name $names {
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched $net_name $net
        }
    }
    set clock_nets {}
    dict for {name net} $touched {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $name
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "round $round: nets rerouted: [dict size $touched] of [llength [$block getNets]], clock nets among them: [llength $clock_nets]"
    foreach name $clock_nets {
        puts "  clock net rerouted: $name"
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS)/6_1_eco_congestion.rpt

    # Detailed route and antennas
    set route_args [list -output_drc $::env(REPORTS)/6_1_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
    detailed_route {*}$route_args
    for {set count 0} {$count < $antenna_rounds && [check_antennas]} {incr count} {
        repair_antennas_on_all sg13g2_antennanp -ratio_margin $antenna_margin
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS)/6_1_eco_antennas.rpt
    if {![design_is_routed]} {
        error "nets left unrouted"
    }
    dump_step round${round}_routed

    # Parasitics of the patched block, extracted in a session of its own. extract_parasitics drops the router's
    # patches from the database it runs on, and eco-7's layout then failed sign-off's routing check with 9,813
    # minimum-area markers; a second extraction in one session also read eco-7 0.29 ns worse than a fresh one.
    set patched $::env(RESULTS)/6_1_eco_round$round.odb
    write_db $patched
    exec -ignorestderr env ODB=$patched openroad -no_init -exit -threads $::flow_threads \
        $flow_dir/extract.tcl >@ stdout
    read_parasitics 6_1_eco_round$round
    report_corners 6_1_eco_round$round
}

# Setup misses that sizing leaves
# Sizing cannot speed a size-2 NAND or NOR gate that drives a long wire, since the kit has no larger one. route-23
# ended its three rounds at -0.132 ns on two endpoints of the factor stage's register: on each worst path the last
# gate, an sg13g2_nand2_2 or sg13g2_nor2b_2, drove 79 to 84 fF of routed wire to a flip-flop some 300 um away, in
# 0.43 to 0.52 ns. On the worst path to each endpoint under the margin, the logic gate that drives the largest routed
# load, if over the bound, gets a buffer at its pin that drives the old loads.
set stage_buffer_cell sg13g2_buf_8
set stage_buffer_min_load 40e-15
proc buffer_slow_stages {round margin} {
    global stage_buffer_cell stage_buffer_min_load
    set drivers [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
        set worst ""
        set worst_load 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            set master [[sta::sta_to_db_inst $cell] getMaster]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] ||
                [$master isSequential] || [$master isBlock]} continue
            set net [get_nets -of_objects $pin]
            set db_net [sta::sta_to_db_net $net]
            if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} continue
            set load 0.0
            foreach scene [sta::scenes] {
                set load [expr {max($load, [sta::Net_capacitance $net $scene max])}]
            }
            if {$load > $worst_load} {
                set worst $pin
                set worst_load $load
            }
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$worst eq "" || $worst_load < $stage_buffer_min_load} {
            puts [format "round %d: %s at %.3f ns: no gate on its worst path drives over %.0f fF" $round $endpoint \
                [get_property $path slack] [expr {$stage_buffer_min_load * 1e15}]]
            continue
        }
        puts [format "round %d: %s at %.3f ns: %s (%s) drives %.1f fF" $round $endpoint [get_property $path slack] \
            [get_full_name $worst] [get_property [get_cells -of_objects $worst] ref_name] [expr {$worst_load * 1e15}]]
        dict set drivers [get_full_name $worst] $worst
    }
    set count 0
    dict for {name driver} $drivers {
        set net [get_nets -of_objects $driver]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lassign [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2] x y
        incr count
        insert_buffer -buffer_cell $stage_buffer_cell -load_pins $loads -location [list [microns $x] [microns $y]] \
            -buffer_name eco${round}_stage_$count -net_name eco${round}_stage_net_$count
    }
    puts "round $round: gates buffered on setup paths: $count"
}

# First round, on the routed block's parasitics
# Setup has a margin, since the nets that repair touches are timed on placement estimates until they are routed again.
eco_round 1 $routed 0.15

# Further rounds on the patched block's own parasitics, while setup has less than 0.05 ns or a pin is over its
# limit. route-6 ended its single round at +0.025 ns in the flow and -0.001 ns in sign-off, with one macro output pin
# at 66 fF against its 64.
for {set round 2} {$round <= $eco_rounds} {incr round} {
    set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set drv_left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "after round [expr {$round - 1}]: setup [format %.3f $worst_setup] ns, pins over their slew or capacitance limits: $drv_left"
    if {$worst_setup >= 0.05 && $drv_left == 0} break
    set routed [routed_cells]
    global_route -start_incremental
    eco_round $round $routed 0.10
}

# A last round that buffers the slowest gate on each path still under the margin
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "after the sizing rounds: setup [format %.3f $worst_setup] ns"
if {$worst_setup < 0.05} {
    set routed [routed_cells]
    global_route -start_incremental
    eco_round $round $routed 0.05 1
}

# Fill
filler_placement $fill_cells
check_placement
global_connect
report_design_area
save_stage 6_1_eco.odb

report_stage 6_1_eco
report_flow_targets 6_1_eco
report_corners 6_1_eco
