source checks/common.tcl

set stage final
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}

# A_CLK slew in ns and A_DOUT load in pF: the capture check's limits and the
# last entry of the SRAM Liberty tables
set forced(bounds) {0.10 0.035}
set forced(table) {0.5952 0.064}

# PERIOD AND CONDITION SESSION
# Every SRAM read path in func at the slow corner, extracted, at one core
# period, either with the layout's own clock slew and read data loads or
# with every A_CLK and every A_DOUT net forced to one of the pairs above.
# A forced session reads the layout session's parasitics without the A_DOUT
# nets, because a net load does not replace extracted parasitics in every
# timer. The load then stands in for the wire, less the pins' own
# capacitance, so that the macro drives exactly the forced load.
if {[info exists ::env(SESSION)]} {
    source flow/settings.tcl
    lassign [split $::env(SESSION) :] ::CORE_PERIOD condition
    read_layout $stage
    set srams {}
    set read_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    dict set read_nets [[$iterm getNet] getName] 1
                }
            }
        }
    }
    foreach lib $libs(slow) {
        read_liberty $lib
    }
    set_wire_parasitics
    set ::clock_tree_built 1
    read_constraints func
    set rows $::env(SESSION_ROWS)
    if {$condition eq "layout"} {
        load_parasitics $stage [file rootname $rows].spef
    } else {
        set source [open $::env(LAYOUT_SPEF)]
        set target [open [file rootname $rows].spef w]
        set dropped {}
        set skip 0
        while {[gets $source line] >= 0} {
            if {[regexp {^(\*\d+) (\S+)$} $line - index name] && [dict exists $read_nets $name]} {
                dict set dropped $index 1
            } elseif {[regexp {^\*D_NET (\S+) } $line - index]} {
                set skip [dict exists $dropped $index]
            }
            if {!$skip} {
                puts $target $line
            } elseif {$line eq "*END"} {
                set skip 0
            }
        }
        close $source
        close $target
        if {[dict size $dropped] != [dict size $read_nets]} {
            error "[dict size $dropped] of [dict size $read_nets] read data nets found in $::env(LAYOUT_SPEF)"
        }
        read_spef [file rootname $rows].spef
    }
    set scene [sta::cmd_scene]
    set period [get_property [get_clocks clk_core] period]

    # One row per macro: its worst read path, the least lead over its capture
    # registers and the largest lead less slack among them, which is the
    # macro's floor.
    proc measure {condition} {
        global srams scene channel period
        foreach sram $srams {
            set clock_pin [get_pins $sram/A_CLK]
            set clock [get_property $clock_pin arrival_max_rise]
            set slew [get_property $clock_pin slew_max]
            set load 0.0
            foreach net [get_nets -quiet -of_objects [get_pins $sram/A_DOUT*]] {
                set load [expr {max($load, [$net capacitance $scene max] * 1e15)}]
            }
            set ends [find_timing_paths -through [get_pins $sram/A_DOUT*] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1]
            if {![llength $ends]} {
                error "no read path from $sram"
            }

            # A later timing query frees the path ends, so their figures are
            # read first.
            set paths {}
            foreach path_end $ends {
                lappend paths [list [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] \
                    [get_property $path_end slack] [get_property [lindex [get_property $path_end points] 0] arrival] \
                    [expr {[$path_end data_arrival_time] * 1e9}] [expr {[$path_end data_required_time] * 1e9}] \
                    [expr {[$path_end margin] * 1e9}] [expr {[$path_end target_clk_delay] * 1e9}]]
            }
            set least 1e9
            set floor -1e9
            foreach path $paths {
                lassign $path register slack
                set late [get_property [get_pins $register/CLK] arrival_max_rise]
                set lead [expr {$late - $clock}]
                set least [expr {min($least, $lead)}]
                if {$lead - $slack > $floor} {
                    set floor [expr {$lead - $slack}]
                    set floor_path $path
                    set floor_late $late
                }
            }

            # The floor's terms on its register: access, wire, setup, the
            # capture clock's late less early arrival, and the common-path
            # credit less the uncertainty.
            lassign $floor_path floor_register - output arrival required setup early
            set terms [list [expr {$output - $clock}] [expr {$arrival - $output}] $setup [expr {$floor_late - $early}] \
                [expr {$required - $period - $early + $setup}]]

            lassign [lindex [lsort -real -index 1 $paths] 0] register slack output - - setup
            puts $channel [list $condition $sram $register [format %.4f $slew] [format %.2f $load] \
                [format %.4f [expr {$output - $clock}]] [format %.4f $setup] [format %.4f $least] \
                [format %.4f $floor] $floor_register {*}[lmap term $terms {format %.4f $term}] [format %.4f $slack]]
        }
    }

    if {$condition ne "layout"} {
        lassign $forced($condition) forced_slew forced_load
        foreach sram $srams {
            set_assigned_transition -rise $forced_slew [get_pins $sram/A_CLK]
            set_assigned_transition -fall $forced_slew [get_pins $sram/A_CLK]
            foreach net [get_nets -quiet -of_objects [get_pins $sram/A_DOUT*]] {
                set_load 0.0 $net
                set pins [expr {[$net capacitance $scene max] * 1e12}]
                set_load [expr {$forced_load - $pins}] $net
                set load [expr {[$net capacitance $scene max] * 1e12}]
                if {abs($load - $forced_load) > 1e-4} {
                    error "[get_full_name $net] takes [format %.4f $load] pF, not $forced_load pF"
                }
            }
            set slew [get_property [get_pins $sram/A_CLK] slew_max]
            if {abs($slew - $forced_slew) > 1e-3} {
                error "$sram/A_CLK has a slew of [format %.4f $slew] ns, not $forced_slew ns"
            }
        }
    }

    set channel [open $rows w]
    measure $condition
    close $channel
    exit 0
}

run_record sram_corner_$stage {
    source flow/settings.tcl
    set periods {7.143 8.333}
    set srams_planned 7

    table {period 7 macro 17 condition 10 "clock slew" 10 "load fF" 8 access 7 setup 7 "least lead" 11 floor 7 \
        slack 7 "worst register" 48}
    set floors {}
    foreach period $periods {
        set rows {}
        foreach condition {layout bounds table} {
            set ::env(LAYOUT_SPEF) $build/checks/sram_corner_${stage}_${period}_layout.spef
            lappend rows {*}[run_session checks/sram_corner.tcl $period:$condition \
                $build/checks/sram_corner_${stage}_${period}_$condition.txt 16]
        }
        foreach condition {layout bounds table} {
            set found [lsearch -all -inline -index 0 $rows $condition]
            if {[llength $found] != $srams_planned} {
                error "[llength $found] macros with the $condition's figures at $period ns, planned $srams_planned"
            }
        }
        foreach row [lsort -index 1 $rows] {
            lassign $row condition sram register slew load access setup least floor
            set slack [lindex $row end]
            table_row $period $sram $condition [format %.3f $slew] [format %.1f $load] [format %.3f $access] \
                [format %.3f $setup] [format %.3f $least] [format %.3f $floor] [format %.3f $slack] $register
            lappend worst($period,$condition) [list $sram $slack]
            lappend floors [list $period {*}$row]
        }
    }

    # FLOORS
    table {period 7 macro 17 condition 10 access 7 wire 7 setup 7 "clock spread" 13 "credit less unc." 17 floor 7 \
        "at register" 48}
    foreach row $floors {
        lassign $row period condition sram - - - - - - floor register access wire setup spread credit
        table_row $period $sram $condition [format %.3f $access] [format %.3f $wire] [format %.3f $setup] \
            [format %.3f $spread] [format %.3f $credit] [format %.3f $floor] $register
    }

    say ""
    say "slow corner, func, extracted, times in ns; every A_CLK and every A_DOUT net forced to the capture check's\
        limits in bounds, [lindex $forced(bounds) 0] ns and [expr {[lindex $forced(bounds) 1] * 1000}] fF, and to\
        the Liberty table's last entry in table, [lindex $forced(table) 0] ns and [expr {[lindex $forced(table) 1] * 1000}] fF"
    say "access is the derated clock-to-output of the worst path; least lead is over the macro's capture registers;"
    say "floor is the largest lead less slack among them, the lead that the macro's reads need:"
    say "floor = access + wire + setup - period + clock spread - credit, where the clock spread is the capture"
    say "register's late less early clock arrival and the credit is the common-path credit less the uncertainty"
    foreach period $periods {
        foreach condition {bounds table} {
            set order [lsort -real -index 1 $worst($period,$condition)]
            set missed 0
            foreach entry $order {
                incr missed [expr {[lindex $entry 1] < 0}]
            }
            say [format "%s at %.3f ns: worst slack %.3f ns (%s), %d of %d macros below zero" \
                $condition $period [lindex $order 0 1] [lindex $order 0 0] $missed [llength $order]]
        }
    }
}
