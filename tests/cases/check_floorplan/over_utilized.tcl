# A placed database with buffers added until cells and macros fill 49.1% of the core less the keep-out, 0.1 point
# over the placed limit; the floorplan check must fail it on utilization
#   ODB=3_3_repair.odb SETTINGS=flow/settings.tcl OUT=bad.odb openroad -no_init -exit over_utilized.tcl
source $::env(SETTINGS)
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set target 49.1

# Core less the keep-out, as the check counts it
set core [$block getCoreArea]
lassign $keepout kx1 ky1 kx2 ky2
set cut_x [expr {max(0.0, min($kx2 * $units, [$core xMax]) - max($kx1 * $units, [$core xMin]))}]
set cut_y [expr {max(0.0, min($ky2 * $units, [$core yMax]) - max($ky1 * $units, [$core yMin]))}]
set free_area [expr {(double([$core dx]) * [$core dy] - $cut_x * $cut_y) / $units / $units}]

set used_area 0.0
set anchor ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {$anchor eq "" && ![$master isBlock] && ![string match spare_* [$inst getName]]} {
        set anchor $inst
    }
}

# Buffers stacked on one functional cell, so that only the area changes
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $units / $units}]
set count [expr {int(ceil(($target / 100.0 * $free_area - $used_area) / $buffer_area))}]
if {$count < 1} {
    error "the database is already at [format %.1f [expr {100.0 * $used_area / $free_area}]] %"
}
lassign [$anchor getLocation] x y
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer over_utilized_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts [format "%d buffers added: utilization %.2f %% to %.2f %%" $count [expr {100.0 * $used_area / $free_area}] \
    [expr {100.0 * ($used_area + $count * $buffer_area) / $free_area}]]
write_db $::env(OUT)
