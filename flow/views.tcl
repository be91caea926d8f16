# Abstract, netlist and pin placement of the routed block
source $::env(SETTINGS)
set views $::env(VIEWS)
set work $::env(VIEW_WORK)
read_db $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

write_verilog $views/rhc.v

# Pins: name, direction, layer and centre in microns
set out [open $views/rhc_pins.csv w]
puts $out "port,direction,layer,x,y"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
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

# Abstract
# The stock abstract obstructs every occupied layer over the whole die, the keep-out included, which would keep
# the chip's process monitor out of it. Its obstructions are written again below: the die less the keep-out on
# every layer, the outline as the same L shape on the OVERLAP layer, and inside the keep-out only the shapes that
# the layout has there.
write_abstract_lef -bloat_occupied_layers $work/rhc_stock.lef

proc box_microns {x1 y1 x2 y2} {
    global units
    return [lmap value [list $x1 $y1 $x2 $y2] { expr {$value / double($units)} }]
}

proc clip_to_keepout {layer x1 y1 x2 y2} {
    global keepout keepout_shapes
    lassign $keepout kx1 ky1 kx2 ky2
    lassign [box_microns $x1 $y1 $x2 $y2] x1 y1 x2 y2
    set x1 [expr {max($x1, $kx1)}]
    set y1 [expr {max($y1, $ky1)}]
    set x2 [expr {min($x2, $kx2)}]
    set y2 [expr {min($y2, $ky2)}]
    if {$x1 < $x2 && $y1 < $y2} {
        dict lappend keepout_shapes $layer [list $x1 $y1 $x2 $y2]
    }
}

# Boxes that no other box contains
proc outermost {boxes} {
    set boxes [lsort -unique $boxes]
    set kept {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set inside 0
        foreach other $boxes {
            lassign $other ox1 oy1 ox2 oy2
            if {$other ne $box && $ox1 <= $x1 && $oy1 <= $y1 && $ox2 >= $x2 && $oy2 >= $y2} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend kept $box
        }
    }
    return $kept
}

# Nothing may be placed in the keep-out, so an instance there is a floorplan fault, not a shape to abstract
lassign $keepout kx1 ky1 kx2 ky2
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lassign [box_microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
        error "instance [$inst getName] lies in the keep-out"
    }
}

# Shapes in the keep-out: power wires, then signal wires, then pins
# A via counts on both of its metal layers over its whole extent.
set keepout_shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                clip_to_keepout [[$via getBottomLayer] getName] {*}$box
                clip_to_keepout [[$via getTopLayer] getName] {*}$box
            } else {
                clip_to_keepout [[$sbox getTechLayer] getName] {*}$box
            }
        }
    }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                clip_to_keepout [[$via getBottomLayer] getName] {*}$box
                clip_to_keepout [[$via getTopLayer] getName] {*}$box
            } else {
                clip_to_keepout [[$shape getTechLayer] getName] {*}$box
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            clip_to_keepout [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# The die less the keep-out, as up to four rectangles
set die [$block getDieArea]
lassign [box_microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx1 dy1 dx2 dy2
set outline {}
foreach box [list \
    [list $dx1 $dy1 $dx2 $ky1] [list $dx1 $ky2 $dx2 $dy2] \
    [list $dx1 [expr {max($dy1, $ky1)}] $kx1 [expr {min($dy2, $ky2)}]] \
    [list $kx2 [expr {max($dy1, $ky1)}] $dx2 [expr {min($dy2, $ky2)}]]] {
    lassign $box x1 y1 x2 y2
    if {$x1 < $x2 && $y1 < $y2} {
        lappend outline $box
    }
}

# Obstructions: the stock abstract's layers, each over the outline and its own shapes in the keep-out
set lines [split [read [set in [open $work/rhc_stock.lef]]] \n]
close $in
set first [lsearch -exact $lines "  OBS"]
set last [lsearch -exact $lines "END rhc"]
if {$first < 0 || $last < $first || [lindex $lines $last-1] ne "  END"} {
    error "no obstruction section in the stock abstract"
}
set layers {}
foreach line [lrange $lines $first $last] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend layers $layer
    }
}
dict for {layer shapes} $keepout_shapes {
    if {$layer ni $layers} {
        lappend layers $layer
    }
}
set obstructions [list "  OBS" "    LAYER OVERLAP ;"]
foreach box $outline {
    lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
}
foreach layer $layers {
    lappend obstructions "    LAYER $layer ;"
    set shapes $outline
    if {[dict exists $keepout_shapes $layer]} {
        lappend shapes {*}[outermost [dict get $keepout_shapes $layer]]
    }
    foreach box $shapes {
        lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
    }
}
lappend obstructions "  END"
set out [open $views/rhc.lef w]
puts $out [join [concat [lrange $lines 0 $first-1] $obstructions [lrange $lines $last end]] \n]
close $out
dict for {layer shapes} $keepout_shapes {
    puts "keep-out: [llength [outermost $shapes]] shapes on $layer"
}
