# REPORT
# Every check prints a table and one verdict line, to the console and to
# its report in the build's checks folder. A check that stops on an error
# fails with that error as the reason.
proc run_check {name body} {
    global check_report check_faults
    set check_faults {}
    file mkdir $::env(BUILD_DIR)/checks
    set check_report [open $::env(BUILD_DIR)/checks/$name.rpt w]
    if {[catch {uplevel #0 $body} message]} {
        lappend check_faults "cannot run: $message"
    }
    set count [llength $check_faults]
    if {$count == 0} {
        say "CHECK $name PASS"
        close $check_report
        exit 0
    }
    say ""
    foreach reason $check_faults {
        say "fault: $reason"
    }
    set reason [join [lrange $check_faults 0 2] "; "]
    if {$count > 3} {
        append reason " and [expr {$count - 3}] more"
    }
    say "CHECK $name FAIL: $reason"
    close $check_report
    exit 1
}

# A record prints its tables and judges nothing. It fails as a check does
# when it stops on an error.
proc run_record {name body} {
    global check_report
    file mkdir $::env(BUILD_DIR)/checks
    set check_report [open $::env(BUILD_DIR)/checks/$name.rpt w]
    if {[catch {uplevel #0 $body} message]} {
        say ""
        say "RECORD $name FAIL: cannot run: $message"
        close $check_report
        exit 1
    }
    say "RECORD $name DONE"
    close $check_report
    exit 0
}

proc say {line} {
    global check_report
    puts $line
    puts $check_report $line
}

proc fault {reason} {
    global check_faults
    lappend check_faults $reason
}

# Result column of a table row; a failed row adds its reason
proc judge {passed reason} {
    if {$passed} {
        return ok
    }
    fault $reason
    return FAIL
}

# TABLES
# $columns holds a title and a width for each column.
proc table {columns} {
    global table_widths
    set table_widths {}
    set titles {}
    foreach {title width} $columns {
        lappend table_widths $width
        lappend titles $title
    }
    say ""
    table_row {*}$titles
}

proc table_row {args} {
    global table_widths
    set line ""
    foreach value $args width $table_widths {
        append line [format "%-*s " $width $value]
    }
    say [string trimright $line]
}

# LAYOUT
# A stage's DEF with the kit's views. The check reads the DEF because the
# place-and-route database is not readable here.
proc read_layout {stage {name rxe.def}} {
    global build tech_lef cell_lef macro_lefs
    set def $build/$stage/$name
    if {![file exists $def]} {
        error "no layout at $def"
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $def
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# PARASITICS
# Those that the flow has at each stage: placement estimates up to the
# clock tree, the route stage's own estimates from its global routes at the
# slow corner, and extraction once routed.
proc load_parasitics {stage spef} {
    global build rcx_rules
    switch $stage {
        place -
        cts {
            estimate_parasitics -placement
        }
        route_global {
            read_spef $build/route/global_slow.spef
        }
        default {
            extract_parasitics -ext_model_file $rcx_rules
            write_spef $spef
            read_spef $spef
        }
    }
}

# SESSIONS
# One session holds one layout at one corner. A check that needs more runs
# its own script again for each, with the session's role in SESSION and the
# file for its rows in SESSION_ROWS, and reads the rows back.
proc run_session {script role rows width} {
    set log [file rootname $rows].log
    file delete $rows
    set ::env(SESSION) $role
    set ::env(SESSION_ROWS) $rows
    set failed [catch {exec [info nameofexecutable] -no_splash -exit $script >& $log}]
    unset ::env(SESSION) ::env(SESSION_ROWS)
    if {$failed || ![file exists $rows]} {
        error "session $role stopped, see $log"
    }
    set channel [open $rows]
    set result {}
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[llength $line] != $width || ![string is double -strict [lindex $line end]]} {
            close $channel
            error "unparsed line in $rows: $line"
        }
        lappend result $line
    }
    close $channel
    if {![llength $result]} {
        error "nothing in $rows"
    }
    return $result
}
