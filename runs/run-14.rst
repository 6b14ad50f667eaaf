Run-14: SRAM leads over each capture register, chains ending on reset flops; spare reach missed
===============================================================================================

Commit b68dc38 (release 2.1's RTL with ``REVISION`` at 0x00002100; scan chains that end on a flop with
its own reset; SRAM clock taps designed 0.65 ns ahead of each macro's earliest capture register), built
with ``make views picture`` at 8 threads from an empty build folder, then ``make signoff`` at ffa2efe
(the bench with the management wait case) without ``--record``. The new own checks were run on it as
they were committed (b1da223, d004762).

Stages (the flow's own summaries, slow corner, func):

=================================  ==================  ==================
figure                             run-13              run-14
=================================  ==================  ==================
setup WNS, placed / tree / routed  0.297 / 0.170 /     0.400 / 0.286 /
                                   0.206               0.299
hold WNS, fast, routed / ECO       0.033 / 0.125       0.084 / 0.124
cells, placed / ECO                --                  55,523 / 59,968
standard-cell area, routed / ECO   976,289 / 987,262   978,979 / 989,868
placed utilization                 52.2 %              52.2 %
least lead over a capture          0.503 to 0.593      0.596 to 0.695
register, routed                   (mean rule)         (banks 0.642 to 0.688)
=================================  ==================  ==================

Sign-off (``SIGNOFF FAIL`` in both configurations, 29 passed; failed: rebuilt, record; not applicable:
frozen, levels, faults):

- 7.143 ns: setup 0.337 ns, hold 0.13529 ns, power 58.368 mW; 8.333 ns: setup 1.5268 ns, power 50.268
  mW. Run-13 had 0.22901 and 1.419 ns.
- ``rebuilt`` failed because the committed views were still release 2.0's, and ``record`` on the wire
  length alone (3.5442e+06 um against run-13's 3.4569e+06, outside its 2 %); both expected of a new
  layout.
- DRC, LVS (12 of 12), gate-level simulation (24 of 24), equivalence, crossings, IR drop and the bench (16
  of 16) passed; mutants kept the survivors 11, 19 and 101 in both configurations.

Own checks, in the order ``make signoff`` ran them: floorplan at placement, clock tree at the tree stage
and routed, RC correlation, WNS prediction and capture passed; the final floorplan check failed::

    logic cell to nearest cluster                165.7 um               at most 150.0 um       FAIL
    CHECK floorplan_final FAIL: logic cell to nearest cluster 165.7 um at (374.2, 773.0)

The cell is the tree buffer ``clkbuf_10_1_0_clk_core`` (``sg13g2_buf_16``), which the tree builder put in
an area of the west flank that held no logic when the clusters were set after global placement, so the
20 um between the clusters' aim of 130 um and the reach of 150 um did not cover it
(runs/run-14_spare_reach.png, 170 um round the buffer, filled area in blue). The run was stopped there;
the view correlation, density, revision, revision DRC, shift, abort, equivalence and four-state checks
were not run by it. Run separately on its final netlist, ``tools/fourstate_netlist.sh`` passed: every
output, ``scan_out`` among them, known at every core cycle after reset (release 2.0.1's netlist fails
the same run on ``scan_out[7:4]``, 1,128 cycles).

New checks on run-14, each passing:

- WNS prediction with the margin rule: largest optimism on unchanged paths 0.109 ns at placement (13
  changed paths), -0.003 ns after the tree, 0.044 ns on the global routes; all within 0.40, 0.25 and 0.05
  ns. Over the 1,000 worst endpoints: 0.238, 0.075 and 0.044 ns.
- Clock tree, per capture register: banks 0.624 to 0.673 ns at the tree stage and 0.642 to 0.688 ns
  routed against floors of 0.34 to 0.35 ns. With the band's lower bound at the floor plus 0.25 ns, run-13's
  routed layout fails on three banks and the key store (0.503 to 0.588 ns against 0.55 to 0.60 ns).
- SRAM input hold: least final slack 0.137 ns fast and 0.267 ns slow; the route stage had 0.079 and 0.146
  ns.
- SRAM corner record: at the Liberty table's corner every read meets at 7.143 ns, ``u_buf0_a`` by 0.008 ns.

Decided: the tree stage moves any cell beyond the clusters' aim toward the nearest cluster before the
SRAM taps are chosen (run-16). The design review of the changed plan (row H8) asked for a lead of 0.70
ns; that was tried in run-15.
