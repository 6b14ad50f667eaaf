run-2: crossings fix and feed points, partial sign-off
======================================================

Commit 0bd6b1f, ``make all`` on the build of run-1, then ``signoff run signoff/rxe.toml --only
crossings,power,ir,slack,clocks``. It checked the scan-stitch fix for the crossing that run-1 failed and
the static drop with the supply fed only at the crossings with the chip's TopMetal2 grid.

Verdict lines::

    PASS  crossings    6 of 6 items passed
    FAIL  slack        41 of 42 items passed
            fail removal/shift/fast_1p32V_m40C: -0.012088 ns (at least 0), rst_core_n to
            u_core_reset.stage1$_DFF_PN0_/RESET_B; 2 of 4388 endpoints miss, by 0.02417 ns in all
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 232 points of power.sources; VSS at the 232 points

=========================================  =========
figure                                     run-2
=========================================  =========
setup slack, func, slow (ns)               0.996
hold slack, func, fast (ns)                0.051
hold slack, shift, fast (ns)               -0.012
clock skew (ns)                            0.126
clock latency (ns)                         1.851
power, workload (mW)                       49.9
static drop, worst rail (%)                0.067
=========================================  =========

Cause of the miss. In shift mode the reset synchronizers are bypassed, so ``rst_core_n`` reaches the
synchronizer flops' clear pins as a timed input with a minimum delay of 0 ns. The layout flow repairs
with the functional constraints only, in which the reset is an asynchronous input with its hold check
cut, so nothing ever delayed this path. Sign-off's fast corner, with minimum RC, then saw the clear
release 12 ps too close to the clock edge.

Fix. The ECO stage runs a second pass with the shift constraints after the functional one, and treats
any hold or removal slack below the flow's 0.1 ns hold margin as a miss (commit f0cc6a6). On a rebuild the
functional pass touched 2,346 nets and the shift pass 1,739, both routed with no router or antenna
violation. That rebuild was not signed off: the model-checking fix in the reorder unit and the refitted
RC came in next, and run-3 covers both.

The drop is far inside the specification's 3 %, since the block draws only about 50 mW in the workload.
