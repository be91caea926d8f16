# Stand-alone constraints of one mode for the routed block
# The project's SDC takes its port delays from the mean clock arrival (at_mean_arrival of the sign-off kit), which
# a chip team cannot source. It is read here on the final layout with both corners, as the flow reads it, and
# written again with each of those references resolved to the register pin that it chose.
source $::env(SETTINGS)
set mode $::env(VIEW_MODE)
set source_sdc $::env(SOURCE_SDC)

define_corners {*}[dict keys $corner_libs]
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_db $::env(RESULTS)/6_final.odb
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $::env(RESULTS)/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $source_sdc

# The constraints as OpenSTA holds them, for the check that the stand-alone file holds the same
write_sdc -no_timestamp $::env(VIEW_WORK)/rhc_${mode}_read.sdc

# Rewrite
# Variables become their values, the clock-tree condition is taken as met and the source of the signoff command's file is dropped.
# The core clock's period becomes the number that was read.
# Anything else that is not plain SDC stops the rewrite.
proc longer_first {a b} {
    expr {[string length $b] - [string length $a]}
}

set in [open $source_sdc]
set lines [split [string trimright [read $in] \n] \n]
close $in
set values {}
set output {}
set in_condition 0
set period_values {}
if {[info exists ::clk_period_ns]} {
    set period_values [list "\[expr {2 * \$::clk_period_ns}\]" [expr {2 * $::clk_period_ns}] "\$::clk_period_ns" $::clk_period_ns]
}
set in_period 0
foreach line $lines {
    if {[regexp {^source \S*/sdc\.tcl$} $line]} continue

    # The period's default becomes the period read
    if {$line eq "if {!\[info exists ::clk_period_ns\]} \{"} {
        set in_period 1
        continue
    }
    if {$in_period} {
        set in_period [expr {$line ne "\}"}]
        continue
    }
    set line [string map $period_values $line]
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        lassign [set ::$name] clock_option clock reference_option pin
        if {$reference_option ne "-reference_pin"} {
            error "$name: $clock has no propagated arrival on the final layout"
        }
        set pin_name [get_full_name $pin]
        lappend output "# Delays against $clock count from its arrival at $pin_name, the register nearest its mean"
        dict set values "{*}\$$name" "-clock $clock -reference_pin \[get_pins {$pin_name}\]"
        continue
    }
    if {[regexp {^set (\w+) (\[get_ports .*\])$} $line -> name ports]} {
        dict set values "\$$name" $ports
        continue
    }
    if {$line eq "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} \{"} {
        set in_condition 1
        continue
    }
    if {$in_condition && $line eq "\}"} {
        set in_condition 0
        continue
    }
    if {$in_condition} {
        set line [string trimleft $line]
    }
    if {![string match "#*" $line]} {
        set words [regsub -all {\{\*\}\$\w+|\$\w+} $line {}]
        foreach reference [regexp -all -inline {\{\*\}\$\w+|\$\w+} $line] {
            if {![dict exists $values $reference]} {
                error "line '$line': $reference is not a port list or a clock arrival"
            }
        }
        if {[regexp {\$|\{\*\}|^\s*(if|foreach|proc|source|set|expr)\M} $words]} {
            error "line '$line' is not plain SDC"
        }
        set line [string map [lsort -stride 2 -command longer_first $values] $line]
    }
    lappend output $line
}
if {$in_condition} {
    error "unterminated clock-tree condition in $source_sdc"
}

set out [open $::env(VIEWS)/rhc_$mode.sdc w]
puts $out [lindex $output 0]
puts $out "# Written by flow/views_sdc.tcl from constraints/rhc_$mode.sdc on the routed block"
puts $out [join [lrange $output 1 end] \n]
close $out
