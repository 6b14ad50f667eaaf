Run-11: metal revision 1 signed off on the rebuilt release
==========================================================

Commit b8f1738 with the working changes of 3bdb0e8 (the frozen table, the fault's item name and the
mask comparison by merged geometry), ``make rev1`` at 8 threads on run-10's build of release 1.1,
then ``signoff run signoff/rxe_eco_rev1.toml -j 6 --record`` and ``make rev1-own-checks``. Sign-off
passed 31 checks and failed one, faults, because the fault named the management run as
``bench:management`` where sign-off names the item ``run/test=management``; with the name corrected,
``--only faults`` passed (1 of 1: the old order fails the management run). The first run of the same
layout (without ``--record``) failed ``frozen`` on Metal1, Metal4 and Metal5, which set the frozen
table's form (below), as well as faults and record, for want of the figures in runs/signoff.csv. The release run from a clean clone is runs/release-1.2.rst.

Spares used
-----------

17 spare gates in two clusters, no flop, found by the spares' names. Every used input left its tie;
the other inputs of the clusters stay tied (check-floorplan: 17 used spares, each driving its logic,
every other spare input on a tie).

========  ==============  =====  ======================  ==================  ===========================
unit      gate            cell   spare                   place (um)          drives
========  ==============  =====  ======================  ==================  ===========================
u_ing0    free            inv    ``spare_087_inv_0``     1065.60, 608.58
u_ing0    offer_n         nand2  ``spare_087_nand2_0``   1058.40, 608.58
u_ing0    offer           nor2   ``spare_087_nor2_0``    1060.32, 604.80
u_ing0    held_0          mux2   ``spare_087_mux2_0``    1075.68, 608.58     ``held_state[0]``
u_ing0    close_free_n    nand2  ``spare_087_nand2_1``   1058.40, 604.80
u_ing0    held_1_n        o21ai  ``spare_087_o21ai_0``   1073.28, 608.58
u_ing0    held_1          inv    ``spare_087_inv_1``     1067.04, 608.58     ``held_state[1]``
u_ing0    closing_n       a21oi  ``spare_087_a21oi_0``   1068.48, 608.58
u_ing0    closing         inv    ``spare_087_nor2_1``    1063.68, 608.58     ``management_closing``
u_ing1    offer_n         nand2  ``spare_063_nand2_0``   1517.76, 631.26
u_ing1    offer           nor2   ``spare_063_nor2_0``    1524.96, 627.48
u_ing1    held_0          mux2   ``spare_063_mux2_0``    1533.60, 627.48     ``held_state[0]``
u_ing1    close_free_n    nand2  ``spare_063_nand2_1``   1523.04, 627.48
u_ing1    held_1_n        o21ai  ``spare_063_o21ai_0``   1531.20, 627.48
u_ing1    held_1          inv    ``spare_063_inv_0``     1528.80, 627.48     ``held_state[1]``
u_ing1    closing_n       a21oi  ``spare_063_a21oi_0``   1529.76, 623.70
u_ing1    closing         inv    ``spare_063_inv_1``     1524.00, 623.70     ``management_closing``
========  ==============  =====  ======================  ==================  ===========================

Cluster 87 lies 27.0 um from the middle of u_ing0's four held-register flops and cluster 63 43.1 um from
u_ing1's. u_ing0's free condition is present only inverted, so its cluster gives an inverter for it, and
its second NOR2 serves as the last inverter.

Nets
----

The comparison of the patched netlist with the release's found exactly the six registers of the plan.
The route drew 39 changed nets: 17 new, 12 that lose a pin (the clusters' tie nets and the three old data
inputs of each unit), drawn anew within Metal2 and Metal3, and 10 that gain a pin, which keep their
wiring and get a branch. 78 more nets within 3 um of a used spare could make way, and 59,980 were held.
Router violations: 0; antenna violations after the splice: 0. Sign-off's frozen check counts 45 nets
rerouted (goal at most 117), no cell added, removed, moved or resized, and holds base_layers, pins,
pin_order and outline.

Masks
-----

``make rev1-check-masks`` compares the ECO's GDS with the rebuilt release's, every layer and datatype:

=====================  ======================================================================
layer                  result
=====================  ======================================================================
Via1                   48 via cells differ, 1.41 um2 of cut (bit 0's moved cut among them)
Metal2                 drawn 156.53 um2 and fill 192.41 um2 of merged XOR
Via2                   118 via cells differ, 4.19 um2 of cut
Metal3                 drawn 119.26 um2 and fill 122.98 um2 of merged XOR
Metal1, Metal4,        shapes drawn otherwise (the Via1 pads inside the pins, bit 0's tie net as
Metal5                 regular wiring), merged XOR empty: the same masks
every other pair       equal, fill included (30 of 39 layer and datatype pairs)
=====================  ======================================================================

The masks changed are Via1, Metal2, Via2 and Metal3. Sign-off's frozen check counts a new Via1's pad as
Metal1 wiring, so its ``layers`` lists the contact layer, Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2, and its ``except`` holds bit 0's tie-high net (``_37927_``), whose
shapes on Metal4 and Metal5 it reports as new once they are regular wiring. The first run, with Metal1
listed and no except, failed on exactly those: 30 nets with a new or removed Via1 on Metal1, and
``_37927_`` on Metal4 and Metal5. The new fill is kept on Metal2 and Metal3 alone; the digest of every
instance and of the fill of the other layers equals the release's (``views/rev1/rxe_digest.txt``).

Slack against release 1.1
-------------------------

Sign-off's worst slack, in ns, is release 1.1's (run-10) at every mode and corner to the picosecond:

=====  =======================  ======  =====  ========  =======
mode   corner                   setup   hold   recovery  removal
=====  =======================  ======  =====  ========  =======
func   slow_1p08V_125C          1.055   0.381  3.009     1.045
func   typ_1p20V_25C            2.472   0.227  3.389     0.622
func   fast_1p32V_m40C          3.028   0.133  3.589     0.394
shift  slow_1p08V_125C          3.056   0.381  26.385    0.485
shift  typ_1p20V_25C            3.422   0.227  27.674    0.281
shift  fast_1p32V_m40C          3.634   0.133  28.401    0.177
=====  =======================  ======  =====  ========  =======

At the six changed registers the spares cost setup slack but no margin, since each stays above 1.7 ns
(``eco/endpoint_slack.tcl`` with each corner's parasitics from the views, func mode):

===============================  ==================  ==================  ==================
data pin                         setup slow, 1.1     setup slow, rev. 1  hold fast, 1.1 / 1
===============================  ==================  ==================  ==================
``u_ing0.held_state[0]``         2.513               2.284               0.270 / 0.333
``u_ing0.held_state[1]``         2.133               1.869               0.315 / 0.370
``u_ing0.management_closing``    2.174               1.743               0.265 / 0.333
``u_ing1.held_state[0]``         3.804               3.491               0.291 / 0.330
``u_ing1.held_state[1]``         3.834               3.469               0.286 / 0.381
``u_ing1.management_closing``    3.532               3.208               0.270 / 0.349
===============================  ==================  ==================  ==================

Other figures
-------------

- Bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, mutants 28 of 30 and 18 of 20 (survivors 11, 19,
  94, 101, as release 1.1), equiv 6 of 6, rtl 7 of 7, DRC 0 markers (3 of 3), LVS 12 of 12, IR drop
  0.052 %, power 50.24 mW, rebuilt 8 of 8 against ``views/rev1``, goals 11 of 11.
- Own checks: the ECO's final netlist and its synthesized netlist proved equal to the patched RTL
  (``make rev1-equiv``, ``rev1-equiv-synth``); floorplan (17 used spares, chains 978 to 981, reach as
  release 1.1); revision (bit 0 reads 1 from its tie-high, bits 1 to 7 flip with every layer's edit);
  density Metal1 46.49, Metal2 35.84, Metal3 38.73, Metal4 42.66, Metal5 47.90, TopMetal1 34.40 %;
  view correlation within 4.3 ps; scan shift 8 of 8 chains; four-state run; fill on the 5 nm grid.

The new test
------------

The management run of the patched bench fails on release 1.1's RTL, synthesized netlist and final
netlist on cases 1, 2 and 3b and on the ``REVISION`` read (runs/rev1-test-on-release-1.1.rst), and passes
on metal revision 1's RTL, its synthesized netlist and the ECO's final netlist.

Not checked: the DRC of the other eight bits' edited layouts, and ATPG patterns for the changed flops.
