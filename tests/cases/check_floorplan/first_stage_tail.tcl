# A stitched database with one synchronizer's first stage moved to the end of its chain; the floorplan check must fail
#   ODB=3_3_repair.odb OUT=bad.odb openroad -no_init -exit first_stage_tail.tcl
source [file dirname [info script]]/../../../flow/scan_tails.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

proc scan_loads {net} {
    lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]} }
}

# A synchronizer's first stage, whose data comes straight from a tie or a flop, and whose output feeds the next
# flop's scan input directly
proc direct_source {inst} {
    set source [driver_of [[$inst findITerm D] getNet]]
    expr {$source ne "" && ([[[$source getInst] getMaster] isSequential]
        || [string match sg13g2_tie* [[[$source getInst] getMaster] getName]])}
}
set moved ""
# Spare flip-flops have their data tied low like a reset synchronizer's first stage, but stand off the chains
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} continue
    if {![direct_source $inst] || ![first_stage $inst]} continue
    set next [scan_loads [[$inst findITerm Q] getNet]]
    if {[llength $next] == 1 && [[$inst findITerm SCD] getNet] ne "NULL"} {
        set moved $inst
        set next [lindex $next 0]
        break
    }
}
if {$moved eq ""} {
    error "no first stage to move"
}

# Its chain, followed to the scan output
# A Q net may feed data loads through buffers as well, so each step searches the net's buffer tree for the
# next scan input or the scan output port.
proc scan_out_port {net} {
    lsearch -inline -glob [lmap bterm [$net getBTerms] { $bterm getName }] scan_out*
}
proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[scan_out_port $net] ne ""} {
            return [list port $net]
        }
        set loads [scan_loads $net]
        if {[llength $loads]} {
            return [list flop [[[[lindex $loads 0] getInst] findITerm Q] getNet]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    error "chain lost after [$net getName]"
}
set net [[[$next getInst] findITerm Q] getNet]
for {set count 0} {$count < 100000} {incr count} {
    lassign [next_in_chain $net] kind net
    if {$kind eq "port"} break
}
set port [$block findBTerm [scan_out_port $net]]

# The successor takes the moved flop's scan input, and the moved flop follows the last one
set scan_in [[$moved findITerm SCD] getNet]
$next disconnect
$next connect $scan_in
[$moved findITerm SCD] disconnect
[$moved findITerm SCD] connect [$port getNet]
$port disconnect
$port connect [[$moved findITerm Q] getNet]
puts "[$moved getName] moved to the end of the chain at [$port getName]"
write_db $::env(OUT)
