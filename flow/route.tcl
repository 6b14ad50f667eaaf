source flow/settings.tcl

set ::clock_tree_built 1
open_stage cts
set block [ord::get_db_block]
set_dont_use [read_list $dont_use_repair]
set_routing_layers -signal $signal_layers -clock $clock_layers

read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing goes on past demand over the adjusted capacity. The total
# overflow of its last congestion table is read back, and the stage stops
# there, before hours of detailed routing on a congested die.
proc route_globally {args} {
    global route_overflow_limit
    tee -variable messages [list global_route -verbose {*}$args]
    set table [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $messages]
    if {![llength $table]} {
        error "global route printed no congestion table"
    }
    set overflow [lindex $table end]
    puts "route: global route overflow $overflow"
    if {$overflow > $route_overflow_limit} {
        error "global route overflow of $overflow over the limit of $route_overflow_limit, see the congestion report"
    }
    return $overflow
}

route_globally -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing

# TIMING REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin(route)
repair_timing -hold -hold_margin $hold_margin
detailed_placement
route_globally -end_incremental -congestion_report_file $build/route/congestion_repair.rpt

# The repaired layout as routed globally, with its estimates, is what the
# detailed router takes. Its slack is held against the routed slack.
estimate_parasitics -global_routing -spef_file $build/route/global.spef
stage_summary route global
write_def $build/route/global.def

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $build/route/antenna_global.rpt

# FILL CELLS
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt -top_routing_layer $top_signal_layer -verbose 1
set router_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $build/route/antenna.rpt]
puts "route: $router_violations router violations, $antenna_violations antenna violations"

save_stage route

# RESULTS
# Extraction replaces the router's patches in the database, so it comes
# after the database is saved.
extract_parasitics -ext_model_file $rcx_rules -for_timing
stage_summary route
set summary [open $build/route/summary.txt a]
puts $summary "router_violations $router_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
