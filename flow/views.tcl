source flow/settings.tcl

# Each corner's views come from a session that has only that corner's
# libraries: with several loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views $build/views

set ::clock_tree_built 1
read_db $build/final/rxe.odb
foreach lib $libs($corner) {
    read_liberty $lib
}

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/rxe_$corner.spef
read_spef $views/rxe_$corner.spef

# CONSTRAINTS
# The model is written from the functional constraints without their
# set_driving_cell lines, since a driver on the clock ports would enter every
# arc of the model.
set channel [open $sdc(func)]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[lsearch -glob $kept *set_driving_cell*] >= 0} {
    error "$sdc(func) sets a driving cell in a form that the views cannot leave out"
}
set channel [open $views/rxe_model_$corner.sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel
read_sdc $views/rxe_model_$corner.sdc

# TIMING MODEL
write_timing_model -library_name rxe_$corner -cell_name rxe $views/rxe_$corner.lib

set summary [open $views/timing_$corner.txt w]
puts $summary "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [worst_slack -min]]"
puts $summary "hold_tns_ns [format %.3f [total_negative_slack -min]]"
close $summary

# ABSTRACT AND NETLIST
# These hold no timing and are written once, in the first corner's session.
if {$corner eq [lindex $corners 0]} {
    write_abstract_lef -bloat_occupied_layers $views/rxe.lef
    write_verilog -remove_cells $fill_cells $views/rxe.v
}
