Release 1.1
===========

Release 1.1 is commit fdef796, tagged ``v1.1``. It holds the design and flow of run-10 (commit 93ee746)
with run-10's record, the README and ``runs/signoff.csv`` as run-10 wrote it. The release run below
rebuilt it from a clean clone of that commit with an empty build folder, at the make default of 12
threads, as run-10 ran.

Commands, in the clean clone, with ``build`` a link to an empty folder::

    make signoff
    signoff run signoff/rxe.toml --release -j 4 --out OTHER_FOLDER

``make signoff`` ran without ``--record``, so sign-off's record check compared the run's figures with the
committed ``runs/signoff.csv``. The release bars ran beside it on the same build once its flow had
finished.

What changed from release 1.0: the ``REVISION`` register and the revision code's cells in the RTL, 98
clusters of spare cells among the logic, the revision code's layout with a jumper on every layer from
Metal1 to Metal5, a third metal fill run, the final netlist's equivalence proof among the own checks,
the spare list and the base-layer digest among the committed views, and make's default of 12 threads.
Runs 8 to 10 record the work.

Verdicts
--------

``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  slack        42 of 42 items passed, 139 s
    PASS  lvs          12 of 12 items passed, 669 s
    PASS  drc          3 of 3 items passed, 1994 s
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=45395 ... power_mw=50.237 ... setup_slack_ns=1.0547 hold_slack_ns=0.13298 ... die_aspect=1.5
    SIGNOFF PASS rxe: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/rxe.toml --release``::

    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  drc          3 of 3 items passed, 981 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1184 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxe: 31 passed; not applicable: frozen, levels, faults

The release run leaves nothing open: the pending list is empty, and the items that it does not apply
are frozen (the configuration freezes nothing), levels (no hardened block inside) and faults (no
project fault is listed). Its drc check leaves out the kit's extra rules for a design of over 10,000
cells; the ``make signoff`` run above ran them. Every figure of both runs equals run-10's, and the
rebuilt check found the committed abstract, the five timing models, the spare list and the base-layer
digest equal to the ones just built, so the rebuild placed every cell, drew every wire and laid every
fill count as release 1.1 did.

Timing by mode and corner (worst slack over all endpoints, release run):

=====  =======================  ======  =====  ========  =======
mode   corner                   setup   hold   recovery  removal
=====  =======================  ======  =====  ========  =======
func   slow_1p08V_125C          1.055   0.381  3.009     1.045
func   typ_1p20V_25C            2.472   0.227  3.389     0.622
func   fast_1p32V_m40C          3.028   0.133  3.589     0.394
shift  slow_1p08V_125C          3.056   0.381  26.385    0.485
shift  typ_1p20V_25C            3.422   0.227  27.674    0.281
shift  fast_1p32V_m40C          3.634   0.133  28.401    0.177
=====  =======================  ======  =====  ========  =======

The worst paths are run-10's (runs/run-10.rst), and run-9's record analyses the worst setup path.

Own checks (excerpts)::

    CHECK floorplan_place PASS          utilization 52.0 %, 98 clusters, 0 of 170 pins moved
    CHECK floorplan_final PASS          8 chains of 978 to 981, reach 130.7, 126.8 and 111.2 um
    CHECK capture_final PASS            worst 144.5 um (u_buf0_a), key store 136.6, rings 86.4
    CHECK clock_tree_route PASS         SRAM lead 0.407 to 0.555 ns at the slow corner
    CHECK rc_correlation PASS           signal nets R +1.7 %, C -0.2 %
    CHECK wns_prediction PASS           place -0.086, cts +0.143, route_global -0.135
    CHECK view_correlation PASS         largest difference 4.3 ps of 10 ps, five models
    revision_edits: every bit flips with an edit of any one layer
    CHECK density PASS                  Metal1 46.49, Metal2 35.84, Metal3 38.73, Metal4 42.66,
                                        Metal5 47.90, TopMetal1 34.40 %; no window under 25 %
    chain 0 to 7: pattern out after exactly the chain length (981 flops, chain 7 978)
    Verdict: EQUIVALENT (exit 0)        placed and final netlists against the RTL
    FOURSTATE PASS

``make signoff`` ended with status 0 after 60 minutes. The reports of the layout checks, the revision
check and the density check are identical to run-10's, and so is the base-layer digest.

Not checked
-----------

- ATPG: the chains shift in simulation, but no patterns were generated, so the scan's fault coverage
  is not known. The spare flops stay outside the chains until an ECO takes one.
- The views at chip level beyond the correlation check; the antenna figures on the pins in a chip-level
  antenna check.
- A metal-only ECO on this base: the method is written down (flow notes, Metal-only ECO), but none has
  been made, and the nine edited revision layouts were not run through the kit's DRC deck.
- Four surviving mutants stay listed with their reasons (verification notes, Mutants); the reclaim
  assertion is not reached by any bench run; the flush bound is checked within 15 to 18 cycles at
  sign-off's seed, against the specified 11.
- Activ, GatPoly and TopMetal2 density, which are the chip's.
