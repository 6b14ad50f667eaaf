run-3: the frozen design, routed, filled and signed off
=======================================================

Commit 9997fac, ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from an empty build folder. Against
run-1 it carries the reorder fix that the pipeline model called for (the release slot's ring entry stays
allocated until its write-back), the pre-extraction RC refitted to extraction with the SRAM clock lead
modelled before the tree and the new stage margins, the scan stitch that keeps synchronizer first stages
off the lockup latch, the ECO stage in both modes, and the feed points at the TopMetal2 crossings.

Layout by stage, as the flow sees it (slow and fast corners loaded together, nominal extraction after
routing):

=============  ======  ===  =========  =========  ========  ===  ==========
stage          WNS     TNS  hold slow  hold fast  overflow  DRC  cell area
=============  ======  ===  =========  =========  ========  ===  ==========
place          1.046   0    --         --         --        --   918,114
cts            0.965   0    0.145      0.100      --        --   952,206
route          1.066   0    0.117      0.057      6 / 3     0    954,498
eco, func      1.063   0    0.296      0.113      --        0    965,310
=============  ======  ===  =========  =========  ========  ===  ==========

The functional ECO pass mended hold below the 0.1 ns margin at the fast corner (2,305 nets touched), and
the shift pass the shift-mode hold and removal down to -0.047 ns at the fast corner (2,171 nets touched),
both routed with no router or antenna violation.

Sign-off, by mode and corner (worst slack over all endpoints):

=====  =======================  ======  =====  ========  =======
mode   corner                   setup   hold   recovery  removal
=====  =======================  ======  =====  ========  =======
func   slow_1p08V_125C          1.075   0.394  3.034     1.250
func   fast_1p32V_m40C          3.025   0.129  3.597     0.492
shift  slow_1p08V_125C          3.080   0.394  26.086    0.489
shift  fast_1p32V_m40C          3.644   0.129  28.239    0.163
=====  =======================  ======  =====  ========  =======

Before and after:

=====================================  ==========  ==========
figure                                 run-1       run-3
=====================================  ==========  ==========
setup slack, func slow (sign-off)      passed      1.075
worst hold or removal, any mode        -0.012 *    0.129
crossings                              5 of 6      6 of 6
static drop, worst rail                0.05 % **   0.05 %
pre-extraction R, worst layer          +17.6 %     +0.1 %
pre-extraction C, worst layer          +18.8 %     +1.6 %
WNS prediction, worst stage            -0.206 ***  -0.228
placed cells                           53,782      53,911
=====================================  ==========  ==========

\* measured on the run-2 build, before the shift-mode ECO pass. \*\* fed over every TopMetal1 strap;
run-3 is fed only at the 232 crossings per net. The RC and prediction figures of the run-1 column were
measured on a build of the same commit's flow in another folder, since run-1's own build was cleared for
run-3. \*\*\* cts stage, by the same definition as run-3's.

Own checks on this build (excerpts)::

    CHECK floorplan_place PASS          utilization 51.5 %, aspect 1.4983
    CHECK floorplan_final PASS          8 chains of 977 to 979, 7830 of 7830 scan flops
    CHECK clock_tree_cts PASS
    CHECK clock_tree_route PASS         clk_core skew 0.156 slow, SRAM lead 0.421 to 0.507
    CHECK rc_correlation PASS           Metal2 to Metal5: R within 0.1 %, C within 1.6 %
    CHECK wns_prediction PASS           place -0.046, cts -0.129, route_global -0.228
    chain 0 to 7: pattern out after exactly the chain length
    Verdict: EQUIVALENT (exit 0)
    FOURSTATE PASS

Sign-off verdict: none. Every check but DRC had passed when the machine that ran it was replaced, and
DRC, its last check, was lost with the build folder. The run was not repeated at this commit; run-4 is
the next full sign-off.

Not checked here: the metal density rules (``[decks] density`` is off; the kit's fill reaches 22 to 27 %
on Metal1 to Metal5 against the kit's 35 %), ATPG coverage, and the timing views' use at chip level.
