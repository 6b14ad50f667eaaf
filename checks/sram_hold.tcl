source checks/common.tcl

set stage final
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
set beside route

# STAGE AND CORNER SESSION
# The hold path into every SRAM input pin in func at one corner, extracted.
# Pins held by a tie cell have no path and are left out; any other pin
# without a path stops the session.
if {[info exists ::env(SESSION)]} {
    source flow/settings.tcl
    lassign [split $::env(SESSION) :] layout corner
    read_layout $layout
    foreach lib $libs($corner) {
        read_liberty $lib
    }
    set_wire_parasitics
    set ::clock_tree_built 1
    read_constraints func
    set rows $::env(SESSION_ROWS)
    load_parasitics $layout [file rootname $rows].spef

    # A row splits the slack into the clock, the data path and the Liberty
    # hold: slack = clock + path - hold. The clock is the launch clock's early
    # arrival less the SRAM clock's late arrival, with the common-path credit
    # and less the uncertainty. Buffers is the part of the path in the hold
    # buffers that repair inserted.
    set channel [open $rows w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [$inst getName]
        foreach pin [get_pins $macro/*] {
            set name [get_property $pin lib_pin_name]
            if {[get_property $pin direction] ne "input" || $name eq "A_CLK"} {
                continue
            }
            set ends [find_timing_paths -to $pin -path_delay min]
            if {![llength $ends]} {
                set net [get_nets -quiet -of_objects $pin]
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {[llength $driver] && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
                    continue
                }
                error "no hold path to $macro/$name, which no tie cell holds"
            }
            set path_end [lindex $ends 0]
            set arrival [expr {[$path_end data_arrival_time] * 1e9}]
            set hold [expr {[$path_end margin] * 1e9}]
            set slack [get_property $path_end slack]
            set points [get_property $path_end points]
            set start [get_cells -of_objects [get_property [lindex $points 0] pin]]
            set buffers 0.0
            set previous [get_property [lindex $points 0] arrival]
            foreach point $points {
                set point_arrival [get_property $point arrival]
                set point_pin [get_property $point pin]
                if {[get_property $point_pin direction] eq "output"
                    && [string match hold* [get_full_name [get_cells -of_objects $point_pin]]]} {
                    set buffers [expr {$buffers + $point_arrival - $previous}]
                }
                set previous $point_arrival
            }

            # The launch register's clock is read once the path end is no
            # longer needed, since the query frees it.
            set launch_pin [get_pins -quiet [get_full_name $start]/CLK]
            if {![llength $launch_pin]} {
                error "the hold path to $macro/$name starts at [get_full_name $start], which has no clock pin"
            }
            set launch [get_property $launch_pin arrival_min_rise]
            regexp {^[A-Z_]+} $name bus
            switch $bus {
                A_ADDR -
                A_DIN -
                A_BM {
                    set group $bus
                }
                A_MEN -
                A_WEN -
                A_REN {
                    set group enables
                }
                default {
                    set group other
                }
            }
            set path [expr {$arrival - $launch}]
            puts $channel [list $macro $name $group [format %.4f [expr {$slack + $hold - $path}]] [format %.4f $path] \
                [format %.4f $buffers] [format %.4f $hold] [format %.4f $slack]]
        }
    }
    close $channel
    exit 0
}

run_check sram_hold_$stage {
    source flow/settings.tcl

    # TARGETS
    # Least hold slack of each input group at each corner on the judged
    # layout: the hold margin that repair works to at both corners (design
    # plan, Hold budget into the SRAM inputs)
    set budgets {
        A_ADDR  fast 0.10  A_ADDR  slow 0.10
        A_DIN   fast 0.10  A_DIN   slow 0.10
        A_BM    fast 0.10  A_BM    slow 0.10
        enables fast 0.10  enables slow 0.10
        other   fast 0.10  other   slow 0.10
    }
    foreach {group corner value} $budgets {
        set budget($group,$corner) $value
    }
    set srams_planned 7

    # Worst pin of each macro and group
    proc worst_rows {rows} {
        set worst [dict create]
        set count [dict create]
        foreach row $rows {
            set key [list [lindex $row 0] [lindex $row 2]]
            dict incr count $key
            if {![dict exists $worst $key] || [lindex $row end] < [lindex [dict get $worst $key] end]} {
                dict set worst $key $row
            }
        }
        return [list $worst $count]
    }

    foreach corner {fast slow} {
        lassign [worst_rows [run_session checks/sram_hold.tcl $stage:$corner \
            $build/checks/sram_hold_${stage}_$corner.txt 8]] judged count
        lassign [worst_rows [run_session checks/sram_hold.tcl $beside:$corner \
            $build/checks/sram_hold_${beside}_$corner.txt 8]] compared

        set macros [lsort -unique [lmap key [dict keys $judged] {lindex $key 0}]]
        if {[llength $macros] != $srams_planned} {
            fault "[llength $macros] SRAMs with timed inputs at the $corner corner, planned $srams_planned"
        }

        table [list corner 7 macro 17 group 8 pins 5 "worst pin" 11 $stage 7 $beside 7 clock 7 path 7 buffers 8 \
            hold 7 budget 7 result 6]
        foreach key [lsort [dict keys $judged]] {
            lassign $key macro group
            lassign [dict get $judged $key] - name - clock path buffers hold slack
            set other -
            if {[dict exists $compared $key]} {
                set other [format %.3f [lindex [dict get $compared $key] end]]
            }
            if {![info exists budget($group,$corner)]} {
                error "no budget for $group at $corner"
            }
            set limit $budget($group,$corner)
            table_row $corner $macro $group [dict get $count $key] $name [format %.3f $slack] $other \
                [format %.3f $clock] [format %.3f $path] [format %.3f $buffers] [format %.3f $hold] \
                [format %.2f $limit] \
                [judge [expr {$slack >= $limit}] [format "%s/%s %.3f ns at the %s corner, budget %.2f ns" \
                    $macro $name $slack $corner $limit]]
        }
    }
    say ""
    say "hold slack in ns in func, extracted, of the worst pin of each group on the $stage layout, and of the"
    say "same group on the $beside layout; slack = clock + path - hold on the worst pin, buffers being the part"
    say "of the path in repair's hold buffers; clock is the launch clock less the SRAM clock with the common-path"
    say "credit and less the uncertainty"
}
