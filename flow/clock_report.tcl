# Clock insertion delay and skew of a routed block at one corner, for the integration notes
#   ODB=6_final.odb CORNER=slow SPEF=6_final_slow.spef OUT=clocks_slow.csv openroad -no_init -exit flow/clock_report.tcl
# SPEF=placement takes the placement estimates instead, for a block that is not routed yet.
# Each corner runs in a session of its own, with only that corner's Liberty and parasitics loaded. The SDC is read
# without its driving cells and the derates are dropped, so latency starts at the clock port and adds to the chip's
# own tree as in the Liberty views. Skew is the spread (max - min) of the latencies in a group of sinks.
source $::env(SETTINGS)
set corner $::env(CORNER)
set odb $::env(ODB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $odb]_$corner.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc_file}]

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach file [concat $odb $sdc [expr {$spef eq "placement" ? {} : $spef}]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {![dict exists $corner_libs $corner]} {
    fail "no corner $corner in the settings"
}

# Design, parasitics and constraints of one corner
foreach file [dict get $corner_libs $corner] {
    read_liberty $file
}
read_db $odb
if {$spef ne "placement"} {
    read_spef $spef
}
set ::clock_tree_built 1

# Constraints without driving cells or derates
rename set_driving_cell real_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell ""
rename real_set_driving_cell set_driving_cell
unset_timing_derate
if {$spef eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Every driver with loads must have parasitics: unconnected outputs are the only ones allowed without
if {$spef ne "placement"} {
    sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set missing 0
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            fail "unparsed line of the annotation report: $line"
        }
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr missing
        }
    }
    if {$missing} {
        fail "$missing driven nets have no parasitics in $spef"
    }
}

proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    if {$latest eq ""} {
        fail "no clock arrives at [get_full_name $pin]"
    }
    return [expr {$latest * 1e9}]
}

# Clock pins of the macros
set block [ord::get_db_block]
set macro_clock_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_register_clock]} {
            incr macro_clock_pins
        }
    }
}

# Sinks of each clock, after a timing update
report_worst_slack -max > /dev/null
set rows {}
set reached 0
foreach clock [all_clocks] {
    # Spare flip-flops count apart from the design's registers, until a metal ECO wires one in
    set groups [dict create registers {} macros {} spares {}]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set group [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
        if {[string match spare_g* [$inst getName]] && [[$inst findITerm Q] getNet] eq "NULL"} {
            set group spares
        }
        dict lappend groups $group [latency $pin]
    }
    if {![llength [dict get $groups registers]]} {
        fail "clock [get_name $clock] reaches no register"
    }
    dict for {group latencies} $groups {
        if {![llength $latencies]} continue
        incr reached [expr {$group eq "macros" ? [llength $latencies] : 0}]
        set min [tcl::mathfunc::min {*}$latencies]
        set max [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        lappend rows [format "%s,%s,%s,%d,%.3f,%.3f,%.3f,%.3f" $corner [get_name $clock] $group \
            [llength $latencies] $min $max $mean [expr {$max - $min}]]
    }
}
if {$reached != $macro_clock_pins} {
    fail "clocks reach $reached of the $macro_clock_pins macro clock pins"
}

set out [open $::env(OUT) w]
puts $out "corner,clock,sinks,count,min_ns,max_ns,mean_ns,skew_ns"
puts $out [join $rows \n]
close $out
puts [join $rows \n]
