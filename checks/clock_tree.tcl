source checks/common.tcl

set stage cts
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}

# CORNER SESSION
# Late clock arrival at every register clock pin of both domains, at each
# SRAM clock pin and at the clock pin of every register that captures an
# SRAM's read data, with the tree built, in func at one corner. A capture
# register takes an A_DOUT net on its D pin, directly or through the buffers
# and inverters that repair puts at the pin. Its arrival includes the clock
# gate and the buffers of its gated branch.
if {[info exists ::env(SESSION)]} {
    source flow/settings.tcl
    set corner $::env(SESSION)
    read_layout $stage
    foreach lib $libs($corner) {
        read_liberty $lib
    }
    set_wire_parasitics
    set ::clock_tree_built 1
    read_constraints func
    set rows $::env(SESSION_ROWS)
    load_parasitics $stage [file rootname $rows].spef

    proc capture_registers {sram} {
        set registers {}
        set nets [get_nets -quiet -of_objects [get_pins $sram/A_DOUT*]]
        while {[llength $nets]} {
            set next {}
            foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
                    lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } elseif {[get_property $load lib_pin_name] eq "D" && [llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
                    lappend registers [get_full_name $cell]
                }
            }
            set nets $next
        }
        return [lsort -unique $registers]
    }

    set channel [open $rows w]
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set sram [$inst getName]
            lappend srams $sram
            set pin [get_pins $sram/A_CLK]
            puts $channel "sram clk_core [get_full_name $pin] [get_property $pin arrival_max_rise]"
            foreach register [capture_registers $sram] {
                set clock_pin [get_pins $register/CLK]
                puts $channel [list capture [get_full_name $pin] [get_full_name $clock_pin] \
                    [get_property $clock_pin arrival_max_rise]]
            }
        }
    }
    foreach clock {clk_core clk_egr} {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[get_full_name [get_cells -of_objects $pin]] ni $srams} {
                puts $channel "register $clock [get_full_name $pin] [get_property $pin arrival_max_rise]"
            }
        }
    }
    close $channel
    exit 0
}

run_check clock_tree_$stage {
    source flow/settings.tcl

    # TARGETS
    # Each SRAM clock pin leads every one of its capture registers' own clock
    # at the slow corner by at least its band's lower bound: the macro's floor,
    # the read path's need at 7.143 ns, with the tree stage's setup margin
    # above it, and no less than the lead that the SRAM inputs' hold budget
    # rests on (design plan, SRAM clock lead per capture register). The upper
    # bound is no timing limit and only catches a wrong tap.
    set floors {
        u_buf0_a.u_macro 0.34
        u_buf0_b.u_macro 0.35
        u_buf1_a.u_macro 0.33
        u_buf1_b.u_macro 0.34
        u_keys.u_macro   -0.94
        u_ring0.u_macro  -1.01
        u_ring1.u_macro  -1.01
    }
    set floor_margin 0.25
    set lead_hold 0.55
    set lead_most 0.90
    set srams_planned 7

    proc mean {values} {
        return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }

    table {corner 7 domain 9 registers 10 "insertion mean" 15 earliest 9 latest 9 skew 7 "earliest register" 48 "latest register" 48}
    foreach corner {slow fast} {
        set arrivals(register,clk_core) {}
        set arrivals(register,clk_egr) {}
        set arrivals(sram,clk_core) {}
        set pins(clk_core) {}
        set pins(clk_egr) {}
        foreach row [run_session checks/clock_tree.tcl $corner $build/checks/clock_tree_${stage}_$corner.txt 4] {
            lassign $row kind clock pin arrival
            switch $kind {
                sram {
                    lappend arrivals(sram,clk_core) $arrival
                    set sram_arrival($corner,$pin) $arrival
                }
                capture {
                    lappend capture($corner,$clock) [list $pin $arrival]
                }
                default {
                    lappend arrivals(register,$clock) $arrival
                    lappend pins($clock) [list $pin $arrival]
                }
            }
        }
        foreach clock {clk_core clk_egr} {
            set values $arrivals(register,$clock)
            if {![llength $values]} {
                error "no register on $clock at the $corner corner"
            }
            set order [lsort -real -index 1 $pins($clock)]
            lassign [lindex $order 0] earliest_pin earliest
            lassign [lindex $order end] latest_pin latest
            table_row $corner $clock [llength $values] [format "%.3f ns" [mean $values]] \
                [format %.3f $earliest] [format %.3f $latest] [format %.3f [expr {$latest - $earliest}]] \
                $earliest_pin $latest_pin
        }
        set register_mean($corner) [mean $arrivals(register,clk_core)]
        set sram_pins($corner) [lsort [lmap key [array names sram_arrival $corner,*] {lindex [split $key ,] 1}]]
        if {[llength $sram_pins($corner)]} {
            set sram_mean($corner) [mean $arrivals(sram,clk_core)]
        }
    }

    # SRAM CLOCK LEAD
    # The lead over a capture register is that register's late clock arrival
    # less the SRAM pin's. Every capture register of a macro is held to the
    # band at the slow corner; the fast corner is shown.
    table {macro 17 registers 10 "slow arrival" 13 "least lead" 11 "at register" 48 "largest lead" 13 \
        "fast least" 11 floor 6 band 12 result 6}
    set count [llength $sram_pins(slow)]
    if {$count != $srams_planned} {
        fault "$count SRAM clock pins, planned $srams_planned"
    }
    if {$count == 0} {
        error "no SRAM clock pin"
    }
    foreach pin $sram_pins(slow) {
        set macro [file dirname $pin]
        if {![dict exists $floors $macro]} {
            error "no floor for $macro"
        }
        set floor [dict get $floors $macro]
        set lead_least [expr {max($floor + $floor_margin, $lead_hold)}]
        set band [format "%.2f to %.2f" $lead_least $lead_most]
        if {![info exists capture(slow,$pin)]} {
            table_row $macro 0 [format %.3f $sram_arrival(slow,$pin)] - - - - $floor $band \
                [judge 0 "$macro has no capture register"]
            continue
        }
        set leads [lsort -real -index 1 [lmap entry $capture(slow,$pin) {
            list [file dirname [lindex $entry 0]] [expr {[lindex $entry 1] - $sram_arrival(slow,$pin)}]
        }]]
        lassign [lindex $leads 0] least_register least
        set largest [lindex $leads end 1]
        set fast_least -
        if {[info exists capture(fast,$pin)] && [info exists sram_arrival(fast,$pin)]} {
            set fast_least [format %.3f [expr {[tcl::mathfunc::min {*}[lmap entry $capture(fast,$pin) {lindex $entry 1}]] \
                - $sram_arrival(fast,$pin)}]]
        }
        set reasons {}
        if {$least < $lead_least} {
            lappend reasons [format "leads %s by %.3f ns, below its band's %.2f ns (floor %.2f ns)" \
                $least_register $least $lead_least $floor]
        }
        if {$largest > $lead_most} {
            lappend reasons [format "leads %s by %.3f ns, above %.2f ns" [lindex $leads end 0] $largest $lead_most]
        }
        table_row $macro [llength $leads] [format %.3f $sram_arrival(slow,$pin)] [format %.3f $least] $least_register \
            [format %.3f $largest] $fast_least [format %.2f $floor] $band \
            [judge [expr {![llength $reasons]}] "$macro [join $reasons {, }]"]
    }
    say ""
    say "arrivals are late rising arrivals from the clock port, in ns; skew is the latest register less the earliest"
    say "a lead is a capture register's arrival less its SRAM clock pin's, held to the band at the slow corner:"
    say "from the floor plus $floor_margin ns, and at least $lead_hold ns, to $lead_most ns"
    say [format "register mean on clk_core: slow %.3f ns, fast %.3f ns" $register_mean(slow) $register_mean(fast)]
    say [format "mean lead of the %d SRAM clock pins over the register mean (not judged): slow %.3f ns, fast %.3f ns" \
        $count [expr {$register_mean(slow) - $sram_mean(slow)}] [expr {$register_mean(fast) - $sram_mean(fast)}]]
}
