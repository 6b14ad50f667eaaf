RXE timing constraints
======================

RXE has two clocks and two sign-off modes. The core clock ``clk_core`` runs at the specification's 120 MHz
or at the 140 MHz grade of release 2.0, and the egress clock ``clk_egr`` at 125 MHz, with no phase relation
between them. The only logic between the two domains is the egress FIFO and its reset handshake. The
constraints are written for each mode in ``constraints/rxe_func.sdc`` and ``constraints/rxe_shift.sdc``,
arranged by clock and interface. The numbers below come from the kit's slow-corner Liberty (1.08 V, 125 C),
and those that name a run from its routed layout.

Modes
-----

========  ==========================  ==================  ==================================================
mode      clocks                      case analysis       use
========  ==========================  ==================  ==================================================
func      clk_core from               test_mode = 0,      normal operation, both clocks asynchronous
          ``CORE_PERIOD``,            scan_en = 0
          clk_egr 8.0 ns
shift     both 40.0 ns                test_mode = 1,      scan shift at 25 MHz from one tester clock
                                      scan_en = 1
========  ==========================  ==================  ==================================================

``CORE_PERIOD`` is a mode variable, read as a Tcl or an environment variable, and the constraints stop when
it is not set. It is 8.333 ns for the specification's 120 MHz and 7.143 ns for the 140 MHz grade, at which
the layout is built. Sign-off times the block at both, in a configuration for each.

Both modes use a setup uncertainty of 0.25 ns and a hold uncertainty of 0.05 ns, and derate every cell and net
delay by 5 % (0.95 early, 1.05 late). The clocks are ideal until the clock tree is built. The flow then sets
``::clock_tree_built`` to 1 and reads the SDC again before timing repair. The clocks become propagated, and
every port delay is restated against the register nearest the mean clock arrival.

In ``shift`` the two clock ports are driven from one tester clock, so the two domains are timed together. Chain 7
holds the ``clk_egr`` flops first and the core flops after them, joined by a lockup latch that is open while
``clk_egr`` is low. The latch gives the crossing half a period of hold margin, and that path is timed as an
ordinary shift path.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. Every input goes straight into a register,
apart from ``egr_ready``, which reaches the egress output register through its load enable, and every output
comes from one, so each budget leaves the port path most of the period.

==========================  ==========  ==========  ===========  ============  ===========  ==========  ==========
ports                       clock       input max   output max   driver        load         time left,  time left,
                                                                                            8.333 ns    7.143 ns
==========================  ==========  ==========  ===========  ============  ===========  ==========  ==========
``ing*`` inputs             clk_core    3.7 ns                   sg13g2_buf_2               4.38 ns     3.19 ns
``ing*_ready``              clk_core                3.6 ns                     20 fF        4.48 ns     3.29 ns
``egr_ready``               clk_egr     3.7 ns                   sg13g2_buf_2               4.05 ns     4.05 ns
``egr*`` outputs            clk_egr                 3.6 ns                     20 fF        4.15 ns     4.15 ns
``scan_in[6:0]``            clk_core    3.7 ns                   sg13g2_buf_4               4.38 ns     3.19 ns
``scan_in[7]``              clk_egr     3.7 ns                   sg13g2_buf_4               4.05 ns     4.05 ns
``scan_out``                clk_core                3.6 ns                     10 fF        4.48 ns     3.29 ns
clocks, resets, controls                                         sg13g2_buf_4
==========================  ==========  ==========  ===========  ============  ===========  ==========  ==========

The time left is the period less the outside delay and the setup uncertainty, with the ``clk_core`` period
as the column heads give it. It has to hold the register's setup time (0.31 to 0.38 ns for the scan flops,
by data slew) or its clock-to-output delay (about 0.35 ns), the pin wire, and the register's own clock
offset from the mean, which the sign-off also bounds. Every minimum delay is 0 ns, so an input
needs a little more delay than the register's hold time. Hold repair adds it at the fast corner.

In ``shift`` every port gets 10 ns of the 40 ns period each way, against the clock of its domain. Each scan port
takes the clock of its chain: chain 7 begins on ``clk_egr`` flops and ends on core flops, so ``scan_in[7]`` is on
``clk_egr`` and every ``scan_out`` bit is on ``clk_core``. All inputs have an ``sg13g2_buf_4`` driver in this mode,
as the specification's shift limits state. The resets are timed as shift inputs here, since ``test_mode``
takes them straight to the flops.

Crossings and exceptions
------------------------

Every crossing passes through the egress FIFO. The write pointer, the read pointer and the reset handshake
(``core_down``, ``core_isolated``, ``egress_down``, ``egress_isolated``) each cross through a two-stage
``rxe_sync``. The FIFO words cross as held data. We bound every crossing with ``set_max_delay
-ignore_clock_latency`` and remove its hold check, and we set no clock groups, so a crossing that misses the
list stays timed as a synchronous path and shows up as a violation.

=====  =====================================  ======================================  ======  =========================================
mode   from                                   to                                      bound   reason
=====  =====================================  ======================================  ======  =========================================
both   ``test_mode``, ``scan_en``             (case analysis)                         0 / 1   static in each mode
func   ``rst_core_n``, ``rst_egr_n``          (every path)                            4.0 ns  asynchronous inputs that reach only their
                                                                                              own reset synchronizer's clear pins
both   ``clk_core`` registers                 first stage of every ``rxe_sync``       3.5 ns  Gray write pointer and core handshake bits
both   ``clk_egr`` registers                  first stage of every ``rxe_sync``       3.5 ns  Gray read pointer and egress handshake bits
both   FIFO entries and FCS flags             ``clk_egr`` registers                   8.0 ns  held data, read three egress edges or more
                                                                                              after the pointer that announces it
func   lockup latch output                    ``clk_core`` registers                  8.0 ns  scan path that no capture selects while
                                                                                              ``scan_en`` is low
=====  =====================================  ======================================  ======  =========================================

Each ``set_max_delay`` comes with a ``set_false_path -hold`` on the same paths. The bounds are derived as follows.

- Synchronizer inputs, 3.5 ns. A Gray pointer changes at most once a source period (8.0 ns, and 8.333 or
  7.143 ns on the core side). Keeping every bit's path under half the shorter period (3.571 ns at 7.143 ns)
  keeps the skew between bits below one period, so a synchronizer never samples two pointer steps in flight.
  The FIFO's reset handshake also relies on a pointer and the handshake bit that moves with it at a reset
  arriving within one destination period of each other. Both paths are under 3.5 ns, so that holds. In
  run-13 the worst of them (``u_egr.u_fifo.u_core_down_sync.stage1``) arrives 0.61 ns after its launching
  clock pin and keeps 2.52 ns.
- FIFO words, 8.0 ns. A word and its FCS flag are written no later than the core edge that publishes the write
  pointer. The pointer then passes two synchronizer stages and one more register before the egress side reads
  the word, which is at least 24 ns later. A bound of one egress period leaves two thirds of that unused.
- Resets, 4.0 ns. The reset synchronizer releases on its own clock, so removal has no meaning at its clear
  pins. The bound only keeps the pin-to-synchronizer wire short. The two reset ports carry a zero input
  delay so that the timer has a start for them. The bound replaces the clocked check. The assertion reaches
  the registers at any time and is not timed. The key store's port registers, which it must not disturb,
  have no reset and take it through one register per decision (design plan, Key store port).
- Lockup latch, 8.0 ns. The path exists only in ``func``, where ``scan_en`` deselects the scan input it ends on.
  It keeps a bound because it joins the two clocks. The constraint applies once the chains are stitched.

In ``shift`` the synchronizer and FIFO exceptions stay, because with ``scan_en`` high the flops ignore these
functional inputs. Without them a clock tree that is later in the core domain than in the egress domain would
ask for hold buffers on paths that carry nothing. We use no multicycle path and no false path inside one
clock.

The constraints find these objects by name. Every ``rxe_sync`` instance has ``sync`` in its name and its first
register is ``stage1``. The FIFO storage is ``u_egr.u_fifo.g_entry[*].stored`` and
``u_egr.u_fifo.entry_fcs_error``. The lockup latch that the scan step inserts has ``lockup`` in its name.

SRAM read path
--------------

The read data of every macro goes straight into a capture register at the macro's pin edge. At 7.143 ns:

=================  ==========================  ===============  ================
macro              clock to read data, slow    with 5 % derate  room to capture
=================  ==========================  ===============  ================
512 x 64 buffers   6.42 to 6.73 ns             6.74 to 7.06 ns  0.04 to 0.38 ns
256 x 32 rings     5.13 to 5.44 ns             5.38 to 5.71 ns  1.39 to 1.74 ns
64 x 64 key store  5.15 to 5.46 ns             5.41 to 5.74 ns  1.36 to 1.71 ns
=================  ==========================  ===============  ================

The access ranges over the read data load (up to the pin's 64 fF) and the clock slew (up to the Liberty
table's 0.595 ns). The room to capture is 7.143 ns plus the 0.55 ns clock lead below, less the setup
uncertainty (0.25 ns), the capture register's setup time (0.32 to 0.34 ns, run-12) and the derated access.
It has to hold the read data wire and the clock tree's variation between the macro's clock pin and the
register's. At the table's worst slew and load the banks have almost none left, and their capture setup
rises to about 0.37 ns, so the lead does not cover that corner. The bank reads close at the layout's own
slew and load: the buffer beside each macro drives ``A_CLK`` at about 0.06 ns, and the capture registers
sit within 200 um of the pins, which keeps the read data nets at about 33 fF or less (13 to 28 fF in
run-13). There the banks need a lead of 0.16 to 0.28 ns (design plan, section Speed grade 140 MHz).

Each macro's clock pin is taken from the tree about 0.55 ns ahead of its registers. This is a designed skew
that the clock tree builds, not an SDC latency. It adds 0.55 ns to every read path, and it takes 0.55 ns off
the hold that the macro inputs need (up to 1.06 ns for ``A_DIN`` and ``A_BM`` and 0.85 ns for ``A_ADDR`` at
the slow corner). The inputs' setup times are negative for data and address and 0.5 ns for the enables, so
the inputs keep over 4.5 ns of slack at 7.143 ns (run-12). Timing sees the offset through the propagated
clocks, and the clock-tree check holds every macro's lead and their mean to 0.45 to 0.70 ns.

AES round
---------

One AES round and one key-expansion step take one cycle. The round register launches at the clock edge, and the
next state must be set up for the following edge:

==================================  ==========
item                                time
==================================  ==========
period                              7.143 ns
setup uncertainty                   -0.25 ns
setup time                          -0.37 ns
clock to output, derated            -0.37 ns
clock skew less common path         -0.01 ns
logic and wires, derated            6.13 ns
logic and wires, before derate      5.84 ns
==================================  ==========

The setup, clock-to-output and skew figures are those of the worst round path in run-13 (ECO stage,
extracted), whose launch and capture registers share the round's clock gate. That path runs from
``u_aes.round_key[105]`` through 19 cells into ``u_aes.state[99]`` in 5.43 ns and keeps 0.71 ns. Run-12 kept
0.405 ns on the same endpoint.

The longest path starts at the round key: the key S-box on the last key word, the round constant, the chain
of XORs that forms words 1 to 3, and AddRoundKey into the state. The state's own path has the input mux, the
S-box, MixColumns (two XOR levels) and AddRoundKey. Both have an S-box followed by four or five XOR levels. At
the slow corner an XOR takes 0.2 to 0.45 ns with its fanout, so the XORs use about 2 ns and the S-box may take up
to about 3.2 ns with its wires. Synthesis with ideal clocks and no wires puts the longest round path at 4.8 ns,
derated. If placed timing misses, the round key can be computed one cycle ahead, since the key step depends
only on the key register, and the key S-box then leaves the round path.
