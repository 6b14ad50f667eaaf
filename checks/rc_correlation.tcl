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
    # ones, over the routed nets. The rules are those of the kit's platform
    # in the open flow, which sign-off also extracts with.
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
    # and it counts whole for each of the two nets.
    proc accumulate {name key value} {
        upvar #0 $name sums
        if {![dict exists $sums $key]} {
            dict set sums $key 0.0
        }
        dict set sums $key [expr {[dict get $sums $key] + $value}]
    }

    foreach name {length resistance_sum capacitance_sum via_count via_resistance_sum} {
        set $name {}
    }
    set nets 0
    set unplaced_coupling 0.0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr nets
        array unset node_layer
        foreach rseg [$net getRSegs] {
            set shape [$wire getShape [$rseg getShapeId]]
            set resistance [$rseg getResistance 0]
            if {[$shape isVia]} {
                set layer [cut_layer $shape]
                set node_layer([$rseg getTargetNode]) $layer
                accumulate via_count $layer 1
                accumulate via_resistance_sum $layer $resistance
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set node_layer([$rseg getTargetNode]) $layer
            accumulate length $layer [expr {double([$shape getLength]) / $dbu}]
            accumulate resistance_sum $layer $resistance
            accumulate capacitance_sum $layer [$rseg getCapacitance 0 1.0]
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
                set unplaced_coupling [expr {$unplaced_coupling + $coupling}]
                continue
            }
            accumulate capacitance_sum $node_layer([$node getId]) $coupling
        }
    }
    if {$nets == 0} {
        error "no routed net in $build/$stage/rxe.def"
    }

    # COMPARISON
    # The flow's values are in kohm/um and pF/um.
    table {layer 10 "wire um" 12 "R flow" 11 "R extracted" 12 "R diff" 8 "C flow" 11 "C extracted" 12 "C diff" 8 result 6}
    set fitted {}
    foreach {layer flow_resistance flow_capacitance} $layer_rc {
        if {![dict exists $length $layer]} {
            table_row $layer 0 $flow_resistance - - $flow_capacitance - - "no wire"
            continue
        }
        set microns [dict get $length $layer]
        set resistance [expr {[dict get $resistance_sum $layer] / 1000.0 / $microns}]
        set capacitance [expr {[dict get $capacitance_sum $layer] / 1000.0 / $microns}]
        set resistance_error [expr {$flow_resistance / $resistance - 1.0}]
        set capacitance_error [expr {$flow_capacitance / $capacitance - 1.0}]
        set passed [expr {abs($resistance_error) <= $tolerance && abs($capacitance_error) <= $tolerance}]
        table_row $layer [format %.0f $microns] $flow_resistance [format %.3e $resistance] \
            [format "%+.1f%%" [expr {100 * $resistance_error}]] $flow_capacitance [format %.3e $capacitance] \
            [format "%+.1f%%" [expr {100 * $capacitance_error}]] \
            [judge $passed [format "%s R %+.1f%% C %+.1f%%" $layer [expr {100 * $resistance_error}] [expr {100 * $capacitance_error}]]]
        lappend fitted [format "    %s %.3e %.3e" $layer $resistance $capacitance]
        dict unset length $layer
    }
    foreach layer [dict keys $length] {
        table_row $layer [format %.0f [dict get $length $layer]] - - - - - - \
            [judge 0 "$layer carries routed wire but has no value in the flow"]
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
    say "nets $nets, coupling on via nodes or pins [format %.1f $unplaced_coupling] fF, left out"
    say "fitted values, kohm/um and pF/um:"
    say "set layer_rc \{"
    foreach line $fitted {
        say $line
    }
    say "\}"
    say "set via_resistance \{$fitted_vias\}"
}
