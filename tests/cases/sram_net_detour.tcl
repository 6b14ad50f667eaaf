# Writes the final DEF of BUILD_DIR to $OUTPUT with $LENGTH um of wire added
# to the routed net of SRAM pin $PIN (such as u_buf0_a.u_macro/A_CLK), as a
# straight north or south run on the pin's layer from the pin towards the
# core's centre.
# The capture check of a build folder holding that DEF as final/rxe.def must
# fail on that pin's macro alone: on its A_CLK slew for the clock pin, on its
# read data load for an A_DOUT pin. From the checkout:
#   OUTPUT=BAD/final/rxe.def PIN=u_buf0_a.u_macro/A_CLK LENGTH=1000 BUILD_DIR=BUILD \
#     THREADS=3 SDC_FUNC=constraints/rxe_func.sdc SDC_SHIFT=constraints/rxe_shift.sdc \
#     openroad -no_splash -exit tests/cases/sram_net_detour.tcl
#   (PIN=u_buf0_a.u_macro/A_DOUT[37] LENGTH=300 for the load)
# with BAD/tech/kit.tcl copied from BUILD, then the check on BAD as check-capture runs it.
source flow/settings.tcl
set output $::env(OUTPUT)
set pin $::env(PIN)
set length $::env(LENGTH)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/final/rxe.def
set block [ord::get_db_block]

set iterm [$block findITerm $pin]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
    error "no routed net at $pin in $build/final/rxe.def"
}
set net [$iterm getNet]

# Start on the pin's own shape
set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
set layer [$shape getTechLayer]
set box [$iterm getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set core [$block getCoreArea]
set step [expr {round($length * [$block getDefUnits])}]
if {$y > ([$core yMin] + [$core yMax]) / 2} {
    set step [expr {-$step}]
}

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + $step}]
$encoder end

write_def $output
puts "[$net getName] at $pin: $length um of [$layer getName] added from ($x $y) in $output"
