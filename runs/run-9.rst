Run-9: spares and revision code from an empty build; density short in one window
================================================================================

Commit 781ebe6, ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from an empty build folder, with every
stage, the scan shift simulation, both equivalence jobs and every own check run again (52 minutes).
Against run-7 it carries the spare cells, the ``REVISION`` register and the revision code's layout
(run-8). Sign-off passed: ``SIGNOFF PASS rxe: 30 passed; not applicable: frozen, levels, faults,
record``, with rebuilt 8 of 8 against the views of commit 781ebe6. Every own check passed but one::

    Metal2      35.40 %  Min = 35.00%,  Max = 60.00%
    M2Fil.h    (800.000,400.000) - (1600.000,1200.000)  24.754
    CHECK density FAIL: M2Fil.h

so ``make signoff`` ended with status 2 and the run is not signed off.

Cause. The 800 um window in the centre of the core holds the densest logic, whose Metal2 wiring leaves
gaps too narrow for fill on the two lattices of the fill stage, and the spare clusters placed among that
logic add cells and their tie wiring there. Metal2 came to 24.754 % in the window against the 25 % of
rule M2Fil.h, where run-7 passed. Fix: two more runs of the kit's metal fill on lattices shifted by half
a fill step across and up alone (run-10).

Spares and revision. 98 clusters, 1,183 spares (98 clk_core and 7 clk_egr flops) and 301 ties. Reach on
the final layout: 130.7 um from a logic cell to a cluster, 126.8 um from a clk_core register and 111.2 um
from a clk_egr register to a spare flop of its clock, against 150 um. Placed utilization 52.0 % at
placement and 53.9 % in the final layout. ``check-revision`` flipped 8 of 8 bits with each of the nine
one-layer edits.

Sign-off, by mode and corner (worst slack over all endpoints):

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

Setup. The worst setup path runs from ``u_reorder.held_valid[1]`` at (1014, 529) to
``u_reorder.context_expected[4][1]`` at (1275, 223), through 45 levels of the release logic, 6.2 ns of
its 8.3 ns period in cells. The five worst endpoints, all of that context's expected number, lie at
1.055 to 1.065 ns, and the next at 1.494 ns, where run-7's next group began at 1.51. The path's cells lie
3.9 um from the nearest spare at the least and 45 um at the median, none on the path, and the revision
block is 180 um south of its end. Run-8's first build, with the spares alone, gave 1.241 ns. The loss of
0.19 ns therefore comes with the placement's change after the later inputs (the spare flops' resets and
scan enables, the revision block and its obstructions) rather than from a spare in the path. The margin
is kept and no fix was tried.

=============  =======  =======  ========================================================
figure         run-7    run-9    source
=============  =======  =======  ========================================================
setup, func    1.243    1.055    sign-off slack
hold, fast     0.133    0.133    sign-off slack
synthesized    45,114   45,395   sign-off size (the revision code and the REVISION read)
placed cells   58,631   60,802   sign-off size
utilization    51.3 %   52.0 %   check-floorplan, at placement
power          50.9 mW  50.2 mW  sign-off power
IR drop        0.051 %  0.052 %  sign-off ir
Metal2         35.70 %  35.40 %  check-density (window M2Fil.h 24.754 %, failed)
=============  =======  =======  ========================================================
