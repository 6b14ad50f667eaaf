source flow/settings.tcl

open_stage place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set_dont_use [read_list $dont_use_repair]
set_routing_layers -signal $signal_layers -clock $clock_layers

read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]

# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net while the trees are built, so that
# the trees balance the registers alone and no macro tree is built for them.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm A_CLK]
        if {[[$pin getNet] getName] ne "clk_core"} {
            error "[$inst getName]/A_CLK is on [[$pin getNet] getName], not on clk_core"
        }
        $pin disconnect
        lappend srams $inst
    }
}

# CLOCK TREES
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew
set ::clock_tree_built 1
estimate_parasitics -placement

# SMALL CLOCK NETS
# The tree builder may leave a clock or a gated branch of ten registers or
# fewer without a buffer. Each such net gets one, so that every register is
# clocked through a tree.
proc tree_cell {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc tree_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# Nets of a clock network from a net down, each with its polarity. Clock
# gates are passed only when asked.
proc clock_nets {net inverted gates} {
    set found [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            set flip 0
        } elseif {[tree_inverter $inst]} {
            set flip 1
        } elseif {$gates && [string match *gcp_* [[$inst getMaster] getName]]} {
            set flip 0
        } else {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[clock_nets [$output getNet] [expr {$inverted ^ $flip}] $gates]
            }
        }
    }
    return $found
}

set unbuffered 0
foreach clock {clk_core clk_egr} {
    foreach entry [clock_nets [[$block findBTerm $clock] getNet] 0 1] {
        set net [lindex $entry 0]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ([tree_cell [$driver getInst]] || [tree_inverter [$driver getInst]])} {
            continue
        }
        set sinks 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![tree_cell $inst] && ![tree_inverter $inst]} {
                incr sinks
            }
        }
        if {$sinks} {
            insert_buffer -buffer_cell $clock_tap_cell -net [$net getName] \
                -buffer_name [$net getName]_root -net_name [$net getName]_root
            incr unbuffered
        }
    }
}
puts "cts: $unbuffered clock nets drove registers without a buffer"

# SPARE REACH
# The spare clusters were set from the placed logic, and the tree builder
# can put a buffer where no logic was. A cell farther than spare_aim from
# every cluster's centre moves toward the nearest one, to 5 um inside the
# aim, and is legalized with the SRAM clock taps below.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        lappend cluster_members($cluster) [cell_centre $inst]
    }
}
set cluster_centres {}
foreach cluster [array names cluster_members] {
    set members $cluster_members($cluster)
    lappend cluster_centres [list [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]]
}
if {![llength $cluster_centres]} {
    error "no spare cluster"
}
set aim [expr {$spare_aim * $dbu}]
set moved_for_reach 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [cell_centre $inst] x y
    set nearest 1e12
    foreach centre $cluster_centres {
        lassign $centre centre_x centre_y
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set target $centre
        }
    }
    if {$nearest <= $aim} {
        continue
    }
    lassign $target centre_x centre_y
    set scale [expr {($aim - 5.0 * $dbu) / $nearest}]
    set box [$inst getBBox]
    set new_x [expr {round($centre_x + ($x - $centre_x) * $scale - [$box getDX] / 2.0)}]
    set new_y [expr {round($centre_y + ($y - $centre_y) * $scale - [$box getDY] / 2.0)}]
    puts [format "cts: %s moved %.1f um toward a spare cluster, %.1f um from it" [$inst getName] \
        [microns [expr {$nearest - $aim + 5.0 * $dbu}]] [microns $nearest]]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    incr moved_for_reach
}
puts "cts: $moved_for_reach cells moved within reach of a spare cluster"

# SRAM CLOCK TAPS
# Each SRAM clock pin is taken from the core tree ahead of the earliest
# clock of its capture registers by the designed skew sram_clock_lead: the
# read data gain that time, and the SRAM inputs need far fewer hold buffers.
# The tap is the nearest ungated tree net whose arrival, plus a buffer beside
# the SRAM, is closest to that time.
proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Clock pins of the registers that take an SRAM's read data
proc capture_clock_pins {inst} {
    set pins {}
    foreach output [get_pins [$inst getName]/A_DOUT*] {
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set clock [get_pins -quiet [get_full_name [get_cells -of_objects $load]]/CLK]
            if {[llength $clock]} {
                lappend pins $clock
            }
        }
    }
    if {![llength $pins]} {
        error "[$inst getName] has no capture register"
    }
    return $pins
}

proc tap_target {inst} {
    global capture_pins sram_clock_lead
    set earliest [tcl::mathfunc::min {*}[lmap pin $capture_pins($inst) {late_arrival $pin}]]
    return [expr {$earliest - $sram_clock_lead}]
}

proc register_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        if {![get_property [get_property $pin instance] is_macro]} {
            lappend arrivals [late_arrival $pin]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

foreach inst $srams {
    set capture_pins($inst) [capture_clock_pins $inst]
}

set taps {}
foreach entry [clock_nets [[$block findBTerm clk_core] getNet] 0 0] {
    lassign $entry net inverted
    set driver [$net getFirstOutput]
    if {$inverted || $driver eq "NULL"} {
        continue
    }
    set arrival [late_arrival [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]]
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net $arrival [microns $x] [microns $y]]
}

# The nearest tap, by distance and by the error in time that it gives with
# the expected delay from the tap to the SRAM pin
proc choose_tap {x y delay tap_target} {
    global taps sram_tap_cost_per_um
    set best {}
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set cost [expr {abs($arrival + $delay - $tap_target) + $distance * $sram_tap_cost_per_um}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    return $best
}

foreach inst $srams {
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] found x y
    set tap [choose_tap [microns $x] [microns $y] $sram_tap_delay [tap_target $inst]]
    $pin connect [lindex $tap 0]
    set name [string map {.u_macro {}} [$inst getName]]_clock
    insert_buffer -buffer_cell $clock_tap_cell -load_pins [list [$inst getName]/A_CLK] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
    set chosen($inst) $tap
}
detailed_placement
estimate_parasitics -placement

# Further choices with the delay that the last tap gave, where it missed the
# lead by more than the tolerance. Each SRAM keeps the best tap seen.
proc tap_input {inst} {
    return [[[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst] findITerm A]
}

proc move_tap {inst tap} {
    set input [tap_input $inst]
    $input disconnect
    $input connect [lindex $tap 0]
}

foreach inst $srams {
    set best($inst) [list 1e9 $chosen($inst)]
}
for {set round 0} {$round < $sram_tap_rounds} {incr round} {
    set moved 0
    foreach inst $srams {
        set arrival [late_arrival [get_pins [$inst getName]/A_CLK]]
        set tap_target [tap_target $inst]
        set miss [expr {abs($arrival - $tap_target)}]
        if {$miss < [lindex $best($inst) 0]} {
            set best($inst) [list $miss $chosen($inst)]
        }
        if {$miss <= $sram_lead_tolerance} {
            continue
        }
        lassign [[$inst findITerm A_CLK] getAvgXY] found x y
        set delay [expr {$arrival - [lindex $chosen($inst) 1]}]
        set chosen($inst) [choose_tap [microns $x] [microns $y] $delay $tap_target]
        move_tap $inst $chosen($inst)
        incr moved
    }
    estimate_parasitics -placement
    if {!$moved} {
        break
    }
}
foreach inst $srams {
    set arrival [late_arrival [get_pins [$inst getName]/A_CLK]]
    if {abs($arrival - [tap_target $inst]) > [lindex $best($inst) 0]} {
        move_tap $inst [lindex $best($inst) 1]
        set chosen($inst) [lindex $best($inst) 1]
    }
}
estimate_parasitics -placement

# An SRAM that still misses the lead tries the six taps within reach whose
# arrival best fits, each measured in place, and keeps the best. The rounds
# above can settle on a late tap, because a choice made with one tap's delay
# moves the other SRAMs' delays too.
foreach inst $srams {
    set pin [get_pins [$inst getName]/A_CLK]
    set tap_target [tap_target $inst]
    set best_miss [expr {abs([late_arrival $pin] - $tap_target)}]
    if {$best_miss <= $sram_lead_tolerance} {
        continue
    }
    lassign [[$inst findITerm A_CLK] getAvgXY] found x y
    set candidates {}
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        if {abs($tap_x - [microns $x]) + abs($tap_y - [microns $y]) <= $sram_tap_reach} {
            lappend candidates [list [expr {abs($arrival + $sram_tap_delay - $tap_target)}] $tap]
        }
    }
    set best_tap $chosen($inst)
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
        move_tap $inst [lindex $candidate 1]
        estimate_parasitics -placement
        set miss [expr {abs([late_arrival $pin] - [tap_target $inst])}]
        if {$miss < $best_miss} {
            set best_miss $miss
            set best_tap [lindex $candidate 1]
        }
    }
    move_tap $inst $best_tap
    set chosen($inst) $best_tap
    estimate_parasitics -placement
    puts "cts: [$inst getName] misses the lead by [format %.3f $best_miss] ns after the search"
}

# TIMING REPAIR
# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

repair_design
repair_timing -setup -setup_margin $setup_margin(cts)
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# CHECKS
# Every clock net and every net of the scan enable tree keeps within the
# fanout limit, the scan enable included since no case analysis holds it
# here.
check_placement -verbose

set trees [concat [clock_nets [[$block findBTerm clk_core] getNet] 0 1] \
    [clock_nets [[$block findBTerm clk_egr] getNet] 0 1] \
    [clock_nets [[$block findBTerm scan_en] getNet] 0 0]]
foreach entry $trees {
    set net [lindex $entry 0]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads > $cts_cluster_size} {
        error "[$net getName] drives $loads pins, over the fanout limit of $cts_cluster_size"
    }
}
set scan_enable_nets [llength [clock_nets [[$block findBTerm scan_en] getNet] 0 0]]
puts "cts: the scan enable tree has $scan_enable_nets nets"

# RESULTS
estimate_parasitics -placement
report_cts
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_summary cts

set register_mean [register_mean]
set report [open $build/cts/sram_clocks.txt w]
puts $report "register_mean_ns [format %.3f $register_mean]"
foreach inst $srams {
    set arrival [late_arrival [get_pins [$inst getName]/A_CLK]]
    set capture_lead [expr {[tap_target $inst] + $sram_clock_lead - $arrival}]
    puts $report "[$inst getName] arrival_ns [format %.3f $arrival] lead_ns [format %.3f [expr {$register_mean - $arrival}]] capture_lead_ns [format %.3f $capture_lead]"
}
close $report

save_stage cts
