Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements
and the plan. Each worked concrete cases through it and reported the faults it could show. A second review
of the plan added cases S1 to S5. After the design had changed the plan (its deviations table), a reviewer
with no part in the design and only the requirements and the changed plan worked cases through it again:
rows C1 to C9. A review of the later changes added rows D1 to D6, one of the spares and the revision code
for release 1.1 rows E1 to E13, one of metal revision 1 rows M1 to M16, one of the 140 MHz grade rows G1 to
G13, one of release 2.1's changes rows H2 to H13, and one of release 2.2's key store port rows J1 to J6.
Row H14 comes from run-16, and row H1 is the management case that release 2.1 adds to the bench. The table keeps each finding, the change it made or the reason for none,
and the bench run, model or run record that covers it. Bench runs are named by their ``+test`` argument.

=====  ========  ================================================  ================================================  ==========================================
id     severity  failing case                                      fix                                               covered by
=====  ========  ================================================  ================================================  ==========================================
R1     serious   Frames split over both channels and released in   A frame travels whole on one channel, is          reorder message model; ``reorder``
                 segments mix two flows' keys and counters in the  released whole and one at a time; a header is     (two flows interleaved over both
                 one AES unit; releasing split frames whole        accepted only when the whole frame fits.          channels)
                 deadlocks on a full buffer.
R2     serious   The next frame's nonce and key were read only     Next frame picked while the current one streams;  ``workload`` (cycles_per_block);
                 after the previous frame, giving 11.05 to 11.24   header and nonce in a next-frame register, key    ``reorder`` (back-to-back short frames)
                 cycles per block.                                 in a next-key register.
R3     serious   An arrival on the other channel while its         Each channel's queue fields belong to that        reorder pipeline model; ``reorder``
                 context was busy left that channel's head unset,  channel; an arrival sets its own head when its    (alternating channels inside the release
                 losing every later frame of the flow there.       queue is empty, even while busy.                  window)
R4     serious   After idle or reset the first frame to arrive     Per-flow expected-sequence table; an unseeded     ``unseeded``; reorder message model
                 seeded the flow, and an earlier frame on the      flow settles and starts from the lowest held.
                 slower channel was dropped as late.
R5     serious   Latency counted 21 to 23 cycles.                  Key parity in the header, key fetch from the      ``latency`` (latency_cycles)
                                                                   header decode, whole-block XOR, CRC beside the
                                                                   FIFO write.
R6     serious   With every context in use a new flow's frame      Such a frame is dropped and counted; ingress is   ``contexts``; reorder message model
                 held ingress off and no context was ever freed.   never held off for want of a context.
R7     serious   Egress backpressure filled the buffers and a      Ages pause while a channel is held off by a full  ``backpressure`` (LOST stays 0, also with
                 frame stuck upstream was counted lost.            buffer and the release path has a frame to send,  the only sendable frame inside the
                                                                   a frame inside the realigner included.            realigner); reorder message model
R8     serious   A duplicate, or a flush beside an arrival, left   Heads behind expected are discarded and counted;  ``late``; reorder pipeline model
                 a head behind expected that never matched, and    arrivals recheck the window.
                 the channel stopped.
R9     serious   A lost last segment left egress inside a packet   Removed with R1; length disagreements give the    ``loss`` (lost frame, no traffic after it,
                 for ever.                                         frame-error status.                               then a management read); ``errors``
R10    moderate  A key write between the two halves of a fetch     Both halves written in two consecutive cycles     ``management`` (write to the key in use at
                 gave a frame a mixed key.                         in which no fetch starts.                         each fetch offset)
R11    serious   An 80 um pin channel was all halo; read data      Channel of about 130 um with rows for the         trial placement record; floorplan check;
                 nets reached 794 um against the pin's 64 fF.      capture registers, within 300 um of their pins.   sign-off electrical
R12    moderate  Balanced SRAM clocks needed about 1,500 hold      SRAM clock pins taken about 0.5 ns early.         clock tree run record; skew script
                 buffers at the macro inputs.
R13    moderate  The gap between the SRAM pairs could not hold     Only the realigner's second bank select stays in  trial placement record; floorplan check
                 the context table and release pipeline.           the gap.
R14    serious   Freezing ages whenever ingress was held off       Ages pause only while the release path also has   ``loss`` (buffers full behind a lost
                 deadlocked with both buffers full behind a lost   a frame to send.                                  frame); reorder message model
                 frame.
S1     serious   A reset of one domain cleared the other side of   The other domain's reset is synchronized, also    ``reset_egr``; ``reset_core``
                 the FIFO asynchronously, so flops of the running  in its assertion, and clears that side
                 domain saw "full" change inside their setup       synchronously; the remote pointer passes one
                 window.                                           more register, so isolation comes first.
S2     serious   Traffic on one channel kept every age paused      A context pauses only for a held-off channel      ``loss`` (congested egress with a lost
                 while a lost frame's channel was full, so that    that holds none of its frames and so can still    frame on the other channel); reorder
                 channel stopped for as long as egress was slow.   carry the missing one.                            message model
S3     serious   A management frame waiting for egress held a      A waiting management frame pauses the ages of     ``management`` (egress held, management
                 good frame back past the timeout, and it was      flows whose missing frame its channel can still   frame waiting in front of a good frame)
                 counted lost and then dropped as late.            carry.
S4     serious   A context could be freed, or taken twice,         One arrival a cycle, with lookup, allocation,     reorder pipeline model; ``contexts``
                 between an arrival's lookup and its table write.  release write-back and free computed from the
                                                                   same state in one cycle.
S5     serious   The latency budget left out the nonce, which      The nonce goes from ingress straight to the AES   ``latency`` (latency_cycles)
                 came through the buffer at about edge 10; the     unit with the early key fetch; block 0 starts
                 real figure was about 24 cycles.                  ahead and is discarded if another frame is
                                                                   picked.
=====  ========  ================================================  ================================================  ==========================================

Review of the changed plan
--------------------------

=====  ========  ================================================  ================================================  ==========================================
id     severity  failing case                                      fix, or reason for none                           covered by
=====  ========  ================================================  ================================================  ==========================================
C1     moderate  Flow F expects 5 and G expects 8. Channel 0's     No change; the outcome is specified (interface    ``backpressure`` (four fills of both
                 oldest entry is F#6 and its waiting header G#8;   specification, Crossed flows). A buffer reserve   channels, the specified LOST and LATE
                 channel 1's oldest is G#9 and its waiting header  for expected frames was worked through the RTL    outcome); integration notes, channel
                 F#5. Both buffers full, both channels held.       and a bench case. It delivers this case but       skew
                                                                   limits the frames that wait for the other
                                                                   channel to 512 buffer words for every length,
                                                                   and lost a crossing with two 600-word frames
                                                                   ahead that the design delivers (design plan,
                                                                   Sizing).
C2     serious   A short egress reset: the core side isolates and  No change. The reviewer's trace had the read      ``reset_egr`` (resets of 3 to 20 ns with
                 clears its pointer on one edge; if the egress     side enabled when the down flag falls. It is      the core side idle, then traffic)
                 side catches the isolated flag one edge before    enabled one cycle later, when the isolated flag
                 the pointer, it could read the stale pointer.     falls, and the 4.0 ns bound keeps the pointer
                                                                   within one edge of the flag, so the pointer's
                                                                   extra register brings it through in time. The
                                                                   plan now states this.
C3     moderate  Both resets released together: both sides down,   Already handled: a side's own reset sets its      every bench run (both resets at start)
                 neither running, neither isolates, so the FIFO    isolated flag as well. The plan now says so.
                 never comes up.
C4     moderate  The release waits for the ring read of the        Already handled: the release of a head that is    ``latency`` (fails above 20 cycles, 16
                 head's buffer start, putting the first packet     its channel's last arrival takes the start from   frames on both channels)
                 beat in the FIFO at edge 21.                      the arrival. The plan now says so.
C5     moderate  The block took the whole 3 % static drop, so any  The split is 1 % for the block and 2 % for the     run-2 (0.067 %); README results table
                 drop on the chip's side breaks the requirement.   chip, in the integration notes. The locked bar
                                                                   stays 3 % because a project file cannot change
                                                                   a locked limit.
C6     moderate  One SRAM capture register was placed 606 um from  Fixed. Every SRAM's capture registers are fenced  check-capture on run-5 (worst 142.7 um,
                 its pin, against the plan's 300 um, because the   in front of its pin halo, in pieces along the     no logic between); run-4, before the fix,
                 channel's density limit is lifted before          pin edge. The check that came with the fix also   failed it at the key store (1,083.9 um)
                 legalization.                                     found the key store's capture registers 1,084 um  and both rings (enable mux)
                                                                   away and an enable mux in front of the rings',
                                                                   now a clock gate.
C7     minor     The frozen outline gives 51.4 to 51.5 % placed    No change. The outline was frozen from the        run-3 (51.5 %); floorplan check, 52 % +/- 2
                 utilization against 52 %.                         floorplan's formula at RTL freeze; the
                                                                   difference is within the floorplan check's
                                                                   tolerance.
C8     minor     The chain lengths quoted (678 to 679) did not     The figures came from an early trial; the plan    run-3; scan shift simulation
                 add up to the 7,830 flops.                        and integration notes now give 978 to 979.
C9     minor     One-word frames padded to six words on both       Flush hold: after a flush has waited 8 cycles,    ``loss`` (padded one-word frames at nine
                 channels at the highest rate leave no two         both channels hold back the first write of their  skews, flush within the bound)
                 consecutive cycles without an arrival, so a       next frame, so every flush takes effect within
                 timeout or settle flush can wait until the rings  11 cycles (interface specification, Flush
                 fill.                                             timing).
=====  ========  ================================================  ================================================  ==========================================

Review of the flush hold and the crossed-flows outcome
------------------------------------------------------

The flush hold and the statement of the crossed-flows outcome changed the plan after the RTL freeze. A
reviewer with no part in them and only the requirements and the changed plan worked cases through them
(every arrival pattern that the arrival interface allows, flows due together and a cycle apart, the hold
against a frame in progress, a header waiting for space, a management frame, a postponed write and a core
reset, and case C1 through the timeout and pause rules): rows D1 to D6.

=====  ========  ================================================  ================================================  ==========================================
id     severity  failing case                                      fix, or reason for none                           covered by
=====  ========  ================================================  ================================================  ==========================================
D1     moderate  Flow A reaches its limit in cycle 0 and B in      The bound is restated from the later of the       interface specification, Flush timing
                 cycle 1, with pulses on both channels every 3     flow's limit and the flush before it; with 8
                 cycles. A is applied in cycle 11 and B only in    contexts the last of a group can wait 88 cycles.
                 cycle 22, against "at most 11 cycles whatever
                 the traffic".
D2     moderate  F's own missing frame 3 cycles apart at the       The order of a flush and the flow's missing       interface specification, Flush timing
                 pins is delivered or counted lost and late; the   frame within the bound is stated as free.         and ordering table
                 ordering table said that the flush goes first.
D3     moderate  Crossed flows need neither channel full: 513      The condition and the bound are restated: at      ``backpressure`` (C1 fills); integration
                 buffer words refuse a 1,024-word frame. The       most 512 buffer words and 255 ring entries of     notes, channel skew
                 skew handed to the chip, 131 us, was 2 to 2.7     waiting frames, 65.5 us with the longest frames
                 times too large.                                  and 49 us with 6-word frames.
D4     minor     A header taken at edge 7 under the hold pulses    The arrival interface names the flush hold among  design plan, Arrival
                 up to 4 cycles later than the edge 3 that the     the waits.
                 arrival interface promised.
D5     minor     At the pins a channel takes at most a frame in    The reason is restated: such runs come only from  ``loss`` (the bound under the padded
                 6 cycles, so the case of C9 cannot last until     buffered words after a wait and last a few tens   stream); the hold itself is reached
                 the rings fill, and the hold is rarely reached    of cycles, but with no stated bound. The hold     only in the narrow case, not shown by a
                 from the ports.                                   stays, for the stated 11-cycle bound.             bench run
D6     minor     In C1, F's context is freed once it has           No change to the design. The outcome is LATE,     interface specification, Crossed flows
                 delivered; with all contexts taken, F#5 is then   not DROPPED: an arrival is checked against the
                 counted in DROPPED, not LATE.                     flow table, which keeps every flow's expected
                                                                   number, before a context is sought. The
                                                                   crossed-flows outcome says LATE alone.
=====  ========  ================================================  ================================================  ==========================================

Review of the spares and the revision code
------------------------------------------

The spare cells, the revision register and the metal-only ECO method changed the plan for release 1.1.
A reviewer with no part in them and only the requirements and the changed plan worked cases through them
(the count against 2 % of the placed cells, the reach against the floorplan, ECOs that need a register in
each clock or a gate on a long wire, the tree, scan and fanout limits, the power-up state, each layer's
edit of a revision bit and a second metal revision, and the ECO's frozen comparison, layers and fill):
rows E1 to E13.

=====  ========  ================================================  ================================================  ==========================================
id     severity  failing case                                      fix, or reason for none                           covered by
=====  ========  ================================================  ================================================  ==========================================
E1     serious   Counting metal revisions 1, 2, 3 in binary        The metal revision field is a thermometer code:   interface specification, Registers; check-
                 clears bit 0 at revision 2, which can only be     each revision sets one bit more and clears none,  revision (every bit, every layer)
                 done on the layer of revision 1's edit: a         so every bit is edited at most once, on any
                 revision on other masks could not set its         layer.
                 number.
E2     serious   The base digest held only the cells; a rebuild    The digest also holds the SHA-256 of the final    sign-off rebuilt,
                 that routes one wire otherwise on Metal4 would    DEF's wiring and the fill's shape count on each   views/rxe_base_layers.txt; release 1.1 run
                 pass, and an ECO on Metal2 would be judged        layer.
                 against masks that are not in production.
E3     moderate  Destroying a changed net's wires and routing it   The ECO routes on the layers it may change and    flow notes, Metal-only ECO (not yet run)
                 again may use any signal layer, so the layers     compares its GDS layer by layer with the base's;
                 that an ECO declares are not measured.            a change outside the list fails.
E4     moderate  Spare outputs have no via, so any fix with a      No change: cells have Metal1 pins and stacks on   flow notes, Metal-only ECO
                 spare changes Via1 and Metal2; the method spoke   open outputs would crowd the clusters. The flow
                 of as few masks as the fix allows.                notes state the minimum mask set of a spare-
                                                                   based fix.
E5     moderate  A spare flop taken by an ECO must join the reset  Spare flops are on their clock's reset and the    check-floorplan (flop resets and scan
                 and scan enable trees, whose leaf nets hold 8     scan enable from placement on, like their clock.  enables driven); sign-off electrical
                 loads; a ninth breaks the fanout limit and the
                 ECO may not buffer.
E6     moderate  Joining a spare flop with its SCD alone leaves    The method joins the flop between two chain       flow notes, Metal-only ECO (not yet run)
                 its Q unobserved, and a clk_egr flop could land   elements of its clock, clk_egr flops ahead of
                 on a core chain without a lockup.                 the lockup, with the chain list and shift
                                                                   simulation following.
E7     moderate  An ECO register mapped onto spare_041_flop_egr    A taken spare flop is renamed to the RTL          flow notes, Metal-only ECO (not yet run)
                 keeps its spare name, so constraints and the      register, and [frozen] lists it under except.
                 crossing check that find registers by RTL name
                 miss it.
E8     moderate  A finger 0.25 um past a jumper's cut would touch  No change: the finger's edge lies 0.25 um from    check-revision; sign-off drc, lvs
                 the jumper or sit under the 0.21 um spacing, a    the jumper's end, the kit's DRC deck found no
                 short the edit trace would not see.               marker in a clip around the block, the check
                                                                   requires exactly one tie on each unedited bit,
                                                                   and sign-off DRC and LVS run on the whole block.
                                                                   The nine edited layouts were not run through
                                                                   DRC.
E9     minor     The cluster floor came from a trial build; the    Placement adds clusters up to 98, 2 % of run-7's  check-floorplan (clusters at least 98)
                 algorithm added clusters only for reach, so a     placed cells in clusters of 12, and clk_egr
                 layout could fall below the count (a second       flops up to 6.
                 trial build gave 91).
E10    minor     The check as described required every spare       The plan states the exemptions (clock, reset,     check-floorplan
                 input on a tie, which the flops' clock pins are   scan enable) and the check traces them instead.
                 not.
E11    minor     Moving a centre to the middle of the logic        The plan states that every move snaps to the      check-floorplan (reach)
                 nearest it can put it over an SRAM.               nearest bin with logic mostly outside the
                                                                   fences.
E12    minor     The spares' area and the utilization that         The plan derives about 17,000 um2 and 0.5 % of    design plan, Spare cells; run-8
                 follows were not derived.                         the core; the run records give the measured
                                                                   figure.
E13    moderate  A second ECO had no stated base: comparing it     ECO n starts from ECO n-1, with patches applied   flow notes, Metal-only ECO (not yet run)
                 with release 1.1 misses the masks of revision 1.  in order and its [frozen] start at the previous
                                                                   revision's final DEF.
=====  ========  ================================================  ================================================  ==========================================


Review of metal revision 1
--------------------------

Metal revision 1 changes the ingress units' held management register after release 1.1 and is made as a
metal-only ECO. The finding that started it is row M1. A reviewer with no part in the fix or the ECO plan,
given the requirements, the interface specification, the plan and the ECO plan, worked cases through
them (a close in the cycle the header is taken, cut and one-word frames, back-to-back frames, both
channels at once, a busy configuration unit, resets, the choice's figures, the masks, fill and routing
of only the changed nets, and the revision edit): rows M2 to M16.

=====  ========  ================================================  ================================================  ==========================================
id     severity  failing case                                      fix, or reason for none                           covered by
=====  ========  ================================================  ================================================  ==========================================
M1     serious   Release 1.1 executes management frames in the     Metal revision 1 offers a header at the edge      ``management`` order cases 1 and 2 (fail
                 order in which their second word reaches the      after it is loaded; a close after the header was  on release 1.1, pass on metal revision 1);
                 configuration unit: with a gap after channel 0's  taken ends the frame with a zero word. Metal-     runs/eco-rev1
                 header, channel 1's later TIMEOUT write goes      only ECO on 17 spares.
                 first and TIMEOUT ends at 0x111 (case 1), and a
                 SETTLE read overtakes an earlier write (case 2).
M2     serious   A close and free term could fire twice: a start   No change: close exists only in the writer's      ``management`` closing cases at 1 to 3
                 word that waits at the head while the header is   management mode, and the close itself returns     edges, idle and busy (one response and one
                 offered would raise closing again when the        the writer to idle, so it lasts one cycle; a cut  count each)
                 header is taken.                                  or one-word frame leaves that mode at its load.
M3     serious   The close with free transition was not worked at  No change: the held register does not load on a   design plan, Metal revision 1;
                 register level: a start word could load into the  close (the close and the load exclude each other  ``management`` closing cases; equivalence
                 held register in the same edge, or be offered     in management mode), and a management header is   of the ECO netlist to the patched RTL
                 while closing is high.                            not loaded while closing is high. The plan
                                                                   states it.
M4     moderate  A close now sets the end flag of a header that    No change: the configuration unit reads the end   ``management`` closing cases with the unit
                 is offered and not yet taken, a change of the     flag only in the cycle in which it takes the      busy
                 word while valid is high.                         header, so the header is taken with its end.
M5     moderate  The statement of which orders stay old was        Arrival is the transfer at the pins; the          interface specification, Management;
                 vague: arrival at the pins undefined, the         interface specification states both cases and     ``management`` cases 3a and 3b
                 windows not observable at the ports, and the      that the other channel's later header can go
                 ordering table not qualified.                     first there. The bench tests each case where its
                                                                   outcome is fixed.
M6     moderate  A header left open on one channel now holds the   No change: that is the order the specification    integration notes, Management;
                 other channel's management frames, and the data   asks for; the integration notes state the         ``management`` case 2 (channel 1 waits for
                 behind them, until it is closed.                  coupling.                                         channel 0's gap)
M7     moderate  hold_management rises one cycle after a header    No change: the specification pauses the count     ``reorder``, ``loss`` and ``management``
                 is loaded even when the channel has nothing more  while a channel is held off by a waiting          at seeds 1 to 7 on the patched RTL
                 to send, so timeouts pause in more cycles.        management frame, which such a header is; the
                                                                   bound of section Reorder still holds from the
                                                                   count.
M8     moderate  Cut and short headers (length 0 to 2, no end)     No change: a header of length 0 or 1 without      equivalence of the ECO netlist to the
                 were not worked under the new rule.               end is the frame's last word at its load, is      patched RTL. No bench case sends a cut
                                                                   offered as before and closes through the          management frame: open
                                                                   existing closing path; offer acts only on a
                                                                   header held as waiting.
M9     minor     The arrival-record figures were low: up to four   The plan states at least three headers per        design plan, Metal revision 1
                 headers per channel, so a queue of eight channel  channel and a queue of six, at least five flops,
                 bits, at least seven flops.                       against two spare flops within the 150 um reach;
                                                                   either count gives the same choice.
M10    moderate  Destroying whole nets that change pins would      A net that only gains a pin keeps its wiring and  eco/rev1.tcl; check rev1-check-masks;
                 remove their Metal4 and Metal5 wiring and change  gets a branch; a net that loses a pin is drawn    runs/eco-rev1
                 masks the ECO does not list.                      anew and the script fails if its wiring leaves
                                                                   Metal1 to Metal3; Via3 is obstructed round the
                                                                   spares.
M11    minor     Other nets could be moved by the router within    Every net but the changed ones and those within   sign-off frozen (nets_rerouted); runs/eco-
                 Metal2 and Metal3 unseen by the mask comparison.  3 um of a used spare is held as special wiring,   rev1
                                                                   and only the listed nets' entries are taken from
                                                                   the ECO route; sign-off's nets_rerouted counts
                                                                   the rest.
M12    moderate  Editing only the shapes of revision bit 0 leaves  The edit moves the buffer input to the tie-high   check rev1-check-revision (bit 0 reads 1);
                 the buffer on the tie-low net in the netlist,     net and makes both nets fixed regular wiring,     sign-off lvs; ``management`` REVISION read
                 and the tie-high net as special wiring that       checked shape by shape.                           on the ECO netlist
                 extraction does not read.
M13    minor     The random comparison cannot show that unchanged  No change to the ECO: the sign-off equivalence    sign-off equiv and rtl; rev1-equiv,
                 registers are unchanged, and misses the REVISION  check and the own equivalence jobs prove the ECO  rev1-equiv-synth
                 read bit behind its decode.                       netlist equal to the patched RTL; the comparison
                                                                   only finds the points to change.
M14    minor     Fill must be laid again only on the changed       The new fill is kept on Metal2 and Metal3 alone;  rev1-check-masks;
                 layers, and the unchanged layers compared with    every other layer takes the release's fill, and   views/rev1/rxe_digest.txt
                 the release's masks, not a rebuild's counts.      the GDS comparison checks every layer, fill
                                                                   included, against the rebuilt release, which
                                                                   sign-off's digest holds to the released one.
M15    minor     Release 1.1's scan capture patterns differ on     No change: the integration notes state it; ATPG   integration notes, Test
                 the six changed flops, so test patterns must be   is not part of this flow.
                 regenerated; sign-off runs only the shift test.
M16    minor     The new paths' timing was not estimated; spares   Sign-off times the ECO at every corner; the run   sign-off timing; runs/eco-rev1
                 are size 1 and the ECO cannot resize.             record compares the slack with release 1.1 by
                                                                   mode and corner.
=====  ========  ================================================  ================================================  ==========================================

Review of the 140 MHz grade
---------------------------

Release 2.0 closes the block at a core period of 7.143 ns, and the design plan's section Speed grade 140
MHz sets out its budgets by path family, setup margins, SRAM clock lead and ceiling. A reviewer with no part
in the plan, given only the requirements, the interface specification and the plan, recomputed them by hand
from the plan's run-12 figures and the slow and fast Liberty tables, without a timing run: rows G1 to G13.
The run-13 figures in the table were read on run-13's database afterwards.

=====  ========  ================================================  ================================================  ==========================================
id     severity  failing case                                      fix, or reason for none                           covered by
=====  ========  ================================================  ================================================  ==========================================
G1     moderate  The plan gave a designed SRAM clock lead of 0.5   The plan states 0.55 ns and 0.45 to 0.70 ns       clock-tree check at the cts and route
                 ns and a band of 0.45 to 0.80 ns, with the lower  throughout, the placement latency included, and   stages, run-13 (0.515 to 0.554 ns, 0.459
                 bound taken as 0.5 ns less the tap tolerance,     derives the lower bound from the largest bank     to 0.558 ns); run-12's u_buf1_b at 0.381
                 while the flow takes 0.55 ns and the clock-tree   floor, the route margin and the spread of the     ns is its failing case
                 check 0.45 to 0.70 ns.                            capture offset.
G2     serious   At the Liberty table's corner (0.595 ns A_CLK     The plan and the timing constraints state that    run-13 route stage: A_CLK slew 0.058 to
                 slew, 64 fF) the capture setup is about 0.37 ns   the designed lead does not cover that corner,     0.062 ns, A_DOUT loads 13 to 28 fF;
                 and the bank floor 0.47 to 0.59 ns, so the worst  and that the band rests on the layout's real      capture check. The timing run at the
                 bank misses by 0.14 ns at a lead of 0.45 ns and   slew and load, set by the buffer beside each      forced corner was not made
                 by 0.04 ns at 0.55 ns. The plan said the lead     macro and the capture check's 200 um. The
                 covered that corner, and the timing constraints   constraints use the measured setup of 0.32 to
                 assumed 0.20 ns of setup.                         0.34 ns.
G3     moderate  Nothing bounds the A_CLK slew or the A_DOUT load  The capture check holds each macro's A_CLK slew   ``make check-capture``; run-13 reads 0.058
                 on which the floor rests: 0.18 to 0.30 ns at      to 0.10 ns and each A_DOUT net's load to 35 fF    to 0.062 ns and 13.4 to 28.3 fF; a detour on
                 0.059 ns and 20 fF, 0.34 ns at the capture limit  at the slow corner, where the 512 x 64 read       a clock or read pin fails it
                 (about 33 fF), 0.37 ns at 0.10 ns and 35 fF.      needs 0.37 ns, under the band's 0.45 ns.          (tests/cases/sram_net_detour.tcl)
G4     moderate  The capture clock passes a clock gate             The timer checks every gate's enable setup,       run-13 clock-gating report (ECO stage) and
                 (sg13g2_slgcp_1, 0.26 to 0.33 ns slow) and three  which keeps 3.96 to 5.34 ns on the eight capture  clock arrivals at every capture register
                 buffers, while the band checks only the           gates in run-13. Each capture register's early    (route stage)
                 registers' mean. The capture offset is covered    clock comes 0.26 to 0.35 ns after its macro's
                 by a 0.12 ns allowance from one run, and no row   late clock. Open: the clock-tree check still
                 covers the clock gate's own setup check.          holds the mean only, and the 0.12 ns allowance
                                                                   rests on run-12 alone.
G5     serious   A tree level is about 0.15 ns, coarser than the   The tree stage tries, for each macro still        clock-tree check, cts stage, run-13 (every
                 0.05 ns tolerance, and the rounds of choosing     outside the tolerance, the six best-fitting taps  lead 0.515 to 0.554 ns); routed setup WNS
                 again settled on a late tap, so u_buf1_b missed   within 300 um, each measured in place, and keeps  0.102 ns (run-12) and 0.206 ns (run-13)
                 the lead by 0.144 ns. The plan changed nothing    the best.
                 in the search.
G6     moderate  At a lead of 0.45 ns the fast hold into           The plan states the fast view and the figures at  min-delay reports into every SRAM input,
                 u_buf0_a's inputs would fall to 0.114 ns, 0.014   the band's bounds. Hold repair works at both      slow and fast, run-13 route and ECO stages
                 ns above the hold margin. Slow-corner hold into   corners: in run-13 the SRAM inputs keep 0.148 to
                 A_DIN and A_BM (Liberty hold 0.96 to 1.06 ns)     0.168 ns fast and 0.270 to 0.404 ns slow after
                 has no budget, and the plan did not say which     the ECO stage, from 0.03 and 0.05 ns at the
                 SRAM view the fast corner uses (only 1.32 V, -55  route stage. Open: the inputs rest on hold
                 C exists).                                        repair, with no budget of their own.
G7     moderate  The plan said the ingress inputs use 0.81 of      The plan gives the breakdown and the reference    clock-expanded report from ing1_data[4],
                 3.19 ns, but with 1.764 ns of slack 0.62 ns is    (the register nearest the mean clock arrival).    run-13 route stage: 2.004 ns (setup 0.313
                 not accounted for (port register setup, derate,   The timing constraints give every port's budget   ns, clock 0.270 ns early, pin to register
                 capture clock offset). The launch reference and   at both periods and the minimum input delay of 0  0.606 ns); hold 0.475 ns slow
                 the budgets of the minimum input delay,           ns.
                 ing*_ready and egr_ready were not stated.
G8     minor     The AES round needs 6.738 ns with 5.64 ns in      No change. The round keeps 0.405 ns (run-12) and  run-13 AES round path, ECO stage,
                 cells, and the plan gave no fallback. A round of  0.706 ns (run-13), and the timing constraints,    extracted; the fallback has not been tried
                 two cycles would give 30 cycles of latency        section AES round, give the fallback: the round
                 against 20.                                       key computed a cycle ahead, which takes the key
                                                                   S-box off the worst path.
G9     moderate  Edges 1 to 20 are 19 periods after the header     The plan states the count as the bench makes it:  ``latency`` (latency_cycles) at each
                 transfer, 20 only when the header's own cycle     the edge that takes the header is edge 1, and     configuration's period; the reorder
                 counts, and the plan did not define the count     the figure is the edge that writes the first      run's late-release case (release 2.0.1),
                 behind FIGURE latency_cycles. The buffer-read     packet beat. Release 2.0.1 adds a directed case   first FIFO write at edge 20 with the
                 chain keeps its spare edge only when the release  with the release 3 cycles after the arrival.      release 3 cycles late, at both periods
                 comes within 2 cycles of the arrival.
G10    moderate  An older part of the plan bounded the handshake   The plan and the timing constraints state 3.5 ns  set_max_delay 3.5 in the constraints;
                 flags and pointer bits at 4.0 ns, against 3.5 ns  and its reason. The arrival column says that the  report on the synchronizers' first stages,
                 in the constraints, which holds against half the  two bounded rows start at the launching           run-13 route stage (worst 0.610 ns, 2.519
                 shorter period (3.571 ns) by 0.071 ns. The        register's clock pin, since their bounds ignore   ns of slack)
                 family table's arrival column was said to         clock latency.
                 include the 2.19 ns insertion, which rows with
                 arrivals of 0.569 and 1.262 ns cannot.
G11    serious   By the plan's rule (largest optimism over three   The plan states the rule's figures, that the      wns-prediction check, run-12 and run-13
                 runs, rounded up) run-12 alone gives 0.75, 0.55   flow keeps 0.40, 0.25 and 0.05 ns and why, and    (largest optimism 0.115 ns, none and 0.044
                 and 0.05 ns, and more runs can only raise a       the 0.55 ns placement latency. Open: the margins  ns in run-13); three runs at 7.143 ns are
                 maximum, so keeping 0.40 and 0.25 ns until two    depart from the plan's margin rule.               not yet in
                 more builds contradicts the rule. On the bank
                 reads the lead less the floor is 0.17 to 0.27
                 ns, so repair cannot reach the placement or tree
                 margin there. The placement latency still said
                 0.5 ns.
G12    minor     The reorder logic needs 6.92 ns, more than the    The plan names the reorder logic as the           none (text)
                 memories' 6.80 ns, so it sets the ceiling (144.5  practical ceiling, gives the table corner's
                 MHz). At the table corner the derated access is   access, and drops the table.
                 7.06 ns, 0.08 ns below 7.143 ns. The ceiling
                 table's rows at 5.56, 5.81 and 4.78 ns lay below
                 the stated ceiling, with a 1.86 ns lead outside
                 any band.
G13    minor     The plan said that egr_ready passes one gate,     The path was read: the port buffer, the load      report from egr_ready, run-13 route stage
                 while the family table shows 13 cells to          gate, the word select and the last two levels of  (13 cells, 1.641 ns of slack)
                 u_egr.egr_data[22], limited by logic depth.       the read multiplexer, five gates with six repair
                                                                   buffers. One gate holds only in the RTL, and the
                                                                   plan, its deviations table and the integration
                                                                   notes say so.
H1     serious   With management frames executed in strict order   No change: the interface specification keeps the  ``loss`` (management wait case, both
                 of arrival across channels: channel 0 full of     later order for a header behind its channel's     periods, seeds 1 to 20); fails on a copy
                 flow F's frames behind a lost number, a data      data frame, so M1 is executed at once, F's count  where channel 1's management header waits
                 header D waiting there for room with management   runs, and its timeout returns the room that D     for channel 0's
                 header M0 taken behind it, then management        needs, after which M0 is passed on. Strict order  (tests/cases/bench_management_wait.patch)
                 header M1 on channel 1. M1 waits for M0, channel  would need the count to ignore management
                 1 is held off by a waiting management frame,      hold-offs, which the pause rules need.
                 which pauses F's count, so F never times out, D
                 never gets room and M0 is never passed on.
H2     serious   A chain that ends on a reset flop is known only   The plan says that the rule does not trace the D  ``make fourstate-final`` on run-14's and
                 while the reset is applied. At the first edge     input, and the four-state run of the final        run-16's final netlists
                 after release it loads its D input, and a D that  netlist, an own check from release 2.1, checks
                 samples a register without a reset (wide data,    scan_out at every core cycle after reset with
                 capture registers, SRAM data) makes scan_out      traffic.
                 unknown again.
H3     minor     The rule did not say on which clock and reset     Every chain ends in core flops by construction    scan chain order of run-14 (all eight ends
                 the end flop is. A clk_egr flop with a reset, or  (chain 7 takes the egress flops first), so the    are core control flops with a reset)
                 a second synchronizer stage, would qualify and    end flop is on clk_core and the core reset; the
                 follow the other domain.                          plan says so. A second stage is not excluded by
                                                                   the rule.
H4     serious   The change test excludes run-12's 20 reorder      The plan marks run-12's exclusion as resting on   wns-prediction check, run-13 and run-14
                 endpoints, 0.712 ns optimistic at placement and   its record and states the resizing gap. Run-13
                 0.527 ns at the tree, on the strength of its      and run-14 are measured by the prediction check.
                 record alone, since its databases are gone. A     Open: the test does not time the stage's own
                 resized cell counts as the same path, so          netlist with routed parasitics.
                 upsizing by a later stage can hide optimism.
H5     serious   The rule reads only the 200 worst routed          The plan states it. Open: beyond the set the      wns-prediction rows of run-14 and run-16
                 endpoints. In run-13 an unchanged AES round path  margins are not met in run-16 either, where an    (build/checks), read to the 1,000 worst
                 (u_aes.state[112]) at about 0.3 ns routed slack   unchanged reorder path
                 was 0.357 ns optimistic at the tree and 0.285 ns  (u_reorder.flow_expected[49][11], 0.733 ns
                 on the global routes, above both margins.         routed) was 0.430 ns optimistic at the tree and
                                                                   0.366 ns on the global routes; the cause is not
                                                                   found, and the rule keeps its count of 200.
H6     serious   A band whose lower bound is the floor passes a    The clock-tree check's lower bound is the floor   clock-tree check, cts and routed, run-14
                 late tap like run-12's on u_buf1_b (0.36 ns       plus the tree stage's 0.25 ns setup margin, and   and run-16; run-13 as the failing case
                 against a floor of 0.34 ns, 0.02 ns of read       at least 0.55 ns (0.58 to 0.60 ns on the banks).
                 slack that no repair can raise), and sets no      Run-13's routed layout fails it on three banks
                 bound on the rings and the key store, whose       and the key store; run-14 passes.
                 floors are near -1 ns although their input hold
                 rests on the lead.
H7     moderate  The floor table did not reproduce from its        The figure was the credit less the uncertainty.   design plan, SRAM clock lead per capture
                 columns with the stated common-path credit        The plan now gives the credit (0.159 to 0.163     register
                 (0.088 to 0.092 ns gives 0.40 ns for u_buf0_a     ns) and the formula with the uncertainty in it.
                 against 0.334 ns).
H8     moderate  At the tap tolerance's lower edge (0.60 ns) a     The plan says so. Run-15 designed 0.70 ns and     clock-tree check, run-14 and run-16;
                 bank keeps only 0.25 to 0.27 ns over its floor,   the tap search missed four banks by 0.05 to 0.22  run-15's tree stage record
                 the tree margin with nothing for the drift to     ns, so the lead stays at 0.65 ns. Open: a finer
                 the routed layout, so the bank reads meet the     tap search, then 0.70 ns. Run-14's and run-16's
                 margin rule only at nominal.                      taps landed at 0.642 to 0.688 ns routed.
H9     moderate  The check floors are a two-run maximum taken at   The band's lower bound (floor plus 0.25 ns) lies  ``make record-sram-corner``, run-14
                 the layout's own slew and load; at the capture    above 0.41 ns, and the corner record gives the
                 check's limits (0.10 ns, 35 fF) the bank floor    reads at the limits every build (run-14: 0.230
                 is about 0.41 ns.                                 ns or more).
H10    moderate  The fast corner pairs the SRAMs' -55 C view with  Open: the kit has no other fast view of the       none (text)
                 the cells' -40 C view, and no figure says which   macros. The hold check keeps 0.137 ns or more at
                 way that errs for hold into the inputs.           the fast corner in run-14, 0.037 ns over the
                                                                   budget.
H11    moderate  The inputs' clock term depends on the launching   The plan says the enables met the budget without  ``make check-sram-hold``, run-14
                 registers' clocks, which no check bounds against  a hold buffer in run-14 and that only the hold
                 the macro's clock, so the enables' claim to meet  check bounds them, at every build.
                 the budget by design does not follow.
H12    moderate  The plan's clock section and its ceiling still    Both updated to the per-register lead and band.   design plan, Clocks, resets and modes;
                 stated 0.55 ns over the registers' mean and the                                                     Ceiling
                 0.45 to 0.70 ns band.
H13    minor     Text and tables disagreed: the route stage's      Corrected. The plan says that the designed lead   design plan, Hold budget into the SRAM
                 slow hold of 0.146 ns was called under the        does not cover the table's corner at the          inputs; Timing at the SRAM table's corner
                 budget; the table-corner section implied that     tolerance's edge and that run-14 meets it by
                 the design covers that corner.                    where its taps landed, and that the 8.333 ns
                                                                   columns were timed and differ by the period
                                                                   alone.
H14    moderate  Run-16's bank read                                The plan restates the margin rule for the SRAM    wns-prediction check, run-16; fails with
                 u_realign.g_capture[3].captured[57] was 0.062 ns  reads: their margin is the lead's excess over     every margin at zero
                 optimistic on the global routes, over the route   the floor that the clock-tree check holds (0.25   (tests/cases/setup_margins_none.tcl)
                 margin of 0.05 ns, on a path with no cell that    ns), and the prediction check judges the SRAM
                 repair cannot act on.                             reads and the logic paths each against their own
                                                                   margin.
=====  ========  ================================================  ================================================  ==========================================

Release 2.1 lays the block out again and closes the open parts of G2, G4, G6 and G11. The clock-tree check
holds every capture register's own clock against its macro's floor and band, and the tree designs the lead
over the earliest capture register (G4). Hold into every SRAM input group has a budget at both corners and
an own check (G6). The run at the Liberty table's corner is a record (``make record-sram-corner``), and
run-16, release 2.1's layout, meets it by 0.007 ns (G2). The margin rule counts optimism on the paths that
the stage built, with the SRAM reads held to the lead's margin, and the flow's margins cover it in run-12 to
run-16 (G11). Rows H4, H5, H8 and H10 stay open in part, as their fix column says.

G9 was closed in release 2.0.1. A probe of the RTL outside the bench, at both periods, put the arrival on
edge 3 and the release on edge 6 in the late case, against edge 5 without the wait, and the first FIFO
write on edge 20 in both. The spare edge is larger than the row assumed: payload beat 1 reaches the
realigner on edge 16 for a release on edge 6 or 7, and only a release on edge 8 moves the FIFO write to
21. The edge lost at edge 6 comes from a bank conflict, in which the buffer read of the frame's third
offset waits a cycle while the ingress writes the same bank.

Not taken up: launching SRAM inputs on the falling edge (R12), because half-cycle paths and mixed-edge scan
chains cost more than a designed skew, and split frames with a completeness bitmap (R1), because that still
deadlocks on a finite buffer.

Review of the key store port under a core reset
-----------------------------------------------

Release 2.2 takes the reset off the key store's port registers and the write's decision and hold
registers, so that a core reset at any time leaves every key whole (design plan, Key store port). A
reviewer with no part in the change, given only the requirements, the interface specification and the
changed plan, worked a core reset through every edge of a key write with short and long pulses, a reset
during a fetch, a write racing a fetch in both orders, power-up under reset and back-to-back management
frames: rows J1 to J6. The cases that did not fail were a reset before or at the copy edge, between copy
and start, at the start (with J2's loading edge), between the halves, after them and at done; a fetch
caught by a reset; fetches asked for at E1 to E4 and headers at or after done; power-up; and the buffer
and ring port registers, which keep their reset because a core reset empties them.

=====  ========  ================================================  ================================================  ==========================================
id     severity  failing case                                      fix, or reason for none                           covered by
=====  ========  ================================================  ================================================  ==========================================
J1     moderate  The start rule as first written (armed and        Fixed in the plan: write_armed falls at the       design plan, Key store port (edge table);
                 valid) holds from E2 to E6, so the write would    start and stays low until done, so the write      reset_core key write case
                 start again at every edge and store half 1 after  starts exactly at E2. The RTL already cleared it
                 done.                                             there.
J2     moderate  The plan did not say which edge loads half 0.     The plan states that the port registers take      design plan, Key store port; check-key-
                 Loaded at write_go's own edge from the start      half 0 at E3 from write_go alone and half 1 at    store-clear
                 condition, a reset in its setup window could      E4 from write_half0 alone.
                 leave the write enable at 1 and the address
                 split between the slot and a fetch address.
J3     moderate  The interface specification said only that the    The interface specification, Resets, says that a  ``reset_core`` (key write cut at every
                 keys are kept; a key write cut by a core reset,   cut key write is not answered and leaves its      eighth of a cycle from 3 to 14 cycles
                 its outcome and its response were not specified,  slot with the old or the new key, every other     after its last word)
                 so a bench written from it would expect the old   slot keeping its key.
                 key.
J4     minor     A write started at E2 and cut by a reset from E2  No change. The configuration unit takes done      design plan, Key store port
                 + 1 ns for 2 ns still pulses done at E5, after    only while its own write waits, which is at
                 the configuration unit has left reset.            least seven edges after the release; the plan
                                                                   says so.
J5     minor     The plan's configuration section still gave the   The plan gives the key write's response at the    design plan, Configuration
                 response 2 edges after the last word, which a     edge that samples done.
                 key write, answered at the edge that samples
                 done, does not meet.
J6     minor     The held key (133 flops) was missing from the     write_key and write_slot load through a clock     synthesis (34 gates); runs/run-18.rst
                 clock-gating table, and the plan's cell, flop     gate whose enable comes from the write's own
                 and chain figures predate it.                     registers, and the table lists them. The plan's
                                                                   flop and chain figures are run-18's; the
                                                                   per-unit cell estimates were not run again.
=====  ========  ================================================  ================================================  ==========================================
