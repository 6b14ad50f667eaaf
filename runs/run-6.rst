Run-6: metal fill at the kit's minimum distance, signed off
===========================================================

Commit dfba25f, ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on run-5's build folder. Only the fill
script had changed, so the input stamps redid the fill stage and everything after it (GDS, views,
picture, sign-off and own checks) and kept run-5's layout database. The kit's metal fill now runs with its
fill distances at the rule minimum of 0.42 um in place of its defaults of 1.5 and 2.0 um.

Fill shapes from the fill log and density from the kit's density deck (``make check-density`` for run-6):

==========  ============  =============  =============
layer       fill shapes   density run-5  density run-6
==========  ============  =============  =============
Metal1      209,303       27.13 %        33.73 %
Metal2      240,503       23.55 %        35.19 %
Metal3      207,777       24.64 %        37.14 %
Metal4      288,351       24.46 %        42.66 %
Metal5      378,495       22.58 %        46.96 %
TopMetal1   17,670        34.28 %        34.28 %
==========  ============  =============  =============

Fill shapes are run-6's. The run-5 densities come from the kit's deck run by hand on run-5's GDS, before
the density check existed.

The kit's rules ask for 35 % to 60 % on each of Metal1 to Metal5 and at least 25 % in any 800 x 800 um
window. Run-6 meets the global rule on Metal2 to Metal5 and TopMetal1. It still breaks M1.j (33.73 %),
and M2Fil.h and M3Fil.h in one window, x 800 to 1,600 um and y 400 to 1,200 um, where the logic is
densest. Activ (31.30 % against 35 %) and TopMetal2 fill are the chip's and are not judged.

Sign-off: every figure in the report equals run-5's, as the layout database is the same, except DRC and
LVS, which read the new GDS::

    PASS  lvs          12 of 12 items passed, 843 s
    PASS  drc          3 of 3 items passed, 2768 s
            note: density was not checked
    SIGNOFF PASS rxe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every fill shape lies on the 5 nm grid (1,853,821 shapes and 663,626 placements checked). The own checks
that read the layout database gave reports identical to run-5's; the scan shift simulation and the
equivalence job were up to date from run-5, so make did not redo them. ``make signoff`` ended with
status 0.
