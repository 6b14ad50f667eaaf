source checks/common.tcl

set stage place
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}

run_check floorplan_$stage {
    source flow/settings.tcl
    read_layout $stage
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # TARGETS
    # Outline, layers and scan from the specification; keep-outs, pin
    # channels and macro places from the plan.
    set target_utilization 52.0
    set utilization_band 2.0
    set target_aspect 1.5
    set aspect_tolerance 0.003
    set top_layer Metal5
    set keep_out_plain 20.0
    set keep_out_pins 40.0
    set channel_rows_planned 50.0
    set target_chains 8
    set chain_spread 0.10
    set flush_tolerance 1.0

    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set core [$block getCoreArea]
    set core_left [microns [$core xMin]]
    set core_bottom [microns [$core yMin]]
    set core_right [microns [$core xMax]]
    set core_top [microns [$core yMax]]
    set core_width [expr {$core_right - $core_left}]
    set core_height [expr {$core_top - $core_bottom}]
    set die [$block getDieArea]
    set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
    set die_height [microns [expr {[$die yMax] - [$die yMin]}]]

    # OUTLINE
    # Cells, taps and macros over the core; filler is left out.
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    set die_aspect [expr {$die_width / $die_height}]

    table {item 36 measured 30 target 30 result 6}
    if {$stage eq "place"} {
        table_row utilization [format "%.1f %%" $core_utilization] "52 +/- 2 %" \
            [judge [expr {abs($core_utilization - $target_utilization) <= $utilization_band}] \
                [format "utilization %.1f %%" $core_utilization]]
    } else {
        table_row utilization [format "%.1f %%" $core_utilization] "judged at placement" -
    }
    table_row "core width x height" [format "%.2f x %.2f um" $core_width $core_height] "" ""
    table_row "die width x height" [format "%.2f x %.2f um" $die_width $die_height] "" ""
    table_row "die aspect" [format "%.5f" $die_aspect] "1.5 +/- 0.3 %" \
        [judge [expr {abs($die_aspect / $target_aspect - 1.0) <= $aspect_tolerance}] \
            [format "die aspect %.5f" $die_aspect]]
    table_row "long edge" [expr {$die_width > $die_height ? "south" : "west"}] south \
        [judge [expr {$die_width > $die_height}] "long edge is not south"]

    # FLOW SETTINGS
    table_row "utilization setting" $utilization 0.52 \
        [judge [expr {$utilization == 0.52}] "flow utilization setting $utilization"]
    table_row "aspect setting" $aspect 1.5 \
        [judge [expr {$aspect == 1.5}] "flow aspect setting $aspect"]
    table_row "scan chain setting" $scan_chains $target_chains \
        [judge [expr {$scan_chains == $target_chains}] "flow sets $scan_chains scan chains"]
    foreach {name range} [list "signal layer setting" $signal_layers "clock layer setting" $clock_layers \
            "router top layer setting" $top_signal_layer] {
        set layer [$tech findLayer [lindex [split $range -] end]]
        set passed [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_level}]
        table_row $name $range "up to $top_layer" [judge $passed "flow $name $range"]
    }

    # MACROS
    # Each SRAM is found by its wrapper's instance name. Its pins face the
    # edge on whose side their shapes lie.
    proc find_macro {wrapper} {
        global block
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string first "$wrapper." [$inst getName]] == 0} {
                return $inst
            }
        }
        error "no SRAM inside $wrapper"
    }

    proc pin_edge {inst} {
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set low 0
        set high 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            if {[$pin yMax] <= $middle} {
                incr low
            } elseif {[$pin yMin] >= $middle} {
                incr high
            }
        }
        if {$low && !$high} {
            return south
        }
        if {$high && !$low} {
            return north
        }
        return "no single edge"
    }

    set def_orientation {R0 N MY FN R180 S MX FS R90 W MXR90 FW R270 E MYR90 FE}
    set wrappers {u_buf0_a u_buf0_b u_buf1_a u_buf1_b u_keys u_ring0 u_ring1}
    foreach wrapper $wrappers {
        set inst [find_macro $wrapper]
        set box [$inst getBBox]
        set macro($wrapper) [list [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
        set facing($wrapper) [pin_edge $inst]
        set orientation($wrapper) [dict get $def_orientation [$inst getOrient]]
    }

    # Planned place of each SRAM, as conditions on its box (x0 y0 x1 y1):
    # flush with a core edge, below another SRAM across the pin channel, or
    # under one with their keep-outs touching.
    proc flush {wrapper edge} {
        global macro flush_tolerance core_left core_right core_bottom core_top
        lassign $macro($wrapper) x0 y0 x1 y1
        switch $edge {
            west {set gap [expr {$x0 - $core_left}]}
            east {set gap [expr {$core_right - $x1}]}
            south {set gap [expr {$y0 - $core_bottom}]}
            north {set gap [expr {$core_top - $y1}]}
        }
        return [expr {abs($gap) <= $flush_tolerance}]
    }

    proc below {wrapper upper least most} {
        global macro
        lassign $macro($wrapper) x0 y0 x1 y1
        lassign $macro($upper) upper_x0 upper_y0 upper_x1 upper_y1
        set gap [expr {$upper_y0 - $y1}]
        set overlap [expr {min($x1, $upper_x1) - max($x0, $upper_x0)}]
        return [expr {$gap >= $least && $gap <= $most && $overlap > 0.9 * ($x1 - $x0)}]
    }

    proc in_north_half {wrapper} {
        global macro core_bottom core_height
        lassign $macro($wrapper) x0 y0 x1 y1
        return [expr {$y0 + $y1 > 2 * $core_bottom + $core_height}]
    }

    set channel_planned [expr {2 * $keep_out_pins + $channel_rows_planned}]
    set keys_gap [expr {2 * $keep_out_plain + $flush_tolerance}]
    set plan [list \
        u_buf0_a south "north-west corner" {[flush u_buf0_a west] && [flush u_buf0_a north]} \
        u_buf0_b north "west edge, channel below u_buf0_a" \
            {[flush u_buf0_b west] && [below u_buf0_b u_buf0_a $channel_planned 1e9] && [in_north_half u_buf0_b]} \
        u_buf1_a south "north-east corner" {[flush u_buf1_a east] && [flush u_buf1_a north]} \
        u_buf1_b north "east edge, channel below u_buf1_a" \
            {[flush u_buf1_b east] && [below u_buf1_b u_buf1_a $channel_planned 1e9] && [in_north_half u_buf1_b]} \
        u_keys south "under u_buf1_b" {[below u_keys u_buf1_b 0 $keys_gap]} \
        u_ring0 north "south-west corner" {[flush u_ring0 west] && [flush u_ring0 south]} \
        u_ring1 north "south-east corner" {[flush u_ring1 east] && [flush u_ring1 south]}]

    table {SRAM 10 orientation 12 "pins face" 10 "planned pins" 13 "lower left um" 20 "planned place" 36 result 6}
    foreach {wrapper planned_facing place condition} $plan {
        lassign $macro($wrapper) x0 y0
        set passed 1
        if {$orientation($wrapper) ni {N FN S FS}} {
            set passed [judge 0 "$wrapper turned $orientation($wrapper)"]
        }
        if {$facing($wrapper) ne $planned_facing} {
            set passed [judge 0 "$wrapper pins face $facing($wrapper)"]
        }
        if {![expr $condition]} {
            set passed [judge 0 "$wrapper off its planned place, $place"]
        }
        table_row $wrapper $orientation($wrapper) $facing($wrapper) $planned_facing \
            [format "%.2f %.2f" $x0 $y0] $place [expr {$passed eq "1" ? "ok" : "FAIL"}]
    }

    # KEEP-OUTS
    # The plan's keep-out around each SRAM, 40 um in front of its pins and
    # 20 um elsewhere, clipped to the core, holds no standard cell.
    foreach wrapper $wrappers {
        lassign $macro($wrapper) x0 y0 x1 y1
        set below [expr {$facing($wrapper) eq "south" ? $keep_out_pins : $keep_out_plain}]
        set above [expr {$facing($wrapper) eq "north" ? $keep_out_pins : $keep_out_plain}]
        set keep_out($wrapper) [list \
            [expr {max($core_left, $x0 - $keep_out_plain)}] [expr {max($core_bottom, $y0 - $below)}] \
            [expr {min($core_right, $x1 + $keep_out_plain)}] [expr {min($core_top, $y1 + $above)}]]
        set intruders($wrapper) {}
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        foreach wrapper $wrappers {
            lassign $keep_out($wrapper) left bottom right top
            if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
                lappend intruders($wrapper) [$inst getName]
            }
        }
    }

    # PIN CHANNELS
    # Rows between the two keep-outs of each buffer pair, along the whole
    # SRAM width. Part rows at either end of the band are not counted.
    proc channel_rows {upper lower} {
        global macro block keep_out_pins row_height
        lassign $macro($upper) x0 upper_y0 x1
        lassign $macro($lower) lower_x0 lower_y0 lower_x1 lower_y1
        set band_bottom [expr {$lower_y1 + $keep_out_pins}]
        set band_top [expr {$upper_y0 - $keep_out_pins}]
        set x0 [expr {max($x0, $lower_x0)}]
        set x1 [expr {min($x1, $lower_x1)}]
        set spans [dict create]
        foreach row [$block getRows] {
            set box [$row getBBox]
            set y0 [microns [$box yMin]]
            if {$y0 < $band_bottom - 1e-6 || [microns [$box yMax]] > $band_top + 1e-6} {
                continue
            }
            dict lappend spans $y0 [list [microns [$box xMin]] [microns [$box xMax]]]
        }
        set covered 0
        dict for {y0 pieces} $spans {
            set reach $x0
            foreach piece [lsort -real -index 0 $pieces] {
                lassign $piece left right
                if {$left <= $reach + 1e-6} {
                    set reach [expr {max($reach, $right)}]
                }
            }
            if {$reach >= $x1 - 1e-6} {
                incr covered
            }
        }
        return [list [expr {$band_top - $band_bottom}] [expr {$covered * $row_height}]]
    }

    table {SRAM 10 "keep-out um" 40 "cells inside" 14 result 6}
    foreach wrapper $wrappers {
        set count [llength $intruders($wrapper)]
        table_row $wrapper [join [lmap value $keep_out($wrapper) {format %.2f $value}]] $count \
            [judge [expr {$count == 0}] "$count cells in the keep-out of $wrapper, first [lindex $intruders($wrapper) 0]"]
    }

    table {"pin channel" 20 "band um" 10 "rows um" 10 target 30 result 6}
    foreach {upper lower} {u_buf0_a u_buf0_b u_buf1_a u_buf1_b} {
        lassign [channel_rows $upper $lower] band rows
        set least [expr {$band - 2 * $row_height}]
        table_row "$upper/$lower" [format %.2f $band] [format %.2f $rows] \
            [format "band >= %.0f, rows >= %.2f" $channel_rows_planned $least] \
            [judge [expr {$band >= $channel_rows_planned - $flush_tolerance && $rows >= $least}] \
                [format "pin channel of %s has %.2f um of rows in %.2f um" $upper $rows $band]]
    }

    # PINS
    # Ingress and egress on the south edge, west to east ingress 0, egress,
    # ingress 1, in the order the floorplan wrote down for the spine. Clocks,
    # resets, scan and test controls on the west edge.
    set die [$block getDieArea]
    set pins_south {}
    set pins_west {}
    set pins_stray {}
    set pins_high {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {![llength $bpins] || ![llength [[lindex $bpins 0] getBoxes]]} {
            lappend pins_stray "$name unplaced"
            continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            lappend pins_high "$name on [$layer getName]"
        }
        if {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
        } else {
            set edge other
        }
        if {[regexp {^(ing0|ing1|egr)_} $name]} {
            set planned south
        } elseif {[regexp {^(clk_core|clk_egr|rst_core_n|rst_egr_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
            set planned west
        } else {
            set planned none
        }
        if {$edge ne $planned} {
            lappend pins_stray "$name on the $edge edge, planned $planned"
        } elseif {$edge eq "south"} {
            lappend pins_south [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
        } else {
            lappend pins_west $name
        }
    }
    set south_order [lmap entry [lsort -integer -index 1 $pins_south] {lindex $entry 0}]

    # Group order along the south edge
    set groups {}
    foreach name $south_order {
        regexp {^(ing0|ing1|egr)_} $name - group
        if {[lindex $groups end] ne $group} {
            lappend groups $group
        }
    }

    # Order written by the floorplan
    set written {}
    set pin_list $build/floorplan/pins.txt
    if {![file exists $pin_list]} {
        error "no pin list at $pin_list"
    }
    set channel [open $pin_list]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength $line] != 5} {
            error "unparsed line in $pin_list: $line"
        }
        if {[lindex $line 1] eq "south"} {
            lappend written [lindex $line 0]
        }
    }
    close $channel
    set first_difference -1
    for {set index 0} {$index < max([llength $written], [llength $south_order])} {incr index} {
        if {[lindex $written $index] ne [lindex $south_order $index]} {
            set first_difference $index
            break
        }
    }

    table {pins 36 measured 40 target 30 result 6}
    table_row "south edge" "[llength $pins_south] pins" "ing0_*, egr_*, ing1_*" ""
    table_row "south groups west to east" [join $groups ", "] "ing0, egr, ing1" \
        [judge [expr {$groups eq {ing0 egr ing1}}] "south pin groups run [join $groups {, }]"]
    table_row "south order against pins.txt" \
        [expr {$first_difference < 0 ? "same" : "differs at [lindex $south_order $first_difference]"}] \
        "same" [judge [expr {$first_difference < 0}] "south pin order differs from the written order at position $first_difference"]
    table_row "west edge" "[llength $pins_west] pins" "clocks, resets, scan, test" ""
    table_row "pins off their edge" [llength $pins_stray] 0 \
        [judge [expr {![llength $pins_stray]}] "pin [lindex $pins_stray 0]"]
    table_row "pins above $top_layer" [llength $pins_high] 0 \
        [judge [expr {![llength $pins_high]}] "pin [lindex $pins_high 0]"]

    # FROZEN PIN LIST
    # Every placed signal pin keeps the edge, layer and centre of the
    # committed list of the frozen outline. PIN_LIST names another list.
    set frozen_list views/rxe_pins.csv
    if {[info exists ::env(PIN_LIST)] && $::env(PIN_LIST) ne ""} {
        set frozen_list $::env(PIN_LIST)
    }
    if {![file exists $frozen_list]} {
        error "no pin list at $frozen_list"
    }
    set channel [open $frozen_list]
    set frozen [dict create]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[string match "#*" $line] || $line eq "name,edge,layer,x_um,y_um"} {
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]] ||
                ![string is double -strict [lindex $fields 4]]} {
            close $channel
            error "unparsed line in $frozen_list: $line"
        }
        dict set frozen [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    set moved {}
    set unlisted {}
    set placed_count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        incr placed_count
        if {![dict exists $frozen $name]} {
            lappend unlisted $name
            continue
        }
        lassign [dict get $frozen $name] edge layer x y
        set placed_edge none
        set placed_layer none
        set placed_x 0.0
        set placed_y 0.0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set placed_layer [[$box getTechLayer] getName]
                set placed_x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
                set placed_y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                if {[$box yMin] == [$die yMin]} {
                    set placed_edge south
                } elseif {[$box xMin] == [$die xMin]} {
                    set placed_edge west
                } elseif {[$box xMax] == [$die xMax]} {
                    set placed_edge east
                } elseif {[$box yMax] == [$die yMax]} {
                    set placed_edge north
                }
            }
        }
        if {$placed_edge ne $edge || $placed_layer ne $layer ||
                abs($placed_x - $x) > 0.001 || abs($placed_y - $y) > 0.001} {
            lappend moved [format "%s at %s %s %.3f %.3f, listed %s %s %.3f %.3f" $name \
                $placed_edge $placed_layer $placed_x $placed_y $edge $layer $x $y]
        }
        dict unset frozen $name
    }
    table_row "pins against the frozen list" "[llength $moved] moved of $placed_count" 0 \
        [judge [expr {![llength $moved]}] "pin [lindex $moved 0]"]
    table_row "pins not in the list" [llength $unlisted] 0 \
        [judge [expr {![llength $unlisted]}] "pin [lindex $unlisted 0] is not in $frozen_list"]
    table_row "listed pins not placed" [dict size $frozen] 0 \
        [judge [expr {![dict size $frozen]}] "pin [lindex [dict keys $frozen] 0] of $frozen_list is not placed"]

    # SCAN CHAINS
    # The chain order written at placement, confirmed by tracing each chain
    # from its scan_in port through scan inputs and buffers to its scan_out.
    proc net_of {inst pin} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            return NULL
        }
        return [$iterm getNet]
    }

    proc scan_element {inst} {
        global scan_twin lockup_cell
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} {
            return 0
        }
        return [expr {$master in [dict values $scan_twin] || $master eq $lockup_cell}]
    }

    # Scan inputs and scan outputs that a net reaches through buffers and
    # inverters, each with the number of inversions on the way
    proc scan_loads {net {inverted 0}} {
        global lockup_cell
        set found {}
        if {$net eq "NULL"} {
            return $found
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($master eq $lockup_cell && $pin eq "D")} {
                lappend found [list $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend found {*}[scan_loads [net_of $inst X] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend found {*}[scan_loads [net_of $inst Y] [expr {!$inverted}]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list "port [$bterm getName]" $inverted]
            }
        }
        return $found
    }

    proc clock_port {net} {
        global clock_of_net
        if {$net eq "NULL"} {
            return none
        }
        if {[info exists clock_of_net($net)]} {
            return $clock_of_net($net)
        }
        set port none
        foreach bterm [$net getBTerms] {
            set port [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$port eq "none" && $driver ne "NULL"} {
            set inst [$driver getInst]
            foreach pin {CLK A} {
                if {[$inst findITerm $pin] ne "NULL"} {
                    set port [clock_port [net_of $inst $pin]]
                    break
                }
            }
        }
        set clock_of_net($net) $port
        return $port
    }

    proc clock_of {inst} {
        global lockup_cell
        if {[[$inst getMaster] getName] eq $lockup_cell} {
            return [clock_port [net_of $inst GATE_N]]
        }
        return [clock_port [net_of $inst CLK]]
    }

    set chain_file $build/place/scan_chains.txt
    if {![file exists $chain_file]} {
        error "no chain list at $chain_file"
    }
    set channel [open $chain_file]
    set number 0
    foreach line [split [string trim [read $channel]] "\n"] {
        incr number
        if {![regexp {^(\d+)\t(\S+)$} $line - chain name]} {
            error "unparsed line $number in $chain_file"
        }
        lappend written_chain($chain) $name
    }
    close $channel

    # Flops of each clock over the whole design
    set flop_count 0
    set egress_flops 0
    foreach inst [$block getInsts] {
        if {[scan_element $inst] && [[$inst getMaster] getName] ne $lockup_cell} {
            incr flop_count
            if {[clock_of $inst] eq "clk_egr"} {
                incr egress_flops
            }
        }
    }

    table {chain 6 flops 7 "first element" 48 "last element" 48 "clocks in order" 26 result 6}
    set chained 0
    set lengths {}
    set seen [dict create]
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            error "no port scan_in\[$chain\]"
        }
        set net [$port getNet]
        set traced {}
        set ending ""
        while {[llength $traced] <= $flop_count + 1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set ending "[llength $loads] scan loads after [expr {[llength $traced] ? [[lindex $traced end] getName] : "scan_in"}]"
                break
            }
            lassign [lindex $loads 0] load inverted
            if {$inverted} {
                set ending "an inversion before $load"
                break
            }
            if {[string match "port *" $load]} {
                set ending [lindex $load 1]
                break
            }
            lappend traced $load
            set net [net_of $load Q]
        }

        set names [lmap inst $traced {$inst getName}]
        set clocks {}
        set flops 0
        foreach inst $traced {
            set clock [expr {[[$inst getMaster] getName] eq $lockup_cell ? "lockup" : [clock_of $inst]}]
            if {[lindex $clocks end] ne $clock} {
                lappend clocks $clock
            }
            if {$clock ne "lockup"} {
                incr flops
            }
            dict incr seen [$inst getName]
        }
        incr chained $flops
        lappend lengths $flops
        set last [lindex $names end]
        set planned_clocks [expr {$chain == $target_chains - 1 ? {clk_egr lockup clk_core} : {clk_core}}]

        set passed 1
        if {$ending ne "scan_out\[$chain\]"} {
            set passed [judge 0 "chain $chain ends at $ending"]
        }
        if {![info exists written_chain($chain)] || $written_chain($chain) ne $names} {
            set passed [judge 0 "chain $chain differs from $chain_file"]
        }
        if {$clocks ne $planned_clocks} {
            set passed [judge 0 "chain $chain runs through [join $clocks {, }]"]
        }
        if {[string match *sync*stage1* $last]} {
            set passed [judge 0 "chain $chain ends on the synchronizer stage $last"]
        }
        table_row $chain $flops [lindex $names 0] $last [join $clocks ", "] [expr {$passed eq "1" ? "ok" : "FAIL"}]
    }

    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set repeated [llength [lmap {name count} $seen {expr {$count > 1 ? $name : [continue]}}]]
    table {scan 36 measured 30 target 30 result 6}
    table_row "chains listed" [llength [array names written_chain]] $target_chains \
        [judge [expr {[llength [array names written_chain]] == $target_chains}] \
            "$chain_file lists [llength [array names written_chain]] chains"]
    table_row "chain lengths" "$shortest to $longest" "within 10 %" \
        [judge [expr {$longest <= (1.0 + $chain_spread) * $shortest}] "chain lengths $shortest to $longest"]
    table_row "scan flops on chains (spares apart)" "$chained of $flop_count" "all, once" \
        [judge [expr {$chained == $flop_count && $repeated == 0}] "$chained of $flop_count scan flops on chains, $repeated twice"]
    table_row "clk_egr flops" "$egress_flops, all on chain 7" "on chain 7 before the lockup" ""

    # SPARE CELLS
    # Counts by type against the plan's, the ties and open outputs, and the
    # reach of the clusters over the logic and of each clock's spare flops
    # over its registers.
    set spare_planned {
        nand2     sg13g2_nand2_1  196
        nor2      sg13g2_nor2_1   196
        inv       sg13g2_inv_1    196
        a21oi     sg13g2_a21oi_1  98
        o21ai     sg13g2_o21ai_1  98
        mux2      sg13g2_mux2_1   98
        xor2      sg13g2_xor2_1   98
        buf4      sg13g2_buf_4    98
        flop_core sg13g2_sdfrbp_1 98
        flop_egr  sg13g2_sdfrbp_1 6
    }
    set spare_clusters_planned 98
    set spare_planned [dict create {*}[concat {*}[lmap {kind cell count} $spare_planned {list $kind [list $cell $count]}]]]
    set spare_reach_limit 150.0

    proc centre {inst} {
        set box [$inst getBBox]
        return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }

    # After a metal-only ECO the spare list names the spares it uses, whose
    # inputs carry logic and whose outputs drive it.
    set used_spares [dict create]
    if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
        set channel [open $::env(SPARE_LIST)]
        set number 0
        foreach line [split [string trim [read $channel]] "\n"] {
            incr number
            if {[string match "#*" $line] || [string match "instance,*" $line]} {
                continue
            }
            set fields [split $line ,]
            if {[llength $fields] != 6} {
                error "unparsed line $number in $::env(SPARE_LIST)"
            }
            if {[lindex $fields 5] ne ""} {
                dict set used_spares [lindex $fields 0] [lindex $fields 5]
            }
        }
        close $channel
        if {![dict size $used_spares]} {
            error "$::env(SPARE_LIST) marks no spare as used"
        }
    }
    set unused_output {}

    set spare_kinds [dict create]
    set wrong_cell {}
    set untied {}
    set unopen {}
    set badly_clocked {}
    set unjoined {}
    set logic {}
    set registers(clk_core) {}
    set registers(clk_egr) {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        if {![string match spare_* $name]} {
            lappend logic {*}[centre $inst]
            if {[scan_element $inst] && [$master getName] ne $lockup_cell} {
                set clock [clock_of $inst]
                if {$clock in {clk_core clk_egr}} {
                    lappend registers($clock) {*}[centre $inst]
                }
            }
            continue
        }
        if {[regexp {^spare_(\d+)_tie_\d+$} $name - cluster]} {
            lappend cluster_cells($cluster) {*}[centre $inst]
            continue
        }
        if {![regexp {^spare_(\d+)_(flop_core|flop_egr)$} $name - cluster kind] &&
                ![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name - cluster kind]} {
            lappend wrong_cell "$name is not named as a spare"
            continue
        }
        lappend cluster_cells($cluster) {*}[centre $inst]
        dict incr spare_kinds $kind
        if {![dict exists $spare_planned $kind] || [lindex [dict get $spare_planned $kind] 0] ne [$master getName]} {
            lappend wrong_cell "$name is a [$master getName]"
        }
        if {[string match flop_* $kind]} {
            lappend spare_flops([string map {flop_ clk_} $kind]) {*}[centre $inst]
            if {[clock_of $inst] ne [string map {flop_ clk_} $kind]} {
                lappend badly_clocked $name
            }
        }
        if {[dict exists $used_spares $name]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
                    lappend unused_output "$name/[[$iterm getMTerm] getName]"
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND} || $pin eq "CLK"} {
                continue
            }
            set net [$iterm getNet]
            if {[string match flop_* $kind] && $pin in {RESET_B SCE}} {
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    lappend unjoined "$name/$pin"
                }
            } elseif {[$iterm isInputSignal]} {
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    lappend untied "$name/[[$iterm getMTerm] getName]"
                }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unopen "$name/[[$iterm getMTerm] getName]"
            }
        }
    }

    table {"spare cells" 44 measured 22 target 22 result 6}
    set spare_total 0
    dict for {kind planned} $spare_planned {
        lassign $planned cell count
        set measured [expr {[dict exists $spare_kinds $kind] ? [dict get $spare_kinds $kind] : 0}]
        incr spare_total $measured
        table_row "$kind ($cell)" $measured "at least $count" \
            [judge [expr {$measured >= $count}] "$measured spare $kind cells, the plan has $count"]
    }
    set clusters [array names cluster_cells]
    table_row "clusters" [llength $clusters] "at least $spare_clusters_planned" \
        [judge [expr {[llength $clusters] >= $spare_clusters_planned}] \
            "[llength $clusters] spare clusters, the plan has $spare_clusters_planned"]
    table_row "spare cells" $spare_total "" ""
    table_row "spares of the planned cells" "[llength $wrong_cell] wrong" 0 \
        [judge [expr {![llength $wrong_cell]}] [lindex $wrong_cell 0]]
    if {[dict size $used_spares]} {
        set missing [lmap name [dict keys $used_spares] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
        table_row "used by the ECO, as its spare list says" [dict size $used_spares] "[llength $missing] missing" \
            [judge [expr {![llength $missing]}] "used spare [lindex $missing 0] is not in the layout"]
        table_row "used spares driving their logic" "[llength $unused_output] not" 0 \
            [judge [expr {![llength $unused_output]}] "used spare output [lindex $unused_output 0] drives nothing"]
    }
    table_row "inputs on a tie" "[llength $untied] not" 0 \
        [judge [expr {![llength $untied]}] "spare input [lindex $untied 0] is not on a tie"]
    table_row "outputs open" "[llength $unopen] connected" 0 \
        [judge [expr {![llength $unopen]}] "spare output [lindex $unopen 0] is connected"]
    table_row "flop resets and scan enables driven" "[llength $unjoined] not" 0 \
        [judge [expr {![llength $unjoined]}] "spare flop pin [lindex $unjoined 0] is tied or undriven"]
    table_row "flops on their clock" "[llength $badly_clocked] not" 0 \
        [judge [expr {![llength $badly_clocked]}] "spare flop [lindex $badly_clocked 0] is not on its clock"]

    # Largest distance from a point of the first list to its nearest point
    # of the second
    proc farthest {points targets} {
        set worst 0.0
        set worst_point {}
        foreach {x y} $points {
            set nearest Inf
            foreach {target_x target_y} $targets {
                set distance [expr {hypot($target_x - $x, $target_y - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_point [list $x $y]
            }
        }
        return [list $worst $worst_point]
    }

    set cluster_points {}
    foreach cluster [lsort $clusters] {
        set sum_x 0.0
        set sum_y 0.0
        foreach {x y} $cluster_cells($cluster) {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [expr {[llength $cluster_cells($cluster)] / 2}]
        lappend cluster_points [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    set reach_rows [list "logic cell to nearest cluster" $logic $cluster_points]
    foreach clock {clk_core clk_egr} {
        if {![info exists spare_flops($clock)]} {
            set spare_flops($clock) {}
        }
        lappend reach_rows "$clock register to a $clock spare flop" $registers($clock) $spare_flops($clock)
    }
    foreach {item points targets} $reach_rows {
        if {![llength $points]} {
            table_row $item "no cells" "" [judge 0 "$item: no cells to measure"]
            continue
        }
        lassign [farthest $points $targets] worst point
        table_row $item [format "%.1f um" $worst] "at most $spare_reach_limit um" \
            [judge [expr {$worst <= $spare_reach_limit}] [format "%s %.1f um at (%.1f, %.1f)" $item $worst {*}$point]]
    }
}
