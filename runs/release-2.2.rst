Release 2.2: the key store kept whole through a core reset
==========================================================

Release 2.2 is commit 7a72f9e, tagged ``v2.2``. Its layout is run-18's (runs/run-18.rst): the block laid
out again on all layers with the core period at 7.143 ns, with the same outline, pins and pin order,
memories, egress clock and port budgets as release 2.1. ``REVISION`` reads 0x00002200.

Release run
-----------

A clean clone of the repository at 7a72f9e with an empty build folder (``build`` linked to an empty folder
under /var/cache), at the make default of 8 threads, ran::

    make signoff RELEASE_FLAGS=--release

It built the layout from RTL to views, ran both sign-off runs side by side and then every own check, and
ended with status 0 after 49 minutes 41 seconds (00:13 to 01:03 UTC)::

    SIGNOFF PASS rxe: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS rxe_140: 30 passed; not applicable: lock, frozen, levels, faults

- ``rebuilt`` passed 8 of 8 in both: the clean build's abstract, five timing models, spare list and
  base-layer digest equal run-18's committed views.
- ``record`` passed 18 of 18 in both: every main figure equal to run-18's record. 7.143 ns: setup 0.29013
  ns, hold 0.13343 ns, power 58.414 mW; 8.333 ns: setup 1.4801 ns, power 50.18 mW; 45,273 synthesized
  cells, wire length 3.496e+06 um.
- ``lock`` is not applicable in the clone, which has no locked copy of the limits beside it. In the main
  checkout the limits, copied again with the planned size of 32,000, passed the lock check in run-18's
  sign-off (2 of 2 and 1 of 1).
- Mutants 28 of 30 and 18 of 20 in both, survivors 11, 19, 101 and 102; gate-level simulation 24 of 24;
  DRC, LVS (12 of 12), equivalence, crossings, IR drop and the bench (16 of 16) passed.

Every own check then passed: floorplan at placement and final, clock tree at the tree stage and routed,
RC correlation, WNS prediction with the margin rule, capture, SRAM input hold, view correlation, the key
store check on the synthesized and final netlists, revision (every bit flips on each of the nine layers),
density, the kit's DRC deck on the nine revision windows, scan shift (each chain shifted through in exactly
its length), the core-reset abort test at both periods, both equivalence jobs, and the four-state runs of
the RTL and of the final netlist.

CI (``make ci``, 7 steps) passed in a clean clone with an empty HOME at 7a72f9e in 7 minutes 33 seconds.

Base layers
-----------

``views/rxe_base_layers.txt`` as rebuilt by the release run: 174,499 instances, 1,482 spare cells and
ties, instance digest ``906b7ef2248eaa1896d20116bf43927be2e7082cfcadcf0ba9e5c2501eb9868e``, equal to
run-18's.

Changes from release 2.1
------------------------

==================================  ==============================================================
file                                change
==================================  ==============================================================
``rtl/rxe_aes_ctr.sv``              key store port and write registers without reset, copy at the
                                    arming edge, start at the next, held key clock-gated
``rtl/rxe_config.sv``               base release 0x22
``model/rxe_model_pkg.sv``          ``REVISION_VALUE`` 0x00002200
``tb/rxe_tb.sv``                    the reset_core run's key write cut at every eighth of a cycle
``constraints/rxe_shift.sdc``       synchronizer inputs bounded at 3.5 ns (was 4.0 ns)
``checks/key_store_clear.tcl``      new own check, no set or clear reaching the key store's inputs
``signoff/rxe.limits.toml``         planned size 32,000 cells, copied from the locked limits
==================================  ==============================================================

Not run or not met
------------------

- The SRAM corner record is not met at 7.143 ns (-0.035 ns on ``u_buf1_b``, 2 of 7 macros), a record and
  not a target (runs/run-18.rst; design review, H8).
- ATPG patterns for release 2.2's base layers and chip-level use of the views were not run.
- No simulation with delays of a core reset at the key write's arming edge was run.
