# Copies the committed pin list to OUTPUT with egr_valid moved east by one
# Metal4 track (0.48 um). The floorplan check with PIN_LIST=OUTPUT must fail
# on that pin alone.
lassign $argv input output
set channel [open $input]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set moved 0
set result {}
foreach line $lines {
    set fields [split $line ,]
    if {[lindex $fields 0] eq "egr_valid"} {
        lset fields 3 [format %.3f [expr {[lindex $fields 3] + 0.48}]]
        set line [join $fields ,]
        incr moved
    }
    lappend result $line
}
if {$moved != 1} {
    error "egr_valid found $moved times in $input"
}
set channel [open $output w]
puts $channel [join $result "\n"]
close $channel
puts "moved egr_valid by 0.48 um in $output"
