source checks/common.tcl

# STAGE SESSION
# The worst setup slack of every endpoint at the slow corner in func, with
# the parasitics that the flow has at the stage. The global-route stage is
# the clock tree's layout routed globally here, as the flow does before
# its last repair.
if {[info exists ::env(SESSION)]} {
    source flow/settings.tcl
    set stage $::env(SESSION)
    read_layout [expr {$stage eq "route_global" ? "cts" : $stage}]
    foreach lib $libs(slow) {
        read_liberty $lib
    }
    set_wire_parasitics
    if {$stage ne "place"} {
        set ::clock_tree_built 1
    }
    read_constraints func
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
    # Over the 200 worst endpoints of each earlier stage, the largest
    # difference between an endpoint's predicted and routed slack.
    set endpoints 200
    set tolerance 0.3

    proc stage_slacks {stage} {
        global build
        return [run_session checks/wns_prediction.tcl $stage $build/checks/wns_prediction_$stage.txt 2]
    }

    set routed_slack [dict create]
    foreach entry [stage_slacks $routed] {
        dict set routed_slack {*}$entry
    }

    table {stage 14 endpoints 10 "WNS stage" 10 "WNS routed" 11 "largest diff" 13 "at endpoint" 52 "mean diff" 10 "mean |diff|" 12 result 6}
    foreach stage {place cts route_global} {
        set worst [lrange [lsort -real -index 1 [stage_slacks $stage]] 0 [expr {$endpoints - 1}]]
        set largest 0.0
        set largest_at ""
        set sum 0.0
        set absolute 0.0
        set missing {}
        set routed_worst 1e9
        foreach entry $worst {
            lassign $entry endpoint slack
            if {![dict exists $routed_slack $endpoint]} {
                lappend missing $endpoint
                continue
            }
            set routed_value [dict get $routed_slack $endpoint]
            set difference [expr {$slack - $routed_value}]
            set routed_worst [expr {min($routed_worst, $routed_value)}]
            set sum [expr {$sum + $difference}]
            set absolute [expr {$absolute + abs($difference)}]
            if {abs($difference) >= abs($largest)} {
                set largest $difference
                set largest_at $endpoint
            }
        }
        if {[llength $missing]} {
            fault "[llength $missing] endpoints of $stage not in the routed design, first [lindex $missing 0]"
        }
        set compared [expr {[llength $worst] - [llength $missing]}]
        if {$compared == 0} {
            table_row $stage 0 - - - - - - FAIL
            continue
        }
        table_row $stage $compared [format %.3f [lindex $worst 0 1]] [format %.3f $routed_worst] \
            [format %+.3f $largest] $largest_at [format %+.3f [expr {$sum / $compared}]] \
            [format %.3f [expr {$absolute / $compared}]] \
            [judge [expr {abs($largest) <= $tolerance && ![llength $missing]}] \
                [format "%s slack %+.3f ns off the routed at %s" $stage $largest $largest_at]]
    }
    say ""
    say "diff: the stage's slack less the routed slack at one endpoint; the largest |diff| is held to 0.3 ns"
}
