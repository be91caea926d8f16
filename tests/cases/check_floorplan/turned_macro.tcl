# Flow settings with bank 2 left unmirrored, so that its pins face the core's edge; the floorplan check must fail
source [file dirname [info script]]/../../../flow/settings.tcl
set macro_plan [lmap entry $macro_plan {
    expr {[lindex $entry 1] eq "G2" ? [lreplace $entry 4 4 R0] : $entry}
}]
