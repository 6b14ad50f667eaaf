source $::env(BUILD_DIR)/tech/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
if {[info exists ::env(PICTURE_WIDTH)]} {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} else {
    save_image -resolution 1.0 $::env(PICTURE_PNG)
}
