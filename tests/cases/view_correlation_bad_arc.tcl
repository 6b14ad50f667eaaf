# Copies the built timing models into BUILD/checks/bad_models and raises
# the setup of ing0_data[0] in the func slow model by 0.1 ns, in the first
# entry of its rise table. check-view-correlation with
# VIEW_MODELS_DIR=BUILD/checks/bad_models must fail on that arc alone.
set build [lindex $argv 0]
set target $build/checks/bad_models
file mkdir $target
foreach lib [glob $build/views/rxe_*_*.lib] {
    file copy -force $lib $target
}

set path $target/rxe_func_slow.lib
set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

set pin ""
set type ""
set edited 0
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    regexp {pin\("([^"]+)"\)} $line - pin
    regexp {timing_type : (\S+);} $line - type
    if {$pin eq "ing0_data\[0\]" && $type eq "setup_rising" && [string match "*rise_constraint(*" $line]} {
        set values [lindex $lines $i+1]
        if {![regexp {^( values\(")([^,]+)(,.*)$} $values - head first tail]} {
            error "unexpected table line: $values"
        }
        lset lines $i+1 "$head[format %.5f [expr {$first + 0.1}]]$tail"
        set edited 1
        break
    }
}
if {!$edited} {
    error "no setup table of ing0_data\[0\] in $path"
}
set channel [open $path w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "raised the setup of ing0_data\[0\] in $path by 0.1 ns"
