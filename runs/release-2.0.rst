Release 2.0
===========

Release 2.0 is commit 5a951f4, tagged ``v2.0``: the block closed again on all layers with the core clock
at the 140 MHz grade's 7.143 ns, with release 1.2's management order in the base RTL and ``REVISION`` at
0x00002000. It holds the design and flow of run-13 (layout commit d819449), run-13's record and
``runs/signoff.csv`` as run-13 wrote it for both configurations. The release run below rebuilt it from a
clean clone with an empty build folder, at the make default of 8 threads.

Commands, in a clone of the project, with ``build`` a link to an empty folder::

    make all picture region-pictures        # at commit 0014f5b
    git pull --ff-only                      # to 5a951f4
    make signoff RELEASE_FLAGS=--release

The clone was made at 0014f5b, which differs from the release commit only in the README, the run table,
run-13's record and ``runs/signoff.csv``; none of them is an input of a build stage, and each stage reran
from its inputs' content in the empty folder. ``make signoff`` then found every stage current and ran the
two sign-off configurations side by side at 4 threads each, ``signoff/rxe.toml`` with ``--release``, and
then every own check. The build took 27 minutes (21:04 to 21:31 UTC), the
120 MHz run 35 minutes (to 22:06) and the 140 MHz run 65 minutes (to 22:36).

Fault of the run. ``make signoff`` ended with status 0 at 21:57, while both sign-off runs were still
going: its wait for the two runs asked the shell for its jobs in a subshell, which has none, so it went
on to the own checks at once and did not take the runs' status. The own checks therefore ran beside
sign-off on the same build (they only read it), and the two verdicts below are read from the runs' logs
in ``build/signoff/``. The recipe now waits for each run by its process number and fails if either
fails (commit 5aea72d, after the release commit); a make target with the old and the new recipe showed
the old one ending at once with status 0 on a run that fails, and the new one waiting and failing.

Verdicts
--------

``signoff run signoff/rxe.toml --release``, from ``make signoff``::

    PASS  rebuilt      8 of 8 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 1982 s
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    figures: ... synth_cells=45180 ... power_mw=49.944 period_ns=8.333 setup_slack_ns=1.419 hold_slack_ns=0.12615 ... die_aspect=1.5
    SIGNOFF PASS rxe: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/rxe_140.toml``, from ``make signoff``::

    OPEN  bench        15 of 16 items passed (run/test=reset_core, listed in tb/pending)
    OPEN  coverage     1 of 2 items passed (needs every run to pass)
    OPEN  mutants      0 of 1 items passed (needs every run to pass)
    OPEN  gatesim      22 of 24 items passed (synth and final, test=reset_core)
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 3928 s
    PASS  goals        7 of 7 items passed
    PASS  record       18 of 18 items passed
    figures: ... power_mw=57.994 period_ns=7.143 setup_slack_ns=0.22901 hold_slack_ns=0.12615 ...
    SIGNOFF OPEN rxe_140 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults

Every other check of both runs passed as well (lock, design, size, structure, crossings, antenna,
placement, grid, equiv, parasitics, electrical, corners, routing, constrained,
clocks, exceptions, sdc, power, macros, ir, rtl); the lines above are excerpts. The record checks held
every figure to run-13's.

Own checks
----------

Every own check passed (the own checks' make target ended with status 0): floorplan at placement (52.2 %)
and final, clock tree after the tree and routed (leads 0.459 to 0.558 ns routed), RC correlation, WNS
prediction at 7.143 ns, capture (worst 160.1 um, clock slew 0.058 to 0.062 ns, read-data load at most
28.3 fF), view correlation (largest difference 3.1 ps), density, revision code (code 0x00, every layer
from Metal1 to Metal5 and Via1 to Via4 flips 8 of 8 bits), the kit's DRC deck on the nine edited revision
windows (no new marker), scan shift, the core-reset abort test at both periods, both equivalence jobs
(``EQUIVALENT``) and the four-state run. Excerpts::

    CHECK clock_tree_route PASS
    CHECK capture_final PASS
    CHECK revision_drc PASS
    reset-abort: 8.333 ns: exit status 0, last line 'RESET ABORT PASS'
    reset-abort: 7.143 ns: exit status 0, last line 'RESET ABORT PASS'
    chain 7: 978 flops, 1016 bits out after exactly 978 cycles
    FOURSTATE PASS

CI (``make ci``, 7 steps, the function checks of both configurations among them) passed at 5a951f4 in a
clean clone with an empty HOME in 7 minutes 36 seconds.

Review of the model. ``model/`` differs from release 1.2's (release 1.1's model with the model part of
metal revision 1's patch) only in ``REVISION_VALUE``, 0x00001101 to 0x00002000. ``tb/rxe_tb.sv`` equals
release 1.2's bench and the locked copy (sign-off lock, 3 of 3 items).

Not run in the release run: ``signoff run signoff/rxe_140.toml --release``, which allows nothing open and
so cannot pass while tb/pending holds the bench fault; ATPG; the timing run at the Liberty table's corner
(design review, G2).
