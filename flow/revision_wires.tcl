source flow/settings.tcl

read_db $build/eco/rxe.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# REVISION WIRING
# The revision code's value paths are special wiring while the router runs,
# so that it keeps them, but extraction reads only regular wiring. Each
# path becomes fixed regular wiring of the same shapes: a centreline
# through its vias, with every drawn shape as a patch at the first point of
# the path that lies inside it. The other ties' nets carry no load and stay
# special.
proc inside {box layer x y} {
    lassign $box box_layer x0 y0 x1 y1
    return [expr {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

set converted 0
foreach net [$block getNets] {
    set property [odb::dbStringProperty_find $net revision_path]
    if {$property eq "NULL"} {
        continue
    }
    set path [$property getValue]
    set boxes {}
    set drawn_vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend drawn_vias [[$box getTechVia] getName]
            } else {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            set load $iterm
        }
    }
    if {$driver eq "" || $load eq ""} {
        error "revision net [$net getName] has no tie or no load"
    }

    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }

    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set layer ""
    set path_vias {}
    set used [lrepeat [llength $boxes] 0]
    set index 0
    while {$index < [llength $path]} {
        set kind [lindex $path $index]
        if {$kind eq "point"} {
            lassign [lrange $path [expr {$index + 1}] [expr {$index + 3}]] point_layer x y
            incr index 4
            if {$layer eq ""} {
                set layer $point_layer
                $encoder newPath [$tech findLayer $layer] FIXED
                $encoder addPoint $x $y
                $encoder addITerm $driver
            } elseif {$point_layer ne $layer} {
                error "revision net [$net getName]: a point on $point_layer while the path is on $layer"
            } else {
                $encoder addPoint $x $y
            }
        } else {
            set via [$tech findVia [lindex $path [expr {$index + 1}]]]
            incr index 2
            lappend path_vias [$via getName]
            $encoder addTechVia $via
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
        set number 0
        foreach box $boxes {
            if {![lindex $used $number] && [inside $box $layer $x $y]} {
                lassign $box - x0 y0 x1 y1
                $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
                lset used $number 1
            }
            incr number
        }
    }
    $encoder addITerm $load
    $encoder end

    if {[lsort $path_vias] ne [lsort $drawn_vias]} {
        error "revision net [$net getName]: the path's vias differ from the drawn ones"
    }
    if {0 in $used} {
        error "revision net [$net getName]: a drawn shape lies off the path"
    }
    incr converted
}
if {$converted != 8} {
    error "$converted revision paths found, 8 expected"
}
puts "revision: $converted value paths turned into fixed regular wiring"

save_stage eco
