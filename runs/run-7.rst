Run-7: corrected outline, flush hold and two-pass fill, signed off from an empty build
======================================================================================

Commit aab9fc7, ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from an empty build folder, with every
stage, the scan shift simulation, the equivalence job and every own check run again. Against run-6 it
carries three changes:

- The outline is a 1.5:1 die of the frozen area, 4,606 sites by 388 rows: die 2,233.92 x 1,489.32 um
  (1.49996), where run-6's die was 1.491:1 with a 1.5:1 core (commit f4ebf2a).
- The RTL adds the flush hold of the reorder unit, which bounds a timeout or settle flush to 11 cycles
  (review case C9), and the reclaim assertion, which synthesis drops (commit b62da49). Sign-off counts
  45,114 synthesized cells with 7,845 registers and 33 clock gates, against 45,215 and 7,840.
- The metal fill lays Metal1 bars between the cell rails and runs the kit's fill a second time on a
  shifted lattice (commit 55710df), and the density check runs inside ``make signoff``.

The abstract and the timing models committed in ``views/`` (commit d6f4ab9) came from a build of the same
design at the same thread count, and sign-off's rebuilt check found them equal to run-7's.

Layout by stage, as the flow sees it (slow and fast corners loaded together, nominal extraction after
routing):

=============  ======  ===  =========  =========  ========  ===  ==========
stage          WNS     TNS  hold slow  hold fast  overflow  DRC  cell area
=============  ======  ===  =========  =========  ========  ===  ==========
place          0.969   0    --         --         --        --   914,465
cts            1.007   0    0.130      0.100      --        --   957,112
route          1.180   0    0.101      0.058      3 / 1     0    962,748
eco, func      1.180   0    0.183      0.115      --        0    973,175
=============  ======  ===  =========  =========  ========  ===  ==========

Sign-off, by mode and corner (worst slack over all endpoints):

=====  =======================  ======  =====  ========  =======
mode   corner                   setup   hold   recovery  removal
=====  =======================  ======  =====  ========  =======
func   slow_1p08V_125C          1.243   0.340  3.116     1.142
func   typ_1p20V_25C            2.464   0.216  3.453     0.673
func   fast_1p32V_m40C          3.013   0.133  3.630     0.420
shift  slow_1p08V_125C          3.107   0.340  26.855    0.446
shift  typ_1p20V_25C            3.449   0.216  27.955    0.251
shift  fast_1p32V_m40C          3.649   0.133  28.579    0.152
=====  =======================  ======  =====  ========  =======

Worst paths, as sign-off's slack check names them::

    setup/func/slow_1p08V_125C        1.2432 ns u_reorder.context_expected[5][1]$_DFFE_PP0P_/Q to u_reorder.context_age[5][23]$_DFFE_PP0P_/D
    hold/func/slow_1p08V_125C        0.34044 ns u_ing1.write_low[21]$_DFF_P_/Q to u_buf1_a.u_macro/A_DIN[21]
    setup/func/typ_1p20V_25C          2.4641 ns egr_ready to u_egr.egr_data[45]$_DFFE_PP0P_/D
    hold/func/typ_1p20V_25C          0.21597 ns u_aes.keys_write_data[57]$_DFF_P_/Q to u_keys.u_macro/A_DIN[57]
    setup/func/fast_1p32V_m40C        3.0134 ns egr_ready to u_egr.egr_data[45]$_DFFE_PP0P_/D
    hold/func/fast_1p32V_m40C        0.13256 ns u_reorder.u_ring_port0.ring_write_data[12]$_DFFE_PP0P_/Q to u_ring0.u_macro/A_DIN[12]
    setup/shift/slow_1p08V_125C        3.1068 ns u_egr.u_fifo.core_down$_DFF_PP1_/Q to u_egr.u_fifo.u_core_down_sync.stage1$_DFF_PP0_/D
    hold/shift/slow_1p08V_125C        0.34042 ns u_ing1.write_low[21]$_DFF_P_/Q to u_buf1_a.u_macro/A_DIN[21]
    setup/shift/typ_1p20V_25C          3.4486 ns u_egr.u_fifo.core_down$_DFF_PP1_/Q to u_egr.u_fifo.u_core_down_sync.stage1$_DFF_PP0_/D
    hold/shift/typ_1p20V_25C          0.21593 ns u_aes.keys_write_data[57]$_DFF_P_/Q to u_keys.u_macro/A_DIN[57]
    setup/shift/fast_1p32V_m40C        3.6488 ns u_egr.u_fifo.core_down$_DFF_PP1_/Q to u_egr.u_fifo.u_core_down_sync.stage1$_DFF_PP0_/D
    hold/shift/fast_1p32V_m40C        0.13252 ns u_reorder.u_ring_port0.ring_write_data[12]$_DFFE_PP0P_/Q to u_ring0.u_macro/A_DIN[12]

The worst setup path moved from the AES round (run-5 and run-6, 0.979 ns) to the reorder unit's age
counter behind the expected-number compare, with 1.243 ns. The flush hold adds its count and its hold
flag beside that logic. We did not trace why the AES paths gained 0.25 ns; the outline is 7.7 um wider
and 3.8 um lower, and the placement differs throughout. Hold is worst into the SRAMs' data inputs, as
before, with 0.133 ns at the fast corner.

Metal density by the kit's deck (``make check-density``), against run-6:

==========  =============  =============
layer       run-6          run-7
==========  =============  =============
Metal1      33.73 %        46.50 %
Metal2      35.19 %        35.70 %
Metal3      37.14 %        37.80 %
Metal4      42.66 %        42.65 %
Metal5      46.96 %        47.08 %
TopMetal1   34.28 %        34.40 %
==========  =============  =============

No 800 x 800 um window of Metal1 to Metal5 lies under 25 %. Activ and TopMetal2 fill are the chip's and
are reported, not judged.

Before and after:

=====================================  ==========  ==========
figure                                 run-6       run-7
=====================================  ==========  ==========
die aspect                             1.491       1.49996
setup slack, func slow (sign-off)      0.979       1.243
worst hold or removal, any mode        0.138       0.133
static drop, worst rail                0.051 %     0.051 %
power (sign-off estimate)              49.5 mW     50.9 mW
synthesized cells                      45,215      45,114
density check                          fail        pass
=====================================  ==========  ==========

Sign-off verdict lines::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  slack        42 of 42 items passed, 158 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  lvs          12 of 12 items passed, 908 s
    PASS  drc          3 of 3 items passed, 2474 s
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=45114 ... power_mw=50.889 ... setup_slack_ns=1.2432 hold_slack_ns=0.13252 ... die_aspect=1.5
    SIGNOFF PASS rxe: 30 passed; not applicable: frozen, levels, faults, record

Own checks on this build (excerpts)::

    CHECK floorplan_place PASS          utilization 51.3 %, die aspect 1.49996, 0 of 170 pins moved
    CHECK floorplan_final PASS          8 chains of 978 to 981, 7845 of 7845 scan flops
    CHECK capture_final PASS            worst 138.4 um (u_buf1_b), key store 133.9, rings 96.2
    CHECK clock_tree_route PASS         clk_core 1.893 ns slow, skew 0.118; SRAM lead 0.458 to 0.576
    CHECK rc_correlation PASS           signal nets R +1.7 %, C +1.1 %; worst layer C -1.5 % (Metal5)
    CHECK wns_prediction PASS           place -0.248, cts -0.163, route_global -0.143
    CHECK view_correlation PASS         largest difference 3.5 ps of 10 ps, five models
    CHECK density PASS                  Metal1 to TopMetal1; Activ and TopMetal2 reported as the chip's
    chain 0 to 7: pattern out after exactly the chain length
    Verdict: EQUIVALENT (exit 0)
    FOURSTATE PASS

``make signoff`` ended with status 0 after 64 minutes, of which the sign-off command took 41 (its drc
check alone 2,474 s).

Not checked here: ATPG coverage, and the views' use at chip level beyond the correlation check.
