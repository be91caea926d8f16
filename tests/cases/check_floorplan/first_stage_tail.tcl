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
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![direct_source $inst] || ![first_stage $inst]} continue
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
set net [[[$next getInst] findITerm Q] getNet]
proc scan_out_port {net} {
    lsearch -inline -glob [lmap bterm [$net getBTerms] { $bterm getName }] scan_out*
}
for {set count 0} {[scan_out_port $net] eq "" && $count < 100000} {incr count} {
    set loads [scan_loads $net]
    if {[llength $loads]} {
        set net [[[[lindex $loads 0] getInst] findITerm Q] getNet]
    } else {
        set buffer [lsearch -inline -regexp [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] ? [$iterm getInst] : [continue]}
        }] .]
        set net [[lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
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
