run-1: first full pass to a filled GDS and the whole sign-off
=============================================================

Commit 41399a6, ``make signoff THREADS=8`` from an empty build folder: synthesis, floorplan, scan, power
grid, placement, clock trees, routing, ECO, GDS merge, metal fill, views and the sign-off command. The
flow to the filled GDS took about 10 minutes, most of it metal fill; sign-off took over an hour, most of
it DRC.

Layout, by stage (slow and fast corner loaded together, functional constraints with the test controls
free, nominal extraction after routing):

=============  ========  =====  =========  =========  ========  =====  ==========
stage          WNS       TNS    hold slow  hold fast  overflow  DRC    cell area
=============  ========  =====  =========  =========  ========  =====  ==========
place          0.732     0      -0.627     --         --        --     916,717
cts            0.797     0      0.206      0.100      --        --     952,491
global route   0.663     0      0.173      0.044      12 / 7    --     952,491
route          0.992     0      0.146      0.055      --        0      955,135
eco            (nothing to mend, the routed files passed through)
=============  ========  =====  =========  =========  ========  =====  ==========

Times are in ns and areas in um2. The overflow is in tracks, before and after the router's repair; the
hold figure at placement is before any hold repair.

Sign-off (excerpt of the verdict lines)::

    PASS  structure    7 of 7 items passed
    FAIL  bench        15 of 16 items passed
            fail run/test=backpressure: BENCH FAIL, after: ERROR 177285.015 ns: core cycle 21273:
            channel 0 took a header while the space of its oldest frame was held
    FAIL  crossings    5 of 6 items passed
            fail reset/rst_core_n: rst_egr_n to u_egr_reset.stage1: stage 1 of 2 (u_egr_reset.stage1)
            must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup, u_egr_reset.stage2
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed

Causes and fixes:

- Bench. The backpressure run read a bench that was being extended at the time of the run; the check it
  failed was a new one whose first version expected the header to stay on the pins. The interface
  specification was corrected (the header may be taken into the port register and wait there), and
  the finished bench passes all twelve runs (commit ba352e2).
- Crossings. The scan stitch put the egress reset synchronizer's first stage last in the egress part of
  chain 7, so it drove the lockup latch as well as its second stage. The stitch now keeps first stages
  off the latch input as it does off chain ends (commit 97fe7f2). A partial sign-off of the rebuilt
  layout passed crossings 6 of 6 (run-2).
- The static drop passed at 0.05 % with every TopMetal1 strap taken as a supply. The configuration now
  feeds the grid only at the crossings with the chip's TopMetal2 grid (commit 0bd6b1f).
- The same partial run of the rebuilt layout found a removal miss in shift mode at the fast corner,
  -0.012 ns from ``rst_core_n`` to the core reset synchronizer, which the flow never times (its
  repair uses the functional constraints). The ECO stage now runs once in each mode and treats hold
  below the flow's 0.1 ns margin as a miss (run-2).
