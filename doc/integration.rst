RXE integration notes
=====================

RXE is a hard block of the coax bridge chip, one flat level named ``rxe`` on IHP SG13G2. It sits beside the
chip's data spine. Both ingress streams and the egress bus leave its south edge, and its clocks, resets and
scan ports leave its west edge. What the ports do is specified in the interface specification, and the
design, floorplan and clocking are in the design plan. These notes give what the chip needs to place,
connect, power and test the block.

Outline and pins
----------------

The outline is a die of aspect 1.5:1 with its long edge south, sized at 52 % utilization by the formula in the
design plan, section Floorplan and power. Its area was fixed at RTL freeze. Release 2.0 keeps the outline and
the pins of release 1.0, and is placed at 52.2 % utilization (53.7 % in the final layout, with the clock tree
and repair; run-13). The die is 2,233.92 x 1,489.32 um (3,327,022 um2, aspect 1.49996) around a core of
2,210.88 x 1,466.64 um (4,606 sites by 388 rows). The die edge lies 11.52 um outside the core on the west and
east and 11.34 um on the south and north, rounded up to the 0.48 um site and the 3.78 um row. The outline
frozen with the RTL had a 1.5:1 core and a 1.491:1 die (2,226.24 x 1,493.10 um), and was corrected to a 1.5:1
die of the same area, within the rounding to sites and rows.

The pin order is the rule below. The pins are spread evenly over their span of the edge, each on a track of
its layer, and their coordinates follow from the frozen outline.

=====  =======  ==================================================  ==================================================
edge   layer    span                                                order
=====  =======  ==================================================  ==================================================
south  Metal4   between the two descriptor rings in the south       west to east: the ``ing0_*`` group, the ``egr_*``
                corners, 20 um clear of each                        group, the ``ing1_*`` group
west   Metal3   from 40 um above the south-west ring to 20 um       south to north: ``scan_in[0]`` to ``scan_in[7]``,
                below the lower SRAM of the north-west pair         ``scan_en``, ``test_mode``, ``rst_core_n``,
                                                                    ``clk_core``, ``clk_egr``, ``rst_egr_n``,
                                                                    ``scan_out[0]`` to ``scan_out[7]``
=====  =======  ==================================================  ==================================================

- An ingress group runs ``valid``, ``ready``, ``start``, ``end``, then ``data[0]`` to ``data[31]``.
- The egress group runs ``egr_valid``, ``egr_ready``, ``egr_start``, ``egr_end``, then ``egr_bytes``,
  ``egr_status`` and ``egr_data``, each lowest bit first.
- The south edge has 148 pins and the west edge 22.

The spine pin order that we hand over is the committed list ``views/rxe_pins.csv`` (section Hand-off
views), taken from the placed pins of the corrected outline. The exact coordinates are in that list and
are not repeated here.

Ports and clocks
----------------

The ports are listed with their clocks in the interface specification, section Ports. The ingress and
egress signals are registered at the block boundary, except that ``egr_ready`` drives the load enable of
the egress output register, which synthesis merges into the read multiplexer in front of each output flop.

=======================  ========  ===============================================
ports                    clock     driven or taken by
=======================  ========  ===============================================
``ing0_*``, ``ing1_*``   clk_core  PHY decoder, across the data spine
``egr_*``                clk_egr   bridge switch, across the data spine
``scan_in[6:0]``         clk_core  tester, in shift
``scan_in[7]``           clk_egr   tester, in shift
``scan_out[7:0]``        clk_core  tester, in shift
``rst_core_n``           none      chip reset of the core domain
``rst_egr_n``            none      chip reset of the egress domain
``test_mode``            none      static in each mode
``scan_en``              none      static in each mode
=======================  ========  ===============================================

- Release 2.0 is built for ``clk_core`` at 140 MHz (7.143 ns), and sign-off times it at both that period
  and the specification's 120 MHz (8.333 ns). ``clk_egr`` runs at 125 MHz. The block assumes no relation
  between the two, and its only crossing is the egress FIFO.
- ``clk_core`` is the clock of the ingress neighbours and ``clk_egr`` that of the switch. Where the chip
  divides a clock for a neighbour, the block's pin gets that divided clock or its phase.
- The port budgets are in the timing constraints, section Port budgets. A neighbour may take up to 3.7 ns
  after the clock edge to bring an input to the pin, and must capture an output in 3.6 ns from the pin.
  Both count from the mean clock arrival at the block's registers.
- The chip must therefore balance its neighbours' clocks against the block's insertion delay, which the
  block's Liberty models carry. In run-13 the routed ``clk_core`` tree had a mean insertion delay of
  2.105 ns at the slow corner and 0.950 ns at the fast corner, ``clk_egr`` 1.311 ns and 0.601 ns (clock-tree
  check at the route stage, extracted). The release 1.0 run gave 1.893 ns and 0.861 ns on ``clk_core``,
  1.151 ns and 0.537 ns on ``clk_egr``.
- In shift both clock pins carry one tester clock at 25 MHz.

Resets
------

``rst_core_n`` and ``rst_egr_n`` are active low. Each may be asserted and released at any time, alone or with the
other, and without regard to either clock. Inside the block each goes only to a two-stage reset synchronizer that
asserts at once and releases on its own clock. The path from the pin to the synchronizer is bounded at
4.0 ns in func.

The FIFO between the domains needs no minimum reset width of its own. A core reset at any time keeps the
key store's content, with a key write that it cuts left whole under the old or the new key (design plan,
Key store port). What each reset does at the ports, and when the ports accept transfers again, is
specified in the interface specification, section Resets.

With ``test_mode`` high the synchronizers are bypassed and the tester drives both resets straight from the
pins. They are then timed as shift inputs.

Supplies and IR drop
--------------------

VDD and VSS are the block's TopMetal1 straps. They run vertically over the whole block, 3.0 um wide, one VDD
and one VSS strap in each 75.6 um, and they are the block's supply pins. The chip's TopMetal2 grid, which is
horizontal in this kit, must cross them. The vias at those crossings are the block's feed points, and the
block's IR-drop figure is computed with the supply held at them. We assume the chip's TopMetal2 straps run
east to west with VDD and VSS alternating every 90 um, so that each net has a strap every 180 um, the first
VDD strap 90 um and the first VSS strap 180 um above the block's south die edge. That gives 232 feed points
on each net. A chip grid that is sparser than this must be checked again against the drop figure, since
the block's share was measured at these points (flow/feed_points.py writes them for the sign-off
configuration from the routed DEF).

The static IR drop limit is 3 % per rail, and the drops of the levels add. It is split as 1 % for the
block, from its own feed points to its cells, and 2 % for the chip, from its supply to those feed points.
Sign-off holds the block to its 1 % share.

Keep-outs
---------

- The chip must not route over the block on Metal1 to Metal5. The block uses all five, and over its SRAMs
  Metal5 is shared with its supply straps.
- The chip must not use TopMetal1 over the block for signals. It carries the block's supply straps.
- TopMetal2 over the block belongs to the chip.

Test
----

The block is signed off in two modes:

=====  =============  ===========  ==============================================================
mode   ``test_mode``  ``scan_en``  clocks
=====  =============  ===========  ==============================================================
func   0              0            ``clk_core`` 140 or 120 MHz, ``clk_egr`` 125 MHz, asynchronous
shift  1              1            both pins from one tester clock at 25 MHz
=====  =============  ===========  ==============================================================

``test_mode`` and ``scan_en`` are static within a mode. In shift every port has 10 ns of the 40 ns period
each way.

- Scan runs in 8 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold core flops. Chain 7
  begins with the ``clk_egr`` flops and passes a lockup latch into core flops, which is why ``scan_in[7]``
  is on ``clk_egr``.
- Chain lengths lie within 10 % of each other. Run-18 gave 994 to 998 flops a chain (7,980 flops), with
  the lockup latch on chain 7.
- The placement stage (``make place``) writes the chain order to ``build/place/scan_chains.txt``.
- The chains exist only from the placed netlist on. In the RTL the scan outputs are tied to 0.
- In functional mode each ``scan_out`` pin follows the last flop of its chain. From release 2.1 every
  chain ends on a flop with its own reset, so every ``scan_out`` bit is known as soon as the resets are
  applied (verification notes, Four-state start). In releases 2.0 and 2.0.1 chains 4 to 7 ended on flops
  without a reset and ``scan_out[7:4]`` stayed unknown for 1,128 core cycles after reset. ``scan_out``
  carries no function outside test mode, and the chip should not use it there.
- The SRAMs are not scanned, and their BIST ports are tied off inside the block.
- Releases 2.0 and 2.1 each have new base layers and chains of their own, so test patterns of an
  earlier release do not apply to them.

Hand-off views
--------------

The views below are handed to chip integration. ``make all`` builds them in ``build/views`` from the
routed, filled block. Each timing model and each corner's parasitics come from a session that has only
that corner's libraries loaded, so that the fast model does not take the slow corner's clock-to-output.
The abstract, the five timing models, the spare list and the digest of the base layers are also committed
in ``views/`` (``make release-views``), and sign-off holds them equal to the ones it has just built.

=======================================  ==========================================  ==============================
view                                     file                                        source
=======================================  ==========================================  ==============================
GDS, routed and metal-filled             ``build/views/rxe.gds``                     fill stage
netlist, without fill cells              ``build/views/rxe.v``                       final database
SPEF, slow, typical and fast             ``build/views/rxe_slow.spef`` and so on     extraction with the kit's
                                                                                     nominal rules at each corner
LEF abstract                             ``views/rxe.lef``                           final database
timing models, func                      ``views/rxe_func_slow.lib``,                final database, extracted,
                                         ``rxe_func_typical.lib``,                   func constraints without
                                         ``rxe_func_fast.lib``                       ``set_driving_cell``
timing models, shift                     ``views/rxe_shift_slow.lib``,               the same with the shift
                                         ``rxe_shift_fast.lib``                      constraints
SDC, func and shift                      ``build/views/rxe_func.sdc``,               written by the timer from the
                                         ``rxe_shift.sdc``                           routed database
pin list                                 ``views/rxe_pins.csv``                      placed pins (``make pin-list``)
spare list                               ``views/rxe_spares.csv``                    final database
digest of the base layers and wiring     ``views/rxe_base_layers.txt``               final database
scan chain order                         ``build/place/scan_chains.txt``             placement stage
=======================================  ==========================================  ==============================

- The abstract has the die outline, every signal pin on its edge and layer (south on Metal4, west on
  Metal3), the TopMetal1 straps as the VDD and VSS pins, and obstructions over the whole die on Metal1 to
  Metal5 and TopMetal1. Each signal pin carries its antenna figures from the netlist: the gate area that an
  input reaches, and the diffusion area of the cell that drives an output. The chip's router repairs
  antennas on its own wires to the pins from these figures.
- The kit has nominal extraction rules only, so the three SPEF files hold the same parasitics, and the
  timing models are built from nominal RC at each corner's libraries.
- The written SDC holds standard SDC only and sources no file. Its port budgets are plain numbers against
  one register of each clock, the one nearest the registers' mean arrival. With the timing models the
  budgets count from the block's clock pin, and the models carry the mean insertion delay in their arcs.
- The models' clock-to-output arcs carry no derate, so the chip applies its own 5 % cell derate to them.
  The setup and hold arcs include the block's derates. The models leave out the block's internal
  exceptions (the lockup latch and the FIFO words), which do not reach a port.
- The SRAMs' clock slews and read data loads lie inside the block and are not the chip's to set. The 140
  MHz grade's SRAM reads meet at the layout's own slews and loads, at the capture check's limits (0.10 ns,
  35 fF) and, in release 2.1, at the Liberty table's last entry (0.595 ns, 64 fF) by 0.007 ns (design plan,
  Timing at the SRAM table's corner). A chip-level timing run that annotates other slews or loads on the
  block's internal SRAM pins does not describe the released layout.
- ``make check-view-correlation`` holds every port's setup and hold (inputs) and clock-to-output
  (outputs) in each model to the netlist with the SPEF of the same corner, within 10 ps. It is among the
  checks of ``make signoff``. Nothing else of the views' use at the chip was checked.

Pin list. ``views/rxe_pins.csv`` gives each signal pin's name, edge, layer and centre in um, along the
south edge from west to east and then up the west edge, in the order that the pin rule above gives. The
floorplan check holds every placed pin to this list, so a moved pin fails CI.

Metal fill covers Metal1 to Metal5 and TopMetal1; TopMetal2, Activ and GatPoly fill are left to the chip.
``make check-density`` runs the kit's density rules on the block's GDS and judges Metal1 to Metal5 and
TopMetal1; it is among the checks of ``make signoff``. On release 2.0's layout (run-13) it measured Metal1
46.49 %, Metal2 35.95 %, Metal3 39.12 %, Metal4 42.46 %, Metal5 48.15 % and TopMetal1 34.40 %, and passed.
Release 1.0's run measured Activ at 31.38 % against the kit's 35 %, and TopMetal2 holds no fill, so the chip's own density check must
still include the block, for Activ, GatPoly and TopMetal2.

Spares and revision
-------------------

The base layers carry 98 clusters of spare cells for metal-only fixes, each with two NAND2, two NOR2 and
two inverters, an A21OI, an O21AI, a 2:1 mux, an XOR2, a buffer of drive 4 and a clk_core flop, and
clk_egr flops in the clusters near the egress registers (design plan, section Spare cells). Every logic
cell has a cluster within 150 um and every register a spare flop of its own clock within 150 um.
``views/rxe_spares.csv`` lists every spare and its tie with its cell, place in um and orientation, so that
a fix can be planned without the database. The spare flops are clocked from the tree and are on their
clock's reset and on ``scan_en``, and stay outside the scan chains.

``REVISION`` (interface specification, section Registers) reads 0x00002200 on release 2.2: base release
0x22 and metal revision 0. Release 2.1 reads 0x00002100, releases 2.0 and 2.0.1 read 0x00002000, and
releases 1.1 and 1.2 read 0x00001100 and 0x00001101. The metal revision field
is a thermometer code, and each metal revision sets one more bit by a change to any one of Metal1 to
Metal5 or Via1 to Via4. A metal revision is made as the flow notes, section Metal-only ECO,
describe, and ``views/rxe_base_layers.txt`` ties a rebuild of the base to the released layout: the
SHA-256 of every instance's cell, place and orientation and of the final wiring, and the fill's shape
count on each layer.

Management
----------

Release 2.0 executes management frames in order of their arrival at the pins, apart from the two cases
that the interface specification, section Management, lists. This is the order of release 1.2, which
release 2.0 takes into its base layers. A management header that waits on one channel for its next word
holds the other channel's management frames, and the data frames behind them, until it is complete or
closed, as the order requires. A channel that stops in the middle of a management frame therefore stops
the other channel's management traffic too.

Release 1.2
-----------

Release 1.2 is metal revision 1 of release 1.1, made by a metal-only ECO. It is built from its tag
``v1.2``, which holds its ECO, views and sign-off configuration, and its timing models apply only to a chip
built with its masks.

Traffic limits
--------------

The interface specification states two outcomes that the chip must allow for.

- Crossed flows. When two flows cross over both channels, each channel holding off the expected frame of
  the flow whose frames wait in the other channel, at least one flow times out and counts its held frame
  lost. No frame is lost this way while on each channel the frames that wait for a frame on the other
  channel take at most 512 buffer words of 64 bits and 255 ring entries. The bonding transmitter must
  keep the skew between the channels within that: at 0.5 Gbps per channel about 65 us with frames of the
  longest length and 49 us with frames of 6 words.
- Flush hold. A timeout or settle flush takes effect within 11 core cycles of the later of its limit and
  the flush before it. To keep this bound the block may hold ``ing0_ready`` and ``ing1_ready`` low for up
  to 4 cycles a flush, on top of the hold-offs for space and management frames.

Not checked
-----------

- ATPG. The chains are stitched and shifted through in simulation, but no test patterns were generated,
  so the fault coverage of the scan is not known.
- The views at the chip level, beyond the correlation check: no chip-level timing, routing or LVS run has
  read the abstract, the timing models or the written SDC.
- Antenna figures on the pins are computed from the netlist and read back into the router, but no
  chip-level antenna check has used them.
- The chip's TopMetal2 grid. The feed points assume the grid described under Supplies and IR drop, and a
  different grid must be checked again against the block's 1 % share.
- Activ, GatPoly and TopMetal2 density, which are the chip's.
