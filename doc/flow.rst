RXE implementation flow
=======================

The flow takes the RTL to a routed and filled GDS in a chain of stages, one script per stage, driven by
make. Each layout stage opens the database that the stage before it saved, does its work with OpenROAD's
commands and saves its own database under ``build/STAGE``. The technology set-up is generated from the
installed kit at build time. Every layout setting sits in ``flow/settings.tcl``, arranged by stage, and
timing repair at each stage aims for a setup margin that covers how far that stage's slack was seen to lie
above the routed slack. A stage runs again when the content of its inputs or settings changes, not
when a file's date alone changes.

Stages
------

The layout stages run in the router and save ``rxe.odb``, ``rxe.def`` and ``rxe.v`` in their folder.
The checks, the pictures and the GDS merge read the DEF, because the router's database does not load in
OpenROAD.

=========  ==================  ============================  ====================================================
stage      target              script                        writes in ``build/``
=========  ==================  ============================  ====================================================
tech       with synth          ``flow/tech.py``              ``tech/kit.tcl``, ``layout.json``, ``tracks.tcl``,
                                                             two cell lists
synth      ``make synth``      ``tools/synth.tcl``           ``synth/rxe.v``
floorplan  ``make floorplan``  ``flow/floorplan.tcl``        database, ``core_size.txt``, ``pins.txt``
scan       ``make scan``       ``flow/scan.tcl``             database
pdn        ``make pdn``        ``flow/pdn.tcl``,             database, grid reports
                               ``flow/revision.tcl``
place      ``make place``      ``flow/place.tcl``,           database, ``scan_chains.txt``, ``summary.txt``,
                               ``flow/check.tcl``            ``check_func.rpt``, ``check_shift.rpt``
cts        ``make cts``        ``flow/cts.tcl``              database, ``summary.txt``, ``sram_clocks.txt``
route      ``make route``      ``flow/route.tcl``            database, ``global.def`` and its SPEF, summaries,
                                                             router and antenna reports
eco        ``make eco``        ``flow/eco.tcl``,             database, ``summary.txt``
                               ``flow/revision_wires.tcl``
gds        ``make gds``        ``flow/stream.py``            ``gds/rxe.gds``
final      ``make fill``       ``flow/fill.py``,             ``final/rxe.gds`` (filled),
                               ``flow/grid_check.py``        the eco database copied beside it
views      ``make views``      ``flow/views.tcl``            ``views/``
=========  ==================  ============================  ====================================================

The technology set-up has no target of its own, and ``make synth`` builds it first.

- The floorplan sizes the core, places the SRAMs, blocks their halos, caps the pin channels' density,
  fences the capture registers and places the pins (design plan, section Floorplan and power).
- Placement stitches the 8 chains by location after a first placement, places again with timing, sets
  the spare clusters among the placed logic (design plan, section Spare cells) and repairs to
  ``setup_margin(place)``. It stops on an unconnected supply pin, an SRAM off the grid or
  turned by 90 degrees, or chains more than 10 % apart. ``flow/check.tcl`` then fails it in either mode
  on a warning while the constraints are read (a name that matches nothing) or a finding of
  ``check_setup`` (an unconstrained endpoint).
- The clock tree stage builds the trees without the SRAM clock pins, then takes each SRAM clock from the
  tap that leads the macro's earliest capture register by the designed 0.65 ns (``sram_clock_lead``), and
  repairs to ``setup_margin(cts)`` and ``hold_margin``.
- The route stage stops when the global-route overflow exceeds 200 tracks, repairs to
  ``setup_margin(route)`` and ``hold_margin``, and routes in detail up to Metal5.
- The ECO stage runs in func, then in shift, on the extracted layout, and its last step turns the
  revision code's value paths from special into fixed regular wiring, which extraction reads. Hold below ``hold_margin`` counts
  as a miss, because sign-off times the fast corner with minimum RC, which the flow's extraction does
  not. With nothing to mend it passes the routed files on.
- The fill stage runs the kit's KLayout metal fill twice and its top-metal fill once, with the fill
  distances at the rule minimum of 0.42 um and TopMetal2 left to the chip. The first pass lays Metal1
  fill as bars of the kit's fill width between the cell rails, stepped by the row height (filler cells
  hold only their rails, and the kit's squares fit one row into each gap), and the second pass lays the
  kit's patterns again on a lattice shifted by half the small step. Every origin and step lies on the
  5 nm manufacturing grid, which the grid check confirms before the GDS is final.

Rebuilds and restarts
---------------------

Each stage has a stamp, ``build/STAGE/inputs.md5``, with the checksums of its inputs and the values of
its settings. Make writes it on every call but replaces it only when the content differs, so a stage
runs again when an input or setting changes in content, and the stages after it follow when its outputs
change. In run-6 only the fill script had changed since run-5, so the fill stage and all after it ran
again on run-5's build folder, and run-5's layout was kept.

=================  ==================  =========================================================
restart at         target              when any of these changes
=================  ==================  =========================================================
tech               ``make synth``      ``flow/tech.py``, the kit's path ``PDK_ROOT``
synth              ``make synth``      RTL files of ``design.json``, ``constraints/rxe_func.sdc``,
                                       ``tools/synth.tcl``, ``SYNTH_EFFORT``, the tech files
floorplan          ``make floorplan``  ``flow/settings.tcl``, ``flow/floorplan.tcl``, ``CORE_SIZE``
scan               ``make scan``       ``flow/scan.tcl``
pdn                ``make pdn``        ``flow/pdn.tcl``, ``flow/revision.tcl``
place              ``make place``      ``flow/place.tcl``, ``flow/check.tcl``,
                                       ``constraints/rxe_shift.sdc``, ``dont_use_repair.txt``
cts                ``make cts``        ``flow/cts.tcl``
route              ``make route``      ``flow/route.tcl``
eco                ``make eco``        ``flow/eco.tcl``, ``flow/revision_wires.tcl``
gds                ``make gds``        ``flow/stream.py``
final              ``make fill``       ``flow/fill.py``, ``flow/grid_check.py``
views              ``make views``      ``flow/views.tcl``, ``flow/base_layers.tcl``
=================  ==================  =========================================================

A later target restarts at the same stage. Every layout stage stamps ``flow/settings.tcl``, so any
setting, a margin or an RC value included, restarts at the floorplan. The kit is stamped by its path
only, so after a kit is updated in place we remove ``build/tech/inputs.md5``. To redo a stage with
nothing changed, we remove its stamp and ask for its target (``rm build/cts/inputs.md5; make cts``).

``build/`` is a link to a cache folder outside the checkout, and ``BUILD=DIR`` puts a build elsewhere.
``THREADS`` sets the thread count of every stage. A layout repeats exactly only at a fixed thread count,
and no stamp holds the count, so the default is 12, the count of the release builds, and a plain ``make``
rebuilds the released layout. CI runs at 8.

Checks
------

``make signoff`` builds everything with the picture, runs the sign-off command on ``signoff/rxe.toml``
with ``THREADS`` jobs, then every own check below with ``make -k``, and fails when any of them fails.
``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``. A layout check ends with ``CHECK NAME PASS`` or
``CHECK NAME FAIL: reason``, keeps its report in ``build/checks``, and fails when that line is missing.

===========================  ===================  ==========================================================
check                        reads                holds
===========================  ===================  ==========================================================
``check-floorplan``          place DEF            utilization 52 +/- 2 %, die aspect 1.5 +/- 0.3 %, the flow's
                                                  settings, SRAM places and keep-outs, pin edges and order,
                                                  the 8 chains traced port to port, within 10 %, the spare
                                                  counts by type, their ties and open outputs, and their
                                                  reach of at most 150 um
``check-floorplan-final``    final DEF            the same, utilization shown only
``check-capture``            final DEF            SRAM read data reach registers through buffers and
                                                  inverters only, within 300 um
``check-clock-tree``         cts DEF              insertion delay and skew (shown); each of the 7 SRAM clock
                                                  pins ahead of every one of its capture registers by at
                                                  least the macro's floor plus 0.25 ns, and 0.55 ns, and at
                                                  most 0.90 ns at the slow corner, the fast corner and the
                                                  mean lead shown
``check-clock-tree-routed``  route, extracted     the same
``check-sram-hold``          final and route,     hold slack of every SRAM input group at the fast and slow
                             extracted            corners, at least 0.10 ns on the final layout, the routed
                                                  figures shown
``check-rc-correlation``     route, extracted     wire R and C before extraction, below
``check-wns-prediction``     place, cts, global   each stage's slack against the routed slack, and its
                             route, route         setup margin against its optimism on unchanged paths,
                                                  below
``check-density``            final GDS            the kit's density rules on Metal1 to Metal5 and TopMetal1
``check-view-correlation``   views, final         each timing model's port setup, hold and clock-to-output
                             netlist and SPEF     against the netlist and SPEF of its corner, within 10 ps
``scan-shift``               place netlist        every chain shifts a pattern out after its length
``equiv``                    place netlist, RTL   equivalence in func
``fourstate``                RTL, testbench       no control output unknown after reset
===========================  ===================  ==========================================================

``make record-sram-corner`` is a record outside the checks. It times every SRAM read on the final layout
at both core periods: with the layout's own clock slew and read data loads, at the capture check's limits
(0.10 ns on ``A_CLK``, 35 fF on each ``A_DOUT`` net) and at the last entry of the SRAM Liberty tables
(0.595 ns, 64 fF). It ends with ``RECORD NAME DONE``, or ``RECORD NAME FAIL: reason`` when it cannot run.

``ROUTED_STAGE`` (default ``route``) names the routed layout of the correlation, prediction and routed
clock checks, which therefore judge the layout before the ECO stage unless it is set to ``eco``.

``make ci`` runs six steps at 8 threads and lists each with its result and time in
``build/ci/steps.txt``: ``signoff run --only lock,design,bench,coverage,mutants``, ``make place`` with
both modes' constraint checks, ``make equiv``, ``signoff run --early`` on the placed DEF (where PARTIAL
passes), ``make check-floorplan`` and ``make scan-shift``. A failed step leaves the independent steps
running, and the steps that need the placed design count as failed without running.

Technology set-up
-----------------

``flow/tech.py`` finds the kit's LEF, GDS and the Liberty of the slow (1.08 V, 125 C), fast (1.32 V,
-40 C, SRAMs -55 C) and typical (1.20 V, 25 C) corners, and stops on a missing file or layer, a site off
the track grid or an SRAM off the manufacturing grid. It changes no kit file and only keeps cells out of
use, so the kit's DRC and LVS decks apply as they are.

===========  ==========  =================================================================
synthesis    repair      cells
===========  ==========  =================================================================
out          out         the kit's own exclusion lists (``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``,
                         ``sg13g2_sighold``, ``sg13g2_sdfbbp_1``, ``sg13g2_dfrbp_2``)
out          out         delay cells ``sg13g2_dlygate*``
out          out         fill and decap cells, the antenna cell ``sg13g2_antennanp``
out          out         tri-state cells ``sg13g2_ebufn_*``, ``sg13g2_einvn_*``
out          allowed     scan flops ``sg13g2_sdf*``, latches ``sg13g2_dlh*`` and ``sg13g2_dll*``,
                         clock gates ``sg13g2_lgcp_*`` and ``sg13g2_slgcp_*``
allowed      out         the ``_1`` size of every family that has a larger size
===========  ==========  =================================================================

On the installed kit the step bars 30 cells from synthesis and 42 from repair. Scan flops come from the
scan swap, the lockup latch from placement, and the clock gates from the ``rxe_clock_gate`` wrapper,
which names its cell, since a list only keeps the tools from choosing one. Repair leaves out the ``_1``
sizes because a ``_1`` chosen by repair tips over on the first long wire at the slow corner, while
synthesis may leave one on a short net.

The kit gives each thin layer tracks in one direction, Metal1, Metal3 and Metal5 horizontal at 0.42 um
and Metal2 and Metal4 vertical at 0.48 um. The set-up gives Metal1 to Metal5 both, on a 0.48 um by
0.42 um grid from the origin, so that tracks of either direction fall on the cells' pin grid, on which
the 0.48 um site and the 3.78 um row lie. TopMetal1 and TopMetal2 keep the kit's pitch and offset.

Margins and wire RC
-------------------

Before extraction the timer takes these R and C from ``flow/settings.tcl``. Each via of Via1 to Via4
counts 2.0e-2 kohm and TopVia1 4.0e-3 kohm.

==================================  ============  ===========  ==================================
wires                               R (kohm/um)   C (pF/um)    source
==================================  ============  ===========  ==================================
Metal1                              8.44e-4       1.22e-4      technology LEF, no routed wire
Metal2                              4.59e-4       1.40e-4      fitted to extraction
Metal3                              4.52e-4       1.59e-4      fitted to extraction
Metal4                              4.38e-4       1.43e-4      fitted to extraction
Metal5                              4.42e-4       1.37e-4      fitted to extraction
signal wires, placement estimate    4.555e-4      1.495e-4     mean of Metal2 and Metal3
clock wires                         4.46e-4       1.18e-4      fitted to the clock nets alone
==================================  ============  ===========  ==================================

================  =======  ========================  ===================================================
margin            value    repair at                 fitted on
================  =======  ========================  ===================================================
setup, place      0.40 ns  placement                 logic paths; no unchanged one in the 200 worst of run-12 to run-16
setup, cts        0.25 ns  clock tree                logic paths; the same
setup, route      0.05 ns  route, ECO                logic paths; -0.013 ns on 13 in run-14
SRAM reads        0.25 ns  none (the tree's lead)    0.173, 0.115, 0.109, 0.111 ns at placement, 0.062 ns at most after
hold              0.10 ns  clock tree, route, ECO    set with the first flow, the ECO's bar after run-2
================  =======  ========================  ===================================================

The setup margins follow the rule of the design plan (Technology set-up and margins; Setup margins at
7.143 ns): each covers the largest optimism, rounded up to 0.05 ns, on the routed worst paths already
present at the stage, in run-12 (from its record, bank capture paths only), run-13, run-14 and run-16
(measured by ``make check-wns-prediction``). The SRAM reads, which have no cell that repair could act on,
are held to the clock-tree band's 0.25 ns over their floor instead. The RC values and the first setup margins were fitted at commit 6c4690c on
two and three routed builds of the frozen RTL, which have no record of their own in runs/. Run-3 is the first recorded run with them. Its
worst layer came within 0.1 % in R and 1.6 % in C, against 17.6 % and 18.8 % with the first values from
the LEF, and the prediction check gave place -0.046, cts -0.129 and global route -0.228 ns. Run-5 gave
+0.066, -0.047 and -0.101 ns, with the signal nets at +1.7 % in R and +0.7 % in C. Hold after the tree
came to 0.100 ns at the fast corner in run-1 and in runs 3 to 5.

A next block starts from these values and refits them once it routes:

- ``make check-rc-correlation`` extracts the routed DEF with OpenRCX, one resistor for each shape, and
  sums R and C per um on each layer over the routed nets, with coupling counted whole for each net. It
  fails when a layer, the signal-wire estimate or the clock wires lie over 5 % from extraction, or a
  layer with wire has no value. Its report ends with the extracted values as ``set layer_rc``, ``set
  via_resistance`` and ``set clock_wire_rc``, ready for ``flow/settings.tcl``.
- ``make check-wns-prediction`` times the routed design's 200 worst setup endpoints (slow, func) as
  placement (ideal clocks with the SRAM lead), the clock tree and the global routes see them. The WNS
  difference over the set and the mean absolute difference per endpoint must each stay within 0.3 ns.
- The same check holds each stage's setup margin. At every endpoint of the set it asks whether the
  routed worst path was already present at the stage, with the same cells by instance name from startpoint
  to endpoint, each driving the next. A resized cell keeps the path, while an added or removed buffer or
  another startpoint changes it. The largest optimism (the stage's slack above the routed slack) at the
  endpoints whose path is unchanged must not exceed the stage's ``setup_margin``, and a changed path
  counts at the stage that built it. The report gives the count of changed paths, the largest optimism
  over the whole set and over the unchanged paths, and that optimism rounded up to 0.05 ns.
- ``build/checks/wns_prediction_STAGE.txt`` holds one row per endpoint: the cells on its worst path, a
  checksum of their instance names in order, whether the routed path is present, and the slack.
  ``CHECK_SETTINGS`` names files that are read after the flow's settings, such as the SRAM clock lead that
  an older build was placed with.

What carries over
-----------------

These scripts and settings are this block's own, and a next block writes its own:

========================================  ==============================================================
item                                      where
========================================  ==============================================================
macro places, halos and pin channels      ``flow/floorplan.tcl`` (SRAMs found by wrapper instance name)
capture fences                            ``flow/floorplan.tcl`` (446 registers), ``capture_fence_pieces``
pin rule (edges, groups, order, spans)    ``flow/floorplan.tcl``, ``pin_layer``
outline                                   ``core_size``, ``utilization``, ``aspect``
SRAM straps                               ``strap_sram``, the masters in ``flow/pdn.tcl``
chains, lockup latch, clock names         ``scan_chains``, ``flow/place.tcl``, ``flow/cts.tcl``
SRAM clock lead                           ``sram_clock_lead``, the SRAM taps in ``flow/cts.tcl``
feed points                               ``flow/feed_points.py``, for the chip's TopMetal2 grid
RC values and margins                     refitted as above
constraints and check targets             ``constraints/``, ``checks/floorplan.tcl``, ``capture.tcl``,
                                          ``clock_tree.tcl``
========================================  ==============================================================

The rest carries over unchanged to another block on this kit: ``flow/tech.py`` apart from its list of
SRAM masters, the stamps and recipes of the Makefile with ``checks/checks.mk`` and ``ci.mk``,
``flow/scan.tcl``, ``flow/check.tcl``, ``flow/route.tcl``, ``flow/eco.tcl``, the GDS merge, fill and
grid check, the correlation, prediction and density checks, and the settings for the clock tree,
routing layers, layer adjustments, antennas and filler. The design name ``rxe`` is written out in the
file names and in the KLayout scripts, and is renamed with the block.

A next block sets its SRAM masters, ``scan_twin`` for the flops its synthesis uses, its floorplan and
check targets, and its constraints. It starts with ``core_size`` empty. The floorplan then counts every
flop at its scan twin's area, adds ``repair_growth`` (11 %) and the SRAM area, divides by
``utilization``, and makes the die ``aspect`` to 1, with the die edge ``core_margin`` (11.34 um) outside
the core, the core rounded to sites and rows and the margins rounded up to them. At RTL freeze
``core_size`` is set from the measured placed area. This block's is 4,606 sites by 388 rows (2,210.88 x
1,466.64 um), for a die of 2,233.92 x 1,489.32 um (1.49996).

Metal-only ECO
--------------

The base layers carry spare cells and a metal-programmable revision code (design plan, sections Spare cells
and Revision code). A logic fix found after tape-out is made on the base by a metal-only ECO. Metal revision 1
of release 1.1 was the first, and it is the worked example of this section: its patch, scripts, make targets
and sign-off configuration are in the tree at the tag ``v1.2``, where ``make`` builds release 1.1 in
``build`` and metal revision 1 in ``build/rev1``. Release 2.0 took that fix into its base layers, so the
ECO's files left the tree, and a metal revision of release 2.0 starts from release 2.0's final database in
the same way. The file names below are those of ``v1.2``.

Base. The ECO starts from the release's final database, which ``make`` rebuilds at the release's thread
count from the release's scripts and settings. The release commits
``views/rxe_base_layers.txt`` with the SHA-256 of every instance's name, cell, place, orientation and
status in the final database (fillers included), the SHA-256 of the final DEF's wiring and the fill's
shape count on each layer. The release's sign-off holds it equal to the build, so a rebuild that places a
cell or routes a wire otherwise than the release fails before the ECO is judged against it, and the ECO's
``[frozen]`` table compares the ECO with that rebuilt start. ECO ``n`` starts from ECO ``n-1``: its patches
are applied in order and its ``[frozen]`` start is the previous revision's final DEF, so that it is judged
against the masks that are in production.

Change. The ECO is kept apart from the base:

- ``eco/rev1.patch`` holds the RTL change, the bench change that tests it and the model's ``REVISION``
  value, and sets ``CODE`` of ``rxe_revision`` to the revision's thermometer code. Make applies it to a
  copy of the RTL, bench and model in ``build/rev1/tree`` and writes a design description that names the
  copy. The base's files are never edited. ``make rev1-bench-on-base`` runs the patched bench on the
  release's RTL and netlists, where it must fail.
- The patched RTL is synthesized with the release's script in ``build/rev1/synth``. ``eco/compare.py``
  evaluates that netlist and the released one on the same random patterns, keyed by register and port
  name, and lists the registers whose next state differs. Patterns with few or many ones reach decoded
  conditions, but the comparison is not a proof: the REVISION read bit behind its register decode is
  not found, and the ECO's equivalence checks are what prove the result.
- ``eco/rev1_nets.py`` finds the nets of the released netlist that carry the signals the fix reuses, by
  their function written from the RTL's registers, since synthesis left them no name.
- ``eco/rev1.tcl`` reads the released DEF, checks that its gate list changes exactly the registers that the
  comparison found, and maps the gates onto the nearest spare cluster that holds all of them, found by the
  spares' names. An inverter may be a spare inverter or a NAND2 or NOR2 with both inputs on one net. Each
  used input leaves its tie, unused inputs stay tied, the flops' data pins move to the new gates, and no
  cell is added, moved, resized or removed. No placement, repair or buffering runs.
- A spare flop that an ECO takes is renamed to the patched RTL's register and joins a chain of its own
  clock (its ``SCD`` takes the chain's element before it, the element after it takes its ``Q``; a clk_egr
  flop joins chain 7 ahead of the lockup latch), and the chain list and the shift simulation follow.
  Metal revision 1 takes no flop.
- The revision bit that the revision sets is edited on a layer that the ECO changes anyway
  (``eco/revision_bit.tcl``, bit 0 on Via1): the buffer input joins the other tie's net, and both nets
  become fixed regular wiring, checked shape by shape against the edit, so that extraction reads them.

Route. Only the nets whose pins change are routed, from the DEF, since holding nets as special wiring
fails on the database:

- Every other net is held as special wiring of its own shapes, so that the router neither moves nor
  crosses it. Nets whose wiring lies on Metal1 to Metal3 within 3 um of a used spare may make way, since
  the spares' pins otherwise have no access point.
- A net that only gains a pin keeps its wiring and gets a branch. A net that loses a pin is drawn anew,
  because its old wire still lands on that pin, and the script fails if its wiring leaves Metal1 to
  Metal3.
- Global routing uses Metal2 and Metal3. The detailed router keeps its top layer at Metal5, because it
  routes anew any net with wire above its top layer, which would move the Metal4 and Metal5 wiring of the
  nets that gain a pin. Via3 is obstructed within 20 um of the used spares, apart from a window round
  every existing Via3 cut, so that no branch drops onto those nets' Metal4 wires.
- ``eco/splice.py`` puts the routed nets' entries into the released DEF. Every other line stays as
  released.

Layers. The ECO may change Metal1 to Metal5 and Via1 to Via4, the signal layers; the base layers (wells,
active, poly, implants and contacts), TopVia1 and TopMetal1, which carry the supply straps and the block's
supply pins, and TopMetal2, which is the chip's, stay as released. Spare pins are on Metal1 and only their
ties are wired, so a fix that uses a spare changes at least Via1 and Metal2. An ECO keeps to as few masks as
its fix allows. Metal revision 1 changes Via1, Metal2, Via2 and Metal3. ``layers`` of ``[frozen]`` lists
the layers that the ECO must leave unchanged, by their names in the technology LEF: every layer of the
database but the changed masks. The list is not taken on trust either: ``checks/gds_compare.py`` compares
the ECO's GDS with the release's, every layer and datatype and every cell, fill included, and fails on a
difference on any layer that the ECO does not list as changed. Every revision bit can be set on any one
of the layers.

Fill. The flow's fill script runs on the ECO's streamed GDS as it does for the release, and
``eco/fill_layers.py`` keeps its fill on the changed metal layers alone (Metal2 and Metal3): every other
layer takes the release's fill shape for shape. The grid check runs on the result.

Comparison with the base. ``[frozen]`` keeps ``base_layers`` (the same cells in the same places, fill
too), ``pins``, ``pin_order`` and ``outline``, lists the unchanged layers in ``layers``, and reports the
cells added, removed, resized and moved and the nets rerouted, which the ECO's goals bound. The ECO's
digest (``eco/digest.py``: every instance's cell, place, orientation and status, and the fill of every
layer outside the changed masks) must equal the same digest written from the rebuilt release. The
equivalence and RTL checks compare the ECO's netlist with the patched RTL, the bench runs on the patched
RTL and on the ECO's netlists and reads the new revision code, and timing, DRC, LVS and density are
judged on the ECO's layout with the release's limits. ``signoff/rxe_eco_rev1.toml`` is the ECO's
configuration; it carries the old order as a fault that the management run must catch. The ECO's record
in ``runs/`` gives the spares used, the nets rerouted, the masks changed and the slack against the base.

Views and tools
---------------

``make views`` writes the hand-off views into ``build/views``, each timing model and each corner's
parasitics in a session of its own, and the integration notes, section Hand-off views, list them.
``make release-views`` copies the abstract, the timing models, the spare list and the digest of the base
layers into ``views/``, which sign-off's rebuilt check holds equal to the next build, so a change of the
layout that moves a view or a cell must be committed with its views. ``flow/base_layers.tcl`` writes the
spare list (``rxe_spares.csv``: each spare's instance, cell, place in um and orientation) and the digest
(``rxe_base_layers.txt``: the instance count and the SHA-256 of the sorted list of every instance's name,
cell, place, orientation and status) from the final database. ``make pin-list`` writes the placed pins of the frozen outline to ``views/rxe_pins.csv``, and
the floorplan check fails on any pin that has moved from it. The tools that run each step, their versions and their set-up are in
``tools/README.rst``.
