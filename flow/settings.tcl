# GENERAL
set design rxe
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source $build/tech/kit.tcl

set sdc(func) $::env(SDC_FUNC)
set sdc(shift) $::env(SDC_SHIFT)

# TIMING CORNERS
# Setup is repaired at the slow corner and hold at the fast one, with both
# corners loaded in every session.
set corners {slow fast}

# Wire R and C before extraction, in kohm/um and pF/um, fitted to the kit's
# extraction on two routed runs of this block. Metal1 carries no routed wire
# and keeps its value from the technology LEF.
set layer_rc {
    Metal1 8.44e-4 1.22e-4
    Metal2 4.59e-4 1.40e-4
    Metal3 4.52e-4 1.59e-4
    Metal4 4.38e-4 1.43e-4
    Metal5 4.42e-4 1.37e-4
}
set via_resistance {Via1 2.0e-2 Via2 2.0e-2 Via3 2.0e-2 Via4 2.0e-2 TopVia1 4.0e-3}

# Placement estimates take signal wires as Metal2 and Metal3. Clock wires
# get values of their own, fitted to the clock nets alone, because the tree's
# upper levels route at double spacing and its leaves on sparse upper layers,
# which puts their capacitance 20 % below any layer's average.
set signal_wire_layers {Metal2 Metal3}
set clock_wire_rc {4.46e-4 1.18e-4}

# Timing repair keeps out the delay cells and the weakest drive of every cell
# family that has a stronger one. A *_1 cell is fine where synthesis leaves it
# on a short net, but as a repair choice it tips over on the first long wire
# at the slow corner.
set dont_use_repair $build/tech/dont_use_repair.txt

# FLOORPLAN
set utilization 0.52
set aspect 1.5
set core_margin 11.34   ;# die edge to core, rounded up to sites and rows

# Core width and height in um. The die area is the one frozen at RTL freeze
# (3,323,999 um2), and the die, not the core, is 1.5 to 1: 4,606 sites by 388
# rows give a die of 2233.92 by 1489.32 um (1.49996, 3,327,022 um2).
set core_size {2210.88 1466.64}
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    set core_size $::env(CORE_SIZE)
}

# Scan twin of each flop that synthesis may use
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Area that the scan swap adds is computed from the flops. Placement adds
# port buffers, a tie cell for every constant pin and repair buffers: 11% on
# the first placement of the full top. The measured placed area replaces this
# share when the core is frozen.
set repair_growth 0.11

set halo_pin_edge 40.0
set halo_plain_edge 20.0
set channel_rows 50.0
set channel_density 60
set capture_fence_pieces 8

set pin_layer(south) Metal4
set pin_layer(west) Metal3

# POWER GRID
set rail_width 0.44
set strap_top(width) 3.0
set strap_top(pitch) 75.6
set strap_sram(width) 1.6
set strap_sram(pitch) 30.24
set strap_sram_short(pitch) 12.6

# PLACEMENT
set place_density 0.62
set scan_chains 8
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi

# SPARE CELLS
# Each cluster holds what a fix of a few gates and one register needs, with
# a clk_core flop in every cluster and clk_egr flops where egress registers
# lie. Clusters follow the logic so that no logic cell is more than
# spare_reach from one; placement aims at spare_aim to leave room for the
# moves of legalization, the tree and repair, and adds clusters and clk_egr
# flops up to their planned counts. The plan derives the figures.
set spare_gates {
    nand2 sg13g2_nand2_1 2
    nor2  sg13g2_nor2_1  2
    inv   sg13g2_inv_1   2
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    mux2  sg13g2_mux2_1  1
    xor2  sg13g2_xor2_1  1
    buf4  sg13g2_buf_4   1
}
set spare_flop sg13g2_sdfrbp_1
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_start_clusters 64
set spare_clusters 98
set spare_egress_flops 6
set spare_reach 150.0
set spare_aim 130.0
set spare_bin 20.0
set spare_rounds 12

# Setup slack in ns that repair aims for at each stage. Each covers the
# stage's largest optimism against the routed slack, rounded up to 0.05 ns,
# over the runs at 7.143 ns, at those of the routed design's 200 worst
# endpoints whose routed path was already present at the stage; a path that
# a later stage builds counts at that stage (design plan, Technology set-up
# and margins). Placement misses the skew and derate of the tree, and
# estimates before global routing miss a wire's detour round an SRAM.
set setup_margin(place) 0.40
set setup_margin(cts) 0.25
set setup_margin(route) 0.05

# Hold repair keeps 0.1 ns in hand, which the SRAM inputs needed on this kit.
set hold_margin 0.10

# CLOCK TREE
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks. Buffers 400 um apart gave the core tree 11 to 13
# levels and 1.6 to 2.0 ns of latency; at 200 um it took 22 levels and 2.8 ns.
set cts_cluster_size 8
set cts_buffer_distance 400.0
set cts_max_skew 0.15
set clock_tap_cell sg13g2_buf_4

# Designed skew of each SRAM clock pin ahead of the earliest clock of its
# capture registers, with the delay expected of the buffer beside each SRAM,
# the weight of the tap's distance in choosing it (ns per um), the tolerance
# on the lead and the most rounds of choosing again. At 7.143 ns the banks'
# floor is 0.33 to 0.35 ns over each capture register's own clock, and the
# lead keeps the tree stage's setup margin above it (design plan, SRAM clock
# lead per capture register). At 0.70 ns the tap search missed by up to
# 0.22 ns (run-15). Placement takes the same lead as a latency.
set sram_clock_lead 0.65
set sram_tap_delay 0.15
set sram_tap_cost_per_um 0.0002
set sram_lead_tolerance 0.05
set sram_tap_rounds 4
set sram_tap_reach 300

# ROUTING
# Signals stay on Metal2 to Metal5. TopMetal1 holds the supply pins and
# TopMetal2 is the chip's.
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set top_signal_layer Metal5

# Share of each layer's tracks that global routing leaves to detailed
# routing. Crowding Metal2 slows the detailed router most on this kit.
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Global-route overflow, in tracks over the adjusted capacity, above which
# the stage stops before detailed routing. The adjustments above hold back
# most of Metal2, so single gcell edges end a track or two over: beside the
# inner flank of the lower SRAMs, where the channel buses turn south, and in
# the strip between the west die edge and the west SRAMs. Layouts with up to
# 52 such tracks routed without a violation in detailed routing.
set route_overflow_limit 200

set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Plain filler only: decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# STAGE SET-UP
proc read_libraries {} {
    global corners libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {mode} {
    global sdc
    read_sdc $sdc($mode)
}

proc set_wire_parasitics {} {
    global layer_rc via_resistance signal_wire_layers clock_wire_rc
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -via $via -resistance $resistance
    }
    set_wire_rc -signal -layers $signal_wire_layers
    set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
}

# Before the tree the clocks are ideal, and the SRAM clock pins take their
# designed lead as a latency of their own. A pin latency also overrides the
# propagated arrival, so no stage sets it once the tree is built.
proc set_sram_clock_lead {} {
    global sram_clock_lead
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set_clock_latency [expr {-$sram_clock_lead}] [get_pins [$inst getName]/A_CLK]
        }
    }
}

proc read_list {path} {
    set channel [open $path]
    set words [split [string trim [read $channel]]]
    close $channel
    return $words
}

proc open_stage {stage} {
    global build
    read_db $build/$stage/rxe.odb
    read_libraries
    set_wire_parasitics
}

# Slack at each corner and cell area, for the run table; a step within the
# stage gets a file of its own.
proc stage_summary {stage {step ""}} {
    global build corners
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set name [expr {$step eq "" ? "summary.txt" : "summary_$step.txt"}]
    set summary [open $build/$stage/$name w]
    puts $summary "cells $cells"
    puts $summary "cell_area_um2 [format %.0f $cell_area]"
    foreach corner $corners {
        puts $summary "setup_wns_${corner}_ns [format %.3f [worst_slack -max -scene $corner]]"
        puts $summary "setup_tns_${corner}_ns [format %.3f [total_negative_slack -max -scene $corner]]"
        puts $summary "hold_wns_${corner}_ns [format %.3f [worst_slack -min -scene $corner]]"
        puts $summary "hold_tns_${corner}_ns [format %.3f [total_negative_slack -min -scene $corner]]"
    }
    close $summary
}

proc save_stage {stage} {
    global build
    write_db $build/$stage/rxe.odb
    write_def $build/$stage/rxe.def
    write_verilog $build/$stage/rxe.v
}
