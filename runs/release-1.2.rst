Release 1.2
===========

Release 1.2 is metal revision 1 of release 1.1: commit f2f95ed, tagged ``v1.2``. It holds release 1.1's
RTL, layout scripts and views unchanged, the ECO stage in ``eco/`` with its patch of the RTL and bench,
the ECO's sign-off configuration ``signoff/rxe_eco_rev1.toml``, its committed views in ``views/rev1``,
and run-11's record with its figures in ``runs/signoff.csv``. The release run below rebuilt release 1.1
and metal revision 1 from a clean clone of that commit with an empty build folder, at the make default
of 12 threads.

Commands, in the clean clone, with ``build`` a link to an empty folder::

    make signoff
    signoff run signoff/rxe.toml --release -j 3 --out OTHER_FOLDER
    signoff run signoff/rxe_eco_rev1.toml --release -j 3 --out A_THIRD_FOLDER

``make signoff`` rebuilt release 1.1 from the RTL to the filled GDS, then metal revision 1 on it (the
patched tree, its synthesis, the comparison with the release's netlist, the route of the changed nets,
the revision edit, the GDS and the fill of Metal2 and Metal3, the views and the digests), ran sign-off on
both configurations without ``--record``, so that each record check compared the run's figures with the
committed ``runs/signoff.csv``, and then the own checks of both layouts. It took 1 hour 40 minutes
(11:22 to 13:03 UTC) and ended with status 0. The two release runs ran one after the other beside it,
each once its configuration's files were built, and read the same build.

Verdicts
--------

``make signoff``, release 1.1::

    PASS  rebuilt      8 of 8 items passed
    PASS  slack        42 of 42 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 1730 s
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    figures: ... synth_cells=45395 ... power_mw=50.237 ... setup_slack_ns=1.0547 hold_slack_ns=0.13298 ... die_aspect=1.5
    SIGNOFF PASS rxe: 31 passed; not applicable: frozen, levels, faults

``make signoff``, metal revision 1::

    PASS  rebuilt      8 of 8 items passed
    PASS  bench        16 of 16 items passed
    PASS  frozen       14 of 14 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 1754 s
    PASS  goals        11 of 11 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       18 of 18 items passed
    figures: ... synth_cells=45543 ... power_mw=50.238 ... setup_slack_ns=1.0547 hold_slack_ns=0.13298 ... die_aspect=1.5
    SIGNOFF PASS rxe_eco_rev1: 33 passed; not applicable: levels

``signoff run signoff/rxe.toml --release``::

    SIGNOFF PASS rxe: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/rxe_eco_rev1.toml --release``::

    SIGNOFF PASS rxe_eco_rev1: 33 passed; not applicable: levels

Every other check of the four runs passed as well (lock, design, size, placement, structure, antenna,
grid, crossings, parasitics, electrical, corners, equiv, coverage, macros, clocks, constrained,
exceptions, sdc, power, mutants, routing, ir, rtl); the lines above are excerpts.

Own checks
----------

Release 1.1: floorplan at placement and final, clock tree after the tree and routed, RC correlation,
WNS prediction, capture, view correlation (largest difference 4.3 ps), density (Metal1 46.49, Metal2
35.84, Metal3 38.73, Metal4 42.66, Metal5 47.90, TopMetal1 34.40 %), revision code (code 0x00, every
layer from Metal1 to Metal5 and Via1 to Via4 flips 8 of 8 bits), scan shift, both equivalence jobs
(``EQUIVALENT``) and the four-state run: all PASS.

Metal revision 1: masks, floorplan, revision code, density, view correlation, scan shift, both
equivalence jobs against the patched RTL and the four-state run: all PASS. The excerpts::

    spare_list: 1484 spares, 17 used
    39 layer/datatype pairs: 30 equal, 3 the same mask drawn otherwise, 6 differing on allowed layers, 0 differing elsewhere
    gds_compare: PASS: 6 pairs differ, all on Via1,Metal2,Via2,Metal3
    used by the ECO, as its spare list says      17                     0 missing              ok
    revision_edits: code 0x01 read, and every other bit flips with an edit of any one layer
    Verdict: EQUIVALENT (exit 0): ... instances dropped: 0 in the golden, 114699 in the candidate

The ECO's digest (every instance's cell, place, orientation and status, and the fill of the layers that
it keeps) equalled the digest written from the rebuilt release, and both equalled the committed
``views/rev1/rxe_digest.txt`` (sign-off rebuilt). The density of metal revision 1 reads the same as
release 1.1's to the hundredth of a percent on every layer.

Masks changed from release 1.1: Via1, Metal2, Via2 and Metal3, their fill included. Metal1, Metal4 and
Metal5 hold shapes drawn otherwise whose merged masks are equal; every other layer is equal.

Not run in the release run: the kit's DRC on the other eight bits' edited revision layouts, ATPG, and
the SRAM capture, RC correlation and clock-lead checks on metal revision 1 (its cells and clock tree are
release 1.1's, which passed them in this run).
