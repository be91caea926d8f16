# Rehearsal edit: an inverter pair from the spare group nearest the core's centre, on a logic net of one to four
# functional loads with at least 2 ns of setup slack at the slow corner and its driver within 100 um of the group.
# The logic is unchanged, so the layout must keep every base layer and pass routing, antenna and DRC.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set inverter [lindex [free_spares inv $centre_x $centre_y] 0]
lassign [$inverter getLocation] group_x group_y
set group_x [microns $group_x]
set group_y [microns $group_y]

# Candidates, nearest first
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1 || [llength $loads] < 1 || [llength $loads] > 4} continue
    set pins [lmap iterm $loads { [$iterm getMTerm] getName }]
    if {"SCD" in $pins || "CLK" in $pins} continue
    set driver [lindex $drivers 0]
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
    if {[string match spare_g* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {hypot([microns $x] - $group_x, [microns $y] - $group_y)}]
    if {$distance > 100} continue
    lappend candidates [list [$net getName] $distance]
}
set chosen ""
foreach entry [lsort -real -index 1 $candidates] {
    set name [lindex $entry 0]
    set slacks [lmap pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        get_property $pin slack_max
    }]
    if {"" in $slacks || [tcl::mathfunc::min {*}$slacks] < 2.0 || [tcl::mathfunc::max {*}$slacks] > 1e6} continue
    set slack [tcl::mathfunc::min {*}$slacks]
    set chosen $name
    puts [format "rehearsal net %s: %.3f ns of setup slack, driver %.0f um from the group" $name $slack [lindex $entry 1]]
    break
}
if {$chosen eq ""} {
    error "no net with 2 ns of setup slack near the group"
}
insert_inverter_pair $chosen
