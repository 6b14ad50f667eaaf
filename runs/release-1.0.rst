Release 1.0
===========

Release 1.0 is commit e58661e, tagged ``v1.0``. It holds the design and flow of run-7 (commit aab9fc7)
with run-7's record, the README and ``runs/signoff.csv`` as run-7 wrote it. The release run below
rebuilt it from a clean clone of that commit with an empty build folder, at 12 threads as run-7 did.

Commands, in the clean clone, with ``build`` a link to an empty folder::

    make signoff THREADS=12
    signoff run signoff/rxe.toml --release -j 6 --out OTHER_FOLDER

``make signoff`` ran without ``--record``, so sign-off's record check compared the run's figures with the
committed ``runs/signoff.csv``. The release bars ran beside it on the same build once its flow had
finished (21:12 to 21:27 on the build machine's clock).

Verdicts
--------

``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        42 of 42 items passed, 178 s
    PASS  lvs          12 of 12 items passed, 666 s
    PASS  drc          3 of 3 items passed, 1787 s
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=45114 ... power_mw=50.889 ... setup_slack_ns=1.2432 hold_slack_ns=0.13252 ... die_aspect=1.5
    SIGNOFF PASS rxe: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/rxe.toml --release``::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  drc          3 of 3 items passed, 710 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxe: 31 passed; not applicable: frozen, levels, faults

The release run leaves nothing open: the pending list is empty, and the items that it does not apply
are frozen (the configuration freezes nothing), levels (no hardened block inside) and faults (no
project fault is listed). Its drc check leaves out the kit's extra rules for a design of over 10,000
cells; the ``make signoff`` run above ran them. Every figure of both runs equals run-7's, and the
rebuilt check found the committed abstract and the five timing models equal to the ones just built.

Timing by mode and corner (worst slack over all endpoints, release run):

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

Worst paths::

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

Own checks (excerpts)::

    CHECK floorplan_place PASS          utilization 51.3 %, die aspect 1.49996, 0 of 170 pins moved
    CHECK floorplan_final PASS          8 chains of 978 to 981, 7845 of 7845 scan flops
    CHECK capture_final PASS            worst 138.4 um (u_buf1_b), key store 133.9, rings 96.2
    CHECK clock_tree_route PASS         clk_core 1.893 ns slow, skew 0.118; SRAM lead 0.458 to 0.576
    CHECK rc_correlation PASS           signal nets R +1.7 %, C +1.1 %; worst layer C -1.5 % (Metal5)
    CHECK wns_prediction PASS           place -0.248, cts -0.163, route_global -0.143
    CHECK view_correlation PASS         largest difference 3.5 ps of 10 ps, five models
    CHECK density PASS                  Metal1 46.50, Metal2 35.70, Metal3 37.80, Metal4 42.65,
                                        Metal5 47.08, TopMetal1 34.40 %; no window under 25 %
    chain 0 to 7: pattern out after exactly the chain length (981 flops, chain 7 978)
    Verdict: EQUIVALENT (exit 0)
    FOURSTATE PASS

``make signoff`` ended with status 0 after 49 minutes. The reports of the layout checks and the density
check are identical to run-7's.

Not checked
-----------

- ATPG: the chains shift in simulation, but no patterns were generated, so the scan's fault coverage
  is not known.
- The views at chip level beyond the correlation check; the antenna figures on the pins in a chip-level
  antenna check.
- The three surviving mutants stay listed with their reasons (verification notes, Mutants); the reclaim
  assertion is not reached by any bench run; the flush bound is checked within 15 to 18 cycles at
  sign-off's seed, against the specified 11.
- Activ, GatPoly and TopMetal2 density, which are the chip's.
