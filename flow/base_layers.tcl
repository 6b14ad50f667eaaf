source flow/settings.tcl

read_db $build/final/rxe.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SPARE LIST
# Every spare cell and its tie, with its place in um, for the engineer who
# plans a metal-only fix without the database
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend spares [list [$inst getName] [[$inst getMaster] getName] \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient]]
    }
}
set channel [open $build/views/rxe_spares.csv w]
puts $channel "# Written by flow/base_layers.tcl (make release-views) from the final block"
puts $channel "instance,cell,x_um,y_um,orientation"
foreach entry [lsort -index 0 $spares] {
    puts $channel [join $entry ,]
}
close $channel

# BASE LAYERS
# A digest of every instance's cell, place and orientation, filler cells
# included, and of the wiring. A rebuild from the release commit must give
# the same digests before a metal-only change is made on it.
set lines {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
set channel [open $build/views/rxe_instances.txt w]
puts $channel [join [lsort $lines] "\n"]
close $channel
set digest [lindex [exec sha256sum $build/views/rxe_instances.txt] 0]

# The wiring too, supply grid and revision code included, from the DEF's
# special and regular nets, and the fill's shape count on each layer. The
# fill script lays the same fill on the same wiring.
set routing [lindex [exec sh -c "awk '/^SPECIALNETS/,/^END NETS/' $build/final/rxe.def | sha256sum"] 0]
set fill_lines {}
set channel [open $build/final/fill.log]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^fill: (\d+) shapes on (\S+) by the (.+)$} $line - count layer pass]} {
        lappend fill_lines "fill $layer $pass: $count shapes"
    }
}
close $channel
if {![llength $fill_lines]} {
    error "no fill counts in $build/final/fill.log"
}
set channel [open $build/views/rxe_base_layers.txt w]
puts $channel "# Written by flow/base_layers.tcl (make release-views) from the final block"
puts $channel "instances [llength $lines]"
puts $channel "spare cells and ties [llength $spares]"
puts $channel "sha256 of the instance list, one sorted line 'instance cell x y orientation status' each, in database units:"
puts $channel $digest
puts $channel "sha256 of the final DEF from SPECIALNETS to END NETS, every wire and via:"
puts $channel $routing
foreach line $fill_lines {
    puts $channel $line
}
close $channel
puts "base layers: [llength $lines] instances, [llength $spares] spares, $digest"
