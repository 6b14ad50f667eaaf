source flow/settings.tcl

# Each view comes from a session of its own, named by VIEW: MODE_CORNER for a
# timing model, abstract for the LEF and the netlist, sdc_MODE for a hand-off
# SDC. A timing model's session has only its corner's libraries loaded: with
# several, the fast model takes the slow corner's clock-to-output and hides
# hold misses at the chip level.
set view $::env(VIEW)
set views $build/views
set made_by "written by flow/views.tcl (make views), committed by make release-views"

set ::clock_tree_built 1
read_db $build/final/rxe.odb
set block [ord::get_db_block]

# The first line of a written view is the writer's own stamp. It gives way
# to a comment that names the generator.
proc restamp {path comment} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    if {[string match "*generated-by:*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set channel [open $path w]
    puts $channel $comment
    puts -nonewline $channel [join $lines "\n"]
    close $channel
}

# The mode's constraints without their set_driving_cell lines, since a driver
# on the clock ports would enter every arc of the model
proc model_constraints {mode path} {
    global sdc
    set channel [open $sdc($mode)]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[lsearch -glob $kept *set_driving_cell*] >= 0} {
        error "$sdc($mode) sets a driving cell in a form that the views cannot leave out"
    }
    set channel [open $path w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Gate and diffusion area in um2 on the net of a block pin, from the cells'
# LEF antenna values
proc pin_antenna {bterm} {
    set gate 0.0
    set diffusion 0.0
    foreach iterm [[$bterm getNet] getITerms] {
        set mterm [$iterm getMTerm]
        set model [$mterm getDefaultAntennaModel]
        if {$model ne "NULL" && $model ne ""} {
            foreach entry [$model getGateArea] {
                set gate [expr {$gate + [lindex $entry 0]}]
            }
        }
        foreach entry [$mterm getDiffArea] {
            set diffusion [expr {$diffusion + [lindex $entry 0]}]
        }
    }
    return [list $gate $diffusion]
}

switch -glob $view {
    func_* -
    shift_* {
        lassign [split $view _] mode corner
        foreach lib $libs($corner) {
            read_liberty $lib
        }

        # PARASITICS
        # The kit has only nominal extraction rules, so the SPEF files of the
        # three corners hold the same parasitics.
        set spef $views/rxe_$corner.spef
        if {$mode eq "func"} {
            extract_parasitics -ext_model_file $rcx_rules
            write_spef $spef
        }
        read_spef $spef

        # CONSTRAINTS
        set model_sdc $views/rxe_model_$view.sdc
        model_constraints $mode $model_sdc
        read_sdc $model_sdc

        # TIMING MODEL
        set lib $views/rxe_$view.lib
        write_timing_model -library_name rxe_$view -cell_name rxe $lib
        restamp $lib "/* Timing model of rxe, $mode mode, $corner corner, $made_by */"

        set summary [open $views/timing_$view.txt w]
        puts $summary "setup_wns_ns [format %.3f [worst_slack -max]]"
        puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max]]"
        puts $summary "hold_wns_ns [format %.3f [worst_slack -min]]"
        puts $summary "hold_tns_ns [format %.3f [total_negative_slack -min]]"
        close $summary
    }

    sdc_* {
        # HAND-OFF CONSTRAINTS
        # Read as the flow reads them, with both corners, so that each port
        # budget's reference register is the one nearest the mean arrival at
        # every corner. The writer turns the budgets into plain numbers against
        # that register's clock pin.
        set mode [string range $view 4 end]
        read_libraries
        read_spef $views/rxe_slow.spef
        read_constraints $mode
        set handoff $views/rxe_$mode.sdc
        write_sdc -digits 6 $handoff
        restamp $handoff "# Constraints of rxe, $mode mode, as read on the routed block and $made_by"

        # The writer names the slow library in each driving cell. Without it
        # the driver comes from whichever corner the chip's timer has loaded.
        set text [read_text $handoff]
        regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
        write_text $handoff $text
        foreach pattern {{\msource\M} {/opt/} {/work/} {/var/}} {
            if {[regexp -line "^.*$pattern.*\$" [read_text $handoff] line]} {
                error "$handoff still refers to a file: $line"
            }
        }
    }

    abstract {
        # ABSTRACT
        set lef $views/rxe.lef
        write_abstract_lef -bloat_occupied_layers $lef
        restamp $lef "# Abstract of rxe, $made_by"

        # The abstract's antenna figures must equal the sums over the cells
        # that each pin's net reaches: gate area on inputs, diffusion area on
        # outputs. A missing figure is added after USE SIGNAL.
        set lines [split [read_text $lef] "\n"]
        set pin ""
        foreach line $lines {
            if {[regexp {^  PIN (\S+)$} $line - pin]} {
                set found($pin) {}
            } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+) } $line - kind value]} {
                dict set found($pin) $kind $value
            } elseif {[regexp {^  END (\S+)$} $line - ended] && $ended eq $pin} {
                set pin ""
            }
        }
        set faults {}
        set added {}
        foreach bterm [$block getBTerms] {
            set pin [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {![info exists found($pin)]} {
                lappend faults "$pin missing"
                continue
            }
            lassign [pin_antenna $bterm] gate diffusion
            set kind [expr {[$bterm getIoType] eq "INPUT" ? "GATE" : "DIFF"}]
            set expected [expr {$kind eq "GATE" ? $gate : $diffusion}]
            if {$expected == 0.0} {
                lappend faults "$pin reaches no [string tolower $kind] area"
            } elseif {[dict exists $found($pin) $kind]} {
                if {abs([dict get $found($pin) $kind] - $expected) > 5e-7} {
                    lappend faults "$pin ANTENNA${kind}AREA [dict get $found($pin) $kind], cells give $expected"
                }
            } else {
                dict set added $pin "    ANTENNA${kind}AREA [format %.6f $expected] LAYER [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] ;"
            }
        }
        if {[llength $faults]} {
            error "antenna figures of the abstract: [join [lrange $faults 0 4] {; }]"
        }
        if {[dict size $added]} {
            set result {}
            set pin ""
            foreach line $lines {
                regexp {^  PIN (\S+)$} $line - pin
                lappend result $line
                if {[string trim $line] eq "USE SIGNAL ;" && [dict exists $added $pin]} {
                    lappend result [dict get $added $pin]
                }
            }
            write_text $lef [join $result "\n"]
        }
        puts "abstract: antenna figures of [array size found] pins checked, [dict size $added] added"

        # Every signal pin lies on the edge and layer that the floorplan wrote
        set channel [open $build/floorplan/pins.txt]
        foreach line [split [string trim [read $channel]] "\n"] {
            lassign $line name edge layer
            set planned($name) [list $edge $layer]
        }
        close $channel
        set pin ""
        set misplaced {}
        set checked 0
        foreach line [split [read_text $lef] "\n"] {
            if {[regexp {^  PIN (\S+)$} $line - pin]} {
                set layer ""
            } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;$} $line - layer]} {
            } elseif {$pin ne "" && $layer ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line - x0 y0 x1 y1]} {
                if {[info exists planned($pin)]} {
                    set edge [expr {$y0 == 0 ? "south" : ($x0 == 0 ? "west" : "other")}]
                    if {[list $edge $layer] ne $planned($pin)} {
                        lappend misplaced "$pin on $layer, $edge edge"
                    }
                    incr checked
                    unset planned($pin)
                }
                set pin ""
            }
        }
        if {[llength $misplaced] || [array size planned]} {
            error "abstract pins off the floorplan: [lrange $misplaced 0 4] [lrange [array names planned] 0 4]"
        }
        puts "abstract: $checked signal pins on their planned edge and layer"

        # NETLIST
        # Filler and decap cells carry no logic. The kit has no tap cells.
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {([[$inst getMaster] isFiller] || [string match *decap* $master]) && $master ni $fill_cells} {
                error "[$inst getName] is a $master, which the netlist would keep"
            }
        }
        write_verilog -remove_cells $fill_cells $views/rxe.v
    }

    default {
        error "unknown view $view"
    }
}
