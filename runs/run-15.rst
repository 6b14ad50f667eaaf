Run-15: designed SRAM lead of 0.70 ns, stopped at the tree stage
================================================================

Commit b7be782: run-14's flow with the spare reach pass at the tree stage and the designed SRAM lead
raised from 0.65 to 0.70 ns over each macro's earliest capture register (design review, H8), built with
``make views picture`` at 8 threads from run-14's synthesis. The placement latency rises with the lead,
so the placement differs from run-14's (setup WNS 0.445 ns placed, 52.2 %).

The tap search did not reach the lead. The tree stage's own record (placement estimates)::

    cts: u_buf0_a.u_macro misses the lead by 0.218 ns after the search
    cts: u_buf0_b.u_macro misses the lead by 0.098 ns after the search
    cts: u_buf1_a.u_macro misses the lead by 0.052 ns after the search
    cts: u_buf1_b.u_macro misses the lead by 0.200 ns after the search

    u_buf0_a.u_macro  capture_lead_ns 0.911
    u_buf1_b.u_macro  capture_lead_ns 0.502

``u_buf1_b`` at 0.502 ns lies under the clock-tree check's band (0.59 ns) and ``u_buf0_a`` at 0.911 ns over
it (0.90 ns), and the tree stage's setup WNS fell to 0.206 ns, under its 0.25 ns margin. The run was
stopped during routing. No cell was beyond the clusters' aim after its tree.

Cause: a tree level is about 0.15 ns, and the taps within 300 um of the banks in this tree had no
arrival within 0.05 ns of the 0.70 ns target (design review, G5, on the tap search's coarseness). The
lead went back to 0.65 ns, where run-14's search met the tolerance on every macro, and H8 stays open for a
finer tap search.
