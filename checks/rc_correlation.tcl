source checks/common.tcl

set stage route
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}

run_check rc_correlation {
    source flow/settings.tcl
    read_layout $stage
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # TARGETS
    # Each layer's R and C before extraction within 5 % of the extracted
    # ones, over the routed nets, and so are the values that placement
    # estimates take for signal and clock nets. The rules are those of the
    # kit's platform in the open flow, which sign-off also extracts with.
    set tolerance 0.05
    set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    if {![file exists $rules]} {
        error "no extraction rules at $rules"
    }

    # EXTRACTION
    # One resistor a wire or via shape, so that each can be put on its layer
    extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res

    # Name of the cut layer of a via shape
    proc cut_layer {shape} {
        global cut_of
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set name [$via getName]
        if {![info exists cut_of($name)]} {
            set cut_of($name) ""
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    set cut_of($name) [$layer getName]
                }
            }
        }
        return $cut_of($name)
    }

    # TOTALS BY LAYER
    # Length in um, R in ohm and C in fF. Ground capacitance sits on each
    # wire resistor; coupling capacitance on the node the resistor ends at,
    # and it counts whole for each of the two nets. A resistor's capacitance
    # is read without the coupling of its node, which would count it twice.
    proc accumulate {name key value} {
        upvar #0 $name sums
        if {![dict exists $sums $key]} {
            dict set sums $key 0.0
        }
        dict set sums $key [expr {[dict get $sums $key] + $value}]
    }

    foreach name {length resistance_sum capacitance_sum via_count via_resistance_sum \
        kind_length kind_resistance kind_capacitance} {
        set $name {}
    }
    set nets 0
    set unplaced 0.0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr nets
        set kind [string tolower [$net getSigType]]
        array unset node_layer
        foreach rseg [$net getRSegs] {
            set shape [$wire getShape [$rseg getShapeId]]
            set resistance [$rseg getResistance 0]
            set ground [$rseg getCapacitance 0 0.0]
            if {[$shape isVia]} {
                set layer [cut_layer $shape]
                set node_layer([$rseg getTargetNode]) $layer
                accumulate via_count $layer 1
                accumulate via_resistance_sum $layer $resistance
                set unplaced [expr {$unplaced + $ground}]
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set node_layer([$rseg getTargetNode]) $layer
            accumulate length $layer [expr {double([$shape getLength]) / $dbu}]
            accumulate resistance_sum $layer $resistance
            accumulate capacitance_sum $layer $ground
            accumulate kind_length $kind [expr {double([$shape getLength]) / $dbu}]
            accumulate kind_resistance $kind $resistance
            accumulate kind_capacitance $kind $ground
        }
        foreach node [$net getCapNodes] {
            set coupling 0.0
            foreach segment [$node getCCSegs] {
                set coupling [expr {$coupling + [$segment getCapacitance 0]}]
            }
            if {$coupling == 0.0} {
                continue
            }
            if {![info exists node_layer([$node getId])] || [string match Via* $node_layer([$node getId])]} {
                set unplaced [expr {$unplaced + $coupling}]
                continue
            }
            accumulate capacitance_sum $node_layer([$node getId]) $coupling
            accumulate kind_capacitance $kind $coupling
        }
    }
    if {$nets == 0} {
        error "no routed net in $build/$stage/rxe.def"
    }

    # COMPARISON
    # The flow's values are in kohm/um and pF/um. A row prints the extracted
    # values and returns them.
    proc compare {name microns resistance_sum capacitance_sum flow_resistance flow_capacitance} {
        global tolerance
        set resistance [expr {$resistance_sum / 1000.0 / $microns}]
        set capacitance [expr {$capacitance_sum / 1000.0 / $microns}]
        set resistance_error [expr {$flow_resistance / $resistance - 1.0}]
        set capacitance_error [expr {$flow_capacitance / $capacitance - 1.0}]
        set passed [expr {abs($resistance_error) <= $tolerance && abs($capacitance_error) <= $tolerance}]
        table_row $name [format %.0f $microns] [format %.3e $flow_resistance] [format %.3e $resistance] \
            [format "%+.1f%%" [expr {100 * $resistance_error}]] [format %.3e $flow_capacitance] \
            [format %.3e $capacitance] [format "%+.1f%%" [expr {100 * $capacitance_error}]] \
            [judge $passed [format "%s R %+.1f%% C %+.1f%%" $name [expr {100 * $resistance_error}] \
                [expr {100 * $capacitance_error}]]]
        return [format "%.3e %.3e" $resistance $capacitance]
    }

    table {layer 10 "wire um" 12 "R flow" 11 "R extracted" 12 "R diff" 8 "C flow" 11 "C extracted" 12 "C diff" 8 result 6}
    set fitted {}
    foreach {layer flow_resistance flow_capacitance} $layer_rc {
        set layer_resistance($layer) $flow_resistance
        set layer_capacitance($layer) $flow_capacitance
        if {![dict exists $length $layer]} {
            table_row $layer 0 $flow_resistance - - $flow_capacitance - - "no wire"
            continue
        }
        lappend fitted "    $layer [compare $layer [dict get $length $layer] [dict get $resistance_sum $layer] \
            [dict get $capacitance_sum $layer] $flow_resistance $flow_capacitance]"
        dict unset length $layer
    }
    foreach layer [dict keys $length] {
        table_row $layer [format %.0f [dict get $length $layer]] - - - - - - \
            [judge 0 "$layer carries routed wire but has no value in the flow"]
    }

    # Placement estimates: signal wires take the mean of their layers, and
    # clock wires their own values.
    set count [llength $signal_wire_layers]
    set flow_wires(signal) [list \
        [expr {[tcl::mathop::+ {*}[lmap layer $signal_wire_layers {set layer_resistance($layer)}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap layer $signal_wire_layers {set layer_capacitance($layer)}]] / $count}]]
    set flow_wires(clock) $clock_wire_rc
    table {nets 10 "wire um" 12 "R flow" 11 "R extracted" 12 "R diff" 8 "C flow" 11 "C extracted" 12 "C diff" 8 result 6}
    foreach kind {signal clock} {
        if {![dict exists $kind_length $kind]} {
            table_row $kind 0 - - - - - - [judge 0 "no routed $kind net"]
            continue
        }
        set fitted_wires($kind) [compare $kind [dict get $kind_length $kind] [dict get $kind_resistance $kind] \
            [dict get $kind_capacitance $kind] {*}$flow_wires($kind)]
    }

    table {via 10 count 12 "R flow" 11 "R extracted" 12 "R diff" 8}
    set fitted_vias {}
    foreach {via flow_resistance} $via_resistance {
        if {![dict exists $via_count $via]} {
            table_row $via 0 $flow_resistance - -
            continue
        }
        set resistance [expr {[dict get $via_resistance_sum $via] / 1000.0 / [dict get $via_count $via]}]
        table_row $via [format %.0f [dict get $via_count $via]] $flow_resistance [format %.3e $resistance] \
            [format "%+.1f%%" [expr {100 * ($flow_resistance / $resistance - 1.0)}]]
        lappend fitted_vias $via [format %.3e $resistance]
    }

    say ""
    say "rules $rules"
    say "nets $nets, capacitance on vias or pins [format %.1f $unplaced] fF, left out"
    say "fitted values, kohm/um and pF/um:"
    say "set layer_rc \{"
    foreach line $fitted {
        say $line
    }
    say "\}"
    say "set via_resistance \{$fitted_vias\}"
    if {[info exists fitted_wires(clock)]} {
        say "set clock_wire_rc \{$fitted_wires(clock)\}"
    }
}
