source checks/common.tcl

# Each timing model against the block's own netlist, timed at the model's
# corner with the constraints the model was written from. The netlist session
# runs this script again with SESSION set to the model's view name.
set views_dir $::env(BUILD_DIR)/views
if {[info exists ::env(VIEW_MODELS_DIR)] && $::env(VIEW_MODELS_DIR) ne ""} {
    set models_dir $::env(VIEW_MODELS_DIR)
} else {
    set models_dir $views_dir
}
set models {func_slow func_typical func_fast shift_slow shift_fast}
set bound_ps 10.0

# NETLIST SESSION
# Rows of port, figure and value in ns. Setup and hold are those of the port
# against its clock port, clock to output the arrival at the output port
# after the clock port's edge.
if {[info exists ::env(SESSION)]} {
    source flow/settings.tcl
    lassign [split $::env(SESSION) _] mode corner
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach lib $libs($corner) {
        read_liberty $lib
    }
    read_verilog $views_dir/rxe.v
    link_design rxe
    read_spef $views_dir/rxe_$corner.spef
    set ::clock_tree_built 1
    read_sdc $views_dir/rxe_model_$::env(SESSION).sdc

    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set rows [open $::env(SESSION_ROWS) w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            foreach {side figure} {max setup min hold} {
                set ends [find_timing_paths -from $port -path_delay $side]
                if {![llength $ends]} {
                    continue
                }
                set path_end [lindex $ends 0]
                set start [get_property [lindex [get_property $path_end points] 0] arrival]
                set data [expr {[$path_end data_arrival_time] * 1e9 - $start}]
                set margin [expr {[$path_end margin] * 1e9}]
                set clock [expr {[$path_end target_clk_delay] * 1e9}]
                if {$figure eq "setup"} {
                    set value [expr {$data + $margin - $clock}]
                } else {
                    set value [expr {$clock + $margin - $data}]
                }
                puts $rows [list $name $figure [format %.5f $value]]
            }
        } else {
            foreach {side figure} {max clock_to_output_max min clock_to_output_min} {
                set ends [find_timing_paths -to $port -path_delay $side]
                if {[llength $ends]} {
                    puts $rows [list $name $figure [format %.5f [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]]]
                }
            }
        }
    }
    close $rows
    exit 0
}

# LIBERTY
# Templates and, for each pin, its timing groups as lists of related pin,
# timing type, early or late, and tables of name, template, indices and
# values. The model's own files have one statement a line.
proc parse_liberty {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {\\\n} $text "" text
    set templates {}
    set pins {}
    set template ""
    set pin ""
    set group ""
    set table ""
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^lu_table_template\((\S+)\)} $line - template]} {
            dict set templates $template {}
        } elseif {$template ne "" && [regexp {^(variable_\d) : (\S+);} $line - key value]} {
            dict set templates $template $key $value
        } elseif {$template ne "" && [regexp {^(index_\d)\("([^"]*)"\);} $line - key value]} {
            dict set templates $template $key [split $value ,]
        } elseif {[regexp {^pin\("([^"]+)"\)} $line - pin]} {
            set template ""
            dict set pins $pin pin_capacitance 0.0
            dict set pins $pin groups {}
        } elseif {$pin ne "" && $group eq "" && [regexp {^capacitance : (\S+);} $line - value]} {
            dict set pins $pin pin_capacitance $value
        } elseif {$pin ne "" && $line eq "timing() \{"} {
            set group [dict create related "" type "" early 0 tables {}]
        } elseif {$group ne "" && [regexp {^related_pin : "([^"]+)";} $line - value]} {
            dict set group related $value
        } elseif {$group ne "" && [regexp {^timing_type : (\S+);} $line - value]} {
            dict set group type $value
        } elseif {$group ne "" && [string match "sdf_cond :*" $line]} {
            dict set group early 1
        } elseif {$group ne "" && [regexp {^(\w+)\((\w+)\) \{$} $line - name used]} {
            set table [dict create name $name template $used]
        } elseif {$table ne "" && [regexp {^(index_\d)\("([^"]*)"\);} $line - key value]} {
            dict set table $key [split $value ,]
        } elseif {$table ne "" && [regexp {^values\((.*)\);$} $line - value]} {
            dict set table values [lmap row [regexp -all -inline {"[^"]*"} $value] {split [string trim $row {"}] ,}]
        } elseif {$line eq "\}"} {
            if {$table ne ""} {
                dict lappend group tables $table
                set table ""
            } elseif {$group ne ""} {
                set groups [dict get $pins $pin groups]
                lappend groups $group
                dict set pins $pin groups $groups
                set group ""
            } else {
                set template ""
                set pin ""
            }
        }
    }
    if {![dict size $pins]} {
        error "no pins in $path"
    }
    return [list $templates $pins]
}

# Linear interpolation in one index, clamped at its ends
proc interpolate {index values at} {
    if {[llength $index] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $at > [lindex $index $i+1]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    set share [expr {max(0.0, min(1.0, ($at - $x0) / ($x1 - $x0)))}]
    return [expr {[lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i])}]
}

# A table's value where transitions are 0 and the output net has the given
# capacitance
proc look_up {templates table capacitance} {
    if {[dict get $table template] eq "scalar"} {
        return [lindex [dict get $table values] 0 0]
    }
    set template [dict get $templates [dict get $table template]]
    set at {}
    foreach key {1 2} {
        if {![dict exists $template variable_$key]} {
            continue
        }
        set index [expr {[dict exists $table index_$key] ? [dict get $table index_$key] : [dict get $template index_$key]}]
        set at_value [expr {[dict get $template variable_$key] eq "total_output_net_capacitance" ? $capacitance : 0.0}]
        lappend at $index $at_value
    }
    set rows [dict get $table values]
    if {[llength $at] == 2} {
        lassign $at index value
        return [interpolate $index [lindex $rows 0] $value]
    }
    lassign $at index_1 value_1 index_2 value_2
    set column [lmap row $rows {interpolate $index_2 $row $value_2}]
    return [interpolate $index_1 $column $value_1]
}

# The model's figure for a port: worst of rise and fall. Delays are the
# model's own, before the chip's derates.
proc model_figure {templates pin figure load} {
    set capacitance [expr {[dict get $pin pin_capacitance] + $load}]
    set found {}
    foreach group [dict get $pin groups] {
        set type [dict get $group type]
        set early [dict get $group early]
        switch $figure {
            setup {set wanted [expr {$type in {setup_rising recovery_rising}}]}
            hold {set wanted [expr {$type in {hold_rising removal_rising}}]}
            clock_to_output_max {set wanted [expr {$type eq "rising_edge" && !$early}]}
            clock_to_output_min {set wanted [expr {$type eq "rising_edge" && $early}]}
        }
        if {!$wanted} {
            continue
        }
        foreach table [dict get $group tables] {
            if {[dict get $table name] in {rise_constraint fall_constraint cell_rise cell_fall}} {
                lappend found [look_up $templates $table $capacitance]
            }
        }
    }
    if {![llength $found]} {
        return ""
    }
    if {$figure eq "clock_to_output_min"} {
        return [tcl::mathfunc::min {*}$found]
    }
    return [tcl::mathfunc::max {*}$found]
}

proc read_file {path} {
    if {![file exists $path]} {
        error "no file at $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

run_check view_correlation {
    source flow/settings.tcl

    # ABSTRACT
    # The LEF must read back into the timer's database as a block with
    # every port and its supply pins.
    read_lef $tech_lef
    read_lef $views_dir/rxe.lef
    set master [[ord::get_db] findMaster rxe]
    if {$master eq "NULL"} {
        error "the abstract defines no rxe"
    }
    set signal_pins 0
    set supply_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins "[$mterm getName] [$mterm getSigType]"
        } else {
            incr signal_pins
        }
    }
    set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    table {abstract 24 measured 44 target 44 result 6}
    table_row "class" [expr {[$master isBlock] ? "BLOCK" : [$master getType]}] BLOCK \
        [judge [$master isBlock] "the abstract is no block"]
    table_row "signal pins" $signal_pins 170 [judge [expr {$signal_pins == 170}] "the abstract has $signal_pins signal pins"]
    table_row "supply pins" [join [lsort $supply_pins] ", "] "VDD POWER, VSS GROUND" \
        [judge [expr {[lsort $supply_pins] eq {{VDD POWER} {VSS GROUND}}}] "supply pins [join $supply_pins {, }]"]
    table_row "obstructions" [join $obstructed " "] "Metal1 to Metal5, TopMetal1" \
        [judge [expr {$obstructed eq {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}}] "obstructions on $obstructed"]

    # TIMING MODELS
    # Every figure goes into the full table; the console shows each model's
    # largest difference and every figure out of bound.
    set full [open $::env(BUILD_DIR)/checks/view_correlation_table.txt w]
    puts $full [format "%-14s %-18s %-20s %9s %7s %10s %8s" model port figure "model ns" derate "netlist ns" "diff ps"]
    table {model 14 port 18 figure 20 "model ns" 9 derate 7 "netlist ns" 10 "diff ps" 8 result 6}
    set worst {}
    foreach model $models {
        lassign [split $model _] mode corner
        lassign [parse_liberty $models_dir/rxe_$model.lib] templates pins

        # Loads as the hand-off SDC states them, derates as the constraints
        # set them for the chip's cells
        set loads {}
        foreach {- load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} \
                [read_file $views_dir/rxe_$mode.sdc]] {
            dict set loads $port $load
        }
        set constraints [read_file $views_dir/rxe_model_$model.sdc]
        if {![regexp -line {^set_timing_derate -late -cell_delay (\S+)} $constraints - late] ||
                ![regexp -line {^set_timing_derate -early -cell_delay (\S+)} $constraints - early]} {
            error "no cell derates in rxe_model_$model.sdc"
        }

        set rows [run_session checks/view_correlation.tcl $model $::env(BUILD_DIR)/checks/view_correlation_$model.txt 3]
        set compared 0
        set largest {0.0 "" ""}
        foreach row $rows {
            lassign $row port figure netlist
            if {![dict exists $pins $port]} {
                fault "$model has no pin $port"
                continue
            }
            set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
            set value [model_figure $templates [dict get $pins $port] $figure $load]
            if {$value eq ""} {
                fault "$model has no $figure arc on $port, which the netlist times"
                table_row $model $port $figure - - [format %.4f $netlist] - FAIL
                continue
            }
            set derate [switch $figure {
                clock_to_output_max {set late}
                clock_to_output_min {set early}
                default {expr 1.0}
            }]
            set difference [expr {1000.0 * ($value * $derate - $netlist)}]
            puts $full [format "%-14s %-18s %-20s %9.4f %7s %10.4f %8.1f" $model $port $figure $value $derate $netlist $difference]
            incr compared
            set passed [expr {abs($difference) <= $bound_ps}]
            if {!$passed} {
                fault [format "%s %s %s differs by %.1f ps" $model $port $figure $difference]
            }
            if {!$passed || abs($difference) > abs([lindex $largest 0])} {
                if {!$passed} {
                    table_row $model $port $figure [format %.4f $value] $derate [format %.4f $netlist] \
                        [format %.1f $difference] FAIL
                }
                if {abs($difference) > abs([lindex $largest 0])} {
                    set largest [list $difference $port $figure $value $derate $netlist]
                }
            }
        }
        # A largest difference out of bound already has its row
        lassign $largest difference port figure value derate netlist
        if {$port ne "" && abs($difference) <= $bound_ps} {
            table_row $model $port $figure [format %.4f $value] $derate [format %.4f $netlist] \
                [format %.1f $difference] ok
        }
        lappend worst [list $model $compared [format %.1f $difference]]
    }

    close $full
    table {model 14 "figures compared" 18 "largest diff ps" 16 bound 10}
    foreach entry $worst {
        lassign $entry model compared difference
        table_row $model $compared $difference "$bound_ps ps"
        if {$compared < 170} {
            fault "$model: only $compared figures compared"
        }
    }
}
