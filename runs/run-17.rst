Run-17: the key store port without reset, first layout (superseded)
===================================================================

Commit 953bef5: release 2.1's flow on the RTL whose key store port registers and write decision registers
have no reset (design plan, Key store port), the shift-mode synchronizer bound at 3.5 ns and ``REVISION``
0x00002200, built with ``make all picture region-pictures`` at 8 threads from an empty build folder in
12 minutes 20 seconds.

Synthesis gave 45,451 cells with 7,980 registers (release 2.1: 45,138 with 7,845). The layout closed at
7.143 ns, and sign-off's slack, electrical and size checks alone (``--only slack,electrical,size``)
read::

    PASS  size         2 of 2 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    figures: synth_cells=45444 period_ns=7.143 setup_slack_ns=0.29122 hold_slack_ns=0.13585

The clock-tree check at the tree stage failed::

    u_buf0_b.u_macro  64  1.702  0.566  u_realign.g_capture[1].captured[41]$_DFF_P_  0.571  0.250  0.35  0.60 to 0.90 FAIL
    CHECK clock_tree_cts FAIL: u_buf0_b.u_macro leads u_realign.g_capture[1].captured[41]$_DFF_P_ by 0.566 ns, below its band's 0.60 ns (floor 0.35 ns)

The tree stage had read 0.648 ns for that macro with its own estimate, and the routed layout reads 0.627 ns,
so the check's placement estimate of bank 1's gated capture branch lay 0.06 ns below both. The other six
macros differed by 0.013 to 0.017 ns between the two estimates. The routed clock-tree check, the floorplan,
RC correlation, prediction, capture and SRAM input hold checks passed; the rest of the own checks were
stopped when the RTL changed again.

The design review of the change (rows J1 to J6) asked for the held key, 128 bits, to be clock-gated as the
plan's wide registers are. That changed the RTL, and run-18 lays the block out again from synthesis with
no change to the flow. Its taps landed 0.601 ns and more over the capture registers at the tree stage by
the check's estimate, so the tap search was left as it is; the estimator difference stays open with design
review row H8.
