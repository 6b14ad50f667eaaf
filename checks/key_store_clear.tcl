source checks/common.tcl

set stage synth
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}

run_check key_store_clear_$stage {
    source flow/settings.tcl
    set netlist $build/$stage/rxe.v
    if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
        set netlist $::env(CHECK_NETLIST)
    }
    if {![file exists $netlist]} {
        error "no netlist at $netlist"
    }

    # NETLIST
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach lib $libs(slow) {
        read_liberty $lib
    }
    read_verilog $netlist
    if {[catch {link_design $design} message]} {
        error "cannot link $netlist: $message"
    }

    set macro u_keys.u_macro
    if {![llength [get_cells -quiet $macro]]} {
        error "no instance $macro in $netlist"
    }
    set reset_ports {rst_core_n rst_egr_n}
    foreach port $reset_ports {
        if {![llength [get_ports -quiet $port]]} {
            error "no port $port in $netlist"
        }
    }

    # INPUT PINS BY GROUP
    set groups {A_MEN A_WEN A_REN A_ADDR A_DIN A_BM A_DLY A_BIST}
    foreach group $groups {
        set members($group) {}
    }
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "A_CLK"} {
            continue
        }
        if {![regexp {^A_BIST|^A_[A-Z]+} $name group] || ![info exists members($group)]} {
            error "input pin $name of $macro is in no group"
        }
        lappend members($group) $pin
    }

    # SET AND CLEAR PINS
    # A register passes when a constant holds each of them inactive, which is
    # high for the kit's RESET_B and SET_B.
    proc clear_faults {clears} {
        set faults {}
        foreach clear $clears {
            set name [get_property $clear lib_pin_name]
            set value [sta::pin_sim_logic_value $clear]
            set net [get_nets -quiet -of_objects $clear]
            if {$value eq [string match *_B $name]} {
                continue
            } elseif {$value in {0 1}} {
                lappend faults "$name held active at $value"
            } elseif {$net in {"" NULL}} {
                lappend faults "$name unconnected"
            } else {
                set origins [lsort -unique [lmap start [get_fanin -to $clear -flat -startpoints_only] {
                    regsub {/[^/]*$} [get_full_name $start] {}
                }]]
                lappend faults "$name on net [get_full_name $net] from [join $origins " "]"
            }
        }
        return $faults
    }

    # TRACE
    # The timer's fan-in search skips the clear arcs, so the trace is done here,
    # back through every arc but clock to output and set or clear: flops end it,
    # latches pass it on, and pins that the tie cells hold constant end it.
    set stops {{Reg Clk to Q} {Reg Set/Clr}}
    set sequential {{Reg Clk to Q} {Latch D to Q} {Latch En to Q}}
    set register_faults [dict create]
    set cleared_pins [dict create]
    set reached_total 0
    table {group 7 pins 5 constant 8 logic 6 registers 9 held 5 cleared 7 ports 18 result 6}
    foreach group $groups {
        set constants 0
        set logic [dict create]
        set registers [dict create]
        set ports {}
        set faults_before [llength $check_faults]
        if {![llength $members($group)]} {
            fault "no $group pins on $macro"
        }
        foreach pin $members($group) {
            set name [get_property $pin lib_pin_name]
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                incr constants
                continue
            }
            set seen [dict create]
            set frontier [list $pin]
            while {[llength $frontier]} {
                set next {}
                foreach sink $frontier {
                    if {[sta::pin_sim_logic_value $sink] in {0 1}} {
                        continue
                    }
                    set net [get_nets -quiet -of_objects $sink]
                    set drivers {}
                    set inputs {}
                    if {$net ni {"" NULL}} {
                        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
                        set inputs [get_ports -quiet -of_objects $net -filter "direction == input"]
                    }
                    if {![llength $drivers] && ![llength $inputs]} {
                        fault "[get_full_name $sink] in the fan-in of $name has no driver"
                    }
                    foreach port $inputs {
                        set port_name [get_full_name $port]
                        if {[lsearch -exact $ports $port_name] < 0} {
                            lappend ports $port_name
                        }
                        if {$port_name in $reset_ports} {
                            fault "reset port $port_name reaches $name through logic"
                        }
                    }
                    foreach driver $drivers {
                        set key [get_full_name $driver]
                        if {[dict exists $seen $key]} {
                            continue
                        }
                        dict set seen $key 1
                        set edges [get_timing_edges -to $driver]
                        if {![llength $edges]} {
                            fault "$key in the fan-in of $name has no timing arc and no constant value"
                        }
                        set register 0
                        set clears {}
                        foreach edge $edges {
                            set role [$edge role]
                            if {$role in $sequential} {
                                set register 1
                            }
                            if {$role eq "Reg Set/Clr"} {
                                lappend clears [$edge from_pin]
                            }
                            if {$role ni $stops} {
                                lappend next [$edge from_pin]
                            }
                        }
                        set cell [get_full_name [get_cells -of_objects $driver]]
                        if {!$register && ![llength $clears]} {
                            dict set logic $cell 1
                            continue
                        }
                        if {![dict exists $register_faults $cell]} {
                            dict set register_faults $cell [clear_faults $clears]
                        }
                        if {[llength [dict get $register_faults $cell]]} {
                            dict lappend cleared_pins $cell $name
                        }
                        dict set registers $cell [expr {![llength [dict get $register_faults $cell]]}]
                    }
                }
                set frontier $next
            }
        }
        set count [dict size $registers]
        set held_count [llength [lsearch -all [dict values $registers] 1]]
        set group_cleared [expr {$count - $held_count}]
        incr reached_total $count
        set passed [expr {[llength $check_faults] == $faults_before && $group_cleared == 0}]
        table_row $group [llength $members($group)] $constants [dict size $logic] $count $held_count $group_cleared \
            [expr {[llength $ports] ? [join $ports ,] : "-"}] [expr {$passed ? "ok" : "FAIL"}]
    }

    # CLEARED REGISTERS
    dict for {cell pins} $cleared_pins {
        fault "$cell ([join [dict get $register_faults $cell] ", "]) reaches [join [lsort -dictionary -unique $pins] ,]"
    }
    if {$reached_total == 0} {
        fault "the trace from $macro reached no register"
    }
    say ""
    say "input pins of $macro but A_CLK in $netlist, traced back through logic to registers, ports"
    say "and tie cells; held registers have every set and clear pin held inactive by a constant"
}
