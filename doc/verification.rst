RXE verification
================

The block is verified at its ports by one self-checking testbench, ``tb/rxe_tb.sv`` (top module
``rxe_tb``, instance ``dut`` of ``rxe`` with its default parameters), against a reference model,
``model/rxe_model_pkg.sv``. Both are written from the interface specification alone. The bench sees only
the ports: it neither reads nor forces anything inside the design, and it writes no files.

Reference model
---------------

The model is a SystemVerilog package that the bench and every simulator can compile. It contains:

- AES-128 encryption as FIPS-197 defines it (S-box of section 5.1.1, key expansion of section 5.2,
  byte order of section 3.4), the counter blocks of the interface specification and the counter-mode
  keystream.
- The Ethernet CRC-32 of IEEE 802.3, clause 3.2.9, and the FCS check of the interface specification.
- A frame builder that takes packets, link, priority, key parity, sequence number, nonce and key and
  gives the encrypted ingress words, and builders for register writes, register reads and key writes.
- The ingress rules (frames held to their header length, padded with zero words or cut) and the
  egress outcome of a data frame: decryption with a given key, the aggregation header rules, the FCS
  status of every packet, the frame-error status and the counts for ``FRAME_ERRS`` and ``FCS_ERRS``.
- The register map with the values of ``ID`` and ``REVISION``, which addresses are mapped, and the value
  a register reads after a write: a read-only register keeps its own, ``FLOW_RESET`` reads 0, and
  ``TIMEOUT`` and ``SETTLE`` keep bits 23:0.
- The expected egress beats of a packet, and sequence arithmetic modulo 4,096.
- The space rule: a data frame of ``L`` words is let in when ``ceil(L/2)`` of the channel's 1,024 buffer
  words and one of its 256 ring entries are free. The bench builds from it channels that are exactly
  full, or that keep exactly the room for one frame.

At time 0 of every run the model checks itself against known answers, and a failure fails the run:

================================================  ===============================================
source                                            check
================================================  ===============================================
FIPS-197, Appendix C.1                            key 000102...0f, plaintext 001122...ff gives
                                                  69c4e0d86a7b0430d8cdb78070b4c55a
FIPS-197, Appendix B                              key 2b7e1516..., input 3243f6a8... gives
                                                  3925841d02dc09fbdc118597196a0b32
NIST SP 800-38A, Appendix F.5.1 (first block)     counter block f0f1...feff, read as nonce bytes
                                                  f0 to f7 and block index f8f9fafbfcfdfeff, gives
                                                  ec8cdf7398607cb0f2d21675ea9ea1e4
CRC-32 check value                                the ASCII digits 1 to 9 give cbf43926
================================================  ===============================================

Every frame the bench builds also goes back through the model's egress outcome, which must return the
packets that were built.

Testbench
---------

Clocks and sampling. ``clk_core`` takes its period from the ``+period_ns`` plusarg (8.333 ns by default)
and ``clk_egr`` runs at 8.0 ns with its first rising edge at 3.1 ns, so the two drift through every phase.
The latency run alone drives ``clk_egr`` at 15/16 of the core period (see Figures). The bench samples the
outputs 20 ps before each rising edge of their clock and changes its inputs 1 ns after it, so no result
depends on the order of events within a time step.

Stimulus. One driver a channel sends frames in the order the test queues them, with random idle cycles
between words, and drives random data, ``start`` and ``end`` while ``valid`` is low. A frame may wait for
another frame's header to be accepted first, which the tests use to send each flow in sequence order
across both channels. ``egr_ready`` follows a random policy of runs of high and low cycles, or is held
low. The random source is a 32-bit xorshift seeded by ``+seed`` (1 by default), so a seed gives the same
traffic in every simulator.

Checks on every run:

- Every packet is compared byte for byte, with its length, ``egr_bytes`` and status, against the model.
  Beats before the end beat carry ``egr_bytes`` 8 and status 0, lanes past ``egr_bytes`` are 0, and
  ``egr_start`` and ``egr_end`` frame every packet.
- Each flow's frames leave in sequence order, with nothing missing that the specification says must
  arrive. Packets of different flows may interleave in any order.
- A response is one beat with ``egr_bytes`` 8 and the response status. It carries the command word, the
  register value where the specification fixes it, and the frame-error status where the command is
  malformed.
- ``ing0_ready`` and ``ing1_ready`` are low from the assertion of ``rst_core_n`` until the third
  ``clk_core`` edge after its release, and ``egr_valid`` is low from the assertion of ``rst_egr_n`` until
  the second ``clk_egr`` edge after its release.
- Counters are read through management frames when the block is quiet and compared with the counts
  that the test and the model expect.
- At the end of the run nothing is still expected, no response is unclaimed and the egress port is
  between packets. A watchdog ends the run with a failure at 4 ms of simulated time.

Where the specification leaves a choice, the bench accepts each allowed outcome and then checks what
follows from the one it saw:

- A frame whose header was accepted before a key write completed may be decrypted with either key, but
  never a mix. The bench computes both outcomes, and each frame must match one of them whole.
- A frame that arrives at about the moment of its flow's timeout is either delivered (with ``LOST`` and
  ``LATE`` unchanged) or late (both up by one), and the counters must agree with what was seen.
- Of two new flows arriving in one cycle with one context free, exactly one is kept and ``DROPPED``
  rises by one.
- After an egress reset, each flow may lose the packets up to its first packet delivered after the
  reset, and none after it.
- After a core reset, at most three beats that the egress side already held may still leave, and a packet
  left open ends with one aborted beat whose prefix must be the start of an expected packet. The aborted
  beat fails when no core reset was asserted, when more than three beats were taken at the port between
  the last core reset's assertion and the aborted beat, or when its packet belongs to a frame whose
  header was taken after that assertion. The rule is counted in beats, so it holds for every core
  period, ``egr_ready`` pattern and pulse length, and it does not ask that the packet had begun at the
  port before the assertion, because the egress side may present the packet's first beat on the edge
  where it sees the reset.
- A data header that does not fit in the buffer may still pass the pins, with the words that fill the
  port, and wait there with ``ready`` low. The bench checks that the rest of the frame is held off until
  the space returns, not that the header word stays on the pins.

Runs
----

The sign-off runs are listed in ``design.json`` as plusargs. Each ends with ``BENCH PASS`` or
``BENCH FAIL``. Sign-off's bench check, which builds the bench and runs all twelve, took 29 s in run-7.

================  ==========================================================================  ==================
run               what it covers                                                              review rows, cases
================  ==========================================================================  ==================
workload          150 frames of six flows on both channels, each flow in sequence order       R2
                  across the channels, ingress nearly saturated, light egress stalls.
                  Figure ``cycles_per_block``, frame and packet counters.
latency           30 frames on seeded flows with an idle block, one on each channel at each   R5, case 5, G9
                  of 15 phases of the header's edge against ``clk_egr``, so that the early
                  key and nonce path runs on both. Figure ``latency_cycles``, and the run
                  fails above the limit of 20 core cycles or with a phase step above an
                  eighth of the egress period.
reorder           channel 1 running 150 cycles ahead of channel 0; alternating channels       R1, R2, R3, G9
                  with the second header 0 to 23 cycles after the first; two flows
                  interleaved over both channels; 40 back-to-back frames of 7 and 8 words;
                  a flow through the 4095 to 0 wrap; headers on both channels in one cycle
                  for one flow without a context, one flow with a frame held, a flow that
                  hits its context beside one that misses, two that hit and two that miss,
                  each with 0 to 6 other contexts taken by waiting flows. A late release: a
                  seeded flow's expected frame on channel 0 and its next frame on channel 1
                  in one cycle while channel 1 holds the merge turn, so the expected frame
                  is released 3 cycles after its arrival (G9), and the same pair with
                  channel 0 first for reference. Both first FIFO write edges are printed
                  (``late release:``), apart from the latency figure.
loss              a lost frame with no traffic after it, a register read behind it (answered  R9, R14, C9,
                  at once, LOST 0) and the timeout within TIMEOUT to TIMEOUT + 150 cycles; a  case 2, H1
                  gap of four numbers; both buffers full of frames behind a lost one;
                  channel 0 full of short frames behind a loss while a congested egress
                  holds channel 1 off (the run checks that both channels were held off).
                  One-word frames padded to six words, back to back on both channels at nine
                  skews, while a flow's timeout and an unseeded flow's settle time fall due.
                  The idle flush point is found first: the offset from the held header plus
                  TIMEOUT from which, with no other traffic, the missing frame comes late.
                  In the stream the missing frame then comes 12 to 19 cycles after that
                  point (16 to 19 with the default seed, so the sign-off run checks the
                  bound with 4 to 7 cycles of slack) and must be late (flush within 11
                  cycles), the flushed frames must not leave early, and a channel must be
                  held off by full space before the stream ends. Management wait case:
                  channel 0 full of flow F's frames behind a lost number, a data header D
                  of another flow waiting there for room with a LOST read M0 behind it,
                  then a LOST read M1 on channel 1. M1 is answered at once with LOST
                  unchanged while M0 waits, F times out, M0 then reads LOST one higher,
                  and D and F's frames leave in order, with the counters checked.
late              a duplicate after delivery; duplicates held on both channels behind a       R8
                  loss; a frame after its number was skipped; the missing frame arriving
                  at 13 offsets around the timeout.
contexts          one flow more than NUM_CONTEXTS (dropped, channel not held off); a flow's   R6, case 4
                  frame leaving its context while the next arrives on the other channel, at
                  40 offsets; two new flows in one cycle with one context free.
unseeded          second frame first after reset and after FLOW_RESET, a lone frame, the      R4
                  settle time as a lower bound, a flow reset to a number behind its old one,
                  second frame first with numbers behind 0 on a fresh flow and behind the
                  old expected number after FLOW_RESET.
management        register reads and writes, read-only and write-only registers, bits 31:24   R10, case 3
                  of TIMEOUT and SETTLE, REVISION read on both channels (0x00001100),
                  REVISION written with its complement and with 0 (answered with
                  0x00001100 and no error, not counted in FRAME_ERRS, REVISION and
                  SETTLE unchanged), malformed commands (address, opcode, length, key
                  slot) that change nothing, answer 0 in bits 63:32 and count in
                  FRAME_ERRS, reads of the unmapped addresses 05, 0f and 19 among them,
                  headers on both channels in one cycle, a write
                  and a read racing across channels, MGMT counting, a response bypassing a
                  backlog, key writes at 19 offsets against frames of that key, and a
                  second management frame waiting behind a response that cannot leave.
backpressure      slow, bursty egress under traffic on both channels; egress held low for     R7, C1
                  four timeouts while a flow's next frame is stuck behind a full channel 0;
                  on each channel, frames leaving out of arrival order behind a held frame,
                  whose space holds back the next frame until the held one leaves; egress
                  held low with channel 0 full of a frame inside the realigner and a frame
                  behind a loss, and a waiting flow's next frame at the port (no false loss;
                  the run checks that channel 0 was held off for a timeout or more). Case
                  C1: flows F and G, each with its expected frame waiting at the channel
                  whose oldest frame is the other flow's next one. Behind each oldest frame
                  the space rule fills the channel with the flow's own long frames (all
                  1,024 buffer words) or short frames (all 256 ring entries), or with long
                  or short runs of another flow that leave before the waiting frames come.
                  Channel 1 starts 200 cycles after channel 0, so F reaches TIMEOUT first.
                  The run checks that both channels stay held off up to F's TIMEOUT, that
                  F's oldest frame leaves within TIMEOUT to TIMEOUT + 150 cycles of its
                  header, that LOST and LATE each rise by exactly one (F's waiting frame,
                  skipped and later let in), that every other frame of F and G leaves in
                  order and decrypted, and that the delivered frames plus the LATE count
                  equal the frames of F and G on the wire. Two more fills leave channel 1
                  exactly the buffer words, or the one ring entry, that its waiting frame
                  needs, and nothing may be lost.
errors            FCS errors, packets of 1 to 5 bytes, frames of 6 words, 1,024 words on      R9
                  both channels (accepted), lengths 5, 1,100 and 1,025 on both channels
                  (discarded and counted), end early (also inside the aggregation header),
                  end late, a start closing an open frame, aggregation headers listing less
                  and more than the payload, counts 0, 6 and 15, a listed length of 0.
                  FRAMES0 and FRAMES1 leave out the frames discarded for their length.
reset_core        core reset in mid-traffic; a management frame and a data header waiting     case 1
                  on the pins as the reset ends; reset values of TIMEOUT and SETTLE;
                  counters cleared and keys kept; core reset with the egress port inside a
                  packet; four core resets with a beat at the port, the FIFO filled behind
                  it and ``egr_ready`` high, where a fourth beat ahead of the aborted beat
                  would show; core reset with a frame held, after which two formerly seeded
                  flows settle afresh, one with its old expected number, one with numbers
                  behind it. A key write cut by a core reset at every eighth of a cycle
                  from 3 to 14 cycles after its last word, held for a quarter of a cycle to
                  3 cycles; a frame of each key on two fresh flows of the link must show
                  the old key or the new key whole, and never a mix.
reset_egr         egress reset with the FIFO full and the core side stalled on it, asserted   case 1
                  50 ps before a core edge; egress reset in mid-traffic; the first beat
                  after each reset taken at once; counters kept; eight egress resets of 3 to
                  20 ns while the core side is idle and four core resets while the egress
                  side is idle, each followed by traffic on both channels and a register
                  read that must arrive whole.
================  ==========================================================================  ==================

Review rows R11, R12 and R13 (pin channel, SRAM input hold, the gap between the SRAM pairs) are
physical and are covered by layout runs, not by the bench.

The run ``+test=xcheck`` is not a sign-off run. It releases both resets and checks for 40 core cycles that
no control output (``ing0_ready``, ``ing1_ready``, ``egr_valid``, ``egr_start``, ``egr_end``,
``egr_bytes``, ``egr_status``, ``scan_out``) is unknown. With ``+frames`` it also sends a data frame on
each channel and checks every cycle until both have left. An unknown ``scan_out`` is reported once, with
the cycles it lasted, so that the run goes on to check the other outputs. ``tools/fourstate.sh`` runs
the RTL without ``+frames`` in the four-state simulator and fails unless the run ends with ``BENCH PASS``.
It was seen to fail on a copy of the RTL whose core reset synchronizer had its input tied high. The run
on the final netlist is a record (see Four-state start).

Protocol models
---------------

The reorder rules are also model-checked in two Murphi models, described with their sizes, findings and
omissions in the design plan, section Reorder (Protocol models). ``make model`` runs both and
``make model-mutants`` shows each failing with one rule dropped. Neither is part of CI or of the sign-off.

Assertions
----------

The RTL holds one assertion, at the end of ``rxe_reorder``: no ring entry is reclaimed while a queue of
its channel still has it as head. The release slot's queue keeps its head until the write-back, so this
is the pipeline model's counterexample (a released frame's entry reclaimed before its queue's
write-back) stated over the RTL's registers, and it covers every other queue head as well. The
simulator checks it in every bench run, and sign-off's bench check fails a run on a failed assertion.
The assertion is part of the RTL, so the bench still sees only the ports.

It was seen to fail. With the guard of commit ef7bcad removed, all twelve runs still pass and the
assertion holds, because the realigner lets a frame leave later than the write-back. A copy that also
lets a frame leave one cycle after the realigner takes it, as the model does, fails the assertion in 11
of the 12 runs. The shorter path alone leaves the assertion holding in all twelve. The patches and
commands are in ``tests/cases/reclaim_assertion.rst``.

Synthesis drops the assertion. At commit 9ee1b15 the netlists with and without it are identical,
45,222 cells (``make synth``). The netlist runs of the bench therefore do not check it. On the
netlists the property rests on the equivalence proofs. Sign-off's rtl and equiv checks compare the final
netlist with the RTL register by register, and ``make equiv`` proves the placed netlist equal to the RTL
in functional mode, so a netlist reaches no register state that the RTL cannot reach.

Figures
-------

``FIGURE cycles_per_block`` (workload run) is the number of core cycles per 128-bit keystream block in
the steady state. We take the egress edge that carries the first beat of each frame, in delivery order,
skip the first 20 frames and the last 10, and divide the core cycles between the first and the last of
the remaining boundaries by the blocks of the frames between them, ``ceil(4 (L - 3) / 16)`` for a frame of
``L`` words. Because both ends of the window are frame boundaries, a pipeline of exactly 11 cycles a
block measures 11.00. The egress clock adds at most one egress period at each end, which is below
0.01 cycles a block over the window.

``FIGURE latency_cycles`` (latency run) is the number of core edges from the header beat on the pins to
the first decrypted packet beat written into the egress FIFO, counted with the header's edge as 1, the
largest of 30 uncontended frames on seeded flows. A frame above the specification's limit of 20 fails the
run. The bench sees only the ports, so it measures up to
the first ``egr_valid`` of the packet and subtracts the FIFO crossing that the plan states:

- the write pointer is published one core cycle after the beat's FIFO write (with the CRC status),
- it is captured by a two-stage synchronizer and one more register on ``clk_egr``,
- and the beat then leaves the egress output register, so ``egr_valid`` rises on the fourth egress edge
  after the publishing core edge.

The bench takes the egress edge on which ``egr_valid`` rose, goes back three egress periods to the
synchronizer's first stage, finds the last core edge before it (the publishing edge) and subtracts one
core cycle. The last core edge before the first stage is the publishing edge only when no other core
edge lies between them, so the latency run drives ``clk_egr`` at 15/16 of the measured core period (7.81
ns at 8.333 ns, 6.70 ns at 7.143 ns). At most one core edge then falls between two egress edges. The
core edges take 15 phases against ``clk_egr``, 1/15 of its period apart, and the egress edges lie halfway
between them, so no two edges are closer than 1/30 of the egress period (0.22 ns at 7.143 ns). Each egress
edge is placed from the first by whole periods, so rounding to the 1 ps step does not add up over the
run. The run sends one header on each channel at each phase, checks that no step between the phases
covered exceeds an eighth of the egress period, and prints each frame's phase and count. The result is
exact when the RTL matches the stated crossing, and a crossing that differs by a register moves the
figure by one.

Results
-------

Release 1.0 RTL and bench (commit e58661e, the bench that the release run's sign-off built), every run
with seeds 1 to 7 (``+verilator+seed+N +seed=N``):

================  ======  ========================================
run               status  figure
================  ======  ========================================
workload          pass    ``cycles_per_block`` 11.00
latency           pass    ``latency_cycles`` 20 (estimate)
reorder           pass
loss              pass
late              pass
contexts          pass
unseeded          pass
management        pass
backpressure      pass
errors            pass
reset_core        pass
reset_egr         pass
xcheck            pass    four-state, not a sign-off run
================  ======  ========================================

With the ``REVISION`` register in the RTL and its checks in the management run, all twelve runs pass
with seed 1 in the sign-off of run-9 and run-10 (bench 16 of 16, ``cycles_per_block`` 11.00,
``latency_cycles`` 20), and on the final netlist (gatesim 24 of 24). The four-state run passes
(``make fourstate`` in both runs). Seeds 2 to 7 were not repeated on that RTL.

Release 2.1's RTL and bench (commit ffa2efe: ``REVISION`` at 0x00002100 and the loss run's management
wait case) pass all 480 runs of ``make bench-seeds`` at seeds 1 to 20 at both core periods. The
management wait case answered M1 2,064 to 2,066 cycles after F's first held header, F's first frame left
4,041 to 4,043 cycles after its header (TIMEOUT 4,000), and M0 was answered at 4,382 to 4,384 cycles in
all 40 runs of the loss run.

Release 2.2's RTL and bench (commit f9c9e5e: ``REVISION`` at 0x00002200 and the reset_core run's key
write case) pass all 480 runs of ``make bench-seeds`` at seeds 1 to 20 at both core periods, and ``make
bench-fail`` fails all seven broken copies at both periods (run at 959788a).

Release 2.0.1's bench (commit 6d559f8, RTL unchanged since release 2.0) was run at seeds 1 to 20 at both
core periods with ``make bench-seeds`` (the simulator's own build, outside CI and sign-off): all 480 runs
pass. Before the scoreboard correction of commit 346dfb6 the backpressure run failed at 7.143 ns with
seeds 2 and 11 and at 8.333 ns with seeds 9 and 13 (10 and 5 of seeds 1 to 50), because a packet of 1 to
4 random bytes of another flow was credited to the held frame of flow F, and that flow's next frame was
then failed as out of order. The reorder unit released every frame in order (probe of the RTL outside
the bench). Figures of the 480 runs:

=================================================  =====================  =====================
figure                                             8.333 ns               7.143 ns
=================================================  =====================  =====================
``latency_cycles``                                 20 in every seed       20 in every seed
latency run, first FIFO write edge of each header  20 for all 600         20 for all 600
largest phase step of the headers (each channel)   0.521 ns of 7.813 ns   0.447 ns of 6.697 ns
``cycles_per_block``                               11.00 in every seed    11.00 in every seed
late release, held and reference pair              20 and 20, every seed  20 and 20, every seed
beats ahead of the aborted beat, filled FIFO       3 in all 80 resets     3 in all 80 resets
=================================================  =====================  =====================

``make bench-seeds BENCH_TESTS=reset_core BENCH_SEEDS="1 ... 200"`` passes all 400 runs, seeds 1, 12 and
142 at 7.143 ns and seed 175 at 8.333 ns among them, and every one of the 1,600 resets with a filled FIFO
gave 3 beats ahead of the aborted beat.

``make bench-fail`` builds the bench on copies of the RTL with six patches in ``tests/cases`` and runs
the named run at seed 1 at both periods. Each must fail at both, and the late FIFO write must read 21 at
all 30 headers. At commit ffa2efe (release 2.1's RTL and bench) every copy failed at both periods with
these first errors:

====================================  ==========  =============================================================
patch                                 run         first error (both periods)
====================================  ==========  =============================================================
``reset_abort_no_abort``              reset_core  ``egr_start inside a packet``
``reset_abort_fourth_beat``           reset_core  ``4 beats taken between the core reset's assertion ... and the
                                                  aborted beat`` (in the new case with the FIFO filled)
``bench_abort_no_reset``              reset_core  ``10 beats`` (8.333 ns) and ``22 beats`` (7.143 ns) taken after
                                                  the assertion of the run's first reset
``bench_abort_after_reset``           reset_core  ``aborted packet of flow 8 seq 906, whose header was taken ...
                                                  after the core reset's assertion``
``bench_latency_late_write``          latency     ``first FIFO write at core edge 21``; 21 at all 30 headers and
                                                  ``FIGURE latency_cycles 21``
``bench_management_wait``             loss        ``management wait case: M1 on channel 1 not answered by TIMEOUT
                                                  (4000 cycles) after F's first held header, with M0 waiting
                                                  behind D on channel 0`` (channel 1's management header waits
                                                  for channel 0's)
====================================  ==========  =============================================================

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. With the first
bench that passed, the runs caught 26 of 30 and 14 of 20, and ten mutants survived. We answered each
survivor with a test where the change shows at the ports, and we give the reason where it does not. The
runs now catch 29 of 30 and 18 of 20.

=============================================  ==============================================  ==============
mutant                                         answer                                          run
=============================================  ==============================================  ==============
egress FIFO, the core side's isolated flag     Short egress resets while the core side is      reset_egr
seen by the egress side stuck at 1             idle. The egress side leaves the handshake
                                               before the core side has cleared its pointer,
                                               and old FIFO entries leave as beats without
                                               ``egr_start``.
egress FIFO, first stage of the same           Survived the 140 MHz check only. Egress resets  reset_egr
synchronizer stuck at 1 (number 14)            of 3.3 ns asserted just after a core edge and
                                               released 0 to 2 ns ahead of an egress edge,
                                               where the core side clears its pointer last.
reorder unit, flow table expected numbers      Not visible, bounded proof (below).             none
never reset
reorder unit, bit 4 of a channel 1 queue's     Headers on both channels in one cycle with      reorder
cached head number, on an arrival that joins   other contexts taken. The flow then waits past
an empty queue                                 the 1,500 cycles that the run allows.
channel 1 ingress, early nonce word            Latency limit. Frames on channel 1 measure      latency
(``port_start`` inverted)                      28 cycles.
channel 1 ingress, early nonce pulse           Latency limit, 28 cycles on channel 1.          latency
reorder unit, round-robin between two          Not visible within the specification (below).   none
arrivals in one cycle stuck
channel 0 ingress, upper length bound of       A frame of 1,025 words on channel 0 is          errors
1,024 words always met                         accepted and delivered.
reorder unit, seeded flag of a flow that       An unseeded flow's second frame first, with     unseeded
hits its context inverted                      numbers behind 0, and after ``FLOW_RESET``
                                               behind the old expected number. The first
                                               frame is then discarded as late.
AES unit, early start of block 0 stuck at 0    Latency limit, 28 cycles on both channels.      latency
channel 1 reclaim pointer, taken from the      Not visible, bounded proof (below).             none
last arrival also when it holds that entry
=============================================  ==============================================  ==============

The three that survive (numbers 18, 94 and 101 of sign-off's mutant check at commit 9ee1b15, 272 s):

- An unseeded flow has no expected number in the specification. A core reset makes every flow unseeded,
  and seeding sets the expected number before a release or a late check can use it, so an old value left
  in the table should not show. The new case of the reset_core run (the old expected number alone after
  a core reset, then numbers behind it, each held for the settle time) passes with the mutant, and so
  does every other run. The bounded proof below compares the reorder unit, on free inputs, with a copy
  whose table starts with any numbers and keeps them through a reset, which is the state after a core
  reset in mid-traffic. The lost count's amount is compared only with its valid, because the register
  unit adds it only then, and every other output in every cycle. The outputs are equal for 10 cycles
  (129 s). With the amount compared in every cycle the proof fails at step 2, since the amount register
  follows the expected number of the context that the timeout logic looks at, whether valid or not.
  Beyond 10 cycles the equivalence rests on the argument above, so the mutant stays listed.
- The round-robin only chooses which of two arrivals in one cycle the reorder unit takes first. Across
  flows the interface specification leaves that order free, and it allows either of two new flows to
  keep the last free context. With the mutant, channel 1 always wins, and the contexts run shows the
  other flow kept where the RTL keeps the channel 0 flow. A test of the choice would hold the design to
  its own arbiter, so we leave the mutant standing. Nor is it equivalent. The reorder unit's
  proof fails on it at step 6, on channel 0's ring port, because the unit serves the other channel's
  arrival first.
- The changed condition lets the ring port's reclaim pointer take the last arrival's start when the
  oldest entry is also the last one and the pointer already holds that entry. The pointer then already
  holds that start, because an entry's start does not change while it is allocated. Reclaim out of
  arrival order on both channels and channel 0's ring full behind a loss pass with it, and so does the
  ring case moved to channel 1, tried once by hand. The bounded proof below compares the ring port with
  the mutant under the ingress's rules for arrivals (frames numbered 0, 1, 2 and so on from the reset,
  none into a full ring) and every other input free, the SRAM's read data included. The outputs are
  equal for 24 cycles (524 s). With the condition stuck at 0 instead, the proof fails at step 4. We
  expect an unbounded proof of the ring port alone to fail, because free inputs can hold reclaim reads off the
  port (a head request held high) while a full turn of 256 entries passes, and the RTL then keeps a
  stale start that the mutant would correct. In the block every frame leaves the port idle for some
  cycles, so the pointer follows, but this is not proved and the mutant stays listed.

The proofs are in ``tests/formal``. ``make formal`` runs both, and ``make formal-fail`` runs the same
miters on the three changes above that do show and fails unless the solver finds each of them. Each
miter puts the unit and a copy with the mutant side by side on the same inputs and asserts equal outputs
in every cycle, from a start of zeros (but for the mutated table), with the core reset free in every
cycle. Both copies read the ring's gated capture register as a register with an enable, which is what
the clock gate does with an enable from the same clock. They are bounded model checks. The figures above
are from one run of each target at commit 9ee1b15 with the assertion added, one solver thread a proof.
On the RTL with the flush hold both proofs pass again, in 190 s (reorder unit, 10 cycles) and 470 s
(ring port, 24 cycles), and the three changes that show fail at steps 2, 4 and 6.
Neither target is part of CI or of the sign-off.

With the ``REVISION`` register in the RTL, the mutant check of run-9's and run-10's sign-off catches 28
of 30 and 18 of 20, against bars of 26 and 14. The three
survivors above stand as numbers 19, 94 and 101. The fourth, number 11, is in the new register. It holds
the input of the driver of bit 1 of the metal revision field at 0, and that input is the output of a
tie-low cell, so nothing changes. The management run reads ``REVISION`` as 0x00001100 with the mutant on
both channels (seeds 1 to 3). The proof cannot show this because it cuts out the tie cell and leaves its
output free. No test at the ports can catch the mutant, so it stays listed. A bench build that sets
another code would need the parameter set from the bench, which the simulator refuses at that depth and
the sign-off bench rules forbid; a metal revision's own sign-off, whose patch sets the code, is where the
1 bits get their test. The same runs cover 1,700 of 1,730 lines (98.27 %) and 863 of 880 branches
(98.07 %).

Release 2.0.1's bench (commit 6d559f8) in the mutant check of both configurations catches 28 of 30 and 19
of 20, against bars of 26 and 14, with the same draw at 8.333 and 7.143 ns. Survivors 11, 19 and 101 stand
as above. With release 2.0's bench the 140 MHz check also left number 14, the first stage of the
synchronizer of the core side's isolated flag stuck at 1, which the 120 MHz check catches; the reset_egr
run now catches it at both periods (table above). Number 94, the round-robin, is now caught by the reorder
run's late-release case, which fails with "arrivals in one cycle do not take turns". That case needs the
plan's alternation of same-cycle arrivals to place the held arrival, so it holds the design to its own
arbiter there, which the interface specification leaves free. A design with another arbiter would fail
the case without breaking the specification, and the case would then need a new way to place its
condition. Coverage in both configurations is 1,722 of 1,736 lines (99.19 %) and 873 of 883 branches
(98.87 %).

Release 2.2's RTL and bench (run-18's sign-off at 959788a) catch 28 of 30 and 18 of 20 in both
configurations, with the same draw at both periods. Survivors 11, 19 and 101 stand as above. Number 102 is
new in this draw: bit 1 of the deaggregator's ``packets_left`` inverted in the branch where the last listed
packet ends and the frame goes on. In that branch the unit leaves the packet phase for the discard or the
header phase, ``packets_left`` is read only in the packet phase, and the header phase loads it before it
enters the packet phase again, so no test at the ports can catch the change. A bounded proof with the
miter of the other two was tried and stopped at 9 of 24 cycles, because the 64-bit data path made each
step slower than the last, so the mutant stays listed on that argument. Coverage is 1,717 of 1,731 lines
(99.19 %) and 871 of 881 branches (98.87 %).

Each new check was seen to fail. The latency limit failed on the three early path mutants above, and each
other new case failed on the mutant that it answers. The reclaim check failed on a copy of the run
that sent six frames instead of seven, after which the eighth frame fits. The settle checks of the
reset_core run failed with ``SETTLE`` written below the value they expect, and the new response and
``FRAME_ERRS`` checks of the management run failed with a wrong expected value. The ``REVISION`` checks
failed in the management run (seed 1) of a bench built with the model's ``REVISION`` value set to
0x00001101, and of one whose model takes ``REVISION`` as writable. The release 1.0 bench fails the
same run on the RTL with ``REVISION``, because its read of 04 is answered with 0x00001100 and no error
and ``FRAME_ERRS`` then reads 12.

Metal revision 1
----------------

Metal revision 1's bench is release 1.1's with the cases of the fix added to the management run, in
``eco/rev1.patch``, so the run count stays at twelve. Each case sends its words on fixed edges, with a
gap on one channel only, checks that the planned edges were reached, and prints its own ``ERROR`` line:

- order case 1 and case 2 of the fault (interface specification, section Management), each checking the
  order of the responses and the register's final value;
- case 3a, a header behind the padding of a data frame, and case 3b, a header behind an earlier
  management frame of its own channel, where metal revision 1 keeps the older order and the bench checks
  that order;
- a TIMEOUT write closed by the start of an ID read 1, 2 or 3 edges after the header, with only the
  header sent or with the command word before the start, once with the configuration unit idle and five
  times busy (30 cases), each with exactly one error response, ``FRAME_ERRS`` up by one, ``MGMT`` up by
  the frames answered and ``TIMEOUT`` unchanged;
- ``REVISION`` read as 0x00001101 (the model's value).

On release 1.1's RTL and netlists the management run fails on cases 1, 2 and 3b and on the ``REVISION``
read, and passes cases 3a and the closing cases (runs/rev1-test-on-release-1.1.rst). On the patched RTL
all twelve runs pass at seeds 1 to 7 in the simulator. The ECO's sign-off (run-11) passes bench 16 of
16, gatesim 24 of 24 on the patched netlist and the ECO's final netlist, coverage, and mutants with the
same four survivors as release 1.1 (11, 19, 94 and 101), none in the changed logic. The old order, planted
by putting release 1.1's ingress unit into the patched tree, fails the management run (sign-off faults).

Weak points. Case 3b's expected order rests on a margin of one cycle that the ports do not show, and the
closing cases find busy only by the timing of the other channel's frame. No case sends a cut management
frame (length reached without end), and the new cases draw nothing at random. The three-edge close needs
an idle edge before the command word, because ``ready`` is low on that edge.

Layout checks of the spares and the revision code
-------------------------------------------------

Two checks of release 1.1 judge the layout, not the bench, and each was seen to fail once:

- The floorplan check counts the spares by type and measures their reach (design plan, Spare cells). It
  failed on run-9's final DEF with cluster 40 removed by ``tests/cases/spare_cluster_removed.tcl``: 97
  clusters against 98, every per-type count below the plan's, and a logic cell 166.2 um from the nearest
  cluster.
- ``check-revision`` traces each of the nine one-layer edits of every revision bit on the final GDS. It
  failed on bit 0's Metal3 edit with that jumper widened over its cut by ``tests/cases/revision_uncut.py``
  (``Metal3 FAILS 7 of 8 bits``).

``make equiv-final`` proves the final netlist equal to the RTL with the same job as ``make equiv``. It
covers the 31 compare points of the CRC register that sign-off's ``rtl`` check leaves to random runs.

Key store under a core reset
----------------------------

The key store keeps its content through a core reset, and a key write that a reset cuts must leave its
slot with the old or the new key (interface specification, Resets). Two checks hold this, and each was
seen to fail:

- The reset_core run cuts a key write of K1 = ~K0 with a core reset asserted at every eighth of a cycle
  from 3 to 14 cycles after its last word (89 trials, held 1/4 to 3 cycles as the seed draws), and then
  sends a frame of each key on two fresh flows of the slot's link. One of them must leave whole; if
  neither does, the slot holds a mixed key. Release 2.1's RTL fails 8 offsets, 56/8 to 63/8, between its
  two write edges, at both periods and seeds 1 to 5. ``tests/cases/key_write_cut_reset.patch``, which puts
  the second write half under the reset again, fails 16 offsets in ``make bench-fail``. Release 2.2's RTL
  leaves K0 up to 55/8 and K1 from 56/8 on, with no mixed key, at every seed.
- A mixed address, from a clear that reaches the macro's inputs inside a write edge's hold window, cannot
  show in a zero-delay simulation. ``check-key-store-clear`` traces every input pin of the key store but
  ``A_CLK`` back through logic on the synthesized and the final netlist, and fails on a register whose set
  or clear is not held inactive by a constant, or on a reset port reached through logic. Release 2.1's
  synthesized netlist fails it on ``keys_select``, ``keys_write``, ``keys_read`` and ``keys_address[5:0]``;
  it was also seen to fail on hand-made netlists with a reset gating ``A_MEN``, a latch on a reset, a clear
  tied active or left open, and an undriven pin.

Neither check covers a reset whose clear disturbs the copy of the key at the edge that arms the write. The
plan's argument (design plan, Key store port) rests on the reset synchronizer holding the reset for a whole
cycle, and no simulation with delays was run.

Not checked
-----------

- Counter wrap at 65,536, which needs 65,536 events.
- The moment of a timeout, except its lower bound, its upper bound with no other traffic, and the flush
  bound under the padded stream of the loss run, which is checked against the idle flush point with a
  slack of up to 8 cycles. Flows that reach their limit together are not checked. The pause rules are
  checked through their outcome, no loss.
- ``test_mode`` high, scan shift and ``scan_out`` beyond being known after reset in the RTL and, from
  release 2.1, on the final netlist (see Four-state start).
- The absolute value of ``MGMT`` (only its step of one). The specification does not fix it.
- Which of two arrivals in one cycle the reorder unit takes first, and so which of two new flows keeps
  the last free context. The specification leaves the choice free (see Mutants).
- ``PACKETS`` and ``FCS_ERRS`` around an egress reset, and a management response in the FIFO at an
  egress reset.
- A listed packet that starts exactly at the end of the payload, and which held number is the lowest when
  an unseeded flow holds numbers on both sides of the 4095 to 0 wrap.
- A ``FLOW_RESET`` racing an arriving frame of its flow (only a frame sent after the response), and a
  counter read in the cycle in which it counts.
- Words with ``valid`` high outside a frame (without a ``start`` before them).
- Netlists, which the sign-off runs with the same bench.
- A release one or two cycles later than the RTL's, or a first payload read one cycle later. The spare
  edges of the buffer-read chain absorb them, so neither the latency run nor the late-release case
  moves (scratch copies of the RTL, seeds 1 to 20 at both periods); a release three cycles late or a
  payload read two cycles late fails the late-release case.
- That a change to any one of Metal1 to Metal5 or their vias can invert each bit of the metal revision
  field, in simulation. The bench sees only the value 0x00001100. The layout check ``check-revision``
  traces each layer's edit of every bit on the final GDS (design plan, Revision code), and was seen to
  fail with bit 0's Metal3 jumper widened over its cut (``tests/cases/revision_uncut.py``). The nine
  edited layouts were not run through the kit's DRC deck.
- The pipeline model's counterexample (a released frame reclaimed before its queue's write-back) is
  checked by the assertion in every run, but no run reaches it, because the RTL's realigner takes longer
  to let a frame leave than the write-back takes (see the design plan, Protocol models, and Assertions
  above). It is kept as a model mutant.

Speed grade
-----------

Release 2.0 closes ``clk_core`` at 7.143 ns (140 MHz) and keeps ``clk_egr`` at 8.0 ns. ``design_140.json``
lists the same twelve runs as ``design.json`` and differs from it in the core clock alone. Sign-off
appends ``+period_ns=7.143`` to each run. Note that the half periods round to the 1 ps precision, so the
core clock runs at 7.144 ns and 8.334 ns.

Release 2.0's bench had two faults that showed at 7.143 ns. Release 2.0.1 corrects both and changes
nothing else in the design.

- The latency estimate read one too high whenever a second core edge fell between the publishing edge
  and the synchronizer's first stage, which an 8.0 ns egress period allows at 7.143 ns. At commit
  f2390b4, seeds 1 to 20 read 21 for 42 of 320 frames at 7.143 ns and for none at 8.333 ns, so release
  2.0 counted the 140 MHz latency at 8.333 ns. The latency run now sets the egress period below the core
  period (see Figures) and measures at the configuration's own period.
- The reset_core run failed an aborted packet whose first beat was taken after the core reset's
  assertion unless ``rst_core_n`` was still low when the aborted beat left. The interface specification
  (section Resets) bounds the beats ahead of the aborted beat, not its time. That beat leaves on the
  fifth egress edge after the assertion or later, and the bench's shortest pulse lasts 37.12 ns at
  7.143 ns. Sign-off's run at seed 1 failed at 9187.100 ns, 0.8 ns after the release. At commit f2390b4
  reset_core failed at 7.143 ns with seeds 1, 12 and 142 and at 8.333 ns with seed 175 (one stall). The
  check now states the rule in beats (see Testbench).

The rule is also checked by our own port-level test, ``tests/reset_abort_tb.sv`` (``make
reset-abort``), which runs outside the sign-off at both periods. It drives ``rxe`` with one data frame
that holds a single packet of 400 bytes (50 beats), built with the reference model, and cuts that packet
with a core reset in every case. ``SETTLE`` is written to 4 after each reset, so the next case starts
within a few hundred nanoseconds. The cases cover:

- the assertion 0.1, 2.7, 5.3 or 7.9 ns after an egress edge, from 6 edges before the packet's first
  beat to 16 edges after it;
- pulses of 2 to 9 core cycles;
- ``egr_ready`` low for 0 to 12 edges, starting between two edges before and two edges after the first
  egress edge that follows the assertion.

Every combination runs twice. In the open mode ``egr_ready`` is high when the packet arrives, so the
FIFO holds one or two beats. In the held mode the first beat waits at the port until the FIFO is full,
and this is where the three-beat limit is reached. The test accepts the aborted beat after at most three
beats taken after the assertion, whatever ``rst_core_n`` is by then. After it, any beat without
``egr_start`` fails. Every beat and response is compared field by field, and a packet left open fails
the case. The run ends with ``RESET ABORT PASS`` or ``RESET ABORT FAIL``.

Results of ``make reset-abort`` on the RTL of commit b972a4f (both periods side by side, 33 s):

========  ======  ===============  =======  ======================  ============  ======
period    cases   no beat left     aborted  aborted beat after the  three beats   result
                                            release of the reset    before abort
========  ======  ===============  =======  ======================  ============  ======
8.333 ns  19,136  1,248            17,888   12,597                  922           pass
7.143 ns  19,136  1,051            18,085   14,123                  1,307         pass
========  ======  ===============  =======  ======================  ============  ======

All the three-beat cases are in the held mode. The same test built with Verilator gave the same counts
at both periods. ``make reset-abort-fail`` runs the test on copies of the RTL with the two patches
``tests/cases/reset_abort_fourth_beat.patch`` (the egress side sees the reset one edge late) and
``tests/cases/reset_abort_no_abort.patch`` (no aborted beat), and fails unless both periods of each
copy fail. Both did. The first copy failed in the held mode with "beat 4 after the core reset is not
the aborted beat", and the second failed in the open mode with "packet left open after 1 beats".

The test has these limits:

- One flow on channel 0, and no management response in the FIFO at the reset.
- In the open mode the FIFO never holds more than two beats, so a fourth beat shows only in the held
  mode.
- Registers start at 0. In four states the ring ports' done marks stay unknown until the first core
  reset, because they are shifted by index registers without a reset, and the reorder unit's assertion
  then fails (see Four-state start). Unknown control outputs after reset are left to the four-state run
  (``+test=xcheck``).

Four-state start
----------------

In four-state simulation of the RTL from unknown registers, the ring ports' done marks go unknown on the
first core edge after reset. Each mark is written as ``{255'd0, valid} << index``, and the index
registers have no reset, so the simulator shifts by an unknown amount and makes every bit unknown, even
where ``valid`` is 0. The unknowns then reach the reclaim logic and the free space of both rings (first
arrival), and the reclaim assertion fails. In gates the same shift is a decoder ANDed with ``valid``,
which stays 0.

``make fourstate-final`` runs the bench's xcheck case with ``+frames`` on the final netlist with the kit's
cell models, every flop and SRAM word unknown at the start, both resets and a data frame on each
channel. From release 2.1 it is one of the own checks of ``make signoff``: it fails on any unknown
control output or ``scan_out`` bit at any core cycle after reset. It was seen to fail on release 2.0.1's
final netlist with the bench of commit b68dc38 (``scan_out unknown from 0 to 1128 cycles after reset``, ``BENCH FAIL``),
and it passes on the final netlists of run-14 and run-16, whose chains end on flops with a reset
(design plan, Scan and clock gating). On release 2.0's final netlist:

- ``ing0_ready``, ``ing1_ready``, ``egr_valid``, ``egr_start``, ``egr_end``, ``egr_bytes`` and
  ``egr_status`` were known in every cycle, and both frames left whole and in order.
- ``scan_out[7:4]`` was unknown from reset until core cycle 1,128, so the run ends with ``BENCH FAIL``.
  The last flop of each of chains 4 to 7 has no reset (``u_aes.next_key_high[57]``,
  ``u_realign.g_buffer[1].entry_data[37]``, ``u_ing0.bank_a_address[3]`` and
  ``u_reorder.u_ring_port0.capture_data[29]``), and in functional mode the stitched ``scan_out`` follows
  that flop, where the RTL drives 0. This comes from the scan stitching, not from the RTL.
- A probe outside the bench, which counted unknown bits each core cycle, found the done marks, the
  reclaim pointers, the oldest-entry and used counts and the ingress free space known throughout. Only
  the realigner's index register (``left_index``, no reset) was unknown until the first frame loaded it.

The same case on the RTL ends with ``BENCH PASS`` from the bench's own checks, but the reclaim assertion
fails 2,068 times, so the simulator exits 1. The RTL's unknowns therefore come from the simulator's shift
by an unknown amount, and do not reach a control output or the reclaim logic of the final netlist. The
unknown ``scan_out`` was a finding against releases 2.0 and 2.0.1, which release 2.1 closes by ending
each chain on a flop with a reset. ``tools/fourstate_netlist.sh`` was seen to fail on a netlist with the reset of the ``egr_valid``
flop tied off (``egr_valid`` unknown), on a netlist cut in half, on a missing file and on a time-out.
