source flow/settings.tcl

# The stage runs once for each mode, functional first. The flow repairs with
# the functional constraints and both test controls free, which leaves out
# paths that only shift mode times, such as the reset pins through the
# synchronizers' test bypass, so the shift pass mends those on the result.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set source_stage [expr {$mode eq "func" ? "route" : "eco"}]

set ::clock_tree_built 1
open_stage $source_stage
set block [ord::get_db_block]
set_dont_use [read_list $dont_use_repair]
set_routing_layers -signal $signal_layers -clock $clock_layers

read_constraints $mode
if {$mode eq "func"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# VIOLATIONS
# Extraction drops the router's patches from the database, so a design with
# nothing to mend passes on the routed files as they are.
extract_parasitics -ext_model_file $rcx_rules -for_timing

# Hold counts as violated below the flow's hold margin, because sign-off times
# the fast corner with minimum RC, which the flow's one extraction does not.
proc violations {} {
    global corners hold_margin
    set found [dict create]
    foreach corner $corners {
        if {[worst_slack -max -scene $corner] < 0} {
            dict set found setup_$corner [worst_slack -max -scene $corner]
        }
        if {[worst_slack -min -scene $corner] < $hold_margin} {
            dict set found hold_$corner [worst_slack -min -scene $corner]
        }
    }
    foreach {kind count} [list slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]] {
        if {$count > 0} {
            dict set found $kind $count
        }
    }
    return $found
}

set before [violations]
puts "eco: $mode violations on the routed design: [expr {[dict size $before] ? $before : {none}}]"
if {![dict size $before]} {
    if {$mode eq "func"} {
        foreach file {rxe.odb rxe.def rxe.v summary.txt} {
            file copy -force $build/route/$file $build/eco/$file
            file mtime $build/eco/$file [clock seconds]
        }
    }
    exit
}

# Each net's pins with their cells and places, to find the nets that the
# repair touched
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# REPAIR
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set pins_before [net_pins]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin(route)
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The wires of every touched net go, so that the router draws them anew
# rather than patching old wire to moved pins.
set touched 0
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: $mode: $touched nets touched"
global_route -end_incremental -verbose -congestion_report_file $build/eco/congestion_$mode.rpt

# ROUTE
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build/eco/drc_$mode.rpt -top_routing_layer $top_signal_layer -verbose 1
set router_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $build/eco/antenna_$mode.rpt]
puts "eco: $mode: $router_violations router violations, $antenna_violations antenna violations"

save_stage eco

# RESULTS
extract_parasitics -ext_model_file $rcx_rules -for_timing
set after [violations]
puts "eco: $mode violations left: [expr {[dict size $after] ? $after : {none}}]"
stage_summary eco [expr {$mode eq "func" ? "" : $mode}]
set summary [open $build/eco/[expr {$mode eq "func" ? "summary.txt" : "summary_$mode.txt"}] a]
puts $summary "router_violations $router_violations"
puts $summary "antenna_violations $antenna_violations"
puts $summary "touched_nets $touched"
close $summary
