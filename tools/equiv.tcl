package require json

set build $::env(BUILD_DIR)
source $build/tech/kit.tcl
set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]

# WORKING FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
set stage place
if {[info exists ::env(EQUIV_STAGE)]} {
    set stage $::env(EQUIV_STAGE)
}
set work [exec realpath $build]/equiv
if {$stage ne "place"} {
    set work [exec realpath $build]/equiv_$stage
}
file delete -force $work
file mkdir $work/in

# REFERENCE
# The RTL ties the scan outputs low until the layout stitches the chains, so
# they leave the reference and the netlist alike.
set lib_options [concat {*}[lmap lib $libs(slow) {list --lib $lib}]]
if {[catch {exec gatesyn ref --top $top {*}$lib_options --remove-port scan_out --findings $work/in/ref.findings \
        -o $work/in/ref.v {*}$::env(RTL_FILES) > $work/ref.log 2>@1}]} {
    exec tail -n 20 $work/ref.log >@ stdout
    puts stderr "the reference could not be written, see $work/ref.log"
    exit 1
}

# NETLIST
set channel [open $build/$stage/$top.v]
set netlist [read $channel]
close $channel
regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $netlist -> header
set ports [lmap port [split [string range $netlist {*}$header] ,] {string trim $port}]
set kept [lsearch -all -inline -not -exact $ports scan_out]
set declared [regsub {\n\s*output\s+(\[[^]]*\]\s+)?scan_out;} $netlist "\n wire \\1scan_out;" netlist]
if {[llength $kept] != [llength $ports] - 1 || $declared != 1} {
    puts stderr "no scan_out port in $build/$stage/$top.v"
    exit 1
}
set netlist [string replace $netlist {*}$header [join $kept ",\n    "]]
set channel [open $work/in/$top.v w]
puts -nonewline $channel $netlist
close $channel

# The stages of synthesis guide the search. Hard links stand in for a copy.
exec cp -al $build/synth/stages $work/in/stages

# JOB
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted {in/ref.v in/ref.v.boxes}]"
puts $job "  - [quoted [list in/$top.v in/ref.v.boxes]]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libs(slow)]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
puts $job "hints: [quoted in/stages]"
# Two clocks: glitches and crossings are left to the timing and crossing checks.
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# CHECK
# Only exit 0 is a proof; 2 means that no answer was found in the budget.
cd $work
set failed [catch {exec eqcheck --config job.yaml > run.log 2>@1}]
if {$failed} {
    exec tail -n 20 run.log >@ stdout
    puts stderr "the $stage netlist is not proved equal to the RTL, see $work/run.log"
    exit 1
}
set verdict [regsub {^.*\] } [exec grep -h {Verdict:} run.log] {}]
set record [open proved.txt w]
puts $record $verdict
close $record
puts $verdict
