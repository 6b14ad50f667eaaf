source $::env(BUILD_DIR)/tech/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# REGION
# With PICTURE_CELLS, a pattern of instance names, the picture shows the
# window of PICTURE_MARGIN um round those cells.
set options {}
if {[info exists ::env(PICTURE_CELLS)]} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set found 0
    foreach inst [$block getInsts] {
        if {![string match $::env(PICTURE_CELLS) [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {!$found} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        incr found
    }
    if {!$found} {
        error "no instance matches $::env(PICTURE_CELLS)"
    }
    set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
    set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
        {expr {double($value) / $dbu}}]
    lappend options -area $area
    puts "picture: $found cells in [format {%.2f %.2f %.2f %.2f} {*}$area] um"
}

if {[info exists ::env(PICTURE_WIDTH)]} {
    save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} else {
    save_image {*}$options -resolution 1.0 $::env(PICTURE_PNG)
}
