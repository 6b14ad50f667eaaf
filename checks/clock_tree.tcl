source checks/common.tcl

set stage cts
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}

# CORNER SESSION
# Late clock arrival at every register clock pin of both domains and at
# each SRAM clock pin, with the tree built, in func at one corner.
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

    set channel [open $rows w]
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [$inst getName]
            set pin [get_pins [$inst getName]/A_CLK]
            puts $channel "sram clk_core [get_full_name $pin] [get_property $pin arrival_max_rise]"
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
    # The plan takes each SRAM clock pin 0.55 ns ahead of the mean arrival
    # at the registers, at the slow corner; the floor is that of the 140 MHz
    # grade (design plan, Speed grade 140 MHz).
    set lead_least 0.45
    set lead_most 0.7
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
            lappend arrivals($kind,$clock) $arrival
            if {$kind eq "sram"} {
                set sram_arrival($corner,$pin) $arrival
            } else {
                lappend pins($clock) [list $pin $arrival]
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
    # Lead is the registers' mean arrival less the SRAM pin's arrival. The
    # mean of the seven and each one are held to the band at the slow
    # corner; the fast corner is shown.
    table {"SRAM clock pin" 30 "slow arrival" 13 "slow lead" 10 "fast lead" 10 target 14 result 6}
    set count [llength $sram_pins(slow)]
    if {$count != $srams_planned} {
        fault "$count SRAM clock pins, planned $srams_planned"
    }
    if {$count == 0} {
        error "no SRAM clock pin"
    }
    foreach pin $sram_pins(slow) {
        set lead [expr {$register_mean(slow) - $sram_arrival(slow,$pin)}]
        set fast_lead -
        if {[info exists sram_arrival(fast,$pin)]} {
            set fast_lead [format %.3f [expr {$register_mean(fast) - $sram_arrival(fast,$pin)}]]
        }
        table_row $pin [format %.3f $sram_arrival(slow,$pin)] [format %.3f $lead] $fast_lead "0.45 to 0.7 ns" \
            [judge [expr {$lead >= $lead_least && $lead <= $lead_most}] [format "%s leads by %.3f ns" $pin $lead]]
    }
    set lead [expr {$register_mean(slow) - $sram_mean(slow)}]
    table_row "mean of $count" [format %.3f $sram_mean(slow)] [format %.3f $lead] \
        [format %.3f [expr {$register_mean(fast) - $sram_mean(fast)}]] "0.45 to 0.7 ns" \
        [judge [expr {$lead >= $lead_least && $lead <= $lead_most}] [format "SRAM clocks lead by %.3f ns on the mean" $lead]]
    say ""
    say "arrivals are late rising arrivals from the clock port, in ns; skew is the latest register less the earliest"
    say [format "register mean on clk_core: slow %.3f ns, fast %.3f ns" $register_mean(slow) $register_mean(fast)]
}
