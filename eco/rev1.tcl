source flow/settings.tcl
set eco $::env(ECO_BUILD)

# The released block, read from its DEF, since the step that holds the
# other nets fails on the database.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/final/rxe.def
set block [ord::get_db_block]

# SIGNALS
# The close and free conditions of each held management register, found by
# their function in the base netlist, and every register's data input
source $eco/nets.tcl

proc flop {register} {
    set inst [[ord::get_db_block] findInst "$register\$_DFFE_PP0P_"]
    if {$inst eq "NULL"} {
        error "no flop of register $register"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# PLAN
# Metal revision 1, for each ingress unit u: a header waiting in the held
# register is offered at the next edge (offer = held WAITING and start), and
# a start word that closes the frame after the configuration unit has taken
# the header empties the register and raises closing, so that a zero word
# ends the frame (close_free = close and free). With old_* the base's data
# inputs:
#   held_state[0] = old_0 and not offer
#   held_state[1] = (old_1 or offer) and not close_free
#   closing       = old_closing or close_free
# Each gate is: name, function, inputs in pin order, and the register whose
# data input it drives, if any. An inverter may be a spare inverter or a
# NAND2 or NOR2 with both inputs on one net.
proc unit_plan {unit} {
    global eco_signal
    set prefix "u_ing$unit"
    lassign $eco_signal(ing$unit,free) free_net free_polarity
    lassign $eco_signal(ing$unit,close) close_net close_polarity
    set plan {}
    set free $free_net
    if {!$free_polarity} {
        lappend plan [list free inv [list $free_net] {}]
        set free free
    }
    set close $close_net
    if {!$close_polarity} {
        lappend plan [list close inv [list $close_net] {}]
        set close close
    }
    lappend plan \
        [list offer_n nand2 [list "$prefix.held_state\[0\]" "$prefix.management_start"] {}] \
        [list offer nor2 [list "$prefix.held_state\[1\]" offer_n] {}] \
        [list held_0 mux2 [list old_0 "$prefix.held_state\[1\]" offer] "$prefix.held_state\[0\]"] \
        [list close_free_n nand2 [list $close $free] {}] \
        [list held_1_n o21ai [list old_1 offer close_free_n] {}] \
        [list held_1 inv [list held_1_n] "$prefix.held_state\[1\]"] \
        [list closing_n a21oi [list $close $free old_closing] {}] \
        [list closing inv [list closing_n] "$prefix.management_closing"]
    return $plan
}

set function_pins {
    nand2 {A B}
    nor2  {A B}
    inv   {A}
    mux2  {A0 A1 S}
    o21ai {A1 A2 B1}
    a21oi {A1 A2 B1}
}
set output_pin {nand2 Y nor2 Y inv Y mux2 X o21ai Y a21oi Y}

# The registers that the plan changes must be those whose next state the
# comparison of the patched netlist with the base found changed.
set planned {}
foreach unit {0 1} {
    foreach gate [unit_plan $unit] {
        if {[lindex $gate 3] ne ""} {
            lappend planned [lindex $gate 3]
        }
    }
}
set channel [open $eco/compare.txt]
set compared [lmap line [split [string trim [read $channel]] \n] {
    expr {[regexp {^register (\S+)} $line - register] ? $register : [continue]}
}]
close $channel
if {[lsort $planned] ne [lsort $compared]} {
    error "the plan changes [lsort $planned], the comparison found [lsort $compared]"
}

# SPARES
# Every spare cluster's free gates by kind, from the spare names
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(nand2|nor2|inv|a21oi|o21ai|mux2|xor2|buf4)_\d+$} [$inst getName] - cluster kind]} {
        dict lappend clusters $cluster [list $kind $inst]
    }
}
if {[dict size $clusters] == 0} {
    error "no spare cells found"
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A gate of one function from a cluster's free spares: its own kind first,
# then, for an inverter, a NAND2 or a NOR2
proc take_spare {cluster function} {
    upvar free_spares free_spares
    set kinds [expr {$function eq "inv" ? {inv nand2 nor2} : [list $function]}]
    foreach kind $kinds {
        set index [lsearch -index 0 $free_spares($cluster) $kind]
        if {$index >= 0} {
            set spare [lindex $free_spares($cluster) $index 1]
            set free_spares($cluster) [lreplace $free_spares($cluster) $index $index]
            return [list $kind $spare]
        }
    }
    return {}
}

# Each unit takes the nearest cluster that holds its whole plan.
set dbu [$block getDefUnits]
set used_spares {}
set report [open $eco/route/spares.txt w]
foreach unit {0 1} {
    set plan [unit_plan $unit]
    set registers [list "u_ing$unit.held_state\[0\]" "u_ing$unit.held_state\[1\]" \
        "u_ing$unit.management_closing" "u_ing$unit.management_start"]
    lassign [centre [lmap register $registers {flop $register}]] unit_x unit_y
    set order {}
    dict for {cluster spares} $clusters {
        lassign [centre [lmap spare $spares {lindex $spare 1}]] x y
        lappend order [list [expr {hypot($x - $unit_x, $y - $unit_y) / $dbu}] $cluster]
    }
    set chosen ""
    foreach candidate [lsort -real -index 0 $order] {
        lassign $candidate distance cluster
        if {[lsearch -exact $used_spares $cluster] >= 0} {
            continue
        }
        set free_spares($cluster) [dict get $clusters $cluster]
        set mapping {}
        foreach gate $plan {
            set spare [take_spare $cluster [lindex $gate 1]]
            if {$spare eq ""} {
                set mapping ""
                break
            }
            lappend mapping [concat $gate $spare]
        }
        if {$mapping ne ""} {
            set chosen $cluster
            break
        }
    }
    if {$chosen eq ""} {
        error "no spare cluster holds the plan of u_ing$unit"
    }
    lappend used_spares $chosen
    puts [format "eco: u_ing%d takes cluster %s at %.1f um" $unit $chosen $distance]
    puts $report [format "u_ing%d cluster %s %.1f um" $unit $chosen $distance]

    # NETLIST
    # The base's data inputs of the changed registers
    set old(old_0) [pin_net [flop "u_ing$unit.held_state\[0\]"] D]
    set old(old_1) [pin_net [flop "u_ing$unit.held_state\[1\]"] D]
    set old(old_closing) [pin_net [flop "u_ing$unit.management_closing"] D]
    set gate_net {}
    foreach gate $mapping {
        lassign $gate name function inputs register kind spare
        set net [odb::dbNet_create $block "eco1_ing${unit}_$name"]
        dict set gate_net $name $net
    }
    foreach gate $mapping {
        lassign $gate name function inputs register kind spare
        set pins [dict get $function_pins $function]
        if {$function eq "inv" && $kind ne "inv"} {
            set pins {A B}
            set inputs [list [lindex $inputs 0] [lindex $inputs 0]]
        }
        foreach pin $pins signal $inputs {
            if {[dict exists $gate_net $signal]} {
                set net [dict get $gate_net $signal]
            } elseif {[info exists old($signal)]} {
                set net $old($signal)
            } else {
                set net [$block findNet $signal]
            }
            if {$net eq "NULL"} {
                error "no net $signal for [$spare getName]/$pin"
            }
            set iterm [$spare findITerm $pin]
            set tie [$iterm getNet]
            if {$tie eq "NULL" || ![string match spare_*_low_* [$tie getName]]} {
                error "[$spare getName]/$pin is not on a spare tie"
            }
            $iterm disconnect
            $iterm connect $net
            lappend changed_nets [$net getName] [$tie getName]
            lappend losing_nets $tie
            if {![string match eco1_* [$net getName]]} {
                lappend gaining_nets $net
            }
        }
        set output [$spare findITerm [dict get $output_pin $kind]]
        $output connect [dict get $gate_net $name]
        lappend changed_nets [[dict get $gate_net $name] getName]
        lappend used_instances $spare
        if {$register ne ""} {
            set data [[flop $register] findITerm D]
            lappend changed_nets [[$data getNet] getName]
            lappend losing_nets [$data getNet]
            lappend used_instances [flop $register]
            $data disconnect
            $data connect [dict get $gate_net $name]
        }
        set box [$spare getBBox]
        puts $report [format "  %-14s %-6s %-22s (%.2f, %.2f) %s" $name $function [$spare getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {$register eq "" ? "" : "drives $register"}]]
    }
}
close $report
set changed_nets [lsort -unique $changed_nets]

# HELD WIRING
# Every other net's wiring becomes special wiring for the route, so that the
# router neither moves nor crosses it, and the changed nets keep their wires
# and gain only what their new pins need. Special nets of the base stay.
proc hold_net {net} {
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} {
        return
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "net [$net getName] has a via outside the technology's"
            }
            odb::dbSBox_create $swire $via [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                [expr {([$shape yMin] + [$shape yMax]) / 2}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# Nets that pass over the used spares, within a margin, may make way for
# the spares' pins, as long as all their wiring lies on the layers that the
# ECO may change; the router then draws them anew within those layers.
set eco_layers $::env(ECO_LAYERS)
lassign [split $eco_layers -] bottom_layer top_layer
set routing_levels {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer Metal1] getRoutingLevel] \
            && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        lappend routing_levels [$layer getName]
    }
}
set margin [expr {round($::env(ECO_MARGIN) * $dbu)}]
set areas {}
foreach spare $used_instances {
    set box [$spare getBBox]
    lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Whether all of a net's wiring lies on the ECO's layers, and whether any of
# it lies in the areas round the used spares
proc wiring_of {net} {
    global areas routing_levels
    set within 1
    set near 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {1 0}
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $routing_levels} {
            set within 0
        }
        foreach area $areas {
            lassign $area x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                set near 1
            }
        }
    }
    return [list $within $near]
}

# A net that loses a pin is drawn anew, since its old wire still lands on
# that pin, which now belongs to another net.
set losing_nets [lsort -unique $losing_nets]
foreach net $losing_nets {
    if {![lindex [wiring_of $net] 0]} {
        error "net [$net getName] loses a pin and has wiring outside $eco_layers"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $losing_nets] nets that lose a pin are drawn anew"

# A net that only gains a pin keeps its wiring, and the router adds the
# branch to the new pin. Where such a net already runs above the ECO's
# layers, the router would drop a via onto it there, so the cut layer above
# the ECO's top layer is obstructed round the used spares, except beside
# the changed nets' own cuts.
set gaining_nets [lsort -unique [lmap net $gaining_nets {
    expr {[lsearch -exact $losing_nets $net] < 0 ? $net : [continue]}
}]]
set tech [ord::get_db_tech]
set cut_layer [[$tech findLayer $top_layer] getUpperLayer]
set reach [expr {round($::env(ECO_CUT_REACH) * $dbu)}]
proc near_areas {x0 y0 x1 y1} {
    global areas reach dbu
    set edge [expr {$reach + round(5.0 * $dbu)}]
    foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {$x1 > $ax0 - $edge && $x0 < $ax1 + $edge && $y1 > $ay0 - $edge && $y0 < $ay1 + $edge} {
            return 1
        }
    }
    return 0
}
set keep_out {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] && [[[$shape getTechVia] getBottomLayer] getName] eq $top_layer \
                    && [near_areas [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                lappend keep_out [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq $top_layer \
                        && [near_areas [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}
# A box less the windows, as rectangles in bands between the windows' edges
proc box_minus {box windows} {
    lassign $box x0 y0 x1 y1
    set inside {}
    set edges [list $y0 $y1]
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$wx1 <= $x0 || $wx0 >= $x1 || $wy1 <= $y0 || $wy0 >= $y1} {
            continue
        }
        lappend inside [list [expr {max($wx0, $x0)}] [expr {max($wy0, $y0)}] [expr {min($wx1, $x1)}] [expr {min($wy1, $y1)}]]
        lappend edges [expr {max($wy0, $y0)}] [expr {min($wy1, $y1)}]
    }
    set edges [lsort -integer -unique $edges]
    set pieces {}
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set spans {}
        foreach window $inside {
            lassign $window wx0 wy0 wx1 wy1
            if {$wy0 <= $bottom && $wy1 >= $top} {
                lappend spans [list $wx0 $wx1]
            }
        }
        set x $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span sx0 sx1
            if {$sx0 > $x} {
                lappend pieces [list $x $bottom $sx0 $top]
            }
            set x [expr {max($x, $sx1)}]
        }
        if {$x < $x1} {
            lappend pieces [list $x $bottom $x1 $top]
        }
    }
    return $pieces
}

# Each cut keeps a window of the cut spacing and a little more, in which no
# new cut fits.
set clearance [expr {round(0.30 * $dbu)}]
set windows [lmap box $keep_out {
    lassign $box bx0 by0 bx1 by1
    list [expr {$bx0 - $clearance}] [expr {$by0 - $clearance}] [expr {$bx1 + $clearance}] [expr {$by1 + $clearance}]
}]
set cut_obstructions {}
foreach area $areas {
    lassign $area x0 y0 x1 y1
    set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    foreach piece [box_minus $box $windows] {
        lappend cut_obstructions [odb::dbObstruction_create $block $cut_layer {*}$piece]
    }
}
puts "eco: [llength $gaining_nets] nets that gain a pin keep their wiring, [llength $cut_obstructions] [$cut_layer getName] obstructions"

set held {}
set moved {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $changed_nets [$net getName]] >= 0} {
        continue
    }
    lassign [wiring_of $net] within near
    if {$within && $near} {
        lappend moved [$net getName]
    } else {
        hold_net $net
        lappend held $net
    }
}
puts "eco: [llength $changed_nets] changed nets and [llength $moved] nets beside the spares to route, [llength $held] held"

# ROUTE
# Metal2 and Metal3 only, with the vias to them; the router reaches the
# spares' Metal1 pins through Via1.
set_routing_layers -signal $eco_layers
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_signal_layer -output_drc $eco/route/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"
if {$violations > 0} {
    error "the ECO route left $violations violations"
}

# RESULT
# The held nets go back to no wiring here, since only the changed nets'
# entries of this DEF are spliced into the released one.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
foreach obstruction $cut_obstructions {
    odb::dbObstruction_destroy $obstruction
}
set channel [open $eco/route/changed_nets.txt w]
puts $channel [join [lsort -unique [concat $changed_nets $moved]] \n]
close $channel
write_def $eco/route/rxe.def
