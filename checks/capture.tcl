source checks/common.tcl

set stage final
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}

run_check capture_$stage {
    source flow/settings.tcl
    read_layout $stage
    set block [ord::get_db_block]

    # SLOW CORNER
    foreach lib $libs(slow) {
        read_liberty $lib
    }
    set_wire_parasitics
    set ::clock_tree_built 1
    read_constraints func
    load_parasitics $stage $build/checks/capture_${stage}_slow.spef
    set scene [sta::cmd_scene]

    # TARGETS
    # Each SRAM read data pin drives its capture register directly, or
    # through the buffers that repair puts at the pin, and the register lies
    # within 200 um of the pin (design plan, Speed grade 140 MHz).
    set distance_limit 200.0
    set pass_through {^sg13g2_(buf|inv)_}
    set register {^sg13g2_s?df}

    # At 0.10 ns of clock slew and 35 fF the 512x64 read needs a lead of
    # 0.37 ns at 7.143 ns, below the clock-tree check's floor of 0.45 ns.
    set slew_limit 0.10
    set load_limit 35.0

    table {macro 16 pins 5 registers 9 "worst um" 9 "worst register" 48 "other logic" 11
        "clock slew ns" 13 "worst load fF" 13 "worst load pin" 14 result 6}
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        set pins 0
        set missing 0
        set registers 0
        set worst 0.0
        set worst_name -
        set logic 0
        set logic_name -
        set load_worst 0.0
        set load_pin -
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set load [expr {[[get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
                capacitance $scene max] * 1e15}]
            if {$load > $load_worst} {
                set load_worst $load
                set load_pin [[$iterm getMTerm] getName]
            }
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

            # Walk through buffers and inverters to the registers.
            set reached 0
            set loaded 0
            set frontier [list $net]
            while {[llength $frontier]} {
                set next {}
                foreach wire $frontier {
                    foreach sink [$wire getITerms] {
                        if {[$sink getIoType] ne "INPUT"} {
                            continue
                        }
                        set cell [$sink getInst]
                        set master [[$cell getMaster] getName]
                        set loaded 1
                        if {[regexp $pass_through $master]} {
                            foreach output [$cell getITerms] {
                                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                                    lappend next [$output getNet]
                                }
                            }
                        } elseif {[regexp $register $master]} {
                            incr registers
                            set reached 1
                            set sink_box [$sink getBBox]
                            set x [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}]
                            set y [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]
                            set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
                            if {$distance > $worst} {
                                set worst $distance
                                set worst_name [$cell getName]
                            }
                        } else {
                            incr logic
                            set logic_name "$master [$cell getName]"
                        }
                    }
                }
                set frontier $next
            }
            incr pins $loaded
            incr missing [expr {$loaded && !$reached}]
        }
        set slew [get_property [get_pins [$inst getName]/A_CLK] slew_max]
        if {![string is double -strict $slew] || $slew <= 0.0} {
            error "no slew at [$inst getName]/A_CLK"
        }

        set reasons {}
        if {!($pins > 0 && $missing == 0 && $logic == 0 && $worst <= $distance_limit)} {
            lappend reasons "$registers registers for $pins loaded read pins ($missing reach none),\
                worst [format %.1f $worst] um, $logic other cells (such as $logic_name)"
        }
        if {$slew > $slew_limit} {
            lappend reasons [format "A_CLK slew %.3f ns above %.2f ns" $slew $slew_limit]
        }
        if {$load_worst > $load_limit} {
            lappend reasons [format "%s load %.1f fF above %.0f fF" $load_pin $load_worst $load_limit]
        }
        set passed [expr {![llength $reasons]}]
        table_row [$inst getName] $pins $registers [format %.1f $worst] $worst_name $logic \
            [format %.3f $slew] [format %.1f $load_worst] $load_pin \
            [judge $passed "[$inst getName]: [join $reasons {, }]"]
    }
    if {$macros != 7} {
        fault "$macros macros in the layout, 7 planned"
    }
    say ""
    say "slew is the late A_CLK transition and load the A_DOUT net's pins and wire, at the slow corner with\
        extracted parasitics"
}
