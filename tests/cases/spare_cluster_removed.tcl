# Writes the final DEF of BUILD_DIR to $OUTPUT with spare cluster $CLUSTER
# removed, cells, ties and tie nets. The floorplan check of a build folder
# holding that DEF as final/rxe.def must fail on the cluster count.
source flow/settings.tcl
set output $::env(OUTPUT)
set cluster $::env(CLUSTER)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/final/rxe.def
set block [ord::get_db_block]

set prefix [format spare_%03d $cluster]
set removed 0
foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match ${prefix}_low_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
if {!$removed} {
    error "no cells of $prefix in $build/final/rxe.def"
}
write_def $output
puts "removed $removed cells of $prefix in $output"
