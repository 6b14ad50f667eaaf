Run-16: release 2.1's layout, signed off at both periods
========================================================

Commit 5d25059: run-14's flow with the spare reach pass at the tree stage and the designed SRAM lead at
0.65 ns, built with ``make views picture`` at 8 threads from run-14's synthesis, then ``make
release-views`` (fd8cede) and ``make signoff SIGNOFF_FLAGS=--record`` at fd8cede. A clean clone of fd8cede
built the same layout: base-layer digest 0e4f44f4..., abstract, spare list and five timing models
byte-equal.

Cause and fix. Run-14's tree buffer ``clkbuf_10_1_0_clk_core`` stood 165.7 um from every spare cluster.
The tree stage now moves any cell beyond the clusters' aim of 130 um toward the nearest cluster before
the SRAM taps are chosen, and in this run it moved that buffer alone::

    cts: clkbuf_10_1_0_clk_core moved 40.7 um toward a spare cluster, 165.7 um from it
    cts: 1 cells moved within reach of a spare cluster

The final floorplan check then read 144.0 um to the nearest cluster (run-14: 165.7 um), with 98 clusters
and 1,182 spares (runs/run-16_spare_reach.png, the same window as run-14's picture, centred on the
buffer's new place). Placement is run-14's (setup WNS 0.400 ns, 52.2 %), and the SRAM taps are run-14's.

=================================  ==================  ==================
figure                             run-14              run-16
=================================  ==================  ==================
setup WNS, placed / tree / routed  0.400 / 0.286 /     0.400 / 0.286 /
                                   0.299               0.315
hold WNS, fast, routed / ECO       0.084 / 0.124       0.074 / 0.120
standard-cell area, routed / ECO   978,979 / 989,868   977,263 / 987,984
least lead over a capture          0.596 to 0.695      0.596 to 0.695
register, routed                                       (banks 0.642 to 0.690)
setup slack, sign-off, 7.143 ns    0.337               0.33556
setup slack, sign-off, 8.333 ns    1.5268              1.5256
hold slack, sign-off, fast         0.13529             0.13481
power, 7.143 / 8.333 ns workload   58.368 / 50.268 mW  58.322 / 50.226 mW
IR drop, 7.143 / 8.333 ns          --                  0.05 % / 0.05 %
=================================  ==================  ==================

Worst paths, as sign-off's slack check names them::

    setup/func/slow_1p08V_125C   0.3356 ns  u_buf0_a.u_macro to u_realign.g_capture[0].captured[45]$_DFF_P_ (7.143 ns)
    setup/func/slow_1p08V_125C   1.5256 ns  the same read (8.333 ns)
    hold/func/fast_1p32V_m40C    0.1348 ns  u_reorder.u_ring_port1.ring_write_mask[23]$_DFFE_PP0P_ to u_ring1.u_macro
    setup/shift/slow_1p08V_125C  3.0003 ns  u_egr.u_fifo.core_isolated$_DFFE_PP1P_ to u_egr.u_fifo.u_core_isolated_sync.stage1$_DFF_PP0_

Verdicts (``--record``)::

    SIGNOFF PASS rxe: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS rxe_140: 30 passed; not applicable: frozen, levels, faults, record

Mutants: 28 of 30 and 19 of 20 in both configurations, survivors 11, 19 and 101.

Own checks on this build:

- Passed: floorplan at placement (52.2 %) and final (53.8 %, reach 144.0, 124.2 and 112.5 um), clock tree
  at the tree stage and routed, RC correlation (Metal2 to Metal5 within 0.2 % in R and 1.8 % in C),
  capture (133.1 um, slew 0.057 to 0.065 ns, load 14.6 to 25.3 fF), SRAM input hold (0.136 ns fast, 0.255 ns
  slow; route stage 0.068 and 0.155 ns).
- The WNS prediction check failed as first run::

      CHECK wns_prediction FAIL: route_global optimism +0.062 ns on an unchanged path over its setup margin of 0.05 ns

  The path is the bank read into ``u_realign.g_capture[3].captured[57]`` (0.427 ns on the global routes,
  0.366 ns routed), which has no cell, so the route stage's repair target does not apply to it. Run-14 had
  0.044 ns at the same endpoint. The plan restates the margin rule for the SRAM reads (design plan, Setup
  margins at 7.143 ns; design review, H14), and the check at b666567 passes on this build: SRAM reads
  0.111, 0.000 and 0.062 ns against 0.25 ns, no unchanged logic path in the 200 worst. With every margin
  at zero (tests/cases/setup_margins_none.tcl) it fails at all three stages. WNS difference +0.094, -0.034
  and +0.024 ns, mean absolute difference 0.067, 0.021 and 0.030 ns.
- SRAM corner record: at the Liberty table's corner every read meets at 7.143 ns, ``u_buf0_a`` by 0.007
  ns; at 8.333 ns by 1.197 ns or more.
- Passed after it: view correlation (largest difference 4.8 ps), revision (every one of Metal1 to Metal5
  and Via1 to Via4 flips 8 of 8 bits), density (Metal1 46.50, Metal2 35.91, Metal3 38.50, Metal4 42.69,
  Metal5 47.47, TopMetal1 34.40 %), the kit's DRC deck on the nine revision windows, the scan shift
  simulation (978 to 981 flops a chain, each shifted through exactly), the core-reset abort test at both
  periods, equivalence of the placed and final netlists to the RTL, and the four-state runs of the RTL and
  of the final netlist (every output known at every core cycle after reset, ``scan_out`` included).
