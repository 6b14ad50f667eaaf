source checks/common.tcl

set routed route
if {[info exists ::env(CHECK_STAGE)]} {
    set routed $::env(CHECK_STAGE)
}

# Settings that replace the flow's in every session, such as the SRAM clock
# lead that an older build was placed with, or other setup margins
proc source_check_settings {} {
    if {[info exists ::env(CHECK_SETTINGS)]} {
        foreach file $::env(CHECK_SETTINGS) {
            uplevel #0 [list source $file]
        }
    }
}

proc instance_of {name} {
    set slash [string last / $name]
    if {$slash > 0} {
        return [string range $name 0 [expr {$slash - 1}]]
    }
    return $name
}

# A routed path is present at a stage when each of its pins exists there and
# each cell drives the next. A swap of commutative inputs keeps the path, a
# buffer added or removed or another startpoint does not.
proc path_present {pins} {
    set previous ""
    foreach name $pins {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            return 0
        }
        set cell [instance_of $name]
        if {$previous ne "" && $cell ne [instance_of [get_full_name $previous]]} {
            set driven 0
            set iterator [$previous connected_pin_iterator]
            while {[$iterator has_next]} {
                set load [get_full_name [$iterator next]]
                if {$load eq $name || [string first $cell/ $load] == 0} {
                    set driven 1
                    break
                }
            }
            $iterator finish
            if {!$driven} {
                return 0
            }
        }
        set previous $pin
    }
    return 1
}

# STAGE SESSION
# The worst setup slack of every endpoint at the slow corner in func, with
# the clocks and parasitics that the flow has at the stage. The placement
# stage has ideal clocks with the SRAM clock lead, and the global-route stage
# is the route stage's layout as routed globally after its repair, with the
# router's own estimates.
if {[info exists ::env(SESSION)]} {
    source flow/settings.tcl
    source_check_settings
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

    # The routed session writes each endpoint's worst path pin by pin, and
    # the other sessions read it back.
    set routed_paths [dict create]
    set paths_file $build/checks/wns_prediction_${routed}_paths.txt
    if {$stage eq $routed} {
        set paths_channel [open $paths_file w]
    } else {
        set paths_channel [open $paths_file]
        foreach line [split [string trim [read $paths_channel]] "\n"] {
            if {[llength $line] < 3 || ![string is double -strict [lindex $line 1]]} {
                error "unparsed line in $paths_file: $line"
            }
            set endpoint [lindex $line 0]
            if {![dict exists $routed_paths $endpoint] || [lindex $line 1] < [lindex [dict get $routed_paths $endpoint] 0]} {
                dict set routed_paths $endpoint [lrange $line 1 end]
            }
        }
        close $paths_channel
    }

    # Each row holds the worst path's data cells, counted and as a checksum
    # of their instance names in order from startpoint to endpoint, and
    # whether the routed design's worst path to the endpoint is present. The
    # path's points begin at the launching pin (Q, A_DOUT or the port), so no
    # clock-network pin is among them.
    set channel [open $rows w]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set pins {}
        set names {}
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            lappend pins $name
            set cell [instance_of $name]
            if {$cell ne [lindex $names end]} {
                lappend names $cell
            }
        }
        set cells [expr {max([llength $names] - 2, 0)}]
        if {$stage eq $routed} {
            puts $paths_channel [list $endpoint $slack {*}$pins]
            set present 1
        } elseif {[dict exists $routed_paths $endpoint]} {
            set present [path_present [lrange [dict get $routed_paths $endpoint] 1 end]]
        } else {
            set present 0
        }
        puts $channel [format "%s %d %08x %d %s" $endpoint $cells [zlib crc32 [join $names]] $present $slack]
    }
    close $channel
    if {$stage eq $routed} {
        close $paths_channel
    }
    exit 0
}

run_check wns_prediction {
    source flow/settings.tcl
    source_check_settings

    # TARGETS
    # Over the 200 worst endpoints of the routed design, the WNS that each
    # earlier stage predicts within 0.3 ns of the routed WNS, and the mean
    # absolute difference per endpoint within the same. The stage's setup
    # margin must cover its largest optimism on the paths that the later
    # stages left as they were.
    set endpoints 200
    set tolerance 0.3
    set margin_step 0.05
    # The SRAM reads have no cell between the macro and its capture register,
    # so repair cannot act on them and their slack is made by the tree's lead.
    # Their margin at every stage is the lead's excess over the floor that
    # the clock-tree check holds (design plan, Setup margins at 7.143 ns).
    if {![info exists sram_read_margin]} {
        set sram_read_margin 0.25
    }

    # Endpoint to {cells signature present slack}. An endpoint that two path
    # groups reach keeps its worse row.
    proc stage_paths {stage} {
        global build
        set paths [dict create]
        foreach row [run_session checks/wns_prediction.tcl $stage $build/checks/wns_prediction_$stage.txt 5] {
            lassign $row endpoint cells signature present slack
            if {![string is integer -strict $cells] || ![regexp {^[0-9a-f]{8}$} $signature] || $present ni {0 1}} {
                error "unparsed line in $build/checks/wns_prediction_$stage.txt: $row"
            }
            if {![dict exists $paths $endpoint] || $slack < [lindex [dict get $paths $endpoint] 3]} {
                dict set paths $endpoint [list $cells $signature $present $slack]
            }
        }
        return $paths
    }

    set routed_paths [stage_paths $routed]
    set by_slack {}
    dict for {endpoint path} $routed_paths {
        lappend by_slack [list $endpoint [lindex $path 3]]
    }
    set worst [lrange [lsort -real -index 1 $by_slack] 0 [expr {$endpoints - 1}]]
    if {[llength $worst] < $endpoints} {
        fault "the routed design has [llength $worst] endpoints timed, fewer than $endpoints"
    }

    # PREDICTION
    set margin_rows {}
    table {stage 14 endpoints 10 "WNS all" 8 "WNS set" 8 "WNS routed" 11 "WNS diff" 9 "mean diff" 10 \
        "mean |diff|" 12 "largest diff" 13 "at endpoint" 52 result 6}
    foreach stage {place cts route_global} margin_stage {place cts route} {
        set predicted [stage_paths $stage]
        set stage_worst 1e9
        set routed_worst 1e9
        set largest 0.0
        set largest_at ""
        set optimism -1e9
        foreach family {logic sram} {
            set kept_optimism($family) -1e9
            set kept_at($family) ""
            set kept_count($family) 0
        }
        set changed 0
        set other 0
        set sum 0.0
        set absolute 0.0
        set missing {}
        foreach entry $worst {
            lassign $entry endpoint routed_value
            if {![dict exists $predicted $endpoint]} {
                lappend missing $endpoint
                continue
            }
            lassign [dict get $predicted $endpoint] cells signature present value
            set difference [expr {$value - $routed_value}]
            set stage_worst [expr {min($stage_worst, $value)}]
            set routed_worst [expr {min($routed_worst, $routed_value)}]
            set sum [expr {$sum + $difference}]
            set absolute [expr {$absolute + abs($difference)}]
            if {abs($difference) >= abs($largest)} {
                set largest $difference
                set largest_at $endpoint
            }
            if {$difference > $optimism} {
                set optimism $difference
            }
            if {!$present} {
                incr changed
                continue
            }
            if {$signature ne [lindex [dict get $routed_paths $endpoint] 1]} {
                incr other
            }
            set family [expr {[lindex [dict get $routed_paths $endpoint] 0] == 0 ? "sram" : "logic"}]
            incr kept_count($family)
            if {$difference > $kept_optimism($family)} {
                set kept_optimism($family) $difference
                set kept_at($family) $endpoint
            }
        }
        if {[llength $missing]} {
            fault "[llength $missing] of the routed design's worst endpoints not timed at $stage, first [lindex $missing 0]"
        }
        set compared [expr {[llength $worst] - [llength $missing]}]
        if {$compared == 0} {
            table_row $stage 0 - - - - - - - - FAIL
            lappend margin_rows [list $stage - - - - - - - - [format %.2f $setup_margin($margin_stage)] FAIL]
            continue
        }
        set stage_all [tcl::mathfunc::min {*}[lmap path [dict values $predicted] {lindex $path 3}]]
        set wns_difference [expr {$stage_worst - $routed_worst}]
        set mean_absolute [expr {$absolute / $compared}]
        set passed [expr {abs($wns_difference) <= $tolerance && $mean_absolute <= $tolerance && ![llength $missing]}]
        table_row $stage $compared [format %.3f $stage_all] [format %.3f $stage_worst] [format %.3f $routed_worst] \
            [format %+.3f $wns_difference] [format %+.3f [expr {$sum / $compared}]] [format %.3f $mean_absolute] \
            [format %+.3f $largest] $largest_at \
            [judge $passed [format "%s WNS %+.3f ns and mean |diff| %.3f ns off the routed" \
                $stage $wns_difference $mean_absolute]]

        # A path that a later stage built is held by that stage's own margin.
        # Logic paths are held to the stage's setup margin, SRAM reads to the
        # lead's margin over their floor.
        if {$changed == $compared} {
            lappend margin_rows [list $stage $changed $other [format %+.3f $optimism] - - - - - \
                [format %.2f $setup_margin($margin_stage)] \
                [judge 0 "$stage: every routed path of the set was built after it, nothing to hold its margin to"]]
            continue
        }
        foreach family {logic sram} margin [list $setup_margin($margin_stage) $sram_read_margin] {
            if {!$kept_count($family)} {
                lappend margin_rows [list $stage $changed $other [format %+.3f $optimism] $family 0 - - - \
                    [format %.2f $margin] "none"]
                continue
            }
            set kept $kept_optimism($family)
            set rule [expr {$kept > 0 ? $margin_step * ceil($kept / $margin_step - 1e-6) : 0.0}]
            lappend margin_rows [list $stage $changed $other [format %+.3f $optimism] $family $kept_count($family) \
                [format %+.3f $kept] $kept_at($family) [format %.2f $rule] [format %.2f $margin] \
                [judge [expr {$kept <= $margin && ![llength $missing]}] \
                    [format "%s optimism %+.3f ns on an unchanged %s path over its margin of %.2f ns" \
                        $stage $kept $family $margin]]]
        }
    }
    say ""
    say "set: the routed design's $endpoints worst endpoints; WNS all: the stage's worst endpoint anywhere"
    say "diff: the stage's slack less the routed slack, at one endpoint or over the set"
    say "WNS diff and mean |diff| are each held to $tolerance ns"

    # MARGINS
    table {stage 14 changed 8 "other worst" 12 "optimism all" 13 family 7 kept 5 "optimism kept" 14 \
        "at endpoint" 52 rule 5 margin 7 result 6}
    foreach row $margin_rows {
        table_row {*}$row
    }
    say ""
    say "changed: routed worst paths of the set not present at the stage (a cell added, removed or renamed, or another start)"
    say "other worst: unchanged paths where the stage's own worst path to the endpoint is another one"
    say "optimism: the largest diff over the set, and over the endpoints with unchanged paths (kept) of each family"
    say "family: sram, SRAM reads with no cell on the path; logic, the rest; kept: unchanged paths of the family"
    say "rule: the kept optimism rounded up to $margin_step ns; margin: the stage's setup margin for logic paths,"
    say "and the SRAM lead's margin over its floor ($sram_read_margin ns) for SRAM reads, which must cover the kept optimism"
}
