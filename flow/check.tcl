source flow/settings.tcl

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
open_stage $stage
estimate_parasitics -placement

# CONSTRAINTS
# Every message while the constraints are read counts as a fault: a name
# that matches nothing shows only as a warning.
tee -quiet -variable messages [list read_constraints $mode]
set_sram_clock_lead
set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $messages]

# Clocks, delays and endpoints
with_output_to_variable text {check_setup -verbose}
if {[string trim $text] ne ""} {
    lappend faults {*}[split [string trim $text] "\n"]
}

# RESULTS
set report [open $build/$stage/check_$mode.rpt w]
puts $report "mode $mode"
puts $report "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $report "hold_wns_ns [format %.3f [worst_slack -min]]"
puts $report "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $report "faults [llength $faults]"
foreach fault $faults {
    puts $report $fault
}
close $report

if {[llength $faults]} {
    error "$mode constraints on the $stage database: [llength $faults] faults, see $build/$stage/check_$mode.rpt"
}
