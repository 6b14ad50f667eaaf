Release 2.0.1
=============

Release 2.0.1 is commit 1f7c730, tagged ``v2.0.1``: release 2.0's layout with the bench corrected at the
aborted beat and the latency count, three cases added, and ``make signoff`` waiting for both sign-off
runs. The RTL, the model, the constraints and the flow are release 2.0's. The release run below rebuilt
the block from a clean clone with an empty build folder, at the make default of 8 threads, and signed it
off in both configurations with ``--release`` and without ``--record``.

Commands, in a clone of the project, with ``build`` a link to an empty folder::

    make all picture region-pictures        # at commit a11afc4
    git pull --ff-only                      # to 1f7c730 (v2.0.1)
    make signoff RELEASE_FLAGS=--release

The clone was made at a11afc4, the first commit of the bench corrections. From there to the release
commit only the bench, documents, the README and make targets outside the layout stages changed, so no
stage input differs, and ``make signoff`` found every stage current. It ran ``signoff/rxe.toml`` and
``signoff/rxe_140.toml``, both with ``--release``, side by side at 4 threads each, waited for both and
then ran every own check. The build took 27 minutes (00:33 to 01:00 UTC), the two sign-off runs 40 minutes each (01:14 to 01:54), and the own checks to 02:16.

The same layout
---------------

The rebuilt views equal release 2.0's committed ones, byte for byte: ``views/rxe_base_layers.txt``
(175,373 instances, digest ``70690d164521fe11c123706ffe61dc85f3412a0cd30908b0257c0ecf4be3ea8c``),
``views/rxe_spares.csv``, ``views/rxe.lef`` and the five timing models. Sign-off's rebuilt check holds the
same eight files (8 of 8 in both runs).

Verdicts
--------

``make signoff RELEASE_FLAGS=--release`` ended with status 0. Excerpts of the two logs in
``build/signoff/``::

    signoff run signoff/rxe.toml -j 4 --release
    PASS  rebuilt      8 of 8 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed, 2254 s
    PASS  mutants      2 of 2 items passed, 2378 s
    PASS  lvs          12 of 12 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    figures: ... synth_cells=45180 ... power_mw=49.944 period_ns=8.333 setup_slack_ns=1.419 hold_slack_ns=0.12615 ... die_aspect=1.5
    SIGNOFF PASS rxe: 30 passed; not applicable: lock, frozen, levels, faults

    signoff run signoff/rxe_140.toml -j 4 --release
    PASS  rebuilt      8 of 8 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed, 2270 s
    PASS  mutants      2 of 2 items passed, 2385 s
    PASS  lvs          12 of 12 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       18 of 18 items passed
    figures: bench_cycles_per_block=11 bench_latency_cycles=20 ... power_mw=57.994 period_ns=7.143 setup_slack_ns=0.22901 hold_slack_ns=0.12615 ...
    SIGNOFF PASS rxe_140: 30 passed; not applicable: lock, frozen, levels, faults

Every other check of both runs passed as well (design, size, structure, crossings, antenna, placement,
grid, equiv, rtl, parasitics, electrical, corners, routing, power, ir, macros, constrained, clocks,
exceptions, sdc). The record checks held all 18 figures of each configuration to run-13's, so no main
figure moved on the unchanged layout. The 140 MHz configuration's ``bench_latency_cycles`` now comes from
its latency run at 7.143 ns and reads 20, as it did at 8.333 ns. The mutant checks left survivors 11, 19
and 101 in both configurations.

Own checks
----------

Every own check passed: floorplan at placement and final, clock tree after the tree and routed, RC
correlation, WNS prediction, capture, view correlation, density, revision code (every layer from Metal1
to Metal5 and Via1 to Via4 flips 8 of 8 bits), the kit's DRC deck on the nine edited revision windows,
scan shift, the core-reset abort test at both periods, both equivalence jobs and the four-state run.
Excerpts::

    CHECK clock_tree_route PASS
    CHECK capture_final PASS
    CHECK view_correlation PASS
    CHECK revision_drc PASS
    chain 7: 978 flops, 1016 bits out after exactly 978 cycles
    reset-abort: 8.333 ns: exit status 0, last line 'RESET ABORT PASS'
    reset-abort: 7.143 ns: exit status 0, last line 'RESET ABORT PASS'
    Verdict: EQUIVALENT (exit 0) ...   (placed and final netlists)
    FOURSTATE PASS

Make signoff's status
---------------------

``make signoff`` now waits for both sign-off runs by their process numbers and fails when either fails.
At the release commit, in the same clone after the release run, ``make signoff SIGNOFF_FLAGS="--only
goals"`` ran both configurations with the goals check alone, which finds none of its figures, so both
ended ``SIGNOFF FAIL ... failed: goals``. Make then ran every own check (all passed again) and returned
status 2 (``make: *** [Makefile:63: signoff] Error 1``), 20 minutes after it started. Release 2.0's
recipe returned 0 at once on a failing run in a small make test (runs/release-2.0.rst).

Bench review against release 2.0
--------------------------------

``git diff v2.0 v2.0.1 -- tb/ model/ rtl/ constraints/ flow/ views/`` touches ``tb/rxe_tb.sv`` (24 hunks)
and removes ``tb/pending``; nothing else in those folders changed. ``design_140.json`` loses
``+period_ns=8.333`` from the latency run, and ``signoff/rxe_140.toml`` loses the comment on it. Each hunk
of the bench belongs to one item:

==================================  ======================================================  ===========
item                                hunks (line in v2.0)                                    commit
==================================  ======================================================  ===========
aborted-beat rule and the case      54, 372, 587, 602, 616, 719, 762, 1284, 1305, 3545,     a11afc4
with the FIFO filled                3758
latency at the configuration's      8, 54, 853, 868, 1457, 1467, 1480                       a11afc4
period
four-state start (``+frames``)      3710, 3717                                              a11afc4
scoreboard, head frame first        556                                                     346dfb6
(seed regression)
short egress resets (140 MHz        3671, 3684                                              41c4473
mutant 14)
late release (design review, G9)    1508, 1636                                              6d559f8
==================================  ======================================================  ===========

The reasons of the scoreboard and egress reset hunks are in their commits and in the verification notes,
sections Results and Mutants. No run, seed or case was removed, and no check states less than the
interface specification: the aborted-beat check drops the condition on ``rst_core_n``'s level, which the
specification does not state, and adds the condition on the frame's header.

Seeds and broken copies
-----------------------

At commit 6d559f8, whose bench, model and RTL equal the release's:

- ``make bench-seeds``: every run at seeds 1 to 20 at both periods, 480 of 480 pass. ``latency_cycles``
  20 in every seed, every one of the 600 headers a period read 20, ``cycles_per_block`` 11.00, the late
  release 20 for both pairs in every seed.
- ``make bench-seeds BENCH_TESTS=reset_core BENCH_SEEDS="1 ... 200"``: 400 of 400 pass, among them the
  seeds that failed with release 2.0's bench (1, 12 and 142 at 7.143 ns, 175 at 8.333 ns); each of the
  1,600 resets with the FIFO filled left 3 beats ahead of the aborted beat.
- ``make bench-fail``: each of the five copies fails at both periods (verification notes, Results). The
  late FIFO write reads 21 at all 30 headers and ``FIGURE latency_cycles 21`` at both periods.

Four-state start
----------------

``make fourstate-final`` on release 2.0's final netlist (the same layout) from an unknown start: every
control output known in every cycle, both frames delivered, and ``scan_out[7:4]`` unknown for 1,128 core
cycles after reset, so the run ends ``BENCH FAIL`` (verification notes, Four-state start). A probe
outside the bench found the reclaim logic known throughout. The RTL's unknowns come from the simulator's
shift by an unknown amount; the unknown ``scan_out`` is a finding for the next layout.

CI
--

CI (``.ci/run``, ``make ci``, 7 steps) passed at 1f7c730 in a clean clone with an empty HOME in 12
minutes 24 seconds, while the release run shared the machine.

Not run
-------

ATPG; the timing run at the Liberty table's corner (design review, G2); the lock check in the release
clone, which has no locked copy of the limits beside it and so reports it not applicable (from the main
checkout the lock check passes, 2 of 2 and 1 of 1 items, at 1f7c730).
