source flow/settings.tcl

# Setup and hold slack at the data pins of the registers that metal revision
# 1 changes, in one corner, from the final database and that corner's
# extracted parasitics of the views
set corner $::env(SLACK_CORNER)
set ::clock_tree_built 1
read_db $build/final/rxe.odb
define_corners $corner
foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
}
read_sdc $sdc(func)
read_spef -corner $corner $build/views/rxe_$corner.spef

set channel [open $::env(SLACK_REPORT) w]
foreach unit {0 1} {
    foreach register {held_state[0] held_state[1] management_closing} {
        set pin [get_pins "u_ing$unit.$register\$_DFFE_PP0P_/D"]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $channel [format "%-8s u_ing%d.%-20s setup %7.3f  hold %7.3f" $corner $unit $register $setup $hold]
    }
}
close $channel
