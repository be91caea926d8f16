# Liberty model against the routed block at one corner: ROLE=block writes the block's port figures from the views,
# ROLE=model times the model alone and compares, failing beyond TOLERANCE (ns) or on an arc that one side lacks
source $::env(SETTINGS)
set role $::env(ROLE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set model $::env(MODEL)
set figures_file $::env(FIGURES)

foreach file [list $sdc $model] {
    if {![file readable $file]} {
        puts "LIBERTY CHECK FAIL: missing $file"
        exit 1
    }
}

# Design
if {$role eq "block"} {
    foreach file [dict get $corner_libs $corner] {
        read_liberty $file
    }
    read_verilog $::env(VIEWS)/rhc.v
    link_design rhc
    read_spef $::env(VIEWS)/rhc_$corner.spef
} else {
    # A wrapper whose ports have the model's pin names, buses as vectors
    read_liberty $model
    set library [get_name [lindex [get_libs *] 0]]
    set names [lmap pin [get_lib_pins $library/rhc/*] { get_name $pin }]
    set declarations {}
    set ports {}
    foreach pin [get_lib_pins $library/rhc/*] {
        set name [get_name $pin]
        if {[string match {*\[*} $name] || [get_property $pin direction] ni {input output}} continue
        set bits [lsearch -all -inline -glob $names "$name\\\[*\\\]"]
        set range ""
        if {[llength $bits]} {
            set indices [lmap bit $bits { regsub {.*\[(\d+)\]$} $bit {\1} }]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend declarations "  [get_property $pin direction] $range$name;"
        lappend ports $name
    }
    set wrapper [file rootname $figures_file]_wrapper.v
    set out [open $wrapper w]
    puts $out "module rhc_top ([join $ports {, }]);"
    puts $out [join $declarations \n]
    puts $out "  rhc block ([join [lmap port $ports { string cat ".$port" "($port)" }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design rhc_top
}

# Constraints
# Both sides take the hand-off SDC's clocks, case analysis, loads, derates and port false paths, with every port
# delay at zero against its clock.
set in [open $sdc]
set lines [split [read $in] \n]
close $in
set delayed {}
foreach line $lines {
    set command [lindex [split $line] 0]
    if {$command in {create_clock set_propagated_clock set_case_analysis set_load set_timing_derate}} {
        uplevel #0 $line
    } elseif {[regexp {^set_false_path (-setup |-hold )?-from \[get_ports [^\]]+\]$} $line]} {
        uplevel #0 $line
    } elseif {[regexp {^set_(input|output)_delay .*-clock (\S+) .*(\[get_ports .*\])$} $line -> side clock ports]} {
        set ports [uplevel #0 [list subst $ports]]
        set_${side}_delay 0.0 -clock $clock $ports
        foreach port $ports {
            dict set delayed [get_full_name $port] $clock
        }
    }
}

# Inputs that the SDC leaves without a delay, such as the reset, are timed against the clock of their arcs
set in [open $model]
foreach line [split [read $in] \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock] && ![dict exists $delayed $pin]} {
        set_input_delay 0.0 -clock $clock [get_ports $pin]
        dict set delayed $pin $clock
    }
}
close $in

# Figures: setup and hold at inputs, late and early clock-to-output at outputs, against the clock's port edge
set figures {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    foreach {kind delay} {setup max hold min} {
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] 0]
            if {$path eq ""} continue
            set slack [get_property $path slack]
            set period [get_property [get_property $path endpoint_clock] period]
            dict set figures [list $name $kind $edge] [expr {$kind eq "setup" ? $period - $slack : -$slack}]
        }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {kind delay} {late max early min} {
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] 0]
            if {$path eq ""} continue
            set slack [get_property $path slack]
            set period [get_property [get_property $path endpoint_clock] period]
            dict set figures [list $name $kind $edge] [expr {$kind eq "late" ? $period - $slack : $slack}]
        }
    }
}
if {![dict size $figures]} {
    puts "LIBERTY CHECK FAIL: no port is timed"
    exit 1
}

if {$role eq "block"} {
    set out [open $figures_file w]
    dict for {key value} $figures {
        puts $out [list {*}$key $value]
    }
    close $out
    puts "block at $corner: [dict size $figures] figures written to $figures_file"
    exit 0
}

# Comparison
set tolerance $::env(TOLERANCE)
if {![file readable $figures_file]} {
    puts "LIBERTY CHECK FAIL: no block figures in $figures_file"
    exit 1
}
set block {}
set in [open $figures_file]
foreach line [split [string trim [read $in]] \n] {
    lassign $line name kind edge value
    dict set block [list $name $kind $edge] $value
}
close $in

proc port_group {name} {
    foreach {pattern group} {shot_in_* shot_in shot_out_* shot_out ahb_* ahb hresetn ahb scan_* scan} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return $name
}

set failures 0
set worst {}
set counts {}
set beyond {}
foreach key [lsort -unique [concat [dict keys $block] [dict keys $figures]]] {
    lassign $key name kind edge
    if {![dict exists $figures $key]} {
        puts "FAIL $name $kind $edge: the model has no arc, the block [format %.3f [dict get $block $key]] ns"
        incr failures
        continue
    }
    if {![dict exists $block $key]} {
        puts "FAIL $name $kind $edge: the block has no path, the model [format %.3f [dict get $figures $key]] ns"
        incr failures
        continue
    }
    set difference [expr {[dict get $figures $key] - [dict get $block $key]}]
    set group [list [port_group $name] $kind]
    dict incr counts $group
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
        dict set worst $group [list $difference $name $edge [dict get $block $key] [dict get $figures $key]]
    }
    if {abs($difference) > $tolerance} {
        incr failures
        dict incr beyond $group
        if {[dict get $beyond $group] <= 3} {
            puts [format "FAIL %s %s %s: block %.3f ns, model %.3f ns, %+.3f" $name $kind $edge \
                [dict get $block $key] [dict get $figures $key] $difference]
        }
    }
}

# Largest difference of each group, with the figures of that arc; three failures of each group are listed above
puts [format "%-9s %-6s %5s %6s %9s %9s %11s  %s" group figure arcs beyond block model model-block "at"]
foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] difference name edge block_value model_value
    set over [expr {[dict exists $beyond $group] ? [dict get $beyond $group] : 0}]
    puts [format "%-9s %-6s %5d %6d %9.3f %9.3f %+11.3f  %s %s" {*}$group [dict get $counts $group] $over \
        $block_value $model_value $difference $name $edge]
}
if {$failures} {
    puts "LIBERTY CHECK FAIL [file tail $model] at $corner: $failures arcs beyond $tolerance ns or missing"
    exit 1
}
puts "LIBERTY CHECK PASS [file tail $model] at $corner within $tolerance ns"
