Run-4: the timeout pause fix, routed, filled and signed off
============================================================

Commit c459506, ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from an empty build folder. Against
run-3 it carries one RTL change after the freeze: frames taken by the realigner count as waiting for
release in the timeout pause, which the new last case of the bench run ``backpressure`` asked for (on the
frozen RTL it lost one frame and counted one late). The capture check below was added while the run
went on and ran in its own-check step.

Layout by stage, as the flow sees it (slow and fast corners loaded together, nominal extraction after
routing):

=============  ======  ===  =========  =========  ========  ===  ==========
stage          WNS     TNS  hold slow  hold fast  overflow  DRC  cell area
=============  ======  ===  =========  =========  ========  ===  ==========
place          1.007   0    --         --         --        --   923,335
cts            0.817   0    0.151      0.100      --        --   957,328
route          0.914   0    0.064      0.060      7 / 4     0    957,740
eco, func      0.914   0    0.251      0.121      --        0    968,180
=============  ======  ===  =========  =========  ========  ===  ==========

Sign-off, by mode and corner (worst slack over all endpoints):

=====  =======================  ======  =====  ========  =======
mode   corner                   setup   hold   recovery  removal
=====  =======================  ======  =====  ========  =======
func   slow_1p08V_125C          1.049   0.368  3.142     0.959
func   fast_1p32V_m40C          3.058   0.122  3.644     0.348
shift  slow_1p08V_125C          3.004   0.368  26.030    0.396
shift  fast_1p32V_m40C          3.630   0.122  28.238    0.142
=====  =======================  ======  =====  ========  =======

The worst setup path runs from ``u_reorder.context_expected[2][6]`` to ``u_reorder.slot_known``, the worst
hold from ``u_reorder.u_ring_port1.ring_write`` to ``u_ring1`` ``A_WEN`` at the fast corner.

Before and after:

=====================================  ==========  ==========
figure                                 run-3       run-4
=====================================  ==========  ==========
setup slack, func slow (sign-off)      1.075       1.049
worst hold or removal, any mode        0.129       0.122
static drop, worst rail                0.05 %      0.066 %
DRC                                    not given   0 markers, 862 rules
sign-off verdict                       not given   SIGNOFF PASS
=====================================  ==========  ==========

Sign-off verdict lines::

    PASS  drc          3 of 3 items passed, 2846 s
            note: density was not checked
    figures: ... setup_slack_ns=1.0487 hold_slack_ns=0.12247 ... power_mw=48.827 ...
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on this build (excerpts)::

    CHECK floorplan_place PASS          utilization 51.6 %, aspect 1.4983
    CHECK floorplan_final PASS          8 chains of 973 to 981, 7840 of 7840 scan flops
    CHECK clock_tree_route PASS         clk_core skew 0.147 slow, SRAM lead 0.410 to 0.472
    CHECK rc_correlation PASS           signal nets R +1.6 %, C +1.7 %; worst layer C +1.9 % (Metal4)
    CHECK wns_prediction PASS           place +0.035, cts -0.149, route_global -0.104
    CHECK capture_final FAIL            key store 1083.9 um; both rings through the enable mux
    chain 0 to 7: pattern out after exactly the chain length
    Verdict: EQUIVALENT (exit 0)
    FOURSTATE PASS

The capture check fails on three SRAMs. The four buffer SRAMs' capture registers lie within 176.4 um of
their pins. The key store's capture registers, the AES unit's next-key register, were placed up to
1,083.9 um away, and the rings' read data passed the load-enable mux of the ring port's capture
register. Sign-off's capacitance, slew and slack checks pass on these nets, because repair put a buffer
at each pin, but the layout breaks the design plan's rule. Run-5 gates the rings' capture registers and
fences every capture register in front of its pins.

Not checked here: the metal density rules (``[decks] density`` is off; in run-3 the kit's fill reached 22
to 27 % on Metal1 to Metal5 against the kit's 35 %), ATPG coverage, and the timing views' use at chip
level.
