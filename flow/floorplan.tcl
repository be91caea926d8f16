# Floorplan: outline, tracks, macros, halos, keep-out and pins
source [file dirname [info script]]/common.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]

# Netlist clean-up
# Tie cells are split before the buffers go, since one tie can feed several buffers. The splitter gives every pin a
# tie of its own (3,733 cells in release 1.0, most on the reset pins of flops without a reset and on the SRAMs' idle
# pins), so the ties of pins in one register group or on one macro are then shared, up to eight pins a tie.
proc share_ties {master_name pin_name group_size} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set net [[$inst findITerm $pin_name] getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
        set load [lindex $loads 0]
        set owner [[$load getInst] getName]
        set key [expr {[[[$load getInst] getMaster] isBlock] ? $owner : [regsub {\.[^.]*$} $owner {}]}]
        dict lappend groups $key [list $owner/[[$load getMTerm] getName] $inst $load]
    }
    set removed 0
    dict for {key members} $groups {
        set members [lsort -dictionary -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $group_size} {
            set chunk [lrange $members $first [expr {$first + $group_size - 1}]]
            set shared [[[lindex $chunk 0 1] findITerm $pin_name] getNet]
            foreach member [lrange $chunk 1 end] {
                lassign $member name tie load
                set old [[$tie findITerm $pin_name] getNet]
                $load disconnect
                $load connect $shared
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
                incr removed
            }
        }
    }
    puts "ties: $master_name, [dict size $groups] groups, $removed removed"
}

repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
share_ties sg13g2_tielo L_LO 8
share_ties sg13g2_tiehi L_HI 8
remove_buffers

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# Tracks on the cells' grid, above it the kit's own
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing

# Macros
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_left [microns [$core xMin]]
set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set inst
}]
set macro_names [lmap inst $macros { string map {\\ {}} [$inst getName] }]
foreach entry $macro_plan {
    lassign $entry name role x row orientation
    if {[llength [lsearch -all -exact $macro_names $name]] != 1} {
        error "macro $role: no instance $name"
    }
    set inst [lindex $macros [lsearch -exact $macro_names $name]]
    set height [microns [[$inst getMaster] getHeight]]
    if {$x eq "west"} {
        set x $core_left
    }
    switch $row {
        north   { set y [expr {$core_top - $height}] }
        south   { set y $core_bottom }
        default { set y $row }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "macro $role [$inst getName] at [$inst getLocation] $orientation"
}
if {[llength $macros] != [llength $macro_plan]} {
    error "[llength $macros] macros in the netlist, [llength $macro_plan] planned"
}

# Halos as hard blockages, narrow on the pin edge (south in R0, north in MX)
foreach inst $macros {
    set box [$inst getBBox]
    set narrow [um $halo_pin_edge]
    set wide [um $halo_other]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$inst getOrient] eq "R0"} {
        set below $narrow
        set above $wide
    } else {
        set below $wide
        set above $narrow
    }
    odb::dbBlockage_create $block [expr {$x1 - $wide}] [expr {$y1 - $below}] $x1 [expr {$y2 + $above}]
    odb::dbBlockage_create $block $x2 [expr {$y1 - $below}] [expr {$x2 + $wide}] [expr {$y2 + $above}]
    odb::dbBlockage_create $block $x1 [expr {$y1 - $below}] $x2 $y1
    odb::dbBlockage_create $block $x1 $y2 $x2 [expr {$y2 + $above}]
}

# North-east keep-out
lassign $keepout x1 y1 x2 y2
odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]
foreach name $keepout_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [um $x1] [um $y1] [um $x2] [um $y2]
}

# Rows stop at the macros and short of the keep-out, so that no rail runs through it
cut_rows -halo_width_x $halo_other -halo_width_y $halo_pin_edge
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um $y1] || [$box yMin] >= [um $y2] || [$box xMax] <= [um $x1]} continue
    set site_width [[$row getSite] getWidth]
    set sites [expr {([um $x1] - [$box xMin]) / $site_width}]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
    }
}

# Pins
foreach entry $pin_plan {
    lassign $entry edge low high ports
    set pins {}
    foreach object [get_ports *] {
        set name [get_full_name $object]
        if {[regsub {\[[0-9]+\]$} $name {}] in $ports} {
            lappend pins $name
        }
    }
    set_io_pin_constraint -pin_names $pins -region $edge:$low-$high
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1

report_stage 2_1_floorplan
save_stage 2_1_floorplan.odb
