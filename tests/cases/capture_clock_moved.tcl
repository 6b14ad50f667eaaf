# Writes the DEF of stage $STAGE of BUILD_DIR to $OUTPUT with the clock pin
# of register $REGISTER moved onto the net of pin $CLOCK_PIN. With a capture
# register of u_buf1_b put on that macro's own clock net, the routed
# clock-tree check of a build folder holding that DEF as route/rxe.def must
# fail on u_buf1_b alone, for a lead below its floor. From the checkout:
#   OUTPUT=BAD/route/rxe.def STAGE=route REGISTER='u_realign.g_capture[3].captured[11]$_DFF_P_' \
#     CLOCK_PIN=u_buf1_b.u_macro/A_CLK BUILD_DIR=BUILD THREADS=4 SDC_FUNC=constraints/rxe_func.sdc \
#     SDC_SHIFT=constraints/rxe_shift.sdc openroad -no_splash -exit tests/cases/capture_clock_moved.tcl
# with BAD/tech copied from BUILD, then the check on BAD as check-clock-tree-routed runs it.
source flow/settings.tcl
set output $::env(OUTPUT)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/$::env(STAGE)/rxe.def
set block [ord::get_db_block]

# DEF names keep the escaped brackets.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

set register [find_inst $::env(REGISTER)]
lassign [split $::env(CLOCK_PIN) /] source_name source_pin
set source [[find_inst $source_name] findITerm $source_pin]
if {$source eq "NULL" || [$source getNet] eq "NULL"} {
    error "no net at $::env(CLOCK_PIN)"
}
set net [$source getNet]
set clock [$register findITerm CLK]
set old [[$clock getNet] getName]

$clock disconnect
$clock connect $net
write_def $output
puts "[$register getName]/CLK moved from $old to [$net getName] in $output"
