# Shared set-up of every stage: settings, libraries, corners, constraints

source $::env(SETTINGS)
set ::flow_dir [file dirname [file normalize [info script]]]
source $::flow_dir/spef.tcl

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Libraries
define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}

proc load_stage {odb} {
    global sdc_file platform_dir signal_layers layer_adjustments flow_max_slew
    read_db $::env(RESULTS)/$odb
    read_sdc $sdc_file
    set_corner_rc $platform_dir/setRC.tcl
    set_max_transition $flow_max_slew [current_design]
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing
    }
}

# The platform's wire estimates, once for each corner, with the capacitance scaled as sign-off scales it
proc set_corner_rc {file} {
    global corner_rc_scale
    set ::rc_calls {}
    rename set_layer_rc real_set_layer_rc
    rename set_wire_rc real_set_wire_rc
    proc set_layer_rc {args} { lappend ::rc_calls [list real_set_layer_rc {*}$args] }
    proc set_wire_rc {args} { lappend ::rc_calls [list real_set_wire_rc {*}$args] }
    source $file
    rename set_layer_rc ""
    rename set_wire_rc ""
    rename real_set_layer_rc set_layer_rc
    rename real_set_wire_rc set_wire_rc
    dict for {corner scale} $corner_rc_scale {
        foreach call $::rc_calls {
            set command [string map {real_ ""} [lindex $call 0]]
            set args [lrange $call 1 end]
            set index [lsearch -exact $args -capacitance]
            if {$index >= 0} {
                lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $scale}]
            }
            $command -corner $corner {*}$args
        }
    }
}

# Slew, capacitance, fanout and wire length, against the flow's tighter targets
proc repair_drv {} {
    global max_wire_length drv_margin
    repair_design -max_wire_length $max_wire_length -slew_margin $drv_margin -cap_margin $drv_margin
}

# Clock nets with more loads than the fanout limit drive new buffers of the same kind instead, each with at most the
# limit's share of the loads, so that every load stays at the same depth
proc split_clock_fanout {} {
    global clock_max_fanout
    set count 0
    foreach clock_net [get_nets -of_objects [get_pins -of_objects [get_cells -hierarchical clkbuf_*] -filter "direction == output"]] {
        set driver [get_pins -of_objects $clock_net -filter "direction == output"]
        set loads [get_pins -of_objects $clock_net -filter "direction == input"]
        if {[llength $loads] <= $clock_max_fanout} continue
        set master [get_property [get_cells -of_objects $driver] ref_name]
        set groups [expr {([llength $loads] + $clock_max_fanout - 1) / $clock_max_fanout}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        # Spare flops are dont_touch, which bars moving their clock pins, so it is lifted for the move
        set spares [lmap pin $loads {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            expr {[$inst isDoNotTouch] ? $inst : [continue]}
        }]
        foreach inst $spares {
            $inst setDoNotTouch 0
        }
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            incr count
            insert_buffer -buffer_cell $master -load_pins [lrange $loads $first [expr {$first + $size - 1}]] \
                -buffer_name clksplit_$count -net_name clksplit_net_$count
        }
        foreach inst $spares {
            $inst setDoNotTouch 1
        }
        puts "clock net [get_full_name $clock_net]: [llength $loads] loads moved below $groups new drivers"
    }
    puts "clock buffers added for fanout: $count"
}

# Antenna repair with every net open to diodes
# The stall tree's trunk nets are kept from repair, and repair_antennas stops on a diode for a dont_touch net
# (ODB-0373 after detailed routing in route-13), so the flag is lifted for the repair.
proc repair_antennas_on_all {args} {
    set kept [lmap net [[ord::get_db_block] getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
    foreach net $kept {
        $net setDoNotTouch 0
    }
    repair_antennas {*}$args
    foreach net $kept {
        $net setDoNotTouch 1
    }
}

proc set_routing {} {
    global signal_layers layer_adjustments
    set_routing_layers -signal [join $signal_layers -]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc save_stage {odb} {
    write_db $::env(RESULTS)/$odb
    dump_step saved
}

# With STEP_DUMP set to a folder, each stage writes a DEF after each of its steps, numbered in order, so that two runs
# can be compared step by step (flow/compare_builds.sh)
set ::step_count 0
proc dump_step {name} {
    if {![info exists ::env(STEP_DUMP)] || $::env(STEP_DUMP) eq ""} return
    file mkdir $::env(STEP_DUMP)
    incr ::step_count
    set stage [expr {[info exists ::env(STEP_STAGE)] ? $::env(STEP_STAGE) : "stage"}]
    write_def [format "%s/%s_%02d_%s.def" $::env(STEP_DUMP) $stage $::step_count $name]
}

proc report_stage {name} {
    set file $::env(REPORTS)/$name.rpt
    report_design_area
    report_worst_slack -max -digits 3
    report_tns -digits 3
    tee -file $file {report_design_area}
    tee -append -file $file {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3}
    tee -append -file $file {report_worst_slack -max -digits 3}
    tee -append -file $file {report_tns -digits 3}
}

# Cell mirroring, repeatable
# optimize_mirroring gave results that differed by a cell between two runs of the tree stage from one placement
# database at one thread count (16,660 against 16,661 cells mirrored), and it follows the session's earlier
# multithreaded work: from one DEF, six single-threaded sessions gave one result and four on seven threads another.
# It therefore runs on one thread in a session of its own that reads only the database, and this session takes over
# the orientations and places that it changed.
proc mirror_cells {} {
    set dir [file join $::env(RESULTS) mirror]
    file mkdir $dir
    set odb [file join $dir in.odb]
    set changes [file join $dir changes.txt]
    write_db $odb
    exec -ignorestderr env ODB=$odb OUT=$changes openroad -no_init -exit -threads 1 \
        [file join $::flow_dir mirror.tcl] > [file join $dir mirror.log] 2>@1
    set block [ord::get_db_block]
    set in [open $changes r]
    set count 0
    while {[gets $in line] >= 0} {
        lassign $line name orient x y
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        incr count
    }
    close $in
    file delete $odb
    puts "cells mirrored on one thread: $count"
}

# Pins over the flow's own targets (slew flow_max_slew, Liberty's capacitance limits and the SDC's fanout limit of
# clock_max_fanout), on the stage's parasitics at every corner: each is printed in the log and the stage's report.
# OpenSTA's fanout count crashed before placement, so fanout is counted here: loads of a net are its input pins and
# output ports.
# Before the tree is built (tree 0), clock nets are left out of the fanout count. Nets of tie cells are left out as
# OpenSTA leaves out constant pins: the antenna repair hung three diodes on a tie of eight reset pins in the first
# build of release 1.3, and OpenSTA saw no fanout violation there even with a limit of 2.
proc report_flow_targets {name {tree 1}} {
    global clock_max_fanout clock_gate_master
    set clock_nets [dict create]
    if {!$tree} {
        set gates [get_cells -hierarchical -filter "ref_name == $clock_gate_master"]
        foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $gates -filter "name == CLK"]] {
            set net [get_nets -of_objects $pin]
            if {$net ne ""} {
                dict set clock_nets [[sta::sta_to_db_net $net] getName] 1
            }
        }
    }
    set fanout {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} continue
        set ties [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}
        }]
        if {[llength $ties]} continue
        set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
        incr loads [llength [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]} }]]
        if {$loads > $clock_max_fanout} {
            lappend fanout "[$net getName]: $loads loads"
        }
    }
    set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [llength $fanout]]
    set line [format "FLOW TARGETS %s: %d pins over slew, %d over capacitance, %d nets over fanout" $name {*}$counts]
    set file $::env(REPORTS)/${name}_targets.rpt
    set out [open $file w]
    puts $out $line
    close $out
    if {[lindex $counts 0] + [lindex $counts 1]} {
        report_check_types -max_slew -max_capacitance -violators -digits 3
        report_check_types -max_slew -max_capacitance -violators -digits 3 >> $file
    }
    set out [open $file a]
    foreach entry $fanout {
        puts "fanout over $clock_max_fanout: $entry"
        puts $out "fanout over $clock_max_fanout: $entry"
    }
    close $out
    puts $line
}

# Test controls are freed for repair, so that repair builds the scan_en and scan_mode trees and sees the chains'
# shift paths: under case analysis those nets are skipped and the scan data pins go untimed. Sign-off holds them.
proc free_test_controls {} {
    set test_controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_controls
    set_input_delay -clock clk -max 3.5 $test_controls
    set_input_delay -clock clk -min 0.0 $test_controls
    set_input_delay -clock hclk -max 8.0 -add_delay $test_controls
    set_input_delay -clock hclk -min 0.0 -add_delay $test_controls
}

# Hold repair, with the SRAMs' extra hold uncertainty for its duration
proc repair_hold {} {
    global hold_margin macro_hold_uncertainty sram_master
    set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] \
        -filter "name == A_CLK || name == B_CLK"]
    set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clocks
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
    unset_clock_uncertainty -hold $macro_clocks
}

# Stall paths from shot_out_ready to every clock gate and macro enable, and the macro reads, at each corner
proc report_stall {name} {
    global sram_master corner_libs
    set macros [get_cells -hierarchical -filter "ref_name == $sram_master"]
    set gate_enables [get_pins -hierarchical */GATE]
    set macro_enables [get_pins -of_objects $macros -filter "name =~ *_MEN"]
    set macro_reads [get_pins -of_objects $macros -filter "name =~ A_DOUT*"]
    set ready [get_ports shot_out_ready]
    set file $::env(REPORTS)/${name}_stall.rpt
    set out [open $file w]
    foreach corner [dict keys $corner_libs] {
        foreach {label pins} [list GATE $gate_enables MEN $macro_enables] {
            set worst Inf
            set failing 0
            foreach pin $pins {
                set path [find_timing_paths -from $ready -to $pin -corner $corner -path_delay max]
                if {![llength $path]} continue
                set slack [get_property [lindex $path 0] slack]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    incr failing
                }
                puts $out [format "%-5s %-5s %8.3f  %s" $corner $label $slack [get_full_name $pin]]
            }
            puts [format "STALL %s %s: worst %.3f ns, %d of %d failing" $corner $label $worst $failing [llength $pins]]
        }
    }
    close $out
    set file $::env(REPORTS)/${name}_stall_paths.rpt
    foreach corner [dict keys $corner_libs] {
        report_checks -corner $corner -from $ready -to $gate_enables -format full_clock_expanded -digits 3 >> $file
        report_checks -corner $corner -from $ready -to $macro_enables -format full_clock_expanded -digits 3 >> $file
        report_checks -corner $corner -through $macro_reads -format full_clock_expanded -digits 3 >> $file
    }
}

# Latest rising clock arrival at a pin, in ns
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest -Inf
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set latest [expr {max($latest, [[$paths next] arrival])}]
    }
    $paths finish
    return [expr {$latest * 1e9}]
}

# Registers (and macros) behind a clock net, through clock buffers
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# Each clock gate's lead over the mean of its registers, at the slow corner
proc report_clock_gates {name} {
    global gate_lead
    report_worst_slack -max > /dev/null
    set file $::env(REPORTS)/${name}_clock_gates.rpt
    set out [open $file w]
    puts $out [format "%8s %8s %8s %5s  %s" gate_clk reg_mean lead regs gate]
    set leads {}
    set outside 0
    foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
        set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
        set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
        set arrivals [lmap pin [clock_sinks $gated] { clock_arrival $pin }]
        if {![llength $arrivals]} continue
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set lead [expr {$mean - [clock_arrival $clock_pin]}]
        lappend leads $lead
        if {$lead < [lindex $gate_lead 0] || $lead > [lindex $gate_lead 1]} {
            incr outside
        }
        puts $out [format "%8.3f %8.3f %8.3f %5d  %s" [clock_arrival $clock_pin] $mean $lead [llength $arrivals] [get_full_name $gate]]
    }
    close $out
    puts [format "GATE LEAD %d gates: %.3f to %.3f ns, %d outside %s ns" [llength $leads] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $outside $gate_lead]

    # Macro clock pins against the mean of every register on clk
    set registers {}
    set macro_pins {}
    foreach pin [all_registers -clock_pins -clock clk] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} {
            lappend macro_pins $pin
        } else {
            lappend registers [clock_arrival $pin]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set out [open $file a]
    puts $out [format "\nclk registers: %d, mean latency %.3f ns, %.3f to %.3f" [llength $registers] $mean \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    foreach pin $macro_pins {
        set latency [clock_arrival $pin]
        puts $out [format "%8.3f %+8.3f  %s" $latency [expr {$latency - $mean}] [get_full_name $pin]]
        puts [format "MACRO CLOCK %s %.3f ns (%+.3f against the registers' mean)" [get_full_name $pin] $latency [expr {$latency - $mean}]]
    }
    close $out
}

# Repair can string long chains of small rebuffer cells along a path and then give up on it. Each chained one goes
# again. An empty list would strip every buffer, the clock tree included, so the call is guarded.
proc remove_buffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            lappend chained [$inst getName]
        }
    }
    puts "chained repair buffers: [llength $chained]"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}

# Worst setup and hold slack, and their totals, at each corner
proc report_corners {name} {
    global corner_libs
    set out [open $::env(REPORTS)/${name}_corners.rpt w]
    foreach corner [dict keys $corner_libs] {
        foreach {delay check} {max setup min hold} {
            set worst Inf
            set total 0.0
            set failing [find_timing_paths -corner $corner -path_delay $delay -slack_max 0.0 \
                -group_path_count 100000 -endpoint_path_count 1]
            foreach path $failing {
                set total [expr {$total + [get_property $path slack]}]
            }
            foreach path [find_timing_paths -corner $corner -path_delay $delay] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            set line [format "TIMING %s %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $corner $check $worst $total [llength $failing]]
            puts $line
            puts $out $line
        }
    }
    close $out
}
