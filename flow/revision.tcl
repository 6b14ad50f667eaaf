set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# REVISION CELLS
foreach inst [$block getInsts] {
    if {[regexp {^u_cfg\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low|drive)$} [$inst getName] - bit role]} {
        set revision_cell($bit,$role) $inst
    }
}
set revision_bits 8
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    foreach role {high low drive} {
        if {![info exists revision_cell($bit,$role)]} {
            error "revision bit $bit has no cell u_$role"
        }
    }
}
if {[array size revision_cell] != 3 * $revision_bits} {
    error "[array size revision_cell] revision cells, [expr {3 * $revision_bits}] expected"
}

# The tie on the buffer's input carries the bit's value, and the other tie
# must drive nothing else, since a metal revision connects it instead.
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set value_net [[$revision_cell($bit,drive) findITerm A] getNet]
    set high_net [[$revision_cell($bit,high) findITerm L_HI] getNet]
    set low_net [[$revision_cell($bit,low) findITerm L_LO] getNet]
    if {$value_net ne "NULL" && $value_net eq $high_net} {
        set revision_value($bit) high
        set revision_other($bit) low
    } elseif {$value_net ne "NULL" && $value_net eq $low_net} {
        set revision_value($bit) low
        set revision_other($bit) high
    } else {
        error "revision bit $bit: the buffer input is on neither tie"
    }
    set pin [expr {$revision_other($bit) eq "high" ? "L_HI" : "L_LO"}]
    set iterm [$revision_cell($bit,$revision_other($bit)) findITerm $pin]
    set other_net [$iterm getNet]
    if {$other_net eq "NULL"} {
        set other_net [odb::dbNet_create $block "u_cfg.u_revision.bit${bit}_$revision_other($bit)"]
        $iterm connect $other_net
    }
    if {[llength [$other_net getITerms]] != 1 || [llength [$other_net getBTerms]]} {
        error "revision bit $bit: the net of u_$revision_other($bit) has loads"
    }
    if {[llength [$value_net getITerms]] != 2 || [llength [$value_net getBTerms]]} {
        error "revision bit $bit: the net of u_$revision_value($bit) has other loads"
    }
    set revision_net($bit,value) $value_net
    set revision_net($bit,other) $other_net
}

# BLOCK LOCATION
# A bit takes 26 sites of one row: tie-high, three open sites, tie-low,
# eleven open sites under the jumpers, and the buffer. Two bits share a row.
# Two open sites between the ties would leave their NWells 0.48 um apart,
# under the NWell spacing rule, since no filler goes under the blockage.
set revision_columns 2
set revision_bit_sites 26
set revision_low_sites 7
set revision_drive_sites 22
set revision_tie_sites 4
set revision_rows [expr {($revision_bits + $revision_columns - 1) / $revision_columns}]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set block_width [expr {$revision_columns * $revision_bit_sites * $site}]
set block_height [expr {$revision_rows * $row_step}]

# Obstacles: placement blockages (the SRAM halos among them), fences, placed
# instances, and every supply shape above Metal1 widened by a clearance, so
# that no TopMetal1 strap or its via stack comes near the jumpers.
set revision_strap_clearance 3.0
set clearance [expr {round($revision_strap_clearance * $dbu)}]
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] ne "Metal1"} {
                lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
            }
        }
    }
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

proc revision_clear {x0 y0 x1 y1} {
    global obstacles
    foreach obstacle $obstacles {
        lassign $obstacle left bottom right top
        if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
            return 0
        }
    }
    return 1
}

# Orientation of the row at y that holds x0 to x1 on its site grid, or an
# empty string
proc revision_row {y x0 x1} {
    global rows site
    foreach row $rows {
        lassign $row bottom left right orient
        if {$bottom == $y && $left <= $x0 && $right >= $x1 && ($x0 - $left) % $site == 0} {
            return $orient
        }
    }
    return ""
}

# The search starts at the middle of the core's south edge, raised to leave
# the port buffers of the south pins their rows, and moves out a site at a
# time to either side, then up a row, within a square of revision_reach.
set revision_rise 30.0
set revision_reach 100.0
set core [$block getCoreArea]
set start_x [expr {[$core xMin] + (([$core xMin] + [$core xMax] - $block_width) / 2 - [$core xMin]) / $site * $site}]
set start_y [expr {[$core yMin] + int(ceil($revision_rise * $dbu / $row_step)) * $row_step}]
set reach [expr {round($revision_reach * $dbu)}]
set block_x ""
for {set y $start_y} {$y <= $start_y + $reach && $y + $block_height <= [$core yMax] && $block_x eq ""} {incr y $row_step} {
    for {set step 0} {$step <= 2 * $reach / $site} {incr step} {
        set x [expr {$start_x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
        if {$x < [$core xMin] || $x + $block_width > [$core xMax]} {
            continue
        }
        if {![revision_clear $x $y [expr {$x + $block_width}] [expr {$y + $block_height}]]} {
            continue
        }
        set rows_found 1
        for {set row 0} {$row < $revision_rows} {incr row} {
            if {[revision_row [expr {$y + $row * $row_step}] $x [expr {$x + $block_width}]] eq ""} {
                set rows_found 0
                break
            }
        }
        if {$rows_found} {
            set block_x $x
            set block_y $y
            break
        }
    }
}
if {$block_x eq ""} {
    error "no place for the revision block within $revision_reach um of the middle of the core's south edge"
}

# PLACEMENT
# Bit k sits in row k / 2 of the block and column k % 2. The cells take
# their row's orientation and are fixed. Hard blockages keep other cells off
# the open sites, which hold the via stacks and the Metal1 jumpers. They
# leave the fixed cells out, since a fixed cell under a blockage fails the
# placement check.
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set origin_x($bit) [expr {$block_x + ($bit % $revision_columns) * $revision_bit_sites * $site}]
    set origin_y($bit) [expr {$block_y + ($bit / $revision_columns) * $row_step}]
    set orient($bit) [revision_row $origin_y($bit) $block_x [expr {$block_x + $block_width}]]
    foreach {role sites} [list high 0 low $revision_low_sites drive $revision_drive_sites] {
        set inst $revision_cell($bit,$role)
        $inst setOrient $orient($bit)
        $inst setLocation [expr {$origin_x($bit) + $sites * $site}] $origin_y($bit)
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
set open_sites [list $revision_tie_sites $revision_low_sites \
    [expr {$revision_low_sites + $revision_tie_sites}] $revision_drive_sites]
for {set column 0} {$column < $revision_columns} {incr column} {
    set column_x [expr {$block_x + $column * $revision_bit_sites * $site}]
    foreach {first last} $open_sites {
        create_blockage -region [list [expr {double($column_x + $first * $site) / $dbu}] [expr {double($block_y) / $dbu}] \
            [expr {double($column_x + $last * $site) / $dbu}] [expr {double($block_y + $block_height) / $dbu}]]
    }
}

puts [format "revision: block of %d bits at (%.2f, %.2f), %.2f by %.2f um" $revision_bits \
    [expr {double($block_x) / $dbu}] [expr {double($block_y) / $dbu}] \
    [expr {double($block_width) / $dbu}] [expr {double($block_height) / $dbu}]]

# JUMPERS
# Coordinates in um from the bit's lower-left corner, as in a row of
# orientation R0; a flipped row mirrors them about its middle. The value
# track runs at the height of the buffer's input pin. The other tie's track
# lies one pitch beside it, on the side of that tie's pin, with a finger
# across the value track after the end of each jumper.
set revision_value_track 2.095
set revision_track_pitch 0.5
set revision_step 1.0
set revision_wire_width 0.21
set revision_pin_via(high) {1.44 2.76}  ;# on L_HI, tie-high at site 0
set revision_pin_via(low) {4.80 0.86}   ;# on L_LO, tie-low at site 7
set revision_stack_x(high) 2.64         ;# open site 5
set revision_stack_x(low) 5.52          ;# open site 11
set revision_input_end 0.48             ;# into pin A of the buffer

proc revision_x {x} {
    global bit origin_x dbu
    return [expr {$origin_x($bit) + round($x * $dbu)}]
}

proc revision_y {y} {
    global bit origin_y orient dbu row_height
    if {$orient($bit) eq "MX"} {
        set y [expr {$row_height - $y}]
    }
    return [expr {$origin_y($bit) + round($y * $dbu)}]
}

proc revision_box {swire layer x0 y0 x1 y1} {
    global tech
    set left [revision_x [expr {min($x0, $x1)}]]
    set right [revision_x [expr {max($x0, $x1)}]]
    set bottom [expr {min([revision_y $y0], [revision_y $y1])}]
    set top [expr {max([revision_y $y0], [revision_y $y1])}]
    odb::dbSBox_create $swire [$tech findLayer $layer] $left $bottom $right $top NONE
}

proc revision_via {swire via x y} {
    global tech
    odb::dbSBox_create $swire [$tech findVia $via] [revision_x $x] [revision_y $y] NONE
}

# Metal1 stub from a tie's pin to the open sites beside the tie, since the
# placement check fails a cell whose pin a via stack covers. The stack to
# Metal5 has pads that reach away from the tracks to hold the Metal2 to
# Metal4 area rule, and a Metal5 wire goes on to the track at y.
proc revision_stack {swire pin_x pin_y x y} {
    revision_box $swire Metal1 [expr {$pin_x - 0.105}] [expr {$pin_y - 0.105}] [expr {$x + 0.145}] [expr {$pin_y + 0.105}]
    set away [expr {$pin_y > $y ? 1 : -1}]
    revision_via $swire Via1_XY $x $pin_y
    foreach layer {Metal2 Metal3 Metal4} {
        revision_box $swire $layer [expr {$x - 0.145}] [expr {$pin_y - $away * 0.145}] \
            [expr {$x + 0.145}] [expr {$pin_y + $away * 0.375}]
    }
    revision_via $swire Via2_YY $x $pin_y
    revision_via $swire Via3_YY $x $pin_y
    revision_via $swire Via4_YY $x $pin_y
    revision_box $swire Metal5 [expr {$x - 0.105}] [expr {$pin_y + $away * 0.145}] [expr {$x + 0.105}] $y
}

set half [expr {$revision_wire_width / 2}]
set end 0.145  ;# via centre to wire end
set drive_x [expr {$revision_drive_sites * $site_width}]
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    foreach kind {value other} {
        set net $revision_net($bit,$kind)
        $net setSpecial
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            $iterm setSpecial
        }
        set wire($kind) [odb::dbSWire_create $net FIXED]
    }
    set value $revision_value($bit)
    set other $revision_other($bit)
    set a $revision_value_track
    set side [expr {$other eq "low" ? -1 : 1}]
    set b [expr {$a + $side * $revision_track_pitch}]
    set finger_end [expr {$a - $side * $end}]

    # Via positions: p(n) joins the value jumpers on Metal(n+1) and Metal(n),
    # and the other tie's wires join one pitch further on, on its track.
    set p(1) [expr {$drive_x - 1.2}]
    for {set n 2} {$n <= 4} {incr n} {
        set p($n) [expr {$p([expr {$n - 1}]) - $revision_step}]
    }
    for {set n 1} {$n <= 4} {incr n} {
        set q($n) [expr {$p($n) + $revision_track_pitch}]
    }

    lassign $revision_pin_via($value) pin_x pin_y
    set x $revision_stack_x($value)
    revision_stack $wire(value) $pin_x $pin_y $x $a
    revision_box $wire(value) Metal5 [expr {$x - $half}] [expr {$a - $half}] [expr {$p(4) + $end}] [expr {$a + $half}]
    lassign $revision_pin_via($other) pin_x pin_y
    set x $revision_stack_x($other)
    revision_stack $wire(other) $pin_x $pin_y $x $b
    revision_box $wire(other) Metal5 [expr {$x - $half}] [expr {$b - $half}] [expr {$q(4) + $end}] [expr {$b + $half}]
    revision_box $wire(other) Metal5 [expr {$q(4) - $half}] $b [expr {$q(4) + $half}] $finger_end

    for {set n 4} {$n >= 1} {incr n -1} {
        set layer Metal$n
        revision_via $wire(value) Via${n}_XX $p($n) $a
        revision_via $wire(other) Via${n}_XX $q($n) $b
        if {$n > 1} {
            set next [expr {$n - 1}]
            revision_box $wire(value) $layer [expr {$p($n) - $end}] [expr {$a - $half}] [expr {$p($next) + $end}] [expr {$a + $half}]
            revision_box $wire(other) $layer [expr {$q($n) - $end}] [expr {$b - $half}] [expr {$q($next) + $end}] [expr {$b + $half}]
            revision_box $wire(other) $layer [expr {$q($next) - $half}] $b [expr {$q($next) + $half}] $finger_end
        } else {
            revision_box $wire(value) Metal1 [expr {$p(1) - $end}] [expr {$a - $half}] [expr {$drive_x + $revision_input_end}] [expr {$a + $half}]
            revision_box $wire(other) Metal1 [expr {$q(1) - $end}] [expr {$b - $half}] [expr {$drive_x - 0.1}] [expr {$b + $half}]
        }
    }

    # The value path in order, for the last layout step, which turns the
    # special wiring into fixed regular wiring that extraction reads
    lassign $revision_pin_via($value) pin_x pin_y
    set x $revision_stack_x($value)
    set path [list \
        point Metal1 [revision_x $pin_x] [revision_y $pin_y] \
        point Metal1 [revision_x $x] [revision_y $pin_y] \
        via Via1_XY via Via2_YY via Via3_YY via Via4_YY \
        point Metal5 [revision_x $x] [revision_y $a] \
        point Metal5 [revision_x $p(4)] [revision_y $a] \
        via Via4_XX point Metal4 [revision_x $p(3)] [revision_y $a] \
        via Via3_XX point Metal3 [revision_x $p(2)] [revision_y $a] \
        via Via2_XX point Metal2 [revision_x $p(1)] [revision_y $a] \
        via Via1_XX point Metal1 [revision_x [expr {$drive_x + 0.40}]] [revision_y $a]]
    odb::dbStringProperty_create $revision_net($bit,value) revision_path $path
}

# ROUTING OBSTRUCTIONS
# On Metal2 to Metal5, everything over the bits but their buffers' columns
# is obstructed, apart from a margin of the layer's spacing round each drawn
# shape. Other nets so stay clear of the jumpers: run-8's trial build had a
# net's via at 0.19 um from a Metal5 finger, and obstructions over the
# shapes themselves count as shorts with them. The buffers' outputs leave
# upwards through the buffers' own columns.
set revision_margin 0.21
set margin [expr {round($revision_margin * $dbu)}]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set shapes {}
    for {set bit 0} {$bit < $revision_bits} {incr bit} {
        foreach kind {value other} {
            foreach swire [$revision_net($bit,$kind) getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        lassign [$box getViaXY] via_x via_y
                        foreach via_box [[$box getTechVia] getBoxes] {
                            if {[[$via_box getTechLayer] getName] eq $layer} {
                                lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                                    [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
                            }
                        }
                    } elseif {[[$box getTechLayer] getName] eq $layer} {
                        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
    }
    set shapes [lmap shape $shapes {
        lassign $shape x0 y0 x1 y1
        list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }]

    # The free area of each column in vertical slabs between shape edges
    for {set column 0} {$column < $revision_columns} {incr column} {
        set left [expr {$block_x + $column * $revision_bit_sites * $site}]
        set right [expr {$left + $revision_drive_sites * $site}]
        set edges [list $left $right]
        foreach shape $shapes {
            lassign $shape x0 - x1
            foreach x [list $x0 $x1] {
                if {$x > $left && $x < $right} {
                    lappend edges $x
                }
            }
        }
        set edges [lsort -integer -unique $edges]
        foreach slab_left [lrange $edges 0 end-1] slab_right [lrange $edges 1 end] {
            set taken {}
            foreach shape $shapes {
                lassign $shape x0 y0 x1 y1
                if {$x0 < $slab_right && $x1 > $slab_left} {
                    lappend taken [list $y0 $y1]
                }
            }
            set y $block_y
            foreach interval [lsort -integer -index 0 $taken] {
                lassign $interval y0 y1
                set top [expr {min($y0, $block_y + $block_height)}]
                if {$top > $y} {
                    odb::dbObstruction_create $block [$tech findLayer $layer] $slab_left $y $slab_right $top
                }
                set y [expr {max($y, $y1)}]
            }
            if {$y < $block_y + $block_height} {
                odb::dbObstruction_create $block [$tech findLayer $layer] $slab_left $y $slab_right [expr {$block_y + $block_height}]
            }
        }
    }
}

# CHECKS
# Every shape on the manufacturing grid, and no supply shape but the rails
# inside the block
set grid [expr {round($manufacturing_grid * $dbu)}]
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    foreach kind {value other} {
        foreach swire [$revision_net($bit,$kind) getSWires] {
            foreach box [$swire getWires] {
                foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    if {$coordinate % $grid} {
                        error "revision bit $bit: shape off the manufacturing grid at $coordinate"
                    }
                }
            }
        }
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] < $block_x + $block_width && [$box xMax] > $block_x &&
                [$box yMin] < $block_y + $block_height && [$box yMax] > $block_y &&
                ([$box isVia] || [[$box getTechLayer] getName] ne "Metal1")} {
                error "revision block meets a $net shape at ([$box xMin], [$box yMin])"
            }
        }
    }
}
