Run-8: trial builds of the spares and the revision code
========================================================

Run-8 is the series of trial builds that took the spare cells and the revision code from the first
placement to a layout that sign-off accepts. Each build restarted at the stage that its change touched,
at 6 or 8 threads, and was judged by sign-off or by the checks named below. None was a recorded run.

=====  ==============================================  ==================================================
build  change                                          result
=====  ==============================================  ==================================================
8a     spares, 64 centres, reach aim 130 um, no        sign-off: 30 of 31 passed, only rebuilt failing
       revision layout                                 (views not committed); 96 clusters, 1,158 spares
8b     revision code placed and wired as special nets  parasitics: 8 loaded nets without parasitics;
                                                       routing: 1 Metal5 spacing miss at a finger; 91
                                                       clusters, below the plan's 96
8c     at least 98 clusters and 6 clk_egr flops;       98 clusters, 1,182 spares, reach 126.4 um at
       spare flops on their clock's reset and on       placement; floorplan check passes
       the scan enable
8d     value paths turned into fixed regular wiring    parasitics 3 of 3, routing 6 of 6, antenna 1 of 1;
       after the last routing                          check-revision flips 8 of 8 bits on every layer
8e     routing obstructions over the whole block       router: 160 shorts between the revision nets and
                                                       the obstructions
8f     obstructions leave 0.21 um round every drawn    see run-9
       shape
=====  ==============================================  ==================================================

Spares and timing. Build 8a against run-7 (sign-off, worst slack)::

    run-7     setup 1.243 (func slow, u_reorder.context_expected[5][1] to context_age[5][23])
              hold  0.133 (func fast, ring write data into u_ring0)
    build 8a  setup 1.241 (func slow, u_aes.blocks_left[2] to the round's clock gate)
              hold  0.123 (func fast, u_egr_reset.stage2 to scan_lockup/D)

The spares cost no setup margin. The worst hold path moved to the egress reset synchronizer's output into
the lockup latch, 10 ps below run-7's worst, with 0.073 ns above the hold margin that the flow repairs to.

Special wiring and extraction. In build 8b sign-off's parasitics check failed::

    fail slow_1p08V_125C: 8 of 59342 loaded nets have no or partial parasitics (unrouted or open?):
         _04630_, _04671_, _04683_, _04698_, _04710_ and 3 more

These are the eight value paths from a tie to its buffer. Extraction reads only regular wiring, and the
paths were special wiring so that the router would keep them. The fix keeps them special while the router
runs and turns them into fixed regular wiring of the same shapes in the last step of the ECO stage
(``flow/revision_wires.tcl``): a centreline through the path's vias with every drawn shape as a patch. The
other ties' nets carry no load and stay special. Build 8d passed parasitics, routing and antenna with it,
and the revision check traced the streamed GDS with every bit flipping on each of the nine layers.

Routing near the jumpers. Build 8b also failed routing::

    fail rules/Metal_Spacing/Metal5: 1 in routing/violations.txt: _37926_ and net4593 at 1116.312 43.392 um

The egress data net ``net4593`` runs on Metal5 from its register to the south pins over the revision
block, and its Via4 landed 0.09 um across and 0.17 um below the end of bit 1's Metal5 finger. The router
had seen the finger as a fixed shape and reported nothing. Build 8d routed clean by chance. Obstructions
over the whole block (build 8e) kept other nets out, but the router counted each drawn shape under them
as a short. Build 8f obstructs Metal2 to Metal5 over the bits, apart from the buffers' columns and a
margin of the layer's 0.21 um spacing round every drawn shape, so no other wire fits beside a jumper.

Cluster count. Build 8b, with the revision block in place, reached the reach aim with 91 clusters, five
below the count that build 8a had given and the plan had taken. The placement stage now adds clusters up
to 98 (2 % of run-7's placed cells in clusters of 12) and clk_egr flops up to 6, and the floorplan check
holds those counts (design review, row E9).
