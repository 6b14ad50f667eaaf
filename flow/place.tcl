source flow/settings.tcl

open_stage pdn
set block [ord::get_db_block]
set_dont_use [read_list $dont_use_repair]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow times scan and functional paths together: scan_en and test_mode
# are left free, so that the scan enable gets a buffer tree and shift paths
# get repaired with the rest. Sign-off holds them by mode.
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
set_sram_clock_lead

# FIRST PLACEMENT
# Synthesis buffered nets before any cell had a place; placement repair
# buffers them again where the wires need it.
remove_buffers
global_placement -density $place_density

# SCAN CHAINS
# Flops are stitched by location: chains of equal length follow a serpentine
# through bands of rows. Chain 7 takes the clk_egr flops first, then a lockup
# latch, then core flops. No chain ends on a synchronizer's first stage.
proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
            return [clock_source [$input getNet]]
        }
    }
    error "clock of [$net getName] passes [[$inst getMaster] getName]"
}

# A synchronizer's first stage samples a flop of the other clock, or a
# constant that an asynchronous reset clears. Synthesis may leave an
# inverter between, where it stores a register complemented.
proc first_stage {flop} {
    set net [net_of $flop D]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {[$source findITerm CLK] ne "NULL"} {
            return [expr {[clock_source [net_of $source CLK]] ne [clock_source [net_of $flop CLK]]}]
        }
        if {![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master]} {
            return 0
        }
        set net [net_of $source A]
    }
    return 0
}

set flops(clk_core) {}
set flops(clk_egr) {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twin]} {
        continue
    }
    set clock [clock_source [net_of $inst CLK]]
    if {$clock ni {clk_core clk_egr}} {
        error "scan flop [$inst getName] is clocked from $clock"
    }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst $x $y]
}

# Serpentine order: bands of ten rows, west to east in even bands and east
# to west in odd ones.
set band [expr {round(10 * $row_height * [$block getDefUnits])}]
proc serpentine {entries} {
    global band
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set core_order [serpentine $flops(clk_core)]
set egress_order [serpentine $flops(clk_egr)]

# The lockup latch reads the last egress flop directly, so that flop may not
# be a synchronizer's first stage either.
if {[first_stage [lindex $egress_order end]]} {
    set position [expr {[llength $egress_order] - 2}]
    while {[first_stage [lindex $egress_order $position]]} {
        incr position -1
    }
    set egress_order [concat [lreplace $egress_order $position $position] [list [lindex $egress_order $position]]]
}
set total [expr {[llength $core_order] + [llength $egress_order] + 1}]
set length [expr {int(ceil(double($total) / $scan_chains))}]

# Chain 7 takes the southern rows, nearest the egress flops.
set rest [expr {[llength $core_order] - ($scan_chains - 1) * $length}]
if {$rest < 1} {
    error "[llength $egress_order] egress flops leave chain 7 no core flops"
}
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] scan_lockup]
set members([expr {$scan_chains - 1}]) [concat $egress_order [list $lockup] [lrange $core_order 0 [expr {$rest - 1}]]]
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    set first [expr {$rest + $chain * $length}]
    set members($chain) [lrange $core_order $first [expr {$first + $length - 1}]]
}

# Latch on the inverted egress clock: it holds the last egress bit through
# the high phase, so the core flop behind it cannot take it a cycle early.
set last_egress [lindex $egress_order end]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_high_cell] scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_high]
[$tie findITerm L_HI] connect $tie_net
[$lockup findITerm RESET_B] connect $tie_net
[$lockup findITerm GATE_N] connect [net_of $last_egress CLK]
[$lockup findITerm D] connect [net_of $last_egress Q]
lassign [$last_egress getLocation] x y
$lockup setLocation $x $y
$tie setLocation $x $y
$lockup setPlacementStatus PLACED
$tie setPlacementStatus PLACED

set report [open $build/place/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order $members($chain)
    if {[first_stage [lindex $order end]]} {
        set position [expr {[llength $order] - 2}]
        while {[lindex $order $position] eq $lockup || [first_stage [lindex $order $position]]} {
            incr position -1
        }
        set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $order {
        if {$inst ne $lockup} {
            [$inst findITerm SCD] connect $previous
            set previous [net_of $inst Q]
        } else {
            set previous [odb::dbNet_create $block scan_lockup_q]
            [$lockup findITerm Q] connect $previous
        }
        puts $report "$chain\t[$inst getName]"
    }

    # The scan output leaves the tie cell that held it low.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie_cell [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $old
    }
    set lengths($chain) [llength $order]
}
close $report

set shortest [tcl::mathfunc::min {*}[lmap chain [array names lengths] {set lengths($chain)}]]
set longest [tcl::mathfunc::max {*}[lmap chain [array names lengths] {set lengths($chain)}]]
puts "scan: $scan_chains chains of $shortest to $longest cells"
if {$longest > 1.1 * $shortest} {
    error "scan chain lengths $shortest to $longest differ by over 10%"
}
global_connect

# The constraints name the lockup latch, which exists only now.
read_constraints func
unset_case_analysis [get_ports {scan_en test_mode}]
set_sram_clock_lead

# PLACEMENT
# Each constant pin gets a tie cell of its own beside it, most of them at the
# SRAMs' unused test inputs.
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
buffer_ports
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density

# Legalization takes a density cap for a full blockage, so the caps on the
# pin channels go once global placement has spread the cells.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# TIMING REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin(place)
detailed_placement
global_connect

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/place/$net.rpt
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
    if {![$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set grid [expr {round($manufacturing_grid * [$block getDefUnits])}]
    if {$x % $grid || $y % $grid} {
        error "SRAM [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        error "SRAM [$inst getName] is turned [$inst getOrient]"
    }
}

# RESULTS
estimate_parasitics -placement
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators

set counts {cells 0 flops 0 buffers 0 inverters 0 ties 0}
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    switch -glob [$master getName] {
        sg13g2_sdf* {dict incr counts flops}
        sg13g2_buf_* {dict incr counts buffers}
        sg13g2_inv_* {dict incr counts inverters}
        sg13g2_tie* {dict incr counts ties}
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $build/place/summary.txt w]
dict for {name count} $counts {
    puts $summary "$name $count"
}
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "core_area_um2 [format %.0f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "scan_chain_cells $shortest to $longest"
puts $summary "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max]]"
close $summary

save_stage place
