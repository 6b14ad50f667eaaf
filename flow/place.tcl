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
# latch, then core flops. Every chain ends on a flop with a reset that is not
# a synchronizer's first stage.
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

# A chain ends on a flop with a reset of its own, so that scan_out is known
# once the resets are released, and not on a synchronizer's first stage.
# Without a reset the flop's RESET_B is held by a tie cell.
proc reset_flop {flop} {
    set net [net_of $flop RESET_B]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [expr {[llength [$net getBTerms]] > 0}]
    }
    return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc chain_end {flop} {
    global lockup
    return [expr {$flop ne $lockup && [reset_flop $flop] && ![first_stage $flop]}]
}

set report [open $build/place/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order $members($chain)
    if {![chain_end [lindex $order end]]} {
        set position [expr {[llength $order] - 2}]
        while {$position >= 0 && ![chain_end [lindex $order $position]]} {
            incr position -1
        }
        if {$position < 0} {
            error "scan chain $chain has no flop with a reset to end on"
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

# SPARE CELLS
# Clusters of spare gates and flops for metal-only fixes, set among the
# placed logic. Centres start at the logic farthest from those already
# chosen, move to the middle of the logic they serve, and more are added
# wherever a logic cell or a clk_egr register is still beyond reach.
set dbu [$block getDefUnits]
set bin_size [expr {round($spare_bin * $dbu)}]
set aim [expr {double($spare_aim * $dbu)}]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Logic by bins of spare_bin. A bin can hold a centre if most of its cells
# are outside the capture fences, which spares cannot enter.
set bins [dict create]
set logic_points {}
set egress_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    lassign [centre_of $inst] x y
    lappend logic_points $x $y
    if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] in [dict values $scan_twin]} {
        if {[clock_source [net_of $inst CLK]] eq "clk_egr"} {
            lappend egress_points $x $y
        }
    }
    set key [list [expr {int($x) / $bin_size}] [expr {int($y) / $bin_size}]]
    set fenced [expr {[$inst getGroup] ne "NULL"}]
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] weight sum_x sum_y free
    } else {
        lassign {0 0.0 0.0 0} weight sum_x sum_y free
    }
    dict set bins $key [list [incr weight] [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$free + !$fenced}]]
}
set bin_x {}
set bin_y {}
set bin_weight {}
set open_bins {}
dict for {key entry} $bins {
    lassign $entry weight sum_x sum_y free
    if {2 * $free > $weight} {
        lappend open_bins [llength $bin_x]
    }
    lappend bin_x [expr {$sum_x / $weight}]
    lappend bin_y [expr {$sum_y / $weight}]
    lappend bin_weight $weight
}

proc nearest_open {x y} {
    global open_bins bin_x bin_y
    set best ""
    set best_distance Inf
    foreach index $open_bins {
        set distance [expr {hypot([lindex $bin_x $index] - $x, [lindex $bin_y $index] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list [lindex $bin_x $index] [lindex $bin_y $index]]
        }
    }
    return $best
}

proc nearest_centre {x y} {
    global centres
    set best -1
    set best_distance Inf
    set index 0
    foreach {centre_x centre_y} $centres {
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    return [list $best $best_distance]
}

# First centres, each at the bin farthest from the others
set heaviest [lindex [lsort -integer -decreasing -index 1 [lmap index $open_bins {list $index [lindex $bin_weight $index]}]] 0 0]
set centres [list [lindex $bin_x $heaviest] [lindex $bin_y $heaviest]]
set reach [lmap x $bin_x y $bin_y {expr {hypot($x - [lindex $centres 0], $y - [lindex $centres 1])}}]
while {[llength $centres] < 2 * $spare_start_clusters} {
    set farthest [lindex [lsort -real -decreasing -index 1 [lmap index [lsearch -all $reach *] distance $reach {list $index $distance}]] 0 0]
    lassign [nearest_open [lindex $bin_x $farthest] [lindex $bin_y $farthest]] x y
    lappend centres $x $y
    set reach [lmap bx $bin_x by $bin_y distance $reach {expr {min($distance, hypot($bx - $x, $by - $y))}}]
}

# Centres to the middle of the logic they serve
for {set round 0} {$round < $spare_rounds} {incr round} {
    set sums [lrepeat [llength $centres] 0.0]
    set weights [lrepeat [expr {[llength $centres] / 2}] 0]
    foreach x $bin_x y $bin_y weight $bin_weight {
        set index [lindex [nearest_centre $x $y] 0]
        lset sums [expr {2 * $index}] [expr {[lindex $sums [expr {2 * $index}]] + $weight * $x}]
        lset sums [expr {2 * $index + 1}] [expr {[lindex $sums [expr {2 * $index + 1}]] + $weight * $y}]
        lset weights $index [expr {[lindex $weights $index] + $weight}]
    }
    set moved {}
    foreach {x y} $centres {sum_x sum_y} $sums weight $weights {
        if {$weight == 0} {
            lappend moved $x $y
        } else {
            lappend moved {*}[nearest_open [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
        }
    }
    set centres $moved
}

# More centres until every logic cell is within the aim and the clusters
# reach their planned count
set reach {}
foreach {x y} $logic_points {
    lappend reach [lindex [nearest_centre $x $y] 1]
}
while 1 {
    set farthest -1
    set farthest_distance 0.0
    set index 0
    foreach distance $reach {
        if {$distance > $farthest_distance} {
            set farthest_distance $distance
            set farthest $index
        }
        incr index
    }
    if {$farthest_distance <= $aim && [llength $centres] >= 2 * $spare_clusters} {
        break
    }
    set x [lindex $logic_points [expr {2 * $farthest}]]
    set y [lindex $logic_points [expr {2 * $farthest + 1}]]
    lassign [nearest_open $x $y] centre_x centre_y
    if {hypot($centre_x - $x, $centre_y - $y) > max($aim, $farthest_distance)} {
        error "no place for a spare cluster within [expr {$aim / $dbu}] um of ($x, $y)"
    }
    lappend centres $centre_x $centre_y
    set reach [lmap {x y} $logic_points distance $reach {expr {min($distance, hypot($x - $centre_x, $y - $centre_y))}}]
}

# A clk_egr flop in the clusters nearest the egress registers, until every
# one of them has a spare of its own clock within the aim and the flops
# reach their planned count
set egress_clusters {}
set egress_reach [lrepeat [expr {[llength $egress_points] / 2}] Inf]
while {[llength $egress_points]} {
    set farthest -1
    set farthest_distance 0.0
    set index 0
    foreach distance $egress_reach {
        if {$distance > $farthest_distance} {
            set farthest_distance $distance
            set farthest $index
        }
        incr index
    }
    if {$farthest_distance <= $aim && [llength $egress_clusters] >= $spare_egress_flops} {
        break
    }
    set x [lindex $egress_points [expr {2 * $farthest}]]
    set y [lindex $egress_points [expr {2 * $farthest + 1}]]
    set chosen -1
    set chosen_distance Inf
    set index 0
    foreach {centre_x centre_y} $centres {
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        if {$index ni $egress_clusters && $distance < $chosen_distance} {
            set chosen $index
            set chosen_distance $distance
        }
        incr index
    }
    if {$chosen_distance > $aim} {
        lassign [nearest_open $x $y] centre_x centre_y
        if {hypot($centre_x - $x, $centre_y - $y) > $aim} {
            error "no place for a clk_egr spare within [expr {$aim / $dbu}] um of ($x, $y)"
        }
        set chosen [expr {[llength $centres] / 2}]
        lappend centres $centre_x $centre_y
    }
    lappend egress_clusters $chosen
    lassign [lrange $centres [expr {2 * $chosen}] [expr {2 * $chosen + 1}]] centre_x centre_y
    set egress_reach [lmap {x y} $egress_points distance $egress_reach {expr {min($distance, hypot($x - $centre_x, $y - $centre_y))}}]
}

# Cells of each cluster: gates in the row at the centre, flops in the row
# above, both from the centre westward by half their width. Inputs are tied
# low, at most spare_tie_fanout pins to a tie, and the flops are held in
# reset. Legalization then finds them free sites nearby.
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set core [$block getCoreArea]
proc spare_row {y} {
    global rows
    set best [lindex $rows 0]
    foreach entry $rows {
        if {abs([lindex $entry 0] - $y) < abs([lindex $best 0] - $y)} {
            set best $entry
        }
    }
    return [lsearch -exact $rows $best]
}

proc place_run {insts row_index x} {
    global rows site_width core
    lassign [lindex $rows $row_index] y row
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set x [expr {int($x - $width / 2) / $site_width * $site_width}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}

set clock_net(clk_core) [[$block findBTerm clk_core] getNet]
set clock_net(clk_egr) [[$block findBTerm clk_egr] getNet]
foreach clock {clk_core clk_egr} {
    set sinks [lmap iterm [$clock_net($clock) getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" ? 1 : [continue]}}]
    if {![llength $sinks]} {
        error "the net of port $clock reaches no clock pin"
    }
}

# A spare flop also takes its clock's reset and the scan enable from the
# start, like the clock: the leaf nets that repair builds on those trees
# are full at the fanout limit, so an ECO could not join them later
# without a buffer. The reset of a clock is the net on most of its flops.
proc most_common_net {pin flops} {
    set counts [dict create]
    foreach entry $flops {
        set net [net_of [lindex $entry 0] $pin]
        if {$net ne "NULL"} {
            dict incr counts $net
        }
    }
    if {![dict size $counts]} {
        error "no flop has a net on $pin"
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}
foreach clock {clk_core clk_egr} {
    set reset_net($clock) [most_common_net RESET_B $flops($clock)]
}
set scan_enable_net [most_common_net SCE [concat $flops(clk_core) $flops(clk_egr)]]
puts "spares: resets [$reset_net(clk_core) getName] and [$reset_net(clk_egr) getName], scan enable [$scan_enable_net getName]"

set spare_count 0
set tie_count 0
set cluster 0
foreach {centre_x centre_y} $centres {
    set prefix [format spare_%03d $cluster]
    set gates {}
    set tied {}
    foreach {kind cell count} $spare_gates {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_${kind}_$copy]
            lappend gates $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend tied $iterm
                }
            }
        }
    }
    set cluster_flops {}
    set flop_clocks [expr {$cluster in $egress_clusters ? {clk_core clk_egr} : {clk_core}}]
    foreach clock $flop_clocks {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop] ${prefix}_flop_[string range $clock 4 end]]
        [$inst findITerm CLK] connect $clock_net($clock)
        [$inst findITerm RESET_B] connect $reset_net($clock)
        [$inst findITerm SCE] connect $scan_enable_net
        foreach pin {D SCD} {
            lappend tied [$inst findITerm $pin]
        }
        lappend cluster_flops $inst
    }
    set ties {}
    for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
        set number [llength $ties]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${prefix}_tie_$number]
        set net [odb::dbNet_create $block ${prefix}_low_$number]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }
    foreach inst [concat $gates $ties] {
        $inst setDoNotTouch 1
    }
    set row_index [spare_row $centre_y]
    set flop_row [expr {$row_index + 1 < [llength $rows] ? $row_index + 1 : $row_index - 1}]
    place_run [concat $ties $gates] $row_index $centre_x
    place_run $cluster_flops $flop_row $centre_x
    incr spare_count [expr {[llength $gates] + [llength $cluster_flops]}]
    incr tie_count [llength $ties]
    incr cluster
}
puts [format "spares: %d clusters, %d cells and %d ties, clk_egr flops in %d clusters" \
    $cluster $spare_count $tie_count [llength $egress_clusters]]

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

set counts {cells 0 flops 0 buffers 0 inverters 0 ties 0 spares 0 spare_ties 0}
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
    if {[string match spare_* [$inst getName]]} {
        dict incr counts [expr {[string match *_tie_* [$inst getName]] ? "spare_ties" : "spares"}]
        continue
    }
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
