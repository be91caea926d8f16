# Hand-off SDC read alone with the views: sta -exit tests/view_sdc_check.tcl, with VIEWS, CORNER, SDC and SAME_AS
source $::env(SETTINGS)
set views $::env(VIEWS)
set corner $::env(CORNER)
set sdc $::env(SDC)
set failures 0

# Each problem counts; at most ten of a kind are printed
proc fail {kind message} {
    global failures printed
    incr failures
    dict incr printed $kind
    if {[dict get $printed $kind] <= 10} {
        puts "FAIL $kind: $message"
    }
}
set printed {}

foreach file [list $sdc $views/rhc.v $views/rhc_$corner.spef] {
    if {![file readable $file]} {
        puts "FAIL missing $file"
        exit 1
    }
}
foreach file [dict get $corner_libs $corner] {
    read_liberty $file
}

# Views
sta::redirect_string_begin
set status [catch {
    read_verilog $views/rhc.v
    link_design rhc
    read_spef $views/rhc_$corner.spef
} message]
set log [sta::redirect_string_end]
if {$status} {
    fail views $message
}
foreach line [split [string trim $log] \n] {
    if {$line ne ""} {
        fail views $line
    }
}

# Constraints, with source refused so that nothing outside the file is read
rename source views_source
proc source {args} {
    error "the SDC sources [lindex $args end]"
}
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
rename source {}
rename views_source source
if {$status} {
    fail [file tail $sdc] $message
}
foreach line [split [string trim $log] \n] {
    if {$line ne ""} {
        fail [file tail $sdc] $line
    }
}

# Endpoints and start points without constraints, clocks and loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [sta::redirect_string_end]
foreach line [split [string trim $log] \n] {
    if {$line ne ""} {
        fail check_setup $line
    }
}

# Inputs without an input delay must be timed by an exception instead (the core reset by its maximum delay)
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set log [sta::redirect_string_end]
foreach line [split [string trim $log] \n] {
    if {$line eq "" || [string match Warning* $line]} continue
    set port [string trim $line]
    set timed 0
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min_max] {
        if {abs([get_property $path slack]) < 1e20} {
            set timed 1
        }
    }
    if {!$timed} {
        fail inputs "$port has no input delay and no path that an exception times"
    }
}

set endpoints [llength [sta::endpoints]]
puts "endpoints: $endpoints"
if {$endpoints == 0} {
    fail endpoints "none"
}

# Same constraints as the project's SDC gave on the final layout, as write_sdc put them there
if {[info exists ::env(SAME_AS)]} {
    set written [file rootname $::env(SAME_AS)]_check.sdc
    write_sdc -no_timestamp $written
    set expected [split [read [set in [open $::env(SAME_AS)]]] \n]
    close $in
    set actual [split [read [set in [open $written]]] \n]
    close $in
    set differences 0
    foreach line $expected {
        if {$line ni $actual} {
            fail "only in the project's constraints" $line
            incr differences
        }
    }
    foreach line $actual {
        if {$line ni $expected} {
            fail "only in [file tail $sdc]" $line
            incr differences
        }
    }
    puts "compared with [file tail $::env(SAME_AS)]: $differences lines differ of [llength $expected]"
}

dict for {kind count} $printed {
    if {$count > 10} {
        puts "FAIL $kind: [expr {$count - 10}] more"
    }
}
if {$failures} {
    puts "SDC CHECK FAIL [file tail $sdc] at $corner: $failures problems"
    exit 1
}
puts "SDC CHECK PASS [file tail $sdc] at $corner"
