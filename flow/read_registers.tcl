# Read-data registers at the macro pins
# A read takes 6.6 to 6.9 ns of the cycle at slow, so the register that captures it must sit at the pin. The placer
# pulls it towards the logic that its output feeds: in release 1.5, lane 2's read data crossed about 0.5 mm and
# three repair buffers (0.70 ns) to reach it. Each register that a macro output drives moves to the pin, just
# outside the halo, one row further out for each further register on the same pin.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
set distance 0.0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} continue
    set box [$macro getBBox]
    set pins_south [expr {[$macro getOrient] eq "R0"}]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set rank 0
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set register [$load getInst]
            set master [$register getMaster]
            if {![regexp {^sg13g2_s?df} [$master getName]]} continue
            if {$pins_south} {
                set y [expr {[$box yMin] - [um $halo_pin_edge] - ($rank + 1) * $row_height}]
            } else {
                set y [expr {[$box yMax] + [um $halo_pin_edge] + $rank * $row_height}]
            }
            set x [expr {$pin_x - [$master getWidth] / 2}]
            lassign [$register getLocation] old_x old_y
            set distance [expr {max($distance, [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]])}]
            $register setLocation $x $y
            incr moved
            incr rank
        }
    }
}
puts [format "read-data registers moved to their macro pins: %d, the farthest by %.0f um" $moved $distance]
