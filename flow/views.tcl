# Hand-off views of the routed block
# VIEW_CORNER names a corner: its Liberty view is written in a session that loads only that corner, because with
# several corners loaded the fast view takes the slow clock-to-output delays and hides hold misses at the top.
# Without it, the session writes the views that have no corner.
source $::env(SETTINGS)
set views $::env(VIEWS)
set final $::env(RESULTS)/6_final

if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    foreach file [dict get $corner_libs $corner] {
        read_liberty $file
    }
    read_db $final.odb
    read_spef ${final}_$corner.spef

    # The model's arcs start at the ports, so the constraints leave out the driving cell and the clock's source latency
    set ::clock_tree_built 1
    read_sdc $views/rhc_model.sdc
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name rhc_$corner -cell_name rhc $views/rhc_$corner.lib
    exit
}

read_db $final.odb
write_abstract_lef -bloat_occupied_layers $views/rhc.lef
write_verilog $views/rhc.v

# Pins: name, direction, layer and centre in microns
set out [open $views/rhc_pins.csv w]
puts $out "port,direction,layer,x,y"
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            puts $out [format "%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] $x $y]
        }
    }
}
close $out
