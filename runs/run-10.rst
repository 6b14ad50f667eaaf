Run-10: release 1.1 signed off from an empty build
==================================================

Commit 93ee746, ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from an empty build folder, with every
stage, the scan shift simulation, both equivalence jobs and every own check run again. Its sign-off
verdict line reads ``SIGNOFF PASS rxe: 30 passed; not applicable: frozen, levels, faults, record``, with
rebuilt 8 of 8 against the committed views and DRC 0 markers. The own checks run after sign-off; their
results follow below.

What changed against run-7 (release 1.0):

- RTL: the ``REVISION`` register at 0x04 (0x00001100) and ``rxe_revision``, eight bits of a tie-high, a
  tie-low and a buffer each (commit bb9100e). Sign-off counts 45,395 synthesized cells against 45,114.
- Spares: 98 clusters of two NAND2, two NOR2, two inverters, an A21OI, an O21AI, a 2:1 mux, an XOR2, a
  buffer of drive 4 and a clk_core flop, and 7 clk_egr flops, placed among the logic after timing-driven
  global placement (design plan, Spare cells).
- Revision code: the 24 cells fixed in a block near the south centre with hand-drawn jumpers on every
  layer from Metal1 to Metal5, obstructions round them, and the value paths made regular wiring after the
  last routing (design plan, Revision code; run-8).
- Fill: a third run of the kit's metal fill with an origin of its own for each free area (run-9).
- Views: the spare list and the base-layer digest join the committed views, and sign-off's rebuilt check
  holds 8 items.

The layout is run-9's: the ECO stage wrote the same DEF, so every figure of the layout and its timing
equals run-9's, and only the fill and what reads it differ. Run-9's record gives the sign-off slack by
mode and corner and the analysis of the worst setup path.

Worst paths, as sign-off's slack check names them::

    setup/func/slow_1p08V_125C        1.0547 ns u_reorder.held_valid[1]$_DFF_PP0_/Q to u_reorder.context_expected[4][1]$_DFFE_PP0P_/D
    hold/func/slow_1p08V_125C        0.38103 ns u_ing0.write_low[21]$_DFF_P_/Q to u_buf0_b.u_macro/A_DIN[21]
    setup/func/typ_1p20V_25C          2.4721 ns egr_ready to u_egr.egr_data[49]$_DFFE_PP0P_/D
    hold/func/typ_1p20V_25C          0.22678 ns u_aes.keys_write_data[53]$_DFF_P_/Q to u_keys.u_macro/A_DIN[53]
    setup/func/fast_1p32V_m40C        3.028 ns egr_ready to u_egr.egr_data[49]$_DFFE_PP0P_/D
    hold/func/fast_1p32V_m40C        0.13298 ns u_reorder.u_ring_port0.ring_select$_DFF_PP0_/Q to u_ring0.u_macro/A_MEN
    setup/shift/slow_1p08V_125C        3.056 ns u_egr.u_fifo.egress_isolated$_DFFE_PP1P_/Q to u_egr.u_fifo.u_egress_isolated_sync.stage1$_DFF_PP0_/D
    hold/shift/slow_1p08V_125C        0.38102 ns u_ing0.write_low[21]$_DFF_P_/Q to u_buf0_b.u_macro/A_DIN[21]
    setup/shift/typ_1p20V_25C          3.4225 ns u_egr.u_fifo.egress_isolated$_DFFE_PP1P_/Q to u_egr.u_fifo.u_egress_isolated_sync.stage1$_DFF_PP0_/D
    hold/shift/typ_1p20V_25C          0.22686 ns u_aes.keys_write_data[53]$_DFF_P_/Q to u_keys.u_macro/A_DIN[53]
    setup/shift/fast_1p32V_m40C        3.6342 ns u_egr.u_fifo.egress_isolated$_DFFE_PP1P_/Q to u_egr.u_fifo.u_egress_isolated_sync.stage1$_DFF_PP0_/D
    hold/shift/fast_1p32V_m40C        0.13299 ns u_reorder.u_ring_port0.ring_select$_DFF_PP0_/Q to u_ring0.u_macro/A_MEN

Spares and revision code (check-floorplan, check-revision):

==========================================  ===========================================
figure                                      measured
==========================================  ===========================================
clusters, at least 98                       98
spare cells                                 1,183 (98 clk_core and 7 clk_egr flops)
ties of the spares                          301
logic cell to a cluster, at most 150 um     125.3 um at placement, 130.7 um final
clk_core register to a spare flop           125.4 um at placement, 126.8 um final
clk_egr register to a spare flop            111.2 um at placement and final
revision bits flipped by each layer's edit  8 of 8 on each of the nine layers
==========================================  ===========================================

Density (check-density), against the kit's 35 to 60 % (TopMetal1 25 to 70 %) and 25 % in every 800 um
window:

=========  ========  ========
layer      run-9     run-10
=========  ========  ========
Metal1     46.41 %   46.49 %
Metal2     35.40 %   35.84 %
Metal3     37.75 %   38.73 %
Metal4     42.41 %   42.66 %
Metal5     47.07 %   47.90 %
TopMetal1  34.40 %   34.40 %
=========  ========  ========

No 800 um window is under 25 % in run-10. The window at (800, 400) to (1600, 1200), where run-9 had
24.754 % of Metal2, has 25.447 % (measured on the same fill of run-9's layout before run-10). Activ
(31.39 %) and TopMetal2 are the chip's and not judged.

Before and after:

=====================  ========  ========  ========  =============================================
figure                 run-7     run-9     run-10    source
=====================  ========  ========  ========  =============================================
setup, func slow       1.243     1.055     1.055     sign-off slack
hold, func fast        0.133     0.133     0.133     sign-off slack
synthesized cells      45,114    45,395    45,395    sign-off size
placed cells           58,631    60,802    60,802    sign-off size
utilization, placed    51.3 %    52.0 %    52.0 %    check-floorplan
utilization, final     53.4 %    53.9 %    53.9 %    check-floorplan-final
power                  50.9 mW   50.2 mW   50.2 mW   sign-off power
IR drop                0.051 %   0.052 %   0.052 %   sign-off ir
Metal2 window M2Fil.h  passed    24.754 %  25.447 %  check-density
=====================  ========  ========  ========  =============================================

Own checks, as ``make signoff`` ran them after sign-off (status 0, 64 minutes for the whole run)::

    CHECK floorplan_place PASS          utilization 52.0 %, 98 clusters, reach 125.3 um, 0 of 170 pins moved
    CHECK clock_tree_cts PASS
    CHECK rc_correlation PASS           signal nets R +1.7 %, C -0.2 %; worst layer C -3.0 % (Metal5)
    CHECK wns_prediction PASS           place -0.086, cts +0.143, route_global -0.135
    CHECK clock_tree_route PASS         SRAM lead 0.407 to 0.555 ns at the slow corner
    CHECK floorplan_final PASS          8 chains of 978 to 981, 7845 of 7845 scan flops, reach 130.7 um
    CHECK capture_final PASS            worst 144.5 um (u_buf0_a), key store 136.6, rings 86.4
    CHECK view_correlation PASS         largest difference 4.3 ps of 10 ps, five models
    revision_edits: every bit flips with an edit of any one layer
    CHECK density PASS                  Metal1 46.49, Metal2 35.84, Metal3 38.73, Metal4 42.66,
                                        Metal5 47.90, TopMetal1 34.40 %; no window under 25 %
    chain 0 to 7: pattern out after exactly the chain length (981 flops, chain 7 978)
    Verdict: EQUIVALENT (exit 0)        placed netlist against the RTL (make equiv)
    Verdict: EQUIVALENT (exit 0)        final netlist against the RTL (make equiv-final)
    FOURSTATE PASS

Not checked in this run: ATPG coverage, the views at the chip level beyond the correlation check, and
the nine edited revision layouts under the kit's DRC deck.
