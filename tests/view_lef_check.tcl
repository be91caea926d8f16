# Keep-out of an abstract LEF: tclsh tests/view_lef_check.tcl LEF, with SETTINGS in the environment
source $::env(SETTINGS)
set lef [lindex $argv 0]
lassign $keepout kx1 ky1 kx2 ky2

proc overlaps {x1 y1 x2 y2} {
    global kx1 ky1 kx2 ky2
    expr {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1}
}

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

if {![file readable $lef]} {
    puts "LEF CHECK FAIL: missing $lef"
    exit 1
}
set in [open $lef]
set tokens [regexp -all -inline {;|[^\s;]+} [regsub -all {#[^\n]*} [read $in] {}]]
close $in

# Groups: MACRO, PIN and UNITS end with their name, PORT and OBS with END alone
set failures 0
set macros 0
set outline 0
set groups {}
set pin ""
set layer ""
set index 0
while {$index < [llength $tokens]} {
    set word [lindex $tokens $index]
    switch -- $word {
        MACRO - PIN {
            set name [lindex $tokens $index+1]
            lappend groups $word
            if {$word eq "MACRO"} {
                incr macros
            } else {
                set pin $name
            }
            incr index 2
            continue
        }
        PORT - OBS - UNITS - PROPERTYDEFINITIONS {
            lappend groups $word
            set layer ""
            incr index
            continue
        }
        END {
            set group [lindex $groups end]
            set groups [lrange $groups 0 end-1]
            incr index [expr {$group in {PORT OBS} ? 1 : 2}]
            continue
        }
    }

    # One statement up to its semicolon
    set end [lsearch -start $index -exact $tokens ";"]
    if {$end < 0} {
        fail "statement without an end: [lrange $tokens $index $index+5]"
        break
    }
    set statement [lrange $tokens $index $end-1]
    set index [expr {$end + 1}]
    set group [lindex $groups end]
    if {$group ni {PORT OBS}} continue
    set where [expr {$group eq "PORT" ? "pin $pin" : "obstruction"}]

    # Pin and obstruction shapes on the keep-out's layers, and the outline; other geometry can't be judged here
    switch -- [lindex $statement 0] {
        LAYER {
            set layer [lindex $statement 1]
        }
        CLASS {
        }
        RECT - POLYGON {
            set points [lrange $statement 1 end]
            if {[lindex $points 0] eq "MASK"} {
                set points [lrange $points 2 end]
            }
            set numbers [lsearch -all -inline -regexp $points {^-?[0-9]+(\.[0-9]*)?$}]
            if {[llength $points] < 4 || [llength $points] % 2 || [llength $numbers] != [llength $points]} {
                fail "$where: unread shape '$statement'"
                continue
            }
            set xs [lmap {x y} $points { set x }]
            set ys [lmap {x y} $points { set y }]
            set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
            if {$layer eq "OVERLAP"} {
                incr outline
                if {[overlaps {*}$box]} {
                    fail "outline $box covers the keep-out"
                }
            } elseif {$layer in $keepout_layers && [overlaps {*}$box]} {
                fail "$where: $layer shape $box in the keep-out"
            }
        }
        default {
            fail "$where: unread statement '$statement'"
        }
    }
}

if {[llength $groups]} {
    fail "unclosed groups at the end: $groups"
}
if {$macros != 1} {
    fail "$macros macros in $lef"
}
if {!$outline} {
    fail "no outline (OVERLAP) that leaves the keep-out out"
}
if {$failures} {
    puts "LEF CHECK FAIL [file tail $lef]: $failures problems"
    exit 1
}
puts "LEF CHECK PASS [file tail $lef]: no $keepout_layers shape in the keep-out $keepout,\
    outline of $outline rectangles"
