namespace eval revision_eco {}

# CELLS AND NETS
proc revision_eco::cell {bit role} {
    set block [ord::get_db_block]
    foreach name [list "u_cfg.u_revision.g_bit\\\[$bit\\\].u_$role" "u_cfg.u_revision.g_bit\[$bit\].u_$role"] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "revision bit $bit has no cell u_$role"
}

proc revision_eco::centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# WIRING AS DRAWN
# A net's wiring as a dict: drawn boxes {layer x0 y0 x1 y1}, vias
# {name x y} and the segments of regular wiring. Special wiring and the
# patches of regular wiring are the drawn boxes.
proc revision_eco::wiring {net} {
    set boxes {}
    set vias {}
    set segments {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    error "net [$net getName] has a special via that is not in the technology"
                }
                lassign [$box getViaXY] x y
                lappend vias [list [$via getName] $x $y]
            } else {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "net [$net getName] has a via that is not in the technology"
                }
                lassign [$shape getViaXY] x y
                lappend vias [list [$via getName] $x $y]
            } else {
                set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$iterator isPatch]} {
                    lappend boxes $box
                } else {
                    lappend segments $box
                }
            }
        }
    }

    # Segments that no patch covers count as drawn boxes too
    set drawn $boxes
    foreach segment $segments {
        set layer [lindex $segment 0]
        set patches {}
        foreach box $boxes {
            if {[lindex $box 0] eq $layer} {
                lappend patches [lrange $box 1 4]
            }
        }
        if {[llength [mismatch [concat $patches [list [lrange $segment 1 4]]] $patches]]} {
            lappend drawn $segment
        }
    }
    return [dict create boxes $drawn vias $vias segments $segments]
}

# Rectangles per layer of a wiring dict, vias expanded into their boxes
proc revision_eco::geometry {wiring} {
    set tech [ord::get_db_tech]
    set layers {}
    foreach box [concat [dict get $wiring boxes] [dict get $wiring segments]] {
        dict lappend layers [lindex $box 0] [lrange $box 1 4]
    }
    foreach via [dict get $wiring vias] {
        lassign $via name x y
        foreach box [[$tech findVia $name] getBoxes] {
            dict lappend layers [[$box getTechLayer] getName] \
                [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $layers
}

proc revision_eco::rects {layers layer} {
    return [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : {}}]
}

# AREA COMPARISON
# The union of after against the union of plus less the union of minus, on
# the grid of all their edges. The cells where they differ are returned.
proc revision_eco::mismatch {after plus {minus {}}} {
    set xs {}
    set ys {}
    foreach rect [concat $after $plus $minus] {
        lassign $rect x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set index 0
    foreach x $xs {
        set column($x) $index
        incr index
    }
    set index 0
    foreach y $ys {
        set row($y) $index
        incr index
    }
    foreach name {after plus minus} {
        array set ${name}_cell {}
        foreach rect [set $name] {
            lassign $rect x0 y0 x1 y1
            for {set i $column($x0)} {$i < $column($x1)} {incr i} {
                for {set j $row($y0)} {$j < $row($y1)} {incr j} {
                    set ${name}_cell($i,$j) 1
                }
            }
        }
    }
    set cells {}
    foreach key [lsort -unique [concat [array names after_cell] [array names plus_cell]]] {
        set expected [expr {[info exists plus_cell($key)] && ![info exists minus_cell($key)]}]
        if {[info exists after_cell($key)] != $expected} {
            lassign [split $key ,] i j
            lappend cells [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
        }
    }
    return $cells
}

proc revision_eco::touch {first second} {
    lassign $first x0 y0 x1 y1
    lassign $second u0 v0 u1 v1
    return [expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}]
}

proc revision_eco::inside {rect x y} {
    lassign $rect x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# REGULAR WIRING FROM DRAWN SHAPES
# The path is a tree over the vias, the pin points and the crossings of the
# drawn boxes' centrelines. Two points on one layer join when a drawn box
# holds the straight line between them. Every drawn box goes in as a patch
# at the first point of the path inside it.

# A pin's point lies on the centreline of the Metal1 wire over the pin, half
# a width in from the wire's end nearer the pin, so that it stays on the
# manufacturing grid with the drawn edges.
proc revision_eco::pin_point {iterm boxes} {
    lassign [centre $iterm] x y
    set pin [$iterm getBBox]
    set pin_rect [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne "Metal1" || ![touch [lrange $box 1 4] $pin_rect]} {
            continue
        }
        if {$x1 - $x0 >= $y1 - $y0} {
            set half [expr {($y1 - $y0) / 2}]
            set end [expr {abs($x - $x0) <= abs($x - $x1) ? $x0 + $half : $x1 - $half}]
            return [list Metal1 $end [expr {($y0 + $y1) / 2}]]
        }
        set half [expr {($x1 - $x0) / 2}]
        set end [expr {abs($y - $y0) <= abs($y - $y1) ? $y0 + $half : $y1 - $half}]
        return [list Metal1 [expr {($x0 + $x1) / 2}] $end]
    }
    error "no Metal1 wire of net [[$iterm getNet] getName] meets pin [$iterm getName]"
}

proc revision_eco::encode {net wiring driver loads} {
    variable edges
    variable visited
    variable used
    variable encoder
    variable patches
    variable load_at
    set tech [ord::get_db_tech]
    set boxes [dict get $wiring boxes]
    array unset edges
    array unset visited
    array unset load_at

    # Points
    set points {}
    set start [pin_point $driver $boxes]
    lappend points $start
    foreach load $loads {
        set point [pin_point $load $boxes]
        lappend points $point
        set load_at([join $point ,]) $load
    }
    set via_edges {}
    foreach via [dict get $wiring vias] {
        lassign $via name x y
        set tech_via [$tech findVia $name]
        set bottom [list [[$tech_via getBottomLayer] getName] $x $y]
        set top [list [[$tech_via getTopLayer] getName] $x $y]
        lappend points $bottom $top
        lappend via_edges [list [join $bottom ,] [join $top ,] $name]
    }
    foreach first $boxes {
        foreach second $boxes {
            lassign $first layer x0 y0 x1 y1
            lassign $second other u0 v0 u1 v1
            if {$layer eq $other && $x1 - $x0 > $y1 - $y0 && $v1 - $v0 > $u1 - $u0} {
                set x [expr {($u0 + $u1) / 2}]
                set y [expr {($y0 + $y1) / 2}]
                if {[inside [lrange $first 1 4] $x $y] && [inside [lrange $second 1 4] $x $y]} {
                    lappend points [list $layer $x $y]
                }
            }
        }
    }
    set points [lsort -unique $points]

    # Edges
    foreach point $points {
        set edges([join $point ,]) {}
    }
    foreach edge $via_edges {
        lassign $edge bottom top name
        if {[lsearch -exact -index 0 $edges($bottom) $top] >= 0} {
            error "net [$net getName]: two vias join $bottom and $top"
        }
        lappend edges($bottom) [list $top via $name]
        lappend edges($top) [list $bottom via $name]
    }
    foreach first $points {
        foreach second $points {
            lassign $first layer x y
            lassign $second other u v
            if {$layer ne $other || $first eq $second || ($x != $u && $y != $v)} {
                continue
            }
            foreach box $boxes {
                if {[lindex $box 0] eq $layer && [inside [lrange $box 1 4] $x $y] && [inside [lrange $box 1 4] $u $v]} {
                    lappend edges([join $first ,]) [list [join $second ,] wire]
                    break
                }
            }
        }
    }

    # Tree
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    set patches $boxes
    set used [lrepeat [llength $boxes] 0]
    lassign $start layer x y
    $encoder begin $wire
    $encoder newPath [$tech findLayer $layer] FIXED
    set junction [$encoder addPoint $x $y]
    $encoder addITerm $driver
    set visited([join $start ,]) 1
    set emitted_vias [walk [join $start ,] $junction point]
    $encoder end

    if {[lsort $emitted_vias] ne [lsort [lmap via [dict get $wiring vias] {lindex $via 0}]]} {
        error "net [$net getName]: a via lies off the path"
    }
    if {0 in $used} {
        error "net [$net getName]: a drawn shape lies off the path"
    }
    if {[array size load_at]} {
        error "net [$net getName]: the path does not reach [join [lmap key [array names load_at] {$load_at($key) getName}]]"
    }
}

proc revision_eco::patch {node} {
    variable encoder
    variable patches
    variable used
    lassign [split $node ,] layer x y
    set number 0
    foreach box $patches {
        if {![lindex $used $number] && [lindex $box 0] eq $layer && [inside [lrange $box 1 4] $x $y]} {
            lassign $box - x0 y0 x1 y1
            $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
            lset used $number 1
        }
        incr number
    }
}

# The encoder continues the open path into the first branch of a point and
# starts every further branch from the point's junction.
proc revision_eco::walk {node junction reached} {
    variable edges
    variable visited
    variable encoder
    variable load_at
    set tech [ord::get_db_tech]
    patch $node
    if {[info exists load_at($node)]} {
        $encoder addITerm $load_at($node)
        unset load_at($node)
    }
    set vias {}
    set branch 0
    foreach edge [lsort -unique $edges($node)] {
        lassign $edge next kind name
        if {[info exists visited($next)]} {
            continue
        }
        set visited($next) 1
        if {$branch} {
            if {$reached ne "point"} {
                error "the wiring forks at a via at $node"
            }
            $encoder newPath $junction FIXED
        }
        set branch 1
        if {$kind eq "via"} {
            set next_junction [$encoder addTechVia [$tech findVia $name]]
            lappend vias $name
        } else {
            lassign [split $next ,] - x y
            set next_junction [$encoder addPoint $x $y]
        }
        set vias [concat $vias [walk $next $next_junction [expr {$kind eq "via" ? "via" : "point"}]]]
    }
    return $vias
}

# VIA1 EDIT
# The value net's Via1 nearest the buffer goes, and a Via1 on the other
# tie's Metal2 finger, level with it, takes the Metal1 piece to the buffer
# onto the other tie's net.
proc revision_edit_via1 {bit} {
    set tech [ord::get_db_tech]
    set drive [revision_eco::cell $bit drive]
    set input [$drive findITerm A]
    set value_net [$input getNet]
    set ties [dict create high L_HI low L_LO]
    set value ""
    dict for {role pin} $ties {
        set iterm [[revision_eco::cell $bit $role] findITerm $pin]
        set tie($role) $iterm
        if {$value_net ne "NULL" && [$iterm getNet] eq $value_net} {
            set value $role
        }
    }
    if {$value eq ""} {
        error "revision bit $bit: the buffer input is on neither tie"
    }
    set other [expr {$value eq "high" ? "low" : "high"}]
    set other_net [$tie($other) getNet]
    if {$other_net eq "NULL"} {
        error "revision bit $bit: u_$other has no net"
    }
    if {[llength [$other_net getITerms]] != 1 || [llength [$other_net getBTerms]]} {
        error "revision bit $bit: the net of u_$other has loads"
    }
    if {[llength [$value_net getITerms]] != 2 || [llength [$value_net getBTerms]]} {
        error "revision bit $bit: the net of u_$value has other loads"
    }
    set value_before [revision_eco::wiring $value_net]
    set other_before [revision_eco::wiring $other_net]
    set value_layers [revision_eco::geometry $value_before]
    set other_layers [revision_eco::geometry $other_before]

    # Via1 of either net nearest the buffer input
    lassign [revision_eco::centre $input] input_x input_y
    foreach kind {value other} {
        set best ""
        foreach via [dict get [set ${kind}_before] vias] {
            lassign $via name x y
            set tech_via [$tech findVia $name]
            if {[[$tech_via getBottomLayer] getName] ne "Metal1" || [[$tech_via getTopLayer] getName] ne "Metal2"} {
                continue
            }
            set distance [expr {abs($x - $input_x) + abs($y - $input_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest($kind) $via
            }
        }
        if {$best eq ""} {
            error "revision bit $bit: the net of u_[set $kind] has no Via1"
        }
    }
    lassign $nearest(value) old_name p1 a
    lassign $nearest(other) - q1 b
    if {abs($q1 - $input_x) >= abs($p1 - $input_x) || $b == $a} {
        error "revision bit $bit: the other tie's last Via1 is not beside the value track and beyond the value's"
    }

    # Metal1 piece to the buffer
    set value_metal1 {}
    foreach box [concat [dict get $value_before boxes] [dict get $value_before segments]] {
        if {[lindex $box 0] eq "Metal1"} {
            lappend value_metal1 [lrange $box 1 4]
        }
    }
    set piece {}
    foreach rect $value_metal1 {
        if {[revision_eco::inside $rect $p1 $a]} {
            lappend piece $rect
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach rect $value_metal1 {
            if {$rect in $piece} {
                continue
            }
            foreach member $piece {
                if {[revision_eco::touch $rect $member]} {
                    lappend piece $rect
                    set grown 1
                    break
                }
            }
        }
    }
    foreach {role iterm} [list $value $tie($value) drive $input] {
        set pin [$iterm getBBox]
        set pin_rect [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        set meets($role) 0
        foreach rect $piece {
            if {[revision_eco::touch $rect $pin_rect]} {
                set meets($role) 1
            }
        }
    }
    if {!$meets(drive) || $meets($value)} {
        error "revision bit $bit: the Metal1 at the value's last Via1 does not run from it to the buffer alone"
    }
    foreach via [dict get $value_before vias] {
        if {$via eq $nearest(value)} {
            continue
        }
        lassign $via name x y
        foreach box [[$tech findVia $name] getBoxes] {
            if {[[$box getTechLayer] getName] ne "Metal1"} {
                continue
            }
            set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            foreach member $piece {
                if {[revision_eco::touch $rect $member]} {
                    error "revision bit $bit: the Metal1 to the buffer meets a second Via1 of the value net"
                }
            }
        }
    }

    # Via1 of the kit with the old cut that fits the Metal1 piece and the
    # other tie's Metal2 at (q1, a)
    set old_via [$tech findVia $old_name]
    foreach box [$old_via getBoxes] {
        if {[[$box getTechLayer] getName] eq "Via1"} {
            set old_cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach via [dict get $other_before vias] {
        if {[lrange $via 1 2] eq [list $q1 $a]} {
            error "revision bit $bit: the other tie already has a via at the edit"
        }
    }
    set other_metal2 [revision_eco::rects $other_layers Metal2]
    set value_metal2 [revision_eco::rects $value_layers Metal2]
    set new_name ""
    foreach tech_via [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} [$tech getVias]] {
        if {[[$tech_via getBottomLayer] getName] ne "Metal1" || [[$tech_via getTopLayer] getName] ne "Metal2"} {
            continue
        }
        set fits 1
        set cuts {}
        foreach box [$tech_via getBoxes] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set placed [list [expr {$q1 + [$box xMin]}] [expr {$a + [$box yMin]}] [expr {$q1 + [$box xMax]}] [expr {$a + [$box yMax]}]]
            switch [[$box getTechLayer] getName] {
                Via1 {
                    lappend cuts $rect
                }
                Metal1 {
                    if {[llength [revision_eco::mismatch [concat $piece [list $placed]] $piece]]} {
                        set fits 0
                    }
                }
                Metal2 {
                    if {[llength [revision_eco::mismatch [concat $other_metal2 [list $placed]] $other_metal2]]} {
                        set fits 0
                    }
                    foreach rect $value_metal2 {
                        if {[revision_eco::touch $rect $placed]} {
                            set fits 0
                        }
                    }
                }
            }
        }
        if {$fits && $cuts eq [list $old_cut]} {
            set new_name [$tech_via getName]
            break
        }
    }
    if {$new_name eq ""} {
        error "revision bit $bit: no Via1 of the technology fits at ($q1, $a)"
    }

    # Netlist
    set drive_touch [$drive isDoNotTouch]
    $drive setDoNotTouch 0
    foreach net [list $value_net $other_net] {
        $net setDoNotTouch 0
    }
    $input disconnect
    $input connect $other_net
    $drive setDoNotTouch $drive_touch

    # Wiring after the edit
    set moved {}
    set kept {}
    foreach box [dict get $value_before boxes] {
        if {[lindex $box 0] eq "Metal1" && [lrange $box 1 4] in $piece} {
            lappend moved $box
        } else {
            lappend kept $box
        }
    }
    set value_vias [dict get $value_before vias]
    set value_vias [lreplace $value_vias [lsearch -exact $value_vias $nearest(value)] [lsearch -exact $value_vias $nearest(value)]]
    set value_after [dict create boxes $kept segments {} vias $value_vias]
    set other_after [dict create boxes [concat [dict get $other_before boxes] $moved] segments {} \
        vias [concat [dict get $other_before vias] [list [list $new_name $q1 $a]]]]
    revision_eco::encode $value_net $value_after $tie($value) {}
    revision_eco::encode $other_net $other_after $tie($other) [list $input]

    # Shape check
    # Each layer of either net must cover what it did before, less the old
    # cut and the Metal1 piece on the value net, plus the new cut and the
    # piece on the other tie's net, and the vias must be the same but for
    # the one moved.
    set value_result [revision_eco::wiring $value_net]
    set other_result [revision_eco::wiring $other_net]
    if {[lsort [dict get $value_result vias]] ne [lsort [dict get $value_after vias]] ||
        [lsort [dict get $other_result vias]] ne [lsort [dict get $other_after vias]]} {
        error "revision bit $bit: the vias differ from the edit"
    }
    set value_result [revision_eco::geometry $value_result]
    set other_result [revision_eco::geometry $other_result]
    lassign $old_cut x0 y0 x1 y1
    set minus [dict create Metal1 $piece Via1 [list [list [expr {$p1 + $x0}] [expr {$a + $y0}] [expr {$p1 + $x1}] [expr {$a + $y1}]]]]
    set plus [dict create Metal1 $piece Via1 [list [list [expr {$q1 + $x0}] [expr {$a + $y0}] [expr {$q1 + $x1}] [expr {$a + $y1}]]]]
    set layers [lsort -unique [concat [dict keys $value_layers] [dict keys $other_layers] \
        [dict keys $value_result] [dict keys $other_result]]]
    foreach layer $layers {
        set differ(value) [revision_eco::mismatch [revision_eco::rects $value_result $layer] \
            [revision_eco::rects $value_layers $layer] [revision_eco::rects $minus $layer]]
        set differ(other) [revision_eco::mismatch [revision_eco::rects $other_result $layer] \
            [concat [revision_eco::rects $other_layers $layer] [revision_eco::rects $plus $layer]]]
        foreach kind {value other} {
            if {[llength $differ($kind)]} {
                error "revision bit $bit: $layer of the net of u_[set $kind] differs from the edit at [lindex $differ($kind) 0]"
            }
        }
    }

    # Regular wiring that the router keeps
    foreach net [list $value_net $other_net] {
        $net clearSpecial
        foreach iterm [$net getITerms] {
            $iterm clearSpecial
        }
        $net setDoNotTouch 1
    }
    puts "revision: bit $bit reads [expr {$other eq "high" ? 1 : 0}] from u_$other, $old_name at ($p1, $a) replaced by $new_name at ($q1, $a)"
}
