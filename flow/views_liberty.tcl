# Liberty timing model of the routed block at one corner
# Only this corner is loaded: with several, the fast model takes the slow clock-to-output delays and hides hold
# misses at the top.
source $::env(SETTINGS)
set corner $::env(VIEW_CORNER)
set model $::env(VIEW_WORK)/rhc_${corner}_plain.lib

foreach file [dict get $corner_libs $corner] {
    read_liberty $file
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final_$corner.spef

# The model's arcs start at the ports: its constraints have no driving cell, no port delays and no clock source
# latency, so that the top's own are not counted twice.
read_sdc $::env(MODEL_SDC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rhc_$corner -cell_name rhc $model

# Derates
# write_timing_model leaves out set_timing_derate. The top's derates scale the model's clock-to-output arcs as they
# would the block's own paths, but not its setup and hold arcs, which would then miss the derates of the block's
# data and clock paths. Each setup and hold value is moved by the difference between the plain and the derated
# worst slack of its port and edge, timed with a zero input delay against the arc's clock.
set in [open $model]
set lines [split [string trimright [read $in] \n] \n]
close $in

set arcs {}
set transition ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set clock ""
        set type ""
        continue
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> clock
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> transition template]} {
        if {$template ne "scalar" || $type ni {setup_rising hold_rising}} {
            error "pin $pin: no derate rule for a $template $type constraint"
        }
        continue
    }
    if {$transition ne "" && [regexp {^\s*values\("([^",]+)"\);$} $line -> value]} {
        lappend arcs [list $pin $clock $type $transition $index $value]
        set transition ""
    }
}
if {![llength $arcs]} {
    error "no setup or hold arcs in $model"
}

set port_clocks {}
foreach arc $arcs {
    lassign $arc pin clock
    dict lappend port_clocks $pin $clock
}
dict for {pin clocks} $port_clocks {
    set add {}
    foreach clock [lsort -unique $clocks] {
        set_input_delay 0 -clock $clock {*}$add [get_ports $pin]
        set add -add_delay
    }
}

proc worst_slacks {arcs} {
    set slacks {}
    foreach arc $arcs {
        lassign $arc pin clock type transition
        set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
        set paths [find_timing_paths -${transition}_from [get_ports $pin] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            error "$pin: no $delay path from a $transition edge"
        }
        lappend slacks [get_property [lindex $paths 0] slack]
    }
    return $slacks
}
set derated [worst_slacks $arcs]
unset_timing_derate
set plain [worst_slacks $arcs]

set largest {setup_rising 0.0 hold_rising 0.0}
foreach arc $arcs slack_derated $derated slack_plain $plain {
    lassign $arc pin clock type transition index value
    set shift [expr {$slack_plain - $slack_derated}]
    lset lines $index [regsub {"[^"]+"} [lindex $lines $index] [format {"%.5f"} [expr {$value + $shift}]]]
    dict set largest $type [expr {max([dict get $largest $type], $shift)}]
}
dict for {type shift} $largest {
    puts [format "derates: %s values moved by up to %.3f ns" $type $shift]
}

set index [lsearch -regexp $lines {^\s*comment\s*:}]
lset lines $index "  comment : \"rhc at the $corner corner; setup and hold include the block's own derates\";"
set out [open $::env(VIEWS)/rhc_$corner.lib w]
puts $out [join $lines \n]
close $out
