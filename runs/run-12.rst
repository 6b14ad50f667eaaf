Run-12: the first build at 7.143 ns
====================================

Commit f2390b4 (the base with metal revision 1 folded in, the core period from ``CORE_PERIOD`` at 7.143
ns, the crossings bounded at 3.5 ns), ``make views picture`` at the make default of 8 threads from an
empty build folder, then ``signoff run signoff/rxe.toml`` and ``signoff run signoff/rxe_140.toml``
side by side at 6 threads each, without ``--record``. No RTL change was made for timing: the placed timing
at 7.143 ns was read first, and it met.

Flow, slow corner, functional mode (stage summaries):

=================  =========  ========  =======  ==========
stage              setup WNS  hold WNS  cells    cell area
=================  =========  ========  =======  ==========
place              0.249      --        55,815   943,245
cts                0.027      0.100     58,602   981,006
route (extracted)  0.102      0.073     58,731   981,318
eco                0.107      0.118     59,906   991,920
=================  =========  ========  =======  ==========

Hold is the fast corner's. Placed utilization was 52.2 %.

Sign-off::

    rxe      FAIL  record  16 of 18: setup_slack_ns 1.3095, recorded as 1.0547; max_delays_ns 15.5, recorded as 12
    SIGNOFF FAIL rxe (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
    rxe_140  FAIL  bench   15 of 16: run/test=reset_core: ERROR 9187.100 ns: core cycle 1286: aborted status without a core reset
    SIGNOFF FAIL rxe_140 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: frozen, levels, faults

At 120 MHz every check but the record passed; the record fails because the figures moved from release
1.2's, as expected of new base layers. At 140 MHz the slack, DRC (0 markers), LVS, power and IR checks
passed. The bench's reset_core run fails at 7.143 ns, and coverage, mutants and gate-level simulation fail
with it because they need every run to pass. The verification notes, section Speed grade, show that it is
a fault of the bench's check, not of the design, and the item is listed in tb/pending.

========================================  ========================  ========================
figure                                    rxe (8.333 ns)            rxe_140 (7.143 ns)
========================================  ========================  ========================
setup slack, func, slow                   1.3095                    0.1195
hold slack, func, fast                    0.12718                   0.12718
power, workload                           49.982 mW                 58.047 mW
IR drop, worst                            --                        0.08 % (0.951 mV, VDD)
latency, bench                            20                        20 (run at 8.333 ns)
========================================  ========================  ========================

Worst setup path at 140 MHz, as sign-off names it::

    setup/func/slow_1p08V_125C   0.1195 ns  u_buf1_b.u_macro/A_DOUT[55] to u_realign.g_capture[3].captured[55]$_DFF_P_/D

The read of ``u_buf1_b`` sets the margin. Its clock pin arrives at 1.846 ns against a capture clock of
2.091 ns behind the capture clock gate, so the macro leads its capture register by only 0.245 ns. At the
tree stage its lead against the registers' mean was 0.356 ns (0.381 ns on the final layout), against a
designed 0.5 ns: the tap search's rounds settled on a late tap, ``clknet_leaf_10_clk_core``, while
``clknet_leaf_9_clk_core`` 68 um away arrives 0.27 ns earlier. The clock-tree check passed it, because its
floor was 0.3 ns. The design plan, section Speed grade 140 MHz, derives each macro's floor at 7.143 ns
(0.28 ns for ``u_buf1_b``) and sets the band that run-13 holds.

The tightened clock-tree check (0.45 to 0.70 ns) fails on this run's final layout, which is its failing
case::

    u_buf1_b.u_macro/A_CLK         1.803         0.381      0.183      0.45 to 0.7 ns FAIL
    CHECK clock_tree_final FAIL: u_buf1_b.u_macro/A_CLK leads by 0.381 ns

Not run on this build: the own checks (other than the clock-tree check above) and the release bars.
