source flow/settings.tcl

# The signal pins of the placed block: name, edge, layer and centre in um,
# along the south edge from west to east and up the west edge.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/place/rxe.def

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set entries {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes [lmap bpin [$bterm getBPins] {$bpin getBoxes}]
    if {[llength [concat {*}$boxes]] != 1} {
        error "[$bterm getName] has [llength [concat {*}$boxes]] shapes, the list takes one"
    }
    set box [lindex [concat {*}$boxes] 0]
    if {[$box yMin] == [$die yMin]} {
        set edge south
        set along [$box xMin]
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along [$box yMin]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [$box yMin]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along [$box xMin]
    } else {
        error "[$bterm getName] lies on no edge"
    }
    lappend entries [list [lsearch {south west east north} $edge] $along [$bterm getName] $edge \
        [[$box getTechLayer] getName] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

set channel [open $::env(PIN_LIST) w]
puts $channel "# Written by flow/pin_list.tcl (make pin-list) from the placed block"
puts $channel "name,edge,layer,x_um,y_um"
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    puts $channel [join [lrange $entry 2 end] ,]
}
close $channel
