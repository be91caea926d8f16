# Cell mirroring on one thread in a session of its own (see mirror_cells in common.tcl)
#   ODB=in.odb OUT=orientations.txt openroad -no_init -exit -threads 1 flow/mirror.tcl
read_db $::env(ODB)
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getOrient] {*}[$inst getLocation]]
}
optimize_mirroring
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set state [list [$inst getOrient] {*}[$inst getLocation]]
    if {$state ne [dict get $before [$inst getName]]} {
        puts $out [list [$inst getName] {*}$state]
    }
}
close $out
