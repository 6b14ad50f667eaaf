Run-5: capture registers fenced at their SRAMs, signed off
==========================================================

Commit 01e4660, ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from an empty build folder. Against
run-4 it carries the fix for what run-4's capture check found. The rings' capture registers are clocked
through a clock gate instead of a load-enable mux (RTL, commit 75d797f). Every SRAM's capture registers
are fenced in front of its pin halo, in eight pieces along the pin edge, and the scan swap keeps a
flop's fence (flow, commit 9d5280e).

Layout by stage, as the flow sees it (slow and fast corners loaded together, nominal extraction after
routing):

=============  ======  ===  =========  =========  ========  ===  ==========
stage          WNS     TNS  hold slow  hold fast  overflow  DRC  cell area
=============  ======  ===  =========  =========  ========  ===  ==========
place          1.093   0    --         --         --        --   913,953
cts            0.975   0    0.192      0.100      --        --   950,780
route          0.957   0    0.163      0.075      5 / 3     0    954,743
eco, func      0.957   0    0.259      0.130      --        0    965,330
=============  ======  ===  =========  =========  ========  ===  ==========

Sign-off, by mode and corner (worst slack over all endpoints):

=====  =======================  ======  =====  ========  =======
mode   corner                   setup   hold   recovery  removal
=====  =======================  ======  =====  ========  =======
func   slow_1p08V_125C          0.979   0.373  3.034     0.976
func   fast_1p32V_m40C          2.988   0.138  3.597     0.361
shift  slow_1p08V_125C          3.092   0.374  25.963    0.564
shift  fast_1p32V_m40C          3.650   0.138  28.216    0.210
=====  =======================  ======  =====  ========  =======

Worst paths, as sign-off's slack check names them::

    setup/func/slow_1p08V_125C    0.9789 ns  u_aes.state[72]$_DFF_P_/Q to u_aes.state[36]$_DFF_P_/D
    hold/func/slow_1p08V_125C     0.37343 ns u_reorder.u_ring_port0.ring_write_mask[29]$_DFFE_PP0P_/Q to u_ring0.u_macro/A_BM[29]
    setup/func/fast_1p32V_m40C    2.9879 ns  egr_ready to u_egr.egr_data[37]$_DFFE_PP0P_/D
    hold/func/fast_1p32V_m40C     0.13815 ns u_reorder.u_ring_port1.ring_write$_DFF_PP0_/Q to u_ring1.u_macro/A_WEN
    setup/shift/slow_1p08V_125C   3.0916 ns  u_egr.u_fifo.core_isolated$_DFFE_PP1P_/Q to u_egr.u_fifo.u_core_isolated_sync.stage1$_DFF_PP0_/D
    hold/shift/slow_1p08V_125C    0.37362 ns u_reorder.u_ring_port0.ring_write_mask[29]$_DFFE_PP0P_/Q to u_ring0.u_macro/A_BM[29]
    setup/shift/fast_1p32V_m40C   3.6496 ns  u_egr.u_fifo.core_isolated$_DFFE_PP1P_/Q to u_egr.u_fifo.u_core_isolated_sync.stage1$_DFF_PP0_/D
    hold/shift/fast_1p32V_m40C    0.13815 ns u_reorder.u_ring_port1.ring_write$_DFF_PP0_/Q to u_ring1.u_macro/A_WEN

The worst setup path now lies inside the AES round (state to state) instead of the reorder unit, and
keeps 0.98 ns, 70 ps less than run-4's. We did not trace which placement change moved it.

Before and after:

=====================================  ==========  ==========
figure                                 run-4       run-5
=====================================  ==========  ==========
capture register, worst distance       1,083.9 um  142.7 um
capture check                          fail        pass
setup slack, func slow (sign-off)      1.049       0.979
worst hold or removal, any mode        0.122       0.138
static drop, worst rail                0.066 %     0.051 %
power (sign-off estimate)              48.8 mW     49.5 mW
synthesized cells                      46,532      45,215
clock gates                            31          33
=====================================  ==========  ==========

Sign-off verdict lines::

    PASS  drc          3 of 3 items passed, 2869 s
            note: density was not checked
    figures: ... setup_slack_ns=0.9789 hold_slack_ns=0.13815 ... power_mw=49.465 ...
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on this build (excerpts)::

    CHECK floorplan_place PASS          utilization 51.4 %, aspect 1.4983
    CHECK floorplan_final PASS          8 chains of 973 to 981, 7840 of 7840 scan flops
    CHECK capture_final PASS            worst 142.7 um (u_buf1_b), key store 132.5, rings 82.1
    CHECK clock_tree_route PASS         clk_core skew 0.111 slow, SRAM lead 0.462 to 0.532
    CHECK rc_correlation PASS           signal nets R +1.7 %, C +0.7 %; worst layer C -1.6 % (Metal5)
    CHECK wns_prediction PASS           place +0.066, cts -0.047, route_global -0.101
    chain 0 to 7: pattern out after exactly the chain length
    Verdict: EQUIVALENT (exit 0)
    FOURSTATE PASS

``make signoff`` ended with status 0. Not checked here: the metal density rules (``[decks] density`` is
off; in run-3 the kit's fill reached 22 to 27 % on Metal1 to Metal5 against the kit's 35 %), ATPG
coverage, and the timing views' use at chip level.
