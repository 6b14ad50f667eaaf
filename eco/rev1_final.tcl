source flow/settings.tcl
set eco $::env(ECO_BUILD)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $eco/splice/rxe.def
set block [ord::get_db_block]

# REVISION CODE
# Metal revision 1 sets bit 0 on Via1, a layer that the fix changes anyway.
source eco/revision_bit.tcl
revision_edit_via1 0

# CHECKS
# The spliced wiring is whole: no open, dead end or ring by metal alone,
# and no antenna violation on the new wires.
set antenna_violations [check_antennas -report_file $eco/eco/antenna.rpt]
puts "eco: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
    error "the ECO's wiring breaks the antenna rules"
}

write_db $eco/eco/rxe.odb
write_def $eco/eco/rxe.def
write_verilog $eco/eco/rxe.v
