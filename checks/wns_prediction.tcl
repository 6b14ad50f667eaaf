source checks/common.tcl

# STAGE SESSION
# The worst setup slack of every endpoint at the slow corner in func, with
# the clocks and parasitics that the flow has at the stage. The placement
# stage has ideal clocks with the SRAM clock lead, and the global-route stage
# is the route stage's layout as routed globally after its repair, with the
# router's own estimates.
if {[info exists ::env(SESSION)]} {
    source flow/settings.tcl
    set stage $::env(SESSION)
    if {$stage eq "route_global"} {
        read_layout route global.def
    } else {
        read_layout $stage
    }
    foreach lib $libs(slow) {
        read_liberty $lib
    }
    set_wire_parasitics
    if {$stage ne "place"} {
        set ::clock_tree_built 1
    }
    read_constraints func
    if {$stage eq "place"} {
        set_sram_clock_lead
    }
    set rows $::env(SESSION_ROWS)
    load_parasitics $stage [file rootname $rows].spef

    set channel [open $rows w]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        puts $channel "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
    close $channel
    exit 0
}

set routed route
if {[info exists ::env(CHECK_STAGE)]} {
    set routed $::env(CHECK_STAGE)
}

run_check wns_prediction {
    source flow/settings.tcl

    # TARGETS
    # Over the 200 worst endpoints of the routed design, the WNS that each
    # earlier stage predicts within 0.3 ns of the routed WNS, and the mean
    # absolute difference per endpoint within the same.
    set endpoints 200
    set tolerance 0.3

    proc stage_slacks {stage} {
        global build
        return [run_session checks/wns_prediction.tcl $stage $build/checks/wns_prediction_$stage.txt 2]
    }

    set worst [lrange [lsort -real -index 1 [stage_slacks $routed]] 0 [expr {$endpoints - 1}]]

    table {stage 14 endpoints 10 "WNS all" 8 "WNS set" 8 "WNS routed" 11 "WNS diff" 9 "mean diff" 10 \
        "mean |diff|" 12 "largest diff" 13 "at endpoint" 52 result 6}
    foreach stage {place cts route_global} {
        set predicted [dict create]
        foreach entry [stage_slacks $stage] {
            dict set predicted {*}$entry
        }
        set stage_worst 1e9
        set routed_worst 1e9
        set largest 0.0
        set largest_at ""
        set sum 0.0
        set absolute 0.0
        set missing {}
        foreach entry $worst {
            lassign $entry endpoint routed_value
            if {![dict exists $predicted $endpoint]} {
                lappend missing $endpoint
                continue
            }
            set value [dict get $predicted $endpoint]
            set difference [expr {$value - $routed_value}]
            set stage_worst [expr {min($stage_worst, $value)}]
            set routed_worst [expr {min($routed_worst, $routed_value)}]
            set sum [expr {$sum + $difference}]
            set absolute [expr {$absolute + abs($difference)}]
            if {abs($difference) >= abs($largest)} {
                set largest $difference
                set largest_at $endpoint
            }
        }
        if {[llength $missing]} {
            fault "[llength $missing] of the routed design's worst endpoints not timed at $stage, first [lindex $missing 0]"
        }
        set compared [expr {[llength $worst] - [llength $missing]}]
        if {$compared == 0} {
            table_row $stage 0 - - - - - - - - FAIL
            continue
        }
        set stage_all [tcl::mathfunc::min {*}[dict values $predicted]]
        set wns_difference [expr {$stage_worst - $routed_worst}]
        set mean_absolute [expr {$absolute / $compared}]
        set passed [expr {abs($wns_difference) <= $tolerance && $mean_absolute <= $tolerance && ![llength $missing]}]
        table_row $stage $compared [format %.3f $stage_all] [format %.3f $stage_worst] [format %.3f $routed_worst] \
            [format %+.3f $wns_difference] [format %+.3f [expr {$sum / $compared}]] [format %.3f $mean_absolute] \
            [format %+.3f $largest] $largest_at \
            [judge $passed [format "%s WNS %+.3f ns and mean |diff| %.3f ns off the routed" \
                $stage $wns_difference $mean_absolute]]
    }
    say ""
    say "set: the routed design's $endpoints worst endpoints; WNS all: the stage's worst endpoint anywhere"
    say "diff: the stage's slack less the routed slack, at one endpoint or over the set"
    say "WNS diff and mean |diff| are each held to $tolerance ns"
}
