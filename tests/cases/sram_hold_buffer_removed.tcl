# Writes the final DEF of BUILD_DIR to $OUTPUT without the hold buffers that
# repair put in front of SRAM input $PIN (such as u_ring0.u_macro/A_DIN[14]).
# The pin goes onto the net ahead of the first of them, which is left
# unrouted. The SRAM hold check of a build folder holding that DEF as
# final/rxe.def, with route/rxe.def copied unchanged, must fail on that pin's
# group and macro alone. From the checkout:
#   OUTPUT=BAD/final/rxe.def PIN='u_ring0.u_macro/A_DIN[14]' BUILD_DIR=BUILD THREADS=4 \
#     SDC_FUNC=constraints/rxe_func.sdc SDC_SHIFT=constraints/rxe_shift.sdc \
#     openroad -no_splash -exit tests/cases/sram_hold_buffer_removed.tcl
# with BAD/tech copied from BUILD, then the check on BAD as check-sram-hold runs it.
source flow/settings.tcl
set output $::env(OUTPUT)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/final/rxe.def
set block [ord::get_db_block]

set iterm [$block findITerm [string map {[ \\[ ] \\]} $::env(PIN)]]
if {$iterm eq "NULL"} {
    set iterm [$block findITerm $::env(PIN)]
}
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net at $::env(PIN)"
}

set removed {}
while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        break
    }
    set buffer [$driver getInst]
    if {![string match hold* [$buffer getName]]} {
        break
    }
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "hold buffer [$buffer getName] has no input net"
    }
    set upstream [$input getNet]
    $iterm disconnect
    $iterm connect $upstream
    lappend removed "[$buffer getName] ([[$buffer getMaster] getName])"
    odb::dbInst_destroy $buffer
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
if {![llength $removed]} {
    error "no hold buffer in front of $::env(PIN)"
}
if {[[$iterm getNet] getWire] ne "NULL"} {
    odb::dbWire_destroy [[$iterm getNet] getWire]
}

write_def $output
puts "removed [llength $removed] hold buffers in front of $::env(PIN): [join $removed {, }]"
