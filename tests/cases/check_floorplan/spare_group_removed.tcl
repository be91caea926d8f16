# A database with the spare group nearest the core's centre removed; the floorplan check must fail
#   ODB=3_3_repair.odb OUT=bad.odb openroad -no_init -exit spare_group_removed.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

# Spare groups by name, and the one nearest the centre
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set chosen ""
set best Inf
dict for {group insts} $groups {
    lassign [[lindex $insts 0] getLocation] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $best} {
        set best $distance
        set chosen $group
    }
}
if {$chosen eq ""} {
    error "no spare group to remove"
}

# The group's cells and tie nets go
set nets [lmap net [$block getNets] { expr {[string match ${chosen}_tie_* [$net getName]] ? $net : [continue]} }]
foreach net $nets {
    $net setDoNotTouch 0
}
foreach inst [dict get $groups $chosen] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net $nets {
    odb::dbNet_destroy $net
}
puts "$chosen removed"
write_db $::env(OUT)
