Release 2.1: new base layers at the 140 MHz grade
=================================================

Release 2.1 is commit 0156750, tagged ``v2.1``. Its layout is run-16's (runs/run-16.rst): the block laid
out again on all layers with the core period at 7.143 ns, with the same outline, pins and pin order,
memories, egress clock and port budgets as release 2.0.1. ``REVISION`` reads 0x00002100.

Release run
-----------

A clean clone of the repository with an empty build folder (``build`` linked to an empty folder under
/var/cache) at the make default of 8 threads. The layout was built at fd8cede, run-16's views commit,
with ``make views picture region-pictures`` (06:48 to 07:20 UTC); the clone was then fast-forwarded to
0156750, which changes no file that the layout is built from (only the checks' scripts, the documents and
runs/), and ran::

    make signoff RELEASE_FLAGS=--release

Both sign-off runs, side by side from 08:10 UTC, had ended ``SIGNOFF PASS`` by 08:52::

    SIGNOFF PASS rxe: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS rxe_140: 30 passed; not applicable: lock, frozen, levels, faults

- ``rebuilt`` passed 8 of 8 in both: the clean build's abstract, five timing models, spare list and
  base-layer digest equal run-16's committed views.
- ``record`` passed 18 of 18 in both: every main figure equal to run-16's record within its tolerance.
  7.143 ns: setup 0.33556 ns, hold 0.13481 ns, power 58.322 mW; 8.333 ns: setup 1.5256 ns, power 50.226
  mW; 45,138 synthesized cells, wire length 3.544e+06 um.
- ``lock`` is not applicable in the clone, which has no locked copy of the limits beside it. In the main
  checkout the same limits passed the lock check in run-16's sign-off (2 of 2 and 1 of 1).
- Mutants 28 of 30 and 19 of 20 in both, survivors 11, 19 and 101; gate-level simulation 24 of 24; DRC,
  LVS (12 of 12), equivalence, crossings, IR drop and the bench (16 of 16) passed.

Every own check then passed, to 09:22 UTC: floorplan at placement and final, clock tree at the tree stage
and routed, RC correlation, WNS prediction with the margin rule, capture, SRAM input hold, view
correlation, revision (every bit flips on each of the nine layers), density, the kit's DRC deck on the
nine revision windows, scan shift, the core-reset abort test at both periods, both equivalence jobs, and
the four-state runs of the RTL and of the final netlist (``FOURSTATE NETLIST PASS``). Make printed no
error line; its exit status was not captured, since it ran in the background.

Base layers
-----------

``views/rxe_base_layers.txt`` as rebuilt by the release run: 175,242 instances, 1,482 spare cells
and ties, instance digest ``0e4f44f4a10ac84405ecdc3aae562f8127b2cfb30d92dd6d210a7af270941b21``. The
abstract, the spare list, the digest and the five timing models of the clean build are byte-equal to those
committed from run-16, which sign-off's rebuilt check confirms (8 of 8 in both configurations).

Bench changes
-------------

``git diff v2.0.1 -- tb/ model/`` has three hunks:

==========================  ================================================  ====================================
hunk                        change                                            item
==========================  ================================================  ====================================
``model/rxe_model_pkg.sv``  ``REVISION_VALUE`` 0x00002000 to 0x00002100       base release 0x21
line 39
``tb/rxe_tb.sv`` line 2024  the loss run calls ``management_wait`` after its  the management order stays as
                            last check                                        specified (design review, H1)
``tb/rxe_tb.sv`` line 2196  the task ``management_wait``: flow F fills        the same
                            channel 0 behind a lost number, D waits there
                            with M0 behind it, M1 on channel 1 must be
                            answered before F's timeout; then F's timeout,
                            M0, D and the counters
==========================  ================================================  ====================================

No other hunk: no check became weaker and no run, seed or case was removed.

Seeds and broken copies
-----------------------

At ffa2efe (release 2.1's RTL and bench, unchanged since): ``make bench-seeds`` passed all 480 runs
(every run, seeds 1 to 20, at 8.333 and 7.143 ns), and ``make bench-fail`` failed every one of its six
RTL copies at both periods, the new one with::

    loss 1 8.333 fail status 0 ERROR 1552661.703 ns: core cycle 186305: management wait case: M1 on channel 1 not answered by TIMEOUT (4000 cycles) after F's first held header, with M0 waiting behind D on channel 0
    loss 1 7.143 fail status 0 ERROR 1319893.292 ns: core cycle 184756: management wait case: M1 on channel 1 not answered by TIMEOUT (4000 cycles) after F's first held header, with M0 waiting behind D on channel 0

Failing cases of the new checks
-------------------------------

- ``make fourstate-final`` on release 2.0.1's final netlist: ``scan_out unknown from 0 to 1128 cycles
  after reset``, ``FOURSTATE NETLIST FAIL``.
- The clock-tree check on release 2.0's routed layout (run-13): three banks and the key store below their
  band (``u_buf0_a`` 0.514 ns against 0.59 ns), and on a copy with a capture register moved onto its
  macro's clock net (tests/cases/capture_clock_moved.tcl).
- ``check-sram-hold`` on run-13's final layout without the three hold buffers in front of ``u_ring0``
  ``A_DIN[14]`` (-0.036 ns fast, -0.067 ns slow).
- ``check-wns-prediction`` with every margin at zero (tests/cases/setup_margins_none.tcl), on run-13 and
  on run-16.

Not run
-------

- ATPG: no test patterns were made for release 2.1's base layers.
- The chip-level use of the views beyond the correlation check.
- ``make record-sram-corner`` is a record outside ``make signoff``; it was run on run-16's build in the
  main checkout (runs/run-16.rst), not in the clean clone.
- ``make bench-seeds`` and ``make bench-fail`` ran at ffa2efe in the main checkout, outside the release run.

CI
--

CI (``make ci``, 7 steps) passed 7 of 7 at 0156750 in a clean clone with an empty HOME, beside the
release run: function 264 s, function-140 305 s, place 50 s, equiv 35 s, early 93 s, check-floorplan 18 s,
scan-shift 2 s (767 s of steps). It also passed 7 of 7 at fd8cede.
