RXE design plan
===============

RXE is the bonded-receive privacy and deaggregation engine of the coax bridge chip. It takes frames from
the two bonded PHY channels, puts each flow back in sequence order, decrypts the frames with AES-128 in
counter mode, splits each frame into its Ethernet packets, checks each packet's FCS and hands the packets
to the bridge switch on a 64-bit bus in its own clock domain. What is seen at the ports and registers is
specified in the interface specification. This plan specifies the design behind the ports, with its
floorplan and clocking.

The block is one flat level, ``rxe``, on IHP SG13G2, with seven SRAM macros. The core clock ``clk_core``
runs at 120 MHz (8.333 ns) and the egress clock ``clk_egr`` at 125 MHz (8.0 ns), asynchronous to each
other. Scan shift runs both at 25 MHz.

Units and data flow
-------------------

===============  ===============================  ===========================================================
instance         module                           job
===============  ===============================  ===========================================================
u_ing0, u_ing1   rxe_ingress                      port register and skid buffer, header decode, management
                                                  divert, 64-bit packing, buffer write port and bank arbiter,
                                                  buffer space check, early key and nonce path
u_reorder        rxe_reorder                      flow table, contexts, descriptor rings, release, timeout,
                                                  reclaim
u_realign        rxe_realign                      buffer reads, bank and channel select, 32-bit realignment,
                                                  next-frame register
u_aes            rxe_aes_ctr, rxe_aes_round       key fetch, counter blocks, one round a cycle, keystream
                                                  buffer, XOR
u_deagg          rxe_deagg                        aggregation header, packet split and lane alignment
u_crc            rxe_crc32                        FCS check, 8 bytes a cycle
u_cfg            rxe_config                       management commands, registers, counters, responses
u_egr            rxe_egress, rxe_egress_fifo      packet and response merge, asynchronous FIFO, egress port
u_buf0_a ...     rxe_sram_512x64 and others       SRAM wrappers, clock gate, synchronizers
===============  ===============================  ===========================================================

Data frames move in one direction. Each ingress unit writes its channel's frames into that channel's two
buffer banks and reports each data frame to the reorder unit. The reorder unit releases whole frames to the
realigner, one at a time and in sequence order within each flow. The realigner reads a released frame from
the banks and hands its header and nonce to the AES unit as a frame descriptor, and its payload as 64-bit
beats. The AES unit XORs the payload with the keystream, the deaggregator cuts the plain stream into
packets, and the egress unit writes the packets into its asynchronous FIFO. The CRC unit checks each packet
beside the FIFO write. Management frames leave the ingress units as a word stream to the configuration
unit. Its responses join the egress stream between packets, and its key writes go to the AES unit, which
owns the key store.

Buffers. Each channel has two 512 x 64 banks (``u_bufC_a`` even, ``u_bufC_b`` odd 64-bit words), 1,024
64-bit words in all. A buffer address is a 10-bit 64-bit word address whose bit 0 selects the bank.
Every frame starts on a 64-bit boundary: word ``2k`` of a frame is in the low half of buffer word
``start + k`` and word ``2k+1`` in its high half. A frame of ``L`` words takes ``ceil(L/2)`` buffer words.
Pointers that cross units count 64-bit words modulo 2,048 (11 bits), so that a full buffer and an empty
one differ.

Descriptor rings. Each channel's ring (``u_ring0``, ``u_ring1``, 256 x 32) has one entry per frame,
allocated in arrival order. The ring index is the channel's count of accepted data frames modulo 256.

==========  =============  =================================================
bits        field          written
==========  =============  =================================================
9:0         address        at arrival: buffer start of the frame
10          has_next       0 at arrival, 1 when a later frame is linked
18:11       next_index     at link: ring index of the flow's next frame
30:19       next_sequence  at link: its sequence number
31          unused         0
==========  =============  =================================================

A link writes bits 30:10 of the earlier entry with a bit mask, so no read-modify-write is needed.

Key store. Entry ``{link, parity, half}`` (6 bits) holds half 0 (key bytes 0 to 7, byte 0 in bits 7:0)
or half 1 (bytes 8 to 15) of the key.

Unit interfaces
---------------

Streams use valid and ready. A beat moves on a rising edge with both high, and valid, once raised, holds
with its data until accepted. Pulses are one cycle long. All signals are in the ``clk_core`` domain except
the egress port. Edges are counted from the edge at which a frame's header is taken from the ingress pins
(edge 1, into the port register).

Buffer read (``u_realign`` to ``u_ingC``). The reader drives ``readC_request`` and ``readC_address[9:0]``
from registers. ``readC_grant`` answers in the same cycle and is low when the ingress writes the same bank
in that cycle, and the reader then tries again. A read granted in cycle ``t`` is registered into the bank's
command at edge ``t+1``, sampled by the SRAM at edge ``t+2`` and captured by the reader's register at the
macro at edge ``t+3``. When the reader asks for the bank being written while it trails the writer by 6
words or fewer, the writer postpones that one write by a cycle. A reader that trails by an even number of
words would otherwise meet the writer at every write and never catch up.

Write progress (``u_ingC`` to ``u_realign``). ``writeC_pointer[10:0]`` counts the 64-bit words whose write
command has been registered. A buffer word below it may be read from the next cycle on, so the reader can
trail the writer inside a frame (cut-through).

Frame status (``u_realign`` to ``u_ingC``). ``statusC_index[7:0]`` selects a ring index and
``statusC_error`` returns whether that frame was padded or cut at ingress. It is final once the frame's
last buffer word is written, and cleared when the index is allocated again. The realigner samples it with
the grant of each payload read.

Arrival (``u_ingC`` to ``u_reorder``). ``arrivalC_valid`` pulses at the edge that registers the write of
the frame's first buffer word, with ``flow`` (``link * 4 + priority``), ``sequence``, ``index`` (ring index)
and ``address`` (buffer start). With no wait for space, no postponed write and no flush hold this is
edge 3. A
released frame therefore always has a written word at its start, and a write pointer equal to the
frame's start means a full buffer and not an empty frame. This lets two frames of 1,024 words fill the buffer together. Each frame takes at
least 3 buffer words, written at most one a cycle, and the pulses of one channel are at least 3 cycles
apart. The reorder unit accepts every arrival.

Space (``u_reorder`` to ``u_ingC``). ``ringC_used[8:0]`` counts allocated ring entries not yet reclaimed and
``reclaimC_pointer[10:0]`` is the buffer start of the oldest of them, with the same wrap bit as
``writeC_pointer``. The reorder unit counts an arrival in ``ringC_used`` within 4 cycles of its pulse, and
ingress allows for one not yet counted. Ingress counts free space from the buffer start of the next
frame. With no entry allocated and no arrival pending, 1,024 words are free. Otherwise
``1024 - (next start - oldest start) mod 2048`` words are free, where the oldest start is
``reclaimC_pointer``, or the last frame's start while ``ringC_used`` does not show that frame yet. A
header of length ``L`` fits when ``L`` is at most twice the free words and a ring entry is free.

Flush hold (``u_reorder`` to both ``u_ingC``). ``flush_hold`` is high while a timeout or settle flush has
waited 8 cycles without the two cycles free of arrivals that it needs. Ingress then holds back the first
buffer write of its next data frame, which delays that frame's arrival pulse. Words keep filling the port
register and skid buffer meanwhile.

Hold-off (``u_ingC`` to ``u_reorder``). ``holdC_space`` is high while a data header waits for space.
``holdC_management`` is high while a management frame waits for the configuration unit. They pause the
timeout as the interface specification says.

Release (``u_reorder`` to ``u_realign``). A stream of whole frames to send, one descriptor a frame:
``release_channel``, ``release_index``, ``release_address``, ``release_sequence``, ``release_flow``. Late
frames are discarded inside the reorder unit and never released.

Left (``u_realign`` to ``u_reorder``). ``left_valid`` pulses with ``left_channel`` and ``left_index`` one
cycle after the frame's last read has left the realigner's request register. Its space can then be
reclaimed.

Next frame (``u_realign`` to ``u_aes``). A stream of frame descriptors, ``frame_link``, ``frame_parity``,
``frame_nonce[63:0]``, ``frame_channel``, ``frame_sequence`` and ``frame_length`` (``L``), read from the
frame's first two buffer words. It is offered as soon as they are back, while the previous frame's payload
still streams.

Payload (``u_realign`` to ``u_aes``). The frame's words 3 to ``L-1`` as 64-bit beats, payload byte 0 in
bits 7:0 of the first beat. ``payload_last`` marks the frame's last beat, ``payload_half`` that only its low
32 bits are payload (the high bits are 0), and ``payload_error`` on that beat the frame status from
ingress. A frame carries exactly ``ceil((L-3)/2)`` beats, and the AES unit computes ``L div 4`` blocks
for it, which equals ``ceil((L-3)/4)``. Frames follow the order of their descriptors.

Early path (``u_ingC`` to ``u_aes``). ``earlyC_header_valid`` pulses from the port register in the cycle
after the header transfer, with ``link``, ``parity`` and ``sequence``, for each data header of length 6
to 1,024, including one that then waits for space. ``earlyC_nonce_valid`` pulses when word 2 is in the port
register, with ``nonce``. Both come from the port register so that the AES unit can register the key
address at edge 2. The AES unit may fetch that key and compute block 0 before the release, and keeps that
work when the next frame descriptor names the same frame (see the AES unit).

Plain (``u_aes`` to ``u_deagg``). The decrypted payload in the same beats as the payload stream, with
``plain_last``, ``plain_half`` and ``plain_error``. The high 32 bits of a half beat carry keystream and are
ignored.

Packet (``u_deagg`` to ``u_egr``). Packet beats with ``packet_start``, ``packet_end``, ``packet_bytes``
(1 to 8 on the end beat, 8 elsewhere) and ``packet_error`` (frame error, on the end beat). Lanes past
``packet_bytes`` are 0.

CRC (``u_egr`` and ``u_crc``). Each beat written into the FIFO is shown on ``crc_beat_*``.
``crc_result_valid`` pulses one cycle after an end beat, with ``crc_result_error``. The FIFO's write side
writes ``fcs_error`` into that end beat's entry at the edge that publishes the write pointer, one cycle
after the entry and before the read side can see the entry. Responses never get ``fcs_error``.

Management (``u_ingC`` to ``u_cfg``). The words of one management frame, header included, as received,
with ``management_start`` and ``management_end``. Ingress holds each word back until the next one shows
whether it ends the frame, because a start word can close the held frame. A frame that reaches its header
length without an end word gets one more word, 0, with ``management_end``, and ingress discards the rest up
to the next end word. The configuration unit takes one frame at a time, holds ``managementC_ready`` low
while busy, and treats a frame whose word count differs from its header length as malformed.

Response (``u_cfg`` to ``u_egr``). One beat, ``response_data[63:0]`` and ``response_error``.

Key update (``u_cfg`` to ``u_aes``). ``key_update_valid`` holds ``key_update_slot[4:0]`` and
``key_update_key[127:0]`` until ``key_update_done`` pulses, after both halves are written. Done comes 5
cycles after valid rises, and valid falls at the edge that samples done. The AES unit copies the slot and
key at the first edge that samples valid, and holds them until done.

Configuration (``u_cfg`` to ``u_reorder``). ``timeout_cycles[23:0]``, ``settle_cycles[23:0]``, and a
``flow_reset_valid`` pulse with ``flow_reset_flow``.

Counters. Units pulse ``count_*`` for each event, and ``count_lost_valid`` carries ``count_lost_amount``.
``FRAME_ERRS`` has three sources, and each frame counts in one of them:

- Each ingress unit counts the data frames that it discards itself for a bad length.
- The deaggregator counts each frame that leaves with the frame-error status, and each frame that it
  discards for an invalid aggregation header.
- The configuration unit counts a malformed management frame once, at its response.

Clocks, resets and modes
------------------------

========  ========  ========================================================================
clock     period    registers
========  ========  ========================================================================
clk_core  8.333 ns  everything except the egress side of the FIFO and the egress port,
                    and every SRAM
clk_egr   8.0 ns    FIFO read side (read pointer, synchronizers, handshake flags), egress port
========  ========  ========================================================================

Resets. ``rst_core_n`` and ``rst_egr_n`` each drive one reset synchronizer (``rxe_reset_sync``, instances
``u_core_reset`` and ``u_egr_reset``), and nothing else. The synchronizer asserts its output at once and
releases it on the second edge of its own clock. With ``test_mode`` high its output follows the pin, so the
tester drives the reset straight from the pin. What a reset of one domain alone does at the ports is
specified in the interface specification, section Resets.

Key store port. The key store is the one memory whose content a core reset keeps, so its port must not
be disturbed by the reset's assertion, which comes at any time against ``clk_core``. The registers on the
macro's input pins, and those that decide and hold a key write, have no reset and change only at clock
edges. The other registers of the write's path are cleared at once, and a register sampling them in the
cycle of the assertion can take either value, so each decision is taken by one register. With
``key_update_valid`` rising at edge E0, a write runs as follows.

=====  ==========================================================================================
edge   event
=====  ==========================================================================================
E1     ``write_armed`` rises; ``write_slot`` and ``write_key`` (clock-gated) copy the slot and key
E2     ``write_go`` rises if ``key_update_valid`` is still high; ``write_armed`` falls and stays low
       until the write is done
E3     port registers take half 0 from ``write_go`` alone; ``write_half0`` rises
E4     the macro stores half 0; port registers take half 1 from ``write_half0`` alone
E5     the macro stores half 1; ``key_update_done`` pulses
E6     the configuration unit samples done, ``key_update_valid`` falls
=====  ==========================================================================================

- A reset near E1 may disturb the copy, but it has cleared ``key_update_valid`` before E2, since the
  synchronizer holds the reset for at least one whole cycle, so the write never starts.
- A reset near E2 leaves ``write_go`` 0 or 1, and either way the held copy is whole. Once ``write_go`` is
  set, both halves follow with one address.
- No fetch starts at E2, E3 or E4, so a fetch that has started puts its second half on the port first.
- A fetch port register caught by a reset can only read, since ``keys_write`` is taken from the write's
  registers alone.
- A done from a write that a reset cut comes while the configuration unit is idle, which ignores it. The
  next key write waits for done at least seven edges after the reset is released.
- From power-up under reset the enables are known within four edges, with the macro deselected. The
  address and data registers stay unknown until first loaded.

A core reset thus leaves every key slot with its old key, except the one being written, which holds its old
or its new key, and that write is not answered. The buffers and rings are emptied by a core reset, so their
port registers keep their reset.

FIFO reset handshake. Neither side of the egress FIFO is cleared by the other domain's reset. Each side
has a down flag and an isolated flag, and each flag reaches the other side through a two-stage
``rxe_sync``:

- Its own reset sets both flags of a side, so after a reset of both domains each side sees the other
  isolated and both come up. After its own reset a side holds its down flag high until it sees the other
  side isolated.
- A side leaves isolation one cycle after its down flag falls, so it reads the remote pointer no earlier
  than two cycles after the remote isolated flag arrives. Both flags and the pointer bits are bounded to
  3.5 ns into their synchronizers, so the pointer is captured at most one edge after the flag, and its
  extra register brings it through in time.
- A running side that sees the other side down isolates itself and clears its pointer. It runs again
  once the other side is no longer down.
- The remote pointer passes one register more than the down flag after its synchronizer, so a side is
  isolated before the pointer it sees can change.
- The handshake needs no minimum reset width.
- After its own reset the core side holds ``packet_ready`` and ``response_ready`` low for the 2 to 6 cycles
  of the handshake rather than dropping.
- While the core side sees the egress side down, it takes and drops packet beats up to the end of the
  packet, and responses.
- The FIFO entries and FCS flags have no reset. Beats that the egress side reads in the 2 to 3 egress
  cycles before it sees a core reset still leave intact, and the aborted end beat (``egr_start`` = 0)
  follows them if a packet is open.

Modes. The block is signed off in two modes, ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(both 1, both clock ports driven from one tester clock at 40 ns). Their constraints, the crossing
exceptions and their reasons are in the timing constraints. The constraints find objects by name, and the
RTL keeps these names:

- Each ``rxe_sync`` instance has ``sync`` in its name, and its first register is ``stage1``.
- The FIFO storage is ``u_egr.u_fifo.g_entry*.stored`` and ``u_egr.u_fifo.entry_fcs_error``.
- The scan lockup latch has ``lockup`` in its name.

Clock trees. ``clk_core`` and ``clk_egr`` enter on the west edge. Each gets its own tree, built on Metal3 to
Metal5 for the registers alone. Leaf clusters take at most 8 sinks, since the Liberty fanout limit of 8
holds on clock nets too, with buffers about 400 um apart and a skew target of 0.15 ns. On a trial tree this gave
the core clock 13 levels and 1.6 ns of insertion delay, where 200 um spacing gave 22 levels and 2.8 ns.
A clock or gated branch that the tree builder leaves unbuffered gets one ``sg13g2_buf_4``, and each
register is then clocked through a tree buffer.

SRAM clocks. The SRAM clock pins are left out while the trees are built. Each is then connected to the
ungated core tree net whose arrival, plus an ``sg13g2_buf_4`` beside the SRAM, comes nearest 0.65 ns ahead
of the earliest clock of the macro's capture registers (0.55 ns ahead of the registers' mean arrival up
to release 2.0.1), with a small weight on distance. Where the first choice misses by more than
0.05 ns, the tap is chosen again with the delay that the first one gave, and a macro that still misses
then tries the best-fitting taps measured in place (section Speed grade 140 MHz). The lead is a designed
skew. It gives the read paths that much time and saves most of the hold buffers at the SRAM inputs, as the
timing constraints derive in section SRAM read path. The clock-tree check holds every capture register's
lead to its macro's band at the slow corner (section SRAM clock lead per capture register).

Memories
--------

=====================  ===============================  ========  =================  ==================
instances              macro                            words     size (um)          clock to read data
                                                        x bits                       (slow corner)
=====================  ===============================  ========  =================  ==================
u_bufC_a, u_bufC_b     RM_IHPSG13_1P_512x64_c2_bm_bist  512 x 64  784.48 x 191.34    6.42 to 6.73 ns
u_ring0, u_ring1       RM_IHPSG13_1P_256x32_c2_bm_bist  256 x 32  416.64 x 118.78    5.13 to 5.44 ns
u_keys                 RM_IHPSG13_1P_64x64_c2_bm_bist   64 x 64   784.48 x 64.36     5.15 to 5.46 ns
=====================  ===============================  ========  =================  ==================

The seven macros take 749,876 um2. The access ranges over the read data load and the clock slew, and the
timing constraints derive the room left to capture it.

- Each read data pin goes straight into a capture register at the macro's pin edge, with no logic in
  between, within 200 um of the pin, because ``A_DOUT`` may drive at most 64 fF. The realigner has one
  gated capture register per bank, and the AES unit's next-key register is the key store's capture
  register pair. Bank select and everything else happen in the cycles after.
- Each macro input comes from a register: the ingress units' bank command and write data registers, the
  AES unit's key port registers, and the reorder unit's ring port registers.
- The wrappers tie the BIST pins to 0 and ``A_DLY`` to 1. The 512 x 64 wrapper expands a 2-bit mask into
  the two 32-bit halves of ``A_BM``, the 256 x 32 wrapper passes a full bit mask for the link write, and the
  64 x 64 wrapper writes every bit.
- A channel's writer and the realigner may want the same bank in one cycle. The writer wins, with the
  postponed write of the buffer read interface. The reader needs one 64-bit word per 5.5 cycles on
  average, and the conflicts do not limit throughput.
- The SRAMs are not scanned.

AES unit
--------

The AES unit (``u_aes``) runs one AES-128 round (FIPS-197, section 5.1) and one key-expansion step
(section 5.2) a cycle. A block takes 11 cycles, the load and 10 rounds. It is loaded only when one of the
two keystream buffer entries is free, and that entry stays reserved until the block leaves round 10.
Counter blocks follow the interface specification, section Decryption.

- The next-frame slot holds either an accepted frame descriptor or, while the unit is idle, an early
  header. An early start happens only when the slot holds no descriptor and the current frame has no
  blocks left to load. A newer early header replaces an early start that has no descriptor yet. Only
  block 0 is computed early, because the length is unknown until the descriptor comes.
- When both channels pulse an early header in one cycle, channel 0 is taken.
- The descriptor confirms the early work when channel, sequence, link, parity and nonce all match, since
  two flows can share a channel and a sequence number. When link and parity match but block 0 has not
  started or the nonce differs, the fetched key is kept and block 0 is computed again. Otherwise the key
  is fetched again.
- The key store has one port. A key write goes ahead of a fetch that has not started, and a fetch that has
  started puts its second half on the port before the write's first. No fetch starts between the write's
  two cycles. Frames whose header is accepted after the write completes use the new key, earlier ones
  either key, and no frame gets a mix of the two. The port under a core reset is described in section
  Clocks, resets and modes.
- The next-key register is the key store's capture register pair itself, gated per half. The wide data
  registers have no reset.
- A frame of length ``L`` gets ``L div 4`` blocks. The even beat of a block waits in a hold register, and
  the block is XORed whole when its odd beat is offered, or alone when the even beat is the frame's last.
  The next block is XORed only after the previous block's two beats have left the plain register, which
  allows 2 beats per 3 cycles, far above the need.

The unit bench measures 11.000 cycles per block. From an early header the first plain beat leaves at edge
17. The unit synthesizes to about 11,500 cells, of which the S-boxes take about 8,100. The round's timing
budget is in the timing constraints, section AES round.

Ingress and realigner
---------------------

Ingress (``u_ing0``, ``u_ing1``). Every input goes into the port register, and ``ing*_ready`` comes from a
flop in front of a 2-entry skid buffer.

- Ready falls in the cycle after an early end word, or a start word that closes a frame, is transferred,
  and stays low until the padding is written. One more word may transfer in that cycle.
- Words outside a frame are dropped, and a start word ends a discard.
- A data header is accepted when its frame fits (unit interfaces, Space). The arrival pulse and the early
  pulses follow the unit interfaces.
- The writer packs two words into each buffer word and registers at most one write command a cycle. The
  write data sit in a gated register that holds them until the SRAM samples the command.

Realigner (``u_realign``). A read granted in cycle ``t`` moves through these steps:

========  ================================================================
edge      step
========  ================================================================
``t+1``   bank command register
``t+2``   SRAM sample
``t+3``   capture register at the macro
``t+4``   bank select next to each channel's banks
``t+5``   channel select and 32-bit shift, into the 4-beat payload buffer
========  ================================================================

- Channel select and shift are one step. The shift is only wiring and a carried half word, and a step of
  its own would cost an edge of latency.
- For a released frame the realigner reads buffer words 0 and 1 (header and nonce), and also words 2 and 3
  before the header is back, each with room for two beats. The next frame's header reads wait until the AES
  unit has taken the previous descriptor.
- The frame status is sampled with each payload read's grant.
- ``left_valid`` follows the unit interfaces.

Payload beat 1 is realigned at edge 15 when the release follows the arrival pulse within 2 cycles. The read
side delivers 0.59 to 0.64 beats a cycle. Each ingress unit synthesizes to about 3,500 cells, and so does
the realigner.

Deaggregator, CRC, egress and configuration
-------------------------------------------

Deaggregator (``u_deagg``). It reads the aggregation header from the first plain beat and moves each packet
to lane 0, with one cycle of latency.

- Lengths past the packet count ``N`` are ignored.
- A header beat that is also the frame's last beat delivers nothing and is counted.
- The end beat of a packet cut by the frame's end has 4 or 8 bytes.

CRC (``u_crc``). A 64-bit parallel update of the CRC-32 (IEEE 802.3, clause 3.2.9). The end beat is updated
over all 8 lanes with zeros past its last byte, and the register is compared with the good-FCS residue
moved by those zero bytes, selected by the byte count. The result comes one cycle after the end beat.

Egress (``u_egr``). The core side merges packets and responses at packet boundaries and writes a beat into
the FIFO at the edge that takes it. The FIFO has 8 entries of 72 bits (data, start, end, byte count, frame
error, response) and an FCS flag per entry.

- A beat crosses in one core period and four to five egress periods from its write edge to its transfer
  on the egress port (40 to 48 ns at 8.333 ns, 39 to 47 ns at 7.143 ns).
- The FIFO moves 0.8 to 0.9 beats a core cycle, because a pointer round trip takes about 10 cycles against
  8 entries. The stream needs about 0.2.
- ``egr_ready`` drives only the load enable of about 80 output and read-pointer flops, one gate in the
  RTL. Synthesis folds the enable into the read multiplexer in front of each output flop (section Speed
  grade 140 MHz).
- The aborted end beat has ``egr_start`` = 0.

Configuration (``u_cfg``). One management frame at a time, both channels served in order of arrival.

- A malformed frame counts once in ``FRAME_ERRS``, at its response, and its response has bits 63:32 = 0.
  A frame whose received word count differs from its header length is malformed, as is one cut by a new
  start word.
- The next header is accepted only after the previous response is taken.
- A counter read samples the counter in the cycle after the frame's last word.
- The response comes 2 edges after the last word, and for a key write at the edge that samples done.

The units synthesize to about 1,060 cells (deaggregator), 760 (CRC), 1,700 (egress) and 1,830
(configuration).

Reorder
-------

The reorder unit (``u_reorder``) restores each flow's order by the rules of the interface specification,
section Reorder. Its structure:

- Flow table. 64 entries, one per flow (``link * 4 + priority``), each with the expected sequence number
  (12 bits) and a seeded flag. A context takes a copy of its flow's entry when it is allocated and writes
  it back when it is freed, so a context can be freed as soon as it is empty and the release compares
  read no 64-entry table. A lookup of a flow whose context is being freed in the same cycle reads the
  value being written back.
- Contexts. ``NUM_CONTEXTS`` entries in flops, each with its flow tag, its age, and for each channel the
  head and tail ring index and the cached sequence number of the head. A context is allocated to a frame
  whose flow has none and freed when both its queues are empty. When none is free the frame is dropped and
  counted at its arrival. Ingress never waits for a context, but the dropped frame has taken its buffer
  room and a ring entry, and that space returns in arrival order like any other frame's.
- Table update. The unit takes one arrival a cycle. Lookup, allocation, release write-back and free are
  computed from the same state and written in one cycle. An arrival writes its own channel's tail, and
  also its head and cached head sequence number when that queue is empty, even while the context is busy.
- Release pipeline. The sequence compares (two per context) and a round-robin pick of a context whose
  head on either channel has the expected number are registered before the ring read. A context being released is busy
  until its next head, read from the ring, is written back, and is not picked again meanwhile. The
  write-back writes only the released channel's head. An arrival that links behind the descriptor whose
  next pointer is being read has its index forwarded to the release pipeline. These are the only stalls
  and bypasses.
- Late frames. A queue head behind the expected number is discarded to reclaim and counted.
- Timeout. A context's age counts the cycles that its flow waits for the expected number. A timeout flush
  never starts on a context that has an arrival in the lookup stage, and an arrival checks the sequence
  window again when it writes the table.
- Pause. The age does not advance in a cycle in which an ingress channel that holds none of the flow's
  frames is held off, by a waiting management frame or by a full buffer or ring while another frame waits
  for release (``holdC_space``, ``holdC_management``). A frame waits for release from its arrival until
  it leaves the realigner (``left_valid``): the release slot, a matching queue head and a count of
  frames taken but not yet left are all counted, as the message model's ``release_has_frame`` counts its
  downstream frames. Without the count, an egress stall that holds the only sendable frame inside the
  realigner let a waiting flow time out on a frame still at the port (bench run ``backpressure``, last
  case, which fails on the frozen commit 9f85f87 with one frame counted lost and one late).
- Reclaim. Each channel's ring entries and buffer space are reclaimed in arrival order as frames leave
  (``left_valid``) or are discarded. ``ringC_used`` counts an arrival within 4 cycles of its pulse, and
  ``reclaimC_pointer`` carries the same wrap bit as ``writeC_pointer``.
- Merge order. When both channels pulse an arrival in one cycle, one waits a cycle in its holding
  register, alternately, and a held arrival goes first. At most one context is freed a cycle, and only in
  a cycle with no arrival in the lookup. A timeout or settle flush is chosen in one cycle and applied in
  the next, both without an arrival in the lookup, one flush at a time. The age stops at its limit and
  restarts at a release or a flush, not at a late discard.
- Flush hold. Arrival pulses 3 cycles apart on both channels, the closest that the arrival interface
  allows, leave no two consecutive cycles free (review case C9). At the pins a channel takes one word a
  cycle and a data frame has at least 6 words, so such runs come only from words that the port register,
  skid buffer and pending write hold after a wait, and last a few tens of cycles. That is still no stated
  bound. A 4-bit count of the cycles that a flush candidate has waited raises ``flush_hold`` at 8. In the
  worst case a pulse of each channel is already registered when ingress sees the hold (cycle 8), the held
  one merges in cycle 9, the flush is chosen in cycle 10 and applied in cycle 11. A flush therefore takes
  effect at most 11 cycles after the later of its count reaching the limit and the flush before it, and
  ingress is held for at most 4 cycles per flush. The count of a flow that reaches its limit while
  another flush waits starts only after that flush, so with 8 contexts the last of a group can take
  effect up to 88 cycles after its own limit.
- Flow reset. A ``FLOW_RESET`` detaches the flow's context, whose frames finish under the old expected
  number; later arrivals of the flow get a new, unseeded context. An arrival in the same cycle as the
  reset is handled after it.
- Counting. A frame dropped for want of a context leaves a gap that a later timeout counts in ``LOST``,
  so such a frame counts in both ``DROPPED`` and ``LOST``.
- Ring port. Priority goes to the arrival's entry write, then the pending link write (bits 30:10 by
  mask), then the head read, then the reclaim read. The reclaim pointer is exact when an arrival refills
  an empty ring and may otherwise lag the oldest entry by a few cycles, which only shows less free space.
- Latency. On a seeded flow with nothing else waiting, the release follows the arrival pulse within 2
  cycles, which the latency budget assumes. It can because the release of a head that is its channel's
  last arrival takes the buffer start from the arrival and goes out from the pick register; only other
  heads wait for the ring read. The ring read still supplies the link before the context's write-back.
- Size. The unit synthesized alone gave about 15,900 cells at 8 contexts and 23,200 at 16. Each context
  costs about 840 cells. Of the fixed part, each ring port's 256-entry done bitmap with its decoders is
  about 2,900 cells and the flow table about 2,000.

Protocol models
~~~~~~~~~~~~~~~

We check the reorder rules in two Murphi models, built and run by ``make model`` with the model checker
from Debian's ``rumur`` package at 4 threads. Each must end with no error and no deadlock within five
minutes. At commit 40c519c, on a machine that was also running a layout, they took 152 s (16.8 million
states) and 102 s (2.5 million states). They sit outside CI because of their run time. ``make model-mutants`` drops one rule from each
model and fails unless the checker then reports an error.

- Message model (``model/reorder_messages.m``). Two channels, three flows, two contexts, two ring entries a
  channel, two frames in transit a channel, sequence numbers modulo 8 with a window of 4. Flow 0 sends three
  frames and flows 1 and 2 one each, so two contexts serve three flows and one flow is dropped (R6). One
  fault a run: a loss, a duplicate or a flow reset. A management frame can hold a channel off, and one
  released frame can be downstream in the realigner. Time moves in ticks of the timeout and settle
  counts, and a tick waits until the unit has no internal work left, so that frames on a channel that is
  not held off are taken before the next tick. An action that a state does not allow is an error, and so
  is a frame lost or late without a fault, a flow released out of order or skipping a number without a
  timeout, a timeout that skips a held frame or passes over an accepted arrival, a ring entry allocated
  twice, and a state in which nothing can change before everything has drained (deadlock).
- Pipeline model (``model/reorder_pipeline.m``). The table pipeline cycle by cycle: the arrival holding
  registers and merge order, lookup and allocation, the release pick register, the ring port with its
  priority order, head reads, link writes and the pending link register, the write-back, the reclaim
  pointer with its lag, and the timeout and settle flushes chosen in one cycle and applied in the next,
  with only the stalls and bypasses listed above. Two flows, two contexts, two ring entries a channel,
  one frame in the realigner, headers at least 3 cycles apart on a channel (6 in the block), buffer starts
  stood for by serial numbers, and one duplicate or flow reset a run. A ghost copy of each ring entry
  carries its state, owner and link, and the checks compare the queues, cached head numbers, ring data and
  reclaim pointer with it every cycle: ownership, data, order, and no deadlock.

What they found and what we decided:

- Release slot and reclaim. The pipeline model showed a released head leaving the realigner and having its
  ring entry reclaimed before the release slot wrote its queue back, while the queue still named the
  entry and an arrival could link behind it. We keep the entry allocated until the write-back (commit
  ef7bcad, after the freeze). ``make model-mutants`` shows the invariant "cached head sequence matches its
  entry" failing without the rule. The model lets a frame leave one cycle after the realigner takes it.
  In the RTL, ``left_valid`` needs the frame length from the header read and comes at least 7 cycles
  after the take, while the write-back comes within 6 (a 3-cycle ring read, the slot register and at most
  two cycles of entry and link writes). The case therefore cannot be reached at the ports: a directed
  bench attempt built from the trace passed on the RTL both before and after the change, and a scratch
  copy of the model with at least 4 cycles between take and leave found no error. The rule stays as a
  guard, so that the rings do not depend on the realigner's latency, and the counterexample is kept as
  the model mutant rather than as a bench run.
- Pause. The message model's pause rule counts a frame that the realigner holds as waiting for release.
  Dropping that (the model mutant) gives a frame lost without a fault within seconds. The RTL had left the
  count out, which the last case of the bench run ``backpressure`` showed. We added it after the freeze.
- Settling flows pause the timeout of seeded flows but not the settle of another flow, since two settling
  flows would otherwise hold each other for ever.
- A timeout or settle flush never starts with an arrival of its flow between lookup and table write, and
  at most one context is freed a cycle, only with no arrival in the lookup (review case 4).

What they leave out: the buffer's word count (space is ring entries only), frame lengths and data, the
AES, realigner, deaggregator and egress, core and egress resets, counter values other than the fault
tally, the 4,096 sequence space and 64-flow table at full size, more than one fault a run, and the exact
timeout count (the message model ticks, the pipeline model lets an age expire at any cycle). Results
scale to the block's sizes only by argument.

Throughput, latency and sizing
------------------------------

Throughput. One 128-bit block per 11 cycles at 120 MHz gives 1.396 Gbps against the 1.0 Gbps bonded net
rate, which needs one block per 15.4 cycles. Ingress can deliver 3.84 Gbps per channel in bursts. The
AES unit is therefore the bottleneck, and the buffers absorb the bursts. The other stages keep well ahead
of it:

==========================  ==========================  ===============================
stage                       delivers                    needed at 11 cycles per block
==========================  ==========================  ===============================
AES unit                    11.000 cycles per block     at most 11.0 cycles per block
buffer reads (realigner)    0.59 to 0.64 beats a cycle  0.18 (one buffer word per 5.5)
XOR and plain register      2 beats per 3 cycles        0.18
egress FIFO                 0.8 to 0.9 beats a cycle    about 0.2
==========================  ==========================  ===============================

Latency. From the header on the ingress pins to the first decrypted packet beat written into the egress
FIFO, uncontended and on a seeded flow, the RTL gives these edges. The key and nonce come by the early
path, and the buffer is not on this chain.

====  =====================================================================================
edge  event
====  =====================================================================================
1     header in the port register, early header pulse
2     key address register (half 0)
3     key store samples half 0, arrival pulse, nonce word 2 in the port register
4     half 0 captured, half 1 sampled, nonce in the AES unit's next-nonce register
5     half 1 captured
6     AES load (counter block XOR key)
7-16  rounds 1 to 10, round 10 into the keystream buffer at edge 16
15    payload beat 1 realigned (the realigner's path, one edge ahead of need)
17    block 0 XORed, plain beat 0 (the aggregation header) in the plain register
18    aggregation header taken by the deaggregator, plain beat 1 (the first packet beat) in the
      plain register
19    first packet beat in the deaggregator's output register
20    first packet beat written into the FIFO
====  =====================================================================================

That is 20 of the 20 cycles allowed. The count starts at 1 with the edge that takes the header from the
pins and ends with the edge that writes the first packet beat, so edge 20 lies 19 periods after the
header's edge. The first budget counted 19, with the aggregation header and the first packet beat leaving
the XOR together. The plain stream is 64 bits wide, so the block's two beats leave on consecutive edges.
The CRC runs beside the FIFO write and its flag is written into the end beat's entry one cycle later. The
bench's uncontended latency run (``FIGURE latency_cycles``) counts the same way and measures the figure.

Sizing.

- Buffers. 1,024 64-bit words per channel hold two frames of the longest length, 1,024 words (512 buffer
  words each). Because the arrival pulses at the first buffer write, the two can be in the buffer together.
- Crossed flows. Two flows that cross over both channels, each with its expected frame held at the port
  of the channel whose buffer or ring has no room for it because of the other flow's waiting frames, time
  out and count a held frame lost (review case C1). No loss is certain while the frames that wait for the
  other channel take at most 512 buffer words (the buffer less the longest frame) and 255 ring entries.
  At the bonded net rate, 0.5 Gbps per channel, that is about 7,860 core cycles (65.5 us) of skew between
  the channels with the longest frames, and 5,900 cycles (49 us) with frames of 6 words, whose ring fills
  first. The integration notes give these as the skew that the chip must keep to. We worked a reserve
  through the RTL and a directed bench case: the last 512 buffer words of each channel kept for a frame
  with its flow's expected number. It delivers the review's case, but because each wire is first in,
  first out, it limits the frames that wait for the other channel to 512 buffer words for every frame
  length. A crossing with two frames of 600 words on each channel ahead of the crossing frames, which the
  design delivers, then lost both. The bound with the longest frames stays 512 words either way, so we
  keep the design as it is.
- Rings. 256 entries per channel, an 8-bit index. 256 frames of 7 or 8 words (4 buffer words) fill the
  buffer exactly. Longer frames fill the buffer first, and shorter ones fill the ring first, after which
  ingress waits for ring space.
- Key store. 64 entries, 16 links by 2 parities by 2 halves.
- The keystream buffer holds 2 blocks, the payload buffer 4 beats and the egress FIFO 8 entries, which
  give the rates above.
- Contexts. ``NUM_CONTEXTS`` may be 8 to 24. It is the main area lever, and we set it from the first full
  synthesis count to come nearest the planned 32,000 cells. The first full synthesis (slow corner, 8.0 ns
  target) gave 52,357 cells with 8,681 registers at 16 contexts and 45,160 cells with 7,830 registers at 8,
  so the block is built with 8. Even at 8 the count is about 40 % above the estimate; the reorder unit's
  flow table, contexts and done bitmaps hold about 3,000 registers and the AES unit's twenty S-boxes about
  8,000 cells.
- Planned size. The requirements estimate about 32,000 cells, which is also the specification's planned
  size, so the sign-off size bar is 48,000 synthesized cells (1.5 times). We correct the plan from the first
  full synthesis to about 45,000 cells at ``NUM_CONTEXTS = 8``, which is inside that bar by about 6 %.

==========================  ======================
unit                        cells, synthesized
                            alone (about)
==========================  ======================
AES unit                    11,500
ingress, each of two        3,500
realigner                   3,500
configuration               1,830
egress                      1,700
deaggregator                1,060
CRC                         760
reorder (8 contexts)        15,900
==========================  ======================

Without the reorder unit the units come to about 27,350 cells. The whole block synthesized at 45,463 cells
with 7,830 registers, and placed at 53,782 cells with scan, repair buffers and tie cells.

Floorplan and power
-------------------

Core size. The die is a rectangle of aspect 1.5:1 with its long edge south, at 52 % utilization:

    core area = (standard-cell area of the placed scan netlist + 749,876 um2 of SRAM) / 0.52

The width is rounded to the 0.48 um site and the height to the 3.78 um row, and the die edge lies 11.34 um
outside the core, rounded up to sites and rows. Until the outline is frozen, the floorplan estimates the
standard-cell area from the synthesized netlist, with every flop counted at the area of its scan version
and 11 % added for placement growth (port buffers, tie cells and repair buffers, measured on a trial run).
We fix the outline at RTL freeze, from the measured placed area, by setting ``core_size`` in the flow
settings (or ``CORE_SIZE`` on make).

RTL freeze. The RTL is frozen at commit 9f85f87, the first commit at which the bench, coverage and
mutants all passed on the whole design. The outline frozen with it comes from the floorplan's size for the
frozen netlist (840,695 um2 of standard cells with scan and growth allowance, 749,876 um2 of SRAM):

==========================  ==============================
item                        value
==========================  ==============================
core                        2,203.20 x 1,470.42 um
core area                   3,239,629 um2
die                         2,226.24 x 1,493.10 um
die area                    3,323,999 um2
utilization, placed         51.4 % (run-1)
==========================  ==============================

Outline correction. The frozen outline made the core 1.5:1, so the die, which is the outline that the chip
places, came out 1.491:1. The specification's outline goals ask for a die of 1.495 to 1.505 and keep the
frozen die area, so we corrected the outline to a 1.5:1 die of the frozen area, to within the rounding to
the 0.48 um site and the 3.78 um row. The RTL is not changed by this, and the macros, pins, straps, fences
and feed points follow from the floorplan's queries.

==========================  ==============================
item                        value
==========================  ==============================
core                        2,210.88 x 1,466.64 um (4,606 sites by 388 rows)
core area                   3,242,565 um2
die                         2,233.92 x 1,489.32 um, aspect 1.49996
die area                    3,327,022 um2 (0.09 % above the frozen area)
utilization, placed         51.3 % (run-7)
==========================  ==============================

Later RTL changes need a reason from a report, a review or a failing test. Those made so far, each in
a commit of its own with its reason: the release slot's ring entry kept until its write-back (the pipeline
model's counterexample, below), frames taken by the realigner counted as waiting for release in the
timeout pause (the bench run ``backpressure``, section Reorder rules), and the rings' capture registers
clocked through a clock gate instead of a load-enable mux, so that the read data reach them with no
logic between, as section Memories asks (the capture check of run-4, commit 75d797f), and the flush
hold (review case C9: arrivals on both channels could hold off a timeout or settle flush until a ring
filled), and the ``REVISION`` register with the revision code's tie and buffer cells (release 1.1, so that
a metal revision can be told from the base layers, section Revision code). None changes the outline. With
the spares and the revision code the placed utilization is 52.0 % at placement and 53.9 % in the final
layout (run-10), against 51.3 % at placement in run-7.

Macros. Each SRAM is found by its wrapper's instance name and turned so that its pin edge faces the logic,
not rotated by 90 degrees, because the Metal4 supply pins must be crossed by horizontal Metal5 straps.

=========  =========================================================  ===========  ===========
macro      place                                                      orientation  pins face
=========  =========================================================  ===========  ===========
u_buf0_a   flush with the north and west core edges                   N            south
u_buf0_b   below u_buf0_a, across the pin channel                     FS           north
u_buf1_a   flush with the north and east core edges                   FN           south
u_buf1_b   below u_buf1_a, across the pin channel                     S            north
u_keys     flush east, under u_buf1_b with 40 um between them         N            south
u_ring0    south-west corner                                          FS           north
u_ring1    south-east corner                                          FS           north
=========  =========================================================  ===========  ===========

- Pin channels. Between the macros of each pair is a channel of 130 um that opens to the centre: a 40 um
  halo in front of each pin edge and 50 um of rows for the capture registers, write-data drivers, tie
  cells and hold buffers. A pair is 512.68 um tall. During global placement the channel rows carry a
  density limit of 60 %, so that other logic does not fill them. The limit is removed before legalization,
  which would treat a density-limited blockage as full.
- Halos. 40 um in front of pin edges and 20 um on the other edges, as hard blockages.
- Gap. Between the pairs lies the core width less 2 x 784.48 um, 634.24 um in the frozen outline.
  It is meant for the realigner's channel select and payload buffer only, with the context table and the
  release pipeline below the pairs. The floorplan stops when the gap falls below 140 um (two 20 um halos
  and 100 um of rows), and the gap is checked again at freeze.
- Capture fences. Every SRAM's capture registers are fenced in the rows in front of its pin halo: four
  rows (15.12 um) in front of each buffer SRAM, at each side of its pin channel, so that the middle 20 um
  stay for the input drivers; eight rows in front of the key store; four rows in front of each ring. Each
  fence is split into eight exclusive pieces along the pin edge, and each register goes into the piece
  under its pin, so no capture register can be placed more than about one eighth of the macro's width
  plus the halo and the fence from its pin. Run-4 had no fences, and the AES unit pulled the key store's
  capture registers 1,083.9 um away.
- Apart from the capture fences the logic is not fenced. The reorder unit is expected below the pairs
  between the channel mouths, the AES unit in the centre under the key store's pins, and the
  deaggregator, CRC, configuration and egress in the centre and south, with the egress FIFO next to the
  egress pins.

Pins. They are spread evenly over a span of each edge, each on a track of its layer. The floorplan writes
their positions to ``build/floorplan/pins.txt``.

=====  =======  ==================================================  ============================================
edge   layer    span                                                order
=====  =======  ==================================================  ============================================
south  Metal4   between the two rings, 20 um clear of each          west to east ``ing0_*``, ``egr_*``,
                                                                    ``ing1_*``
west   Metal3   from 40 um above ``u_ring0`` to 20 um below         south to north ``scan_in``, ``scan_en``,
                ``u_buf0_b``                                        ``test_mode``, ``rst_core_n``, ``clk_core``,
                                                                    ``clk_egr``, ``rst_egr_n``, ``scan_out``
=====  =======  ==================================================  ============================================

Within an ingress group the order is ``valid``, ``ready``, ``start``, ``end`` and ``data``. The egress
group has the same order with ``egr_bytes`` and ``egr_status`` between ``egr_end`` and ``egr_data``. Buses
go lowest bit first on both edges. The south edge has 148 pins and the west edge 22.

Power grid. The reviewed plan put Metal5 straps over every SRAM and across the core. As built, Metal5 straps run
only over the SRAMs. Across the core rows they would run parallel to the Metal1 rails, join none of them
and block the rails' via stacks to TopMetal1, which the grid generator then cannot repair.

==========  =================================  ===========  ============================================
layer       use                                width        pitch
==========  =================================  ===========  ============================================
Metal1      rails along the rows               0.44 um      row height
Metal5      horizontal straps over the SRAMs   1.6 um       30.24 um, 12.6 um over the 64 x 64
TopMetal1   vertical straps, the supply pins   3.0 um       75.6 um
TopMetal2   not used, the chip's               
==========  =================================  ===========  ============================================

- The TopMetal1 straps connect down to the Metal1 rails and to the Metal5 straps, and Metal5 connects to the
  SRAMs' upright Metal4 supply pins.
- The SRAM strap pitch puts a VDD strap over both the VDD stretch (up to 39 um from the pin edge) and the
  VDDARRAY stretch (from 45 um) of the pins. The 64 x 64 has only 19 um of VDDARRAY and takes the finer
  pitch.
- The static IR drop limit is 3 % per rail, fed at the crossings of the TopMetal1 straps with the chip's
  TopMetal2 grid. The integration notes give the split between the levels.

Routing. Signals route on Metal2 to Metal5 and clocks on Metal3 to Metal5. Over the SRAMs only Metal5 is
free, shared with the straps there. TopMetal1 carries the supply pins and no signal, and TopMetal2 is the
chip's.

Scan and clock gating
---------------------

Full scan in 8 chains. The scan stage swaps every flop for its scan version after the floorplan. The
chains are stitched after a first global placement, by location, in a serpentine through bands of 10 rows
(west to east in even bands, east to west in odd ones).

- Chains 0 to 6 hold core flops only. Chain 7 takes the ``clk_egr`` flops, then the lockup latch
  ``scan_lockup`` (``sg13g2_dllrq_1``, enabled while ``clk_egr`` is low, reset tied high), then core flops
  from the southern rows, nearest the egress flops.
- ``scan_in[7]`` is therefore on ``clk_egr``, and the other scan inputs and every scan output on
  ``clk_core``.
- Lengths stay within 10 % of each other, and the stage stops otherwise. Run-18 gave 8 chains of 994 to
  998 flops, which hold all 7,980 flops, with the lockup latch on chain 7.
- Every chain ends on a flop with a reset of its own that is not a synchronizer's first stage. First stages
  are found by tracing D inputs back to a flop of the other clock or to a constant that an asynchronous
  reset clears, and a flop without a reset is one whose ``RESET_B`` is held by a tie cell. Where a chain
  would end on another flop, the nearest one before it that qualifies moves to the end.
- Ending on a reset flop makes every ``scan_out`` bit known once the resets are applied, in functional
  mode and from an unknown start. Release 2.0's chains 4 to 7 ended on flops without a reset, so that
  ``scan_out[7:4]`` stayed unknown for 1,128 core cycles after reset on its final netlist (verification
  notes, Four-state start). The chain order was chosen over a gate on ``test_mode`` at each ``scan_out``:
  it changes no RTL, so the RTL, the placed and the final netlists stay equivalent with the chains free,
  and it adds no cell to the scan output paths. Every chain ends in core flops, so the end flop is on
  ``clk_core`` and the core reset. The rule fixes its value while the reset is applied; what it loads after
  release depends on its D input, which the rule does not trace. The four-state run of the final netlist
  (an own check) therefore checks ``scan_out`` at every core cycle after reset, with traffic. In functional mode ``scan_out`` follows its last flop and
  carries no meaning (integration notes, Scan).
- The chain order is written to ``build/place/scan_chains.txt``.
- The placement stage times scan and functional paths together. It lifts the constant settings on
  ``scan_en`` and ``test_mode``, so that ``scan_en`` gets a buffer tree and shift paths are repaired, and it
  reads the constraints again after stitching, since they name the lockup latch. Sign-off holds both
  signals by mode.

Clock gating. The wide registers are clocked through ``rxe_clock_gate`` (``sg13g2_slgcp_1``) with
``scan_en`` as the test enable, and the gated clocks run during shift.

============  ==========================================================================================
unit          gated registers
============  ==========================================================================================
AES unit      next nonce, the two next-key halves, held key write, first key and nonce of a frame, round
              state and round key, both keystream entries, hold register, plain register
realigner     four capture registers, two bank select registers, four payload buffer entries
ingress       pending low word, write data register
egress FIFO   eight entries
reorder unit  context entries
============  ==========================================================================================

Spare cells
-----------

The base layers carry spare gates and flops, so that a logic fix found after tape-out can be made by a
metal-only change. A cluster holds what a fix of a few gates and one register needs:

===========  ===================  =================  ==========================================================
cells        cell                 in every cluster   inputs
===========  ===================  =================  ==========================================================
NAND2        ``sg13g2_nand2_1``   2                  tied low
NOR2         ``sg13g2_nor2_1``    2                  tied low
inverter     ``sg13g2_inv_1``     2                  tied low
A21OI        ``sg13g2_a21oi_1``   1                  tied low
O21AI        ``sg13g2_o21ai_1``   1                  tied low
2:1 mux      ``sg13g2_mux2_1``    1                  tied low
XOR2         ``sg13g2_xor2_1``    1                  tied low
buffer       ``sg13g2_buf_4``     1                  tied low
flop         ``sg13g2_sdfrbp_1``  1 on ``clk_core``  ``D`` and ``SCD`` tied low, ``RESET_B`` on the clock's reset,
                                                     ``SCE`` on the scan enable, ``CLK`` on the clock tree
===========  ===================  =================  ==========================================================

Sizing. Run-7 placed 58,631 standard cells, and 2 % of that is 1,173 cells, or 98 clusters of 12. The
gates take the smallest size, since a fix joins cells next to each other, and the buffer of drive 4 takes
a long wire that the fix needs. Clusters near clk_egr registers also hold a clk_egr flop, as below. A
cluster with its 3 or 4 ties covers about 170 um2, so the spares add about 17,000 um2, 0.5 % of the core
area, to the placed utilization (run figures in the run records).

Reach. Every logic cell must have a cluster within 150 um, and every register a spare flop of its own
clock within 150 um. The placement stage sets the clusters after timing-driven global placement, from the
placed logic in bins of 20 um. A bin can hold a centre only if most of its cells are outside the capture
fences, which spares cannot enter. The SRAMs and their halos hold no logic, so no bin there qualifies.
The stage starts 64 centres, each at the logic farthest from those already chosen. It then moves each
centre 12 times to the middle of the logic nearest to it, snapping it after every move to the nearest
bin that qualifies. Last, it adds a centre at the farthest logic cell until every cell is within 130 um
and there are at least 98 clusters. The 20 um in hand cover the moves of legalization, the clock tree and
repair. The clusters so follow the logic: most lie in the centre of the core where the logic is dense,
and the rest in the SRAM pin channels, among the capture registers, write-data drivers and SRAM clock
taps, along the south edge among the egress logic, and beside the port buffers at the west edge. The
flanks carry only the clusters that their few cells need. The clk_egr flops are counted by the area that
they must cover: the stage puts one in the cluster nearest to the farthest clk_egr register still beyond
130 um from such a flop, until none is and there are at least 6.

==========================================  ==============================================
figure                                      run-10
==========================================  ==============================================
clusters                                    98
spare cells                                 1,183 (1,176 in clusters, 7 clk_egr flops)
ties of the spares                          301, at most 8 pins each
reach, logic cell to a cluster              125.3 um at placement, 130.7 um final
reach, clk_core register to a spare flop    125.4 um at placement, 126.8 um final
reach, clk_egr register to a spare flop     111.2 um at placement and final
==========================================  ==============================================

Ties, timing and names. Inputs are tied low through the kit's ``sg13g2_tielo``, at most 8 pins to a tie
(the Liberty fanout limit), and outputs are left open. The spare gates, their ties and the tie nets are
set dont_touch, so timing repair, resizing and buffering leave them. Every spare is named
``spare_NNN_KIND_N`` (``spare_NNN_flop_core`` and ``spare_NNN_flop_egr`` for the flops, ``spare_NNN_tie_N``
for the ties), NNN being the cluster, so that a script finds it by query. The spare list in ``views/``
gives each spare's cell, place and orientation.

Spare flops. The flops are connected from the start to what every register of their clock needs, so
that an ECO that takes one connects only its ``D`` and ``Q``:

- ``CLK`` is on its clock's root net before the tree is built, and the tree builder reaches it like any
  other sink, so no new clock branch is needed. The flops are therefore not dont_touch, since the tree
  builder must connect them.
- ``RESET_B`` is on the reset net that most registers of its clock use, and ``SCE`` on the scan enable.
  The leaf nets that repair builds on those trees are full at the fanout limit of 8, so an ECO could not
  join them later without a buffer.
- With ``D`` tied low a spare flop starts no timed path and holds 0 after reset.

The spare flops are not in the scan chains: the chains are stitched before the spares exist, so the
chains and their shift test stay as they were, with lengths still within 10 % of each other. A spare
flop is a scan flop, and an ECO that takes one joins it to a chain of its clock by metal (flow notes,
section Metal-only ECO).

Checks. The floorplan check, in CI on the placed block and in ``make signoff`` on the final one, counts the
spares by type against the counts above (at least 196 NAND2, NOR2 and inverters, 98 of each other gate,
98 clk_core flops, 6 clk_egr flops and 98 clusters). It checks that every spare input is on a tie, apart
from the flops' clock, reset and scan enable, which must be on their nets, that every output is open,
and that each flop's clock traces back to its clock's port. It measures the largest distance from a logic
cell to the nearest cluster's middle, and from each clock's registers to the nearest spare flop of that
clock, and fails below the counts or above 150 um.

Revision code
-------------

The metal revision field of ``REVISION`` (interface specification, section Registers) comes from
``rxe_revision`` in the configuration unit. Each of its 8 bits is a tie-high (``u_high``), a tie-low
(``u_low``) and a buffer (``u_drive``, ``sg13g2_buf_1``), all three instantiated in the RTL. The parameter
``CODE`` connects the buffer's input to one of the ties, the value tie, and leaves the other tie's output
unloaded. The buffer drives the read multiplexer. Synthesis keeps the cells as written (dont_touch), and
the power-grid stage places them and draws their wiring before placement, so that the tie fan-out repair,
which otherwise replaces tie cells with copies beside their loads, finds them fixed and leaves them.

Block. The 24 cells are fixed in a block of 24.96 x 15.12 um, two bits to a row in four rows, found by
query from the middle of the core's south edge, 30 um up, clear of blockages, fences, placed cells and,
by 3 um, of every supply shape above Metal1. A bit takes 26 sites of its row: the tie-high, three open
sites, the tie-low, eleven open sites under the jumpers, and the buffer. Hard blockages over the open sites
keep other cells out from under the wiring. Both ties' nets are drawn as fixed special wiring of single
0.19 um cuts and 0.21 um wires, which the router keeps. Routing obstructions on Metal2 to Metal5 cover
each bit but its buffer's column and a margin of 0.21 um round every drawn shape, so no other net's wire
or via comes nearer to a jumper than the spacing rule. Extraction reads only regular wiring, so the last
step of the ECO stage turns each value path into fixed regular wiring of the same shapes. The other tie's
net carries no load and stays special.

Path. From the value tie's pin a Metal1 stub leads to the open sites beside the tie, a stack of Via1 to
Via4 rises to Metal5, and Metal5 runs to the value track, at the height of the buffer's input pin. The
path then comes down the layers in steps of 1.0 um towards the buffer: a jumper on Metal5, a Via4 cut, a
jumper on Metal4, Via3, Metal3, Via2, Metal2, Via1, and a Metal1 jumper into the buffer's input. The other
tie's net has the same stub, stack and Metal5 wire, then the same staircase on its own track 0.5 um
beside the value track, with its cuts 0.5 um further along. Each of its pieces on Metal2 to Metal5 ends in
a finger that crosses the value track 0.25 um past the end of that layer's value jumper, and on Metal1 a
stub runs beside the last jumper.

====================  ==============================================================================
layer changed         edit that inverts the bit
====================  ==============================================================================
Metal1                cut the Metal1 jumper, and bridge its buffer end to the other net's Metal1 stub
Metal2 to Metal4      cut the layer's jumper, and bridge its lower end along the value track to the
                      finger of the other net on that layer
Metal5                cut the Metal5 jumper before its Via4 cut, and bridge that end to the Metal5 finger
Via1 to Via4          remove the value path's cut of that layer, and add one where the finger of the
                      layer above crosses the value jumper below
====================  ==============================================================================

After an edit the buffer input joins the other tie, and the value tie's cut-off part stays on its pin.
Below the edited layer the value tie is no longer present, so a bit can be inverted once and set back
only by reversing the edit on the layer where it was made. The metal revision field is therefore a
thermometer code (interface specification, section Registers): each metal revision sets one more bit and
clears none, and so edits each bit at most once, on whichever layer it changes anyway. ``checks/revision_edits.py`` applies each layer's
edit to a copy of the layout and traces the connectivity: every edit must connect the buffer input to the
other tie and not to the value tie, and the unedited layout must connect the value tie.

Metal revision 1
----------------

Release 1.1 executes management frames from the two channels in the order in which their second word
reaches the configuration unit, not in the order of their headers at the pins (interface specification,
sections Management and Ordering where requests meet). The held management register of each ingress unit
keeps a word until the next word shows whether it ends the frame, and the configuration unit sees only
offered headers, so a gap after a header on one channel lets a later header of the other channel go
first. Metal revision 1 (release 1.2) fixes this by a metal-only ECO on release 1.1's database.

Change. A header in the held register is offered at the edge after it is loaded, whether or not its next
word has come, so headers reach the configuration unit in the order in which they entered their channels'
held registers, which for an idle channel is the order of arrival at the pins. The configuration unit's
own record of which offered header came first is unchanged. A start word that closes the frame after the
configuration unit has taken the header must not offer that header again, since the frame would then get
two error responses and count twice. In that case the held register empties and raises ``closing``, and
the existing closing path offers a zero word with the end flag, which the configuration unit takes as the
frame's last word and answers once as malformed. While the held register still holds the header, the
close sets its end flag, as in release 1.1. For ingress unit u, with old_* the data inputs of release 1.1:

========================  ==========================================================================
register                  data input at metal revision 1
========================  ==========================================================================
``held_state[0]``         old_0 and not offer, where offer is ``held_state`` WAITING with
                          ``management_start``
``held_state[1]``         (old_1 or offer) and not (close and free)
``management_closing``    old_closing or (close and free)
========================  ==========================================================================

Here close is the unit's closing start word in management mode and free is its held register empty or
being taken. Both exist as nets in the released netlist, so the change costs 8 gates in each unit (9 in
u_ing0, whose free is only present inverted) and no register.

Choice. The review estimate for the full fix adds an arrival-order record in the configuration unit of
about 4 registers and 15 gates, so that a header that waits behind an earlier frame of its own channel
keeps its place too. The record is larger than that estimate: each channel can hold up to three
management headers that the configuration unit has not taken (one in the held register and two in the
skid buffer, for frames of one word), so the order of up to six headers must be kept, a queue of six
channel bits and its count. Its registers would stand beside the channel select (``u_cfg.channel1_older``
at 1562.9, 578.3 um), and within the spare reach of 150 um of it the base layers hold two spare flops
(clusters 63 at 71 um and 7 at 138 um; the fourth is 191 um away). The spares within reach therefore do
not carry the record, and metal revision 1 makes the first part alone. The interface specification,
section Management, states the cases that keep release 1.1's order at metal revision 1, and the bench's
management run tests that statement.

==============================  =============================================================
figure                          metal revision 1
==============================  =============================================================
gates                           17 spares in 2 clusters, no flop
u_ing0                          cluster 87, 27 um from its held register's flops
u_ing1                          cluster 63, 43 um from its held register's flops
registers changed               6 (``held_state[1:0]`` and ``management_closing`` of each unit)
==============================  =============================================================

ECO. The change is made as the flow notes, section Metal-only ECO, set out. The patched RTL is
synthesized and compared with the released netlist on random patterns, which finds the six registers; the
ECO script checks that its gate list changes exactly those. The close and free conditions are found on
the released netlist by their function. Each unit takes the nearest cluster that holds its whole gate
list. Used inputs leave their ties, unused inputs stay tied, and the flops' data pins move to the new
gates' outputs. Only the nets whose pins change are routed, on Metal2 and Metal3 with Via1 and Via2,
while every other net's wiring is held. Nets whose wiring lies within those layers and within 3 um of a
used spare may make way. Bit 0 of the revision code is set on Via1. The masks that change are found by
comparing the ECO's GDS with the release's, and the ECO may change Metal1, Via1, Metal2, Via2 and Metal3
at most.

Speed grade 140 MHz
-------------------

Release 2.0 closes the block with ``clk_core`` at 7.143 ns (140 MHz) in place of 8.333 ns. The egress clock
stays at 8.0 ns, and the port budgets (ingress input delay 3.7 ns, egress output delay 3.6 ns), the
uncertainties (0.25 ns setup, 0.05 ns hold) and the 5 % derates on cells and nets are those of the
specification. The constraints take the core period from the mode variable ``CORE_PERIOD``.

The figures in this section come from run-12, the first full build at 7.143 ns. It was timed in func with
OpenRCX extraction at the route stage and on the ECO stage's database, setup at the slow corner and hold at
the fast corner unless a table says otherwise. The ECO stage saves its database after its shift pass, so its
figures here (setup 0.102 ns, fast hold 0.127 ns, 60,782 cells) differ from those of its func pass (0.107
ns, 0.118 ns, 59,906 cells).

Budget by path family
~~~~~~~~~~~~~~~~~~~~~

Arrival is the timer's data arrival time. It includes the launch clock's insertion delay (2.19 ns on
average on ``clk_core``), and on the inputs the input delay, which counts from the register nearest the
mean arrival. The two bounded rows (crossings and FIFO words) start at the launching register's clock pin,
because their bounds ignore clock latency. The cells column counts the cells on the data path, repair
buffers included.

========================  =============================================  =======  =====  =====  =====  ===================
family                    worst endpoint (ECO stage)                     arrival  route  ECO    cells  limited by
========================  =============================================  =======  =====  =====  =====  ===================
SRAM read, ``u_buf0_a``   ``u_realign.g_capture[0].captured[37]``        8.459    0.287  0.289  0      memory
SRAM read, ``u_buf0_b``   ``u_realign.g_capture[1].captured[18]``        8.452    0.255  0.259  0      memory
SRAM read, ``u_buf1_a``   ``u_realign.g_capture[2].captured[10]``        8.501    0.325  0.325  0      memory
SRAM read, ``u_buf1_b``   ``u_realign.g_capture[3].captured[55]``        8.613    0.102  0.102  0      memory and its lead
SRAM read, ``u_keys``     ``u_aes.next_key_high[46]``                    7.155    1.397  1.400  0      memory
SRAM read, ``u_ring0``    ``u_reorder.u_ring_port0.capture_data[3]``     7.169    1.540  1.540  0      memory
SRAM read, ``u_ring1``    ``u_reorder.u_ring_port1.capture_data[10]``    7.168    1.534  1.534  0      memory
SRAM address              ``u_buf1_a`` ``A_ADDR[7]``                     3.576    5.536  5.539  1      distance, 987 um
SRAM write data           ``u_buf0_a`` ``A_DIN[12]``                     3.733    5.546  5.542  1      distance, 755 um
SRAM enables and masks    ``u_ring1`` ``A_MEN``                          3.526    4.516  4.517  2      distance, 1,469 um
AES round                 ``u_aes.state[99]``                            8.287    0.408  0.405  20     logic depth
AES key expansion         ``u_aes.round_key[99]``                        8.011    0.733  0.728  19     logic depth
reorder, expected number  ``u_reorder.context_expected[7][9]``           8.228    0.322  0.321  35     logic depth
reorder, queues           ``u_reorder.queue_head[1][0][4]``              8.333    0.252  0.252  37     logic depth
reorder, any register     ``u_reorder.u_ring_port0.done[8]``             8.335    0.227  0.227  39     logic depth, 789 um
ingress inputs            ``u_ing1.port_data[4]``                        6.735    1.895  1.764  5      distance, 665 um
``ing*_ready`` outputs    ``ing0_ready``                                 3.543    1.872  1.872  1      distance, 1,071 um
``egr_ready`` (clk_egr)   ``u_egr.egr_data[22]``                         7.247    1.405  1.406  13     enable fan-out
egress outputs (clk_egr)  ``egr_data[16]``                               2.987    2.548  2.547  1      distance, 799 um
``scan_out``              ``scan_out[1]``                                3.470    1.824  1.824  2      distance, 1,605 um
FIFO write side           ``u_egr.u_fifo.g_entry[0].stored[70]``         6.627           1.989         logic depth
crossings, 3.5 ns bound   ``u_egr.u_fifo.g_read_sync[0].u_sync.stage1``  0.569    2.517  2.517  0      the bound
FIFO words, 8.0 ns bound  ``u_egr.egr_end``                              1.262    6.395  6.397  5      the bound
========================  =============================================  =======  =====  =====  =====  ===================

Slack is in ns at the route stage and at the ECO stage. The FIFO write side was read on the ECO database
only.

- The read paths have no cell between the macro's pin and its capture register. Their slack is the lead less
  the floor derived below, so repair cannot help them. 180 of the routed design's 200 worst endpoints are
  bank capture registers, and all 64 of ``u_buf1_b`` lie below 0.2 ns.
- The macro inputs come from their registers over long wires, up to 1,615 um from the reorder unit's ring
  port to ``u_ring1``, and still keep over 4.5 ns.
- The AES round keeps its one cycle. The worst path runs from ``u_aes.round_key[105]`` through the key S-box
  and AddRoundKey into ``u_aes.state[99]``, 5.64 ns in cells.
- The reorder paths start at ``u_reorder.held_valid[1]``. The path that the release runs noted (45 levels,
  7.28 ns, to ``context_expected[4]``) has 36 cells in run-12, an arrival of 7.924 ns and 0.652 ns of slack.
  The worst reorder endpoints are now the queue heads and the ring port's done bitmap.
- The ingress inputs have 3.19 ns after the input delay and the uncertainty. The port register's setup
  (0.31 to 0.33 ns) and its clock, which comes earlier than that of the reference register, take about
  0.6 ns of it, and the wire from the south pins to the port register uses 0.81 ns, which leaves 1.764
  ns. In run-13 ``ing1_data[4]`` keeps 2.004 ns (route stage): 0.313 ns of setup, a clock 0.270 ns
  early and 0.606 ns from the pin. The fast hold is 0.184 ns in run-12, and every minimum input delay is
  0 ns (timing constraints, section Port budgets).
- ``egr_ready`` passes the port buffer, the load gate, the word select and the last two levels of the
  8-entry read multiplexer, with six repair buffers that spread it over the output flops. Its depth is the
  enable's fan-out. In run-13 the path has 13 cells and 1.641 ns of slack (route stage).

Where the margin is thin. The block's setup margin is set by the read of ``u_buf1_b``, with 0.027 ns after
the clock tree (cts stage, placement estimates) and 0.102 ns routed and after the ECO. Its clock tap missed
the designed lead, then 0.5 ns, by 0.144 ns (0.356 ns at the cts stage, 0.382 ns routed), outside the tap
search's tolerance of 0.05 ns, and the clock-tree check passed it because its floor is 0.3 ns. Next come the
reorder unit (0.227 ns over 39 cells), the AES round (0.405 ns) and hold into the SRAM inputs, which had
0.073 ns at the route stage (``u_buf0_b`` ``A_DIN``) and 0.135 ns after the ECO stage's 1,175 func hold
buffers (``u_ring0`` ``A_WEN``).

Setup margins at 7.143 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

We compared each stage's slack with the routed slack as the prediction check does, over the routed design's
200 worst setup endpoints (route stage, extracted, slow, func), which lie at 0.102 to 0.315 ns. The 8.333 ns
column is the run of the margin table in the section Technology set-up and margins.

============  ============  ========  ========  =========  =========  ========  =================
stage         setup margin  WNS diff  WNS diff  mean diff  mean abs.  largest   largest optimism,
============  ============  ========  ========  =========  =========  ========  =================
                            8.333 ns  run-12    run-12     run-12     optimism  bank captures
placement     0.40 ns       +0.113    +0.146    +0.097     0.112      +0.712    +0.173
clock tree    0.25 ns       -0.052    -0.075    -0.002     0.067      +0.527    -0.002
global route  0.05 ns       -0.071    -0.009    +0.002     0.012      +0.025    +0.025
============  ============  ========  ========  =========  =========  ========  =================

The stage WNS over the set was 0.249 ns at placement, 0.027 ns after the tree and 0.094 ns on the global
routes, against 0.102 ns routed.

- The WNS difference and the mean absolute difference stay within the specification's 0.3 ns at every stage,
  so the prediction check passes at 7.143 ns. It holds only those two figures, and the largest optimism at a
  single endpoint is far above 0.3 ns at placement.
- That optimism sits on 20 reorder endpoints (queue heads and sequence numbers, the done bitmap and
  ``u_reorder.context_flow[7][0]``). The route stage's repair rebuilt their paths while they still had room,
  taking out 284 buffers and putting in 136. Between the tree and the global routes ``context_flow[7][0]``
  went from 0.831 to 0.225 ns, lost three inverters, gained a buffer and took a new start
  (``u_reorder.held_valid[1]`` in place of ``u_ing1.arrival_valid``).
- On the 180 bank capture endpoints, whose paths no stage changes, the largest optimism is 0.173 ns at
  placement and none after the tree.
- The tree stage cannot reach its margin on the reads, whose slack is set by the lead. It ended at 0.027 ns
  with 79 endpoints under 0.25 ns, and its setup repair was undone because it left the design worse.

The margin rule (section Technology set-up and margins) first took the largest optimism at any of the
200 endpoints, which gave 0.75 ns at placement and 0.55 ns at the tree on run-12. That optimism sits on
paths that the route stage's repair rebuilt while they still had room, and each of them ended above the
route margin. The rule now counts a path's optimism only at the stage whose estimate it was: at those
endpoints whose routed worst path was already present at the stage.

The rule is restated for the SRAM reads. Their paths have no cell between the macro and its capture
register, so repair cannot act on them, and their slack at every stage is the tree's lead less their
floor. Their margin is therefore the lead's excess over the floor that the clock-tree check holds, 0.25
ns (section SRAM clock lead per capture register), and not the repair target. Their optimism on the
global routes comes from the clock nets' estimates: 0.044 ns in run-13 and run-14 and 0.062 ns in run-16,
above the route margin of 0.05 ns and below 0.25 ns. The logic paths keep the stage margins. The margins,
the rule's figures and their runs, over the routed design's 200 worst endpoints:

============  ======  ============  ============  ================  ================  ================
stage         logic   SRAM reads    run-12        run-13            run-14            run-16
              margin  margin        (record)      (measured)        (measured)        (measured)
============  ======  ============  ============  ================  ================  ================
placement     0.40    0.25          SRAM 0.173    SRAM 0.115 (200)  SRAM 0.109 (187)  SRAM 0.111 (200)
clock tree    0.25    0.25          SRAM none     SRAM -0.010       SRAM -0.003       SRAM 0.000
global route  0.05    0.25          SRAM 0.025    SRAM 0.044        SRAM 0.044,       SRAM 0.062
                                                                    logic -0.013 (13)
============  ======  ============  ============  ================  ================  ================

Each cell gives the largest optimism in ns on unchanged paths of each family, with the count of such
paths where it is not the whole set. Run-14's 13 logic endpoints, in the reorder unit, were rebuilt by
the route stage's repair and count only on the global routes. Run-13 was measured at its own placement
latency of 0.55 ns, run-14 and run-16 at 0.65 ns. Run-12's databases no longer exist: its figures are
those of the 180 bank capture endpoints from its record; its 20 reorder endpoints were rebuilt by the route
stage's repair (a new start, buffers taken out and put in) and count there, which the change test was not
run to confirm. Every figure lies within its family's margin, so the flow's margins follow the rule as
restated. The prediction check judges each family at every build.

- The logic family is thin in these sets: run-13 and run-16 have none among their 200 worst endpoints,
  since the bank reads are the worst paths of the block, and run-14 has 13, unchanged only on the global
  routes.
- The bank reads meet their margin through the lead, not through repair: from release 2.1 the tree
  designs each macro's lead over its earliest capture register at 0.65 ns (section SRAM clock lead per
  capture register), and their floor is 0.33 to 0.35 ns. In run-16 the tree stage's worst setup slack was
  0.286 ns and the placement's 0.400 ns, where the same lead is a latency against ideal clocks.
- The rule reads only the routed design's 200 worst endpoints, and beyond them it is not met. In run-16,
  at the 1,000 worst (routed slack up to 0.68 ns), an unchanged reorder path to
  ``u_reorder.flow_expected[49][11]`` was 0.430 ns optimistic at the tree and 0.366 ns on the global routes
  against its routed slack of 0.733 ns, and an AES round path 0.358 ns at placement; in run-13 an AES
  round path (``u_aes.state[112]``) was 0.357 ns at the tree and 0.285 ns on the global routes. Such paths
  keep their routed slack, but the margins do not cover them if they should become the worst. The cause
  on the global routes has not been found; the route stage inserts antenna diodes after the layout that
  its estimates see.
- The change test counts a resized cell as the same path, so a later stage's upsizing can hide optimism on
  a path that counts, and run-12's exclusion of its reorder endpoints rests on its record alone.

SRAM clock lead at 7.143 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lead of a macro is the registers' mean clock arrival less the macro's clock arrival, both late, at the
slow corner. Its read closes when the lead is at least:

    floor = access x 1.05 + wire + capture setup + 0.25 ns - 7.143 ns + capture offset

where the access is the Liberty clock-to-output at the macro's own ``A_CLK`` slew and ``A_DOUT`` load, and
the capture offset is the registers' mean arrival less the capture register's early arrival and less the
credit for the common clock path. The read data wire adds 0.001 to 0.003 ns. The figures are from each
macro's worst read path in run-12 (ECO stage, extracted, slow), and the floor equals the routed lead less
the read slack.

============  =====  ====  ======  =======  =====  =======  ======  =====  ======
macro         clock  load  access  derated  setup  capture  floor   lead,  lead,
============  =====  ====  ======  =======  =====  =======  ======  =====  ======
              slew   (fF)                          offset           cts    routed
``u_buf0_a``  0.059  18    6.476   6.800    0.331  +0.003   0.242   0.561  0.531
``u_buf0_b``  0.059  15    6.470   6.793    0.323  +0.048   0.272   0.561  0.531
``u_buf1_a``  0.059  16    6.472   6.796    0.324  -0.069   0.160   0.459  0.485
``u_buf1_b``  0.059  20    6.481   6.805    0.333  +0.033   0.280   0.356  0.382
``u_keys``    0.066  25    5.238   5.500    0.336  +0.192   -0.863  0.507  0.537
``u_ring0``   0.059  14    5.186   5.445    0.329  +0.043   -1.074  0.453  0.466
``u_ring1``   0.060  14    5.188   5.447    0.329  +0.050   -1.065  0.472  0.469
============  =====  ====  ======  =======  =====  =======  ======  =====  ======

Times are in ns. The cts lead is the flow's own record of the tree stage (placement estimates), and the
routed lead is read on the ECO database (the route stage differs by 0.012 ns at most). Their means are 0.481
and 0.486 ns. With the registers' mean at 2.189 ns, the routed clock arrivals at the macros are 1.652 to
1.807 ns.

- With the 0.06 ns slew of the buffer beside each macro and loads of 20 fF or less, the banks need 0.16 to
  0.28 ns, and the rings and the key store need no lead for their reads. The capture registers' setup is
  0.32 to 0.34 ns at these slews.
- At the corner of the Liberty table (0.595 ns clock slew, 64 fF) the 512 x 64 access is 6.73 ns, 7.06 ns
  with derate, and the read data slew of 0.234 ns raises the capture setup to about 0.37 ns. The banks'
  floor is then 0.47 to 0.59 ns, and the worst bank would miss by 0.14 ns at a lead of 0.45 ns and by 0.04
  ns at 0.55 ns. The designed lead does not cover this corner.
- The band therefore rests on the layout's real slew and load. The buffer beside each macro drives
  ``A_CLK`` (0.058 to 0.062 ns in run-13), and the capture check's 200 um keeps each ``A_DOUT`` net near
  33 fF or less (13 to 28 fF in run-13). No check bounds the clock slew itself (design review, row G3).

Check band and design lead (releases 2.0 and 2.0.1; section SRAM clock lead per capture register
replaces it). The clock-tree check held each of the seven pins and their mean at 0.45 to 0.70
ns at the slow corner, in place of 0.3 to 0.7 ns. The lower bound is the largest bank floor (0.28 ns) with
the route margin (0.05 ns) and the spread of the capture offset between the banks (0.12 ns) above it. The
designed lead rises from 0.5 to 0.55 ns, so that the tap search's tolerance of 0.05 ns and the drift of
about 0.03 ns from the tree stage to the routed database stay inside the band. The upper bound is not a
timing limit, as the next table shows, and only catches a wrong tap. Run-12 fails the band at ``u_buf1_b``
(0.381 ns on its final layout), which is the check's failing case.

Tap search. ``u_buf1_b`` missed because the rounds of choosing again settled on a late tap, since each
choice is made with the delay that the previous tap gave, and the other macros' moves change that delay.
The tree stage now tries, for every macro still outside the tolerance, the six taps within 300 um whose
arrival fits best, each measured in place, and keeps the best one. In run-13 every macro's lead lies at
0.515 to 0.554 ns at the tree stage and 0.459 to 0.558 ns routed, and the routed setup WNS rose from 0.102
to 0.206 ns.

Capture distance. The capture check holds 200 um in place of 300 um between a read data pin and its
register. Each 100 um of read data wire adds about 15 fF, which adds about 0.035 ns to the 512 x 64 access
with derate, so a register at 300 um could take 0.06 ns of a bank read that has 0.10 ns in run-12. The
capture fences already keep every register within 158 um (158 um at ``u_keys``, 113 to 137 um at the
banks, 99 um at the rings), so the tighter limit costs nothing.

What a larger lead takes. At the slow corner the lead moves time from the macro's input paths to its read
path one for one. At the fast corner the tree runs 0.44 times as long (register mean 0.967 ns against 2.189
ns), and each 0.1 ns of slow lead gives about 0.044 ns of fast lead. Hold into the inputs gains that, and
hold on the read data loses it. Worst paths per macro in run-12 (ECO stage):

============  ============  =========  ===========  ==========  =====
macro         input setup,  at         input hold,  read hold,  lead,
============  ============  =========  ===========  ==========  =====
              slow                     fast         fast        fast
``u_buf0_a``  4.535         ``A_BM``   0.150        1.985       0.231
``u_buf0_b``  4.542         ``A_BM``   0.160        1.998       0.231
``u_buf1_a``  4.594         ``A_BM``   0.160        1.963       0.228
``u_buf1_b``  4.623         ``A_BM``   0.137        2.010       0.183
``u_keys``    5.034         ``A_MEN``  0.170        1.529       0.212
``u_ring0``   5.251         ``A_MEN``  0.135        1.582       0.200
``u_ring1``   4.517         ``A_MEN``  0.149        1.580       0.198
============  ============  =========  ===========  ==========  =====

Times are in ns. The inputs are the address, data, enables and masks, and hold includes the 0.05 ns
uncertainty.

- A lead of 0.70 ns takes at most 0.32 ns more (from ``u_buf1_b``'s 0.38 ns) out of input setup slacks of
  4.5 ns and over, and ``u_ring1`` keeps 4.29 ns.
- Hold into the inputs keeps 0.135 to 0.170 ns at the fast corner, above the 0.10 ns hold margin. It would
  gain 0.07 to 0.14 ns at a lead of 0.70 ns, and at the band's lower bound of 0.45 ns ``u_buf0_a`` would
  keep 0.114 ns. 1,594 of the block's 3,510 hold buffers stand in front of SRAM inputs (1,140 on data, 373
  on masks, 69 on addresses, 12 on enables). In run-13 after the ECO stage the inputs keep 0.148 to 0.168
  ns of hold at the fast corner and 0.270 to 0.404 ns at the slow corner, where their Liberty hold is
  largest (0.96 to 1.06 ns on ``A_DIN`` and ``A_BM``).
- The fast corner takes the macros' only fast view, 1.32 V and -55 C, beside the cells' -40 C.
- The read data keep 1.53 ns of hold or more at the fast corner, which a lead of 0.70 ns would cut by 0.07
  to 0.14 ns.

SRAM clock lead per capture register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1 the lead is taken over each capture register's own clock. A macro's capture registers
are those whose D pin is on one of its ``A_DOUT`` nets, directly or behind repair's buffers. The lead over
one of them is its late clock arrival less the macro's late ``A_CLK`` arrival at the slow corner. The
capture arrival includes the clock gate (``sg13g2_slgcp_1``) and the gated branch's buffers, so no
allowance for the spread between registers is needed. A read closes when every lead is at least

    floor = access x 1.05 + wire + capture setup + 0.25 ns - 7.143 ns + (late - early capture clock) - common-path credit

which is the largest lead less read slack over the macro's capture registers. Figures of the register that
sets each floor (final layouts, extracted, slow, func; run-13 from its routed database, run-14 and run-16
from ``make record-sram-corner``):

============  ======  =====  =====  ======  ======  ======  ======  ======
macro         access  wire   setup  clock   floor,  floor,  floor,  check
              derated               spread  run-13  run-14  run-16  floor
============  ======  =====  =====  ======  ======  ======  ======  ======
``u_buf0_a``  6.796   0.001  0.322  0.269   0.314   0.334   0.333   0.34
``u_buf0_b``  6.800   0.001  0.322  0.268   0.319   0.337   0.336   0.35
``u_buf1_a``  6.796   0.001  0.321  0.258   0.323   0.323   0.323   0.33
``u_buf1_b``  6.799   0.001  0.322  0.256   0.324   0.327   0.325   0.34
``u_keys``    5.500   0.003  0.329  0.269   -0.958  -0.956  -0.951  -0.94
``u_ring0``   5.449   0.001  0.322  0.265   -1.029  -1.017  -1.019  -1.01
``u_ring1``   5.450   0.001  0.323  0.261   -1.020  -1.015  -1.019  -1.01
============  ======  =====  =====  ======  ======  ======  ======  ======

Times are in ns; access, wire, setup and the clock spread (the capture register's late less early clock)
are run-16's, and the common-path credit is 0.159 to 0.163 ns, so that, with the 0.25 ns uncertainty,
floor = access + wire + setup - 7.143 + spread + 0.087 to 0.091 ns. The check floor is the largest of the
three runs' floors plus 0.005 ns, since the layout stages' timer reads these paths up to 0.005 ns more
pessimistically than the checks' timer, rounded up to 0.01 ns. The spread grows with the tree: run-14's
register mean of 2.229 ns against run-13's 2.105 ns raised the banks' floors by up to 0.02 ns.

- Band. The clock-tree check holds every capture register's lead at the slow corner, after the tree and
  once routed, at or above the macro's floor plus the tree stage's setup margin of 0.25 ns, and at least
  0.55 ns, and at or below 0.90 ns. The floor plus 0.25 ns (0.58 to 0.60 ns on the banks) keeps a tap
  like run-12's late one on ``u_buf1_b`` (0.356 ns) from passing with a read slack that no repair can
  raise. The 0.55 ns applies to the rings and the key store, whose reads need no lead: it is the lead that
  the SRAM inputs' hold figures below were measured near (0.596 ns and more), since each 0.1 ns less
  takes about 0.044 ns from hold at the fast corner. The upper bound is the designed lead of
  0.65 ns with the tap tolerance (0.05 ns), the tree's skew target (0.15 ns) as the spread of one macro's
  capture clocks and 0.05 ns of drift to the routed layout. It is no timing limit and only catches a wrong
  tap. A capture register moved onto its macro's own clock net fails the check
  (``tests/cases/capture_clock_moved.tcl``).
- Design lead. The tree stage places each tap so that the macro leads its earliest capture register by
  0.65 ns (``sram_clock_lead``), within 0.05 ns. At the tolerance's lower edge (0.60 ns) a bank keeps 0.25
  to 0.27 ns over its floor, exactly the tree stage's setup margin and no more, and the drift to the routed
  layout is not covered. The bank reads meet the margin rule through the lead only because the taps
  landed at 0.642 to 0.688 ns routed (run-14; run-16 has the same taps). Run-15 designed 0.70 ns, and the
  tap search missed four banks by 0.05 to 0.22 ns, since a tree level is about 0.15 ns and no tap within
  reach fitted; the lead stays at 0.65 ns until the search is finer. Placement takes the same 0.65 ns as a
  latency on the SRAM clock pins.
- Run-14: least leads 0.619 to 0.699 ns at the tree stage (the flow's record) and 0.596 to 0.695 ns
  routed, the banks at 0.642 to 0.688 ns, 0.31 ns or more above their floors. Run-13 had 0.503 to 0.593 ns
  routed under the mean rule.
- What the lead takes. At the slow corner the lead moves time one for one from a macro's input paths to
  its read. Over the registers' mean, run-14's SRAM clocks lead by 0.601 to 0.685 ns routed, 0.645 ns on
  average, against run-13's 0.507 ns, which comes out of input setup slacks of 4.2 ns and more (run-13). At
  the fast corner each 0.1 ns of slow lead gives about 0.044 ns, which hold into the inputs gains and hold
  on the read data, 1.5 ns or more, loses.

Hold budget into the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow corner times the macros with their slow views (``*_slow_1p08V_125C``) beside the cells' slow
corner. The fast corner uses the macros' only fast view (``*_fast_1p32V_m55C``, 1.32 V and -55 C) beside
the cells' ``fast_1p32V_m40C``. Hold into an input is clock + path - Liberty hold. The clock term is what
the layout gives by design: the launching register's early clock less the macro's late clock, with the
common-path credit, less the 0.05 ns uncertainty; the lead sets it. The path is the register's
clock-to-output, the wires and logic, and the hold buffers that repair adds. Each group's budget is the
least slack it may keep on the final layout: 0.10 ns at both corners, the flow's hold margin. The slack
already carries the uncertainty and the 5 % derate, and the margin covers the difference between the
flow's extraction and sign-off's. The BIST inputs, ``A_DLY`` and the tied mask halves are held by tie
cells and have no hold path.

=======  ======  ======  =========  ===========  ===============  =====  =====
group    corner  budget  Liberty    clock, by    repair's share   final  route
                         hold       design       of the worst
=======  ======  ======  =========  ===========  ===============  =====  =====
A_ADDR   fast    0.10    0.25-0.33  0.09-0.19    up to 0.14       0.152  0.107
A_DIN    fast    0.10    0.30-0.39  0.13-0.19    up to 0.21       0.144  0.079
A_BM     fast    0.10    0.34-0.40  0.12-0.19    up to 0.20       0.137  0.079
enables  fast    0.10    0.12-0.16  0.09-0.19    none             0.145  0.142
A_ADDR   slow    0.10    0.73-0.82  0.32-0.52    up to 0.34       0.412  0.288
A_DIN    slow    0.10    0.87-1.01  0.42-0.52    up to 0.51       0.267  0.146
A_BM     slow    0.10    0.86-1.02  0.37-0.50    up to 0.41       0.326  0.184
enables  slow    0.10    0.29-0.35  0.33-0.52    none             0.456  0.449
=======  ======  ======  =========  ===========  ===============  =====  =====

Times are in ns, run-14, extracted, func, from ``make check-sram-hold``: the Liberty hold and the clock term
over the seven macros' worst pins, the hold buffers' share of the worst pin's path, and the least slack of
the group on the final layout and on the routed layout before the ECO stage.

- The enables met their budget at both corners in run-14 with no hold buffer. Their clock term depends on
  the launching registers' clocks, which no check bounds against the macro's clock; only the hold check
  itself does, at every build.
- The addresses, data and masks need repair where the Liberty hold exceeds the clock term and the path's
  own delay. Repair may add up to the group's setup slack at the slow corner less the route margin (over
  4 ns on every group), so setup never limits it, and the cost is area.
- The route stage leaves 0.079 ns at the fast corner, under the budget, and 0.146 ns at the slow corner;
  the ECO stage's hold pass brings every group to 0.137 ns or more at the fast corner. Run-16, release
  2.1's layout, keeps 0.136 ns fast (``u_ring1`` ``A_BM``) and 0.255 ns slow (``u_buf0_b`` ``A_DIN``) on
  the final layout, from 0.068 and 0.155 ns at the route stage. The check holds the final figures and shows the route stage's
  beside them. Removing the three hold buffers in front of ``u_ring0`` ``A_DIN[14]`` on run-13's final
  layout fails it (``tests/cases/sram_hold_buffer_removed.tcl``).

Timing at the SRAM table's corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make record-sram-corner`` times every read on the final layout (slow, func, extracted) as laid out, with
each ``A_CLK`` and ``A_DOUT`` at the capture check's limits (0.10 ns, 35 fF), and at the Liberty table's last
entry (0.595 ns, 64 fF). Worst read of each macro, run-16 (release 2.1's layout):

============  ======  ======  ======  ======  ======  ======
macro         7.143 ns                8.333 ns
------------  ----------------------  ----------------------
              layout  limits  table   layout  limits  table
============  ======  ======  ======  ======  ======  ======
``u_buf0_a``  0.313   0.230   0.007   1.503   1.420   1.197
``u_buf0_b``  0.355   0.277   0.055   1.546   1.467   1.245
``u_buf1_a``  0.355   0.271   0.049   1.545   1.461   1.239
``u_buf1_b``  0.333   0.251   0.029   1.523   1.441   1.219
``u_keys``    1.661   1.599   1.376   2.852   2.789   2.566
``u_ring0``   1.624   1.541   1.321   2.814   2.731   2.511
``u_ring1``   1.714   1.639   1.419   2.904   2.829   2.609
============  ======  ======  ======  ======  ======  ======

- At the table's corner the derated 512 x 64 access rises from 6.80 to 7.06 ns and the capture setup to
  0.36 ns, so the banks' floor rises to 0.63 to 0.64 ns. Run-16's bank leads of 0.642 to 0.690 ns meet it,
  ``u_buf0_a`` by 0.007 ns (run-14: 0.008 ns). The designed lead does not cover that corner: a tap at the tolerance's lower
  edge (0.60 ns) would miss by up to 0.04 ns, so run-16 meets it by where its taps landed. Run-13, at
  0.55 ns over the mean, missed there by 0.031 to 0.095 ns. The 8.333 ns columns were timed in sessions of
  their own and differ from the 7.143 ns ones by the period alone (1.190 ns), since the paths are the same.
- The block does not rest on that corner. A ``sg13g2_buf_4`` beside each macro drives its ``A_CLK`` (0.057
  to 0.065 ns in run-16), the capture fences keep each ``A_DOUT`` net at 15 to 26 fF, and the capture check
  holds 0.10 ns and 35 fF, where the worst read keeps 0.230 ns.
- At 8.333 ns every read keeps 1.197 ns or more at the table's corner.
- The macros' clock slews and read loads lie inside the block, so the chip sets no condition on them
  (integration notes, Timing).

Ceiling
~~~~~~~

The logic sets the practical ceiling. The reorder unit's worst path needs 6.92 ns (144.5 MHz) and the AES
round 6.74 ns as they stand in run-12. The memories come next. Their Liberty states no minimum period,
only a 0.4 ns minimum pulse width on ``A_CLK``, so the timer checks none. A period shorter than the access
itself (6.48 ns at the layout's slew and load, 6.80 ns with derate) would start an access before the
previous one has delivered its data, which the model does not show to work, so without the maker's cycle
time we take 6.80 ns (147 MHz) as the memories' limit. At the Liberty table's worst slew and load the
derated access is 7.06 ns, only 0.08 ns below 7.143 ns. A bank read with a per-register floor of 0.34 ns
at 7.143 ns needs a lead of 0.34 + (7.143 - T) ns at a period T. The clock-tree check's lower bound
(0.58 to 0.60 ns on the banks from release 2.1) covers that down to about 6.90 ns, and run-14's least
bank lead of 0.642 ns down to 6.84 ns.

Clock tree at 7.143 ns
~~~~~~~~~~~~~~~~~~~~~~

================================================  ===============================================================
figure (run-12, ECO stage, extracted)             value
================================================  ===============================================================
insertion delay, slow, registers of ``clk_core``  mean 2.189 ns, 1.652 to 2.363 ns
insertion delay, fast                             mean 0.967 ns
tree depth (cts stage)                            13 to 15 buffers, 1,340 buffers on ``clk_core``
read of ``u_buf1_b``, launch                      11 tree buffers and the tap buffer
read of ``u_buf1_b``, capture                     11 tree buffers, the clock gate and 3 buffers of the gated tree
read of ``u_buf1_b``, shared                      first 8 buffers (common-path credit 0.134 ns)
worst reorder path, each side                     14 buffers, the first 5 shared (to 0.775 ns)
================================================  ===============================================================

Derate. We timed the ECO database again with the clock paths' derates at 1.0 and compared the slack (ns,
slow corner).

=======================  =======  =============  =====
path                     derated  clocks at 1.0  cost
=======================  =======  =============  =====
read of ``u_buf1_b``     0.102    0.178          0.076
read of ``u_buf0_b``     0.259    0.299          0.040
read of ``u_keys``       1.400    1.520          0.120
AES round                0.405    0.442          0.037
reorder, any register    0.227    0.360          0.133
``egr_ready`` (clk_egr)  1.406    1.542          0.136
ingress inputs           1.764    1.968          0.204
=======================  =======  =============  =====

The 5 % on the unshared parts of launch and capture costs about a tenth of the unshared insertion delay. It
takes 0.13 ns (1.9 % of the period) from the reorder paths, whose clocks part after 5 of 14 buffers, and
0.04 to 0.08 ns from the bank reads, which share 8. On the bank reads the derate of the access itself weighs
more, 0.32 ns. A tree of 1.6 ns, as the trial with 400 um spacing gave, would save about 0.04 ns on the
reorder paths and less on the reads. That is below the run-to-run spread of about 0.1 ns, and the lead buys
the reads time one for one with no area, so a shallower tree is not worth a rebuild.

Added area
~~~~~~~~~~

======================================  ================  ========================
figure                                  run-10, 8.333 ns  run-12, 7.143 ns
======================================  ================  ========================
synthesized cells                       45,395            45,187 (7,845 registers)
utilization, placed                     52.0 %            52.2 %
standard-cell area, routed              990,062 um2       981,318 um2
standard-cell area after the ECO stage  990,062 um2       999,727 um2
cells, final                            60,802            60,782
utilization, final                      53.9 %            54.0 %
hold buffers added by the ECO stage     none              2,051 (18,409 um2)
======================================  ================  ========================

Run-10's figures are those of its record and of the run table, and its ECO stage changed nothing. Run-12's
come from its synthesis log and stage summaries. Its final utilization applies the floorplan check's formula
to the ECO database, and run-10's is the final floorplan check's. The final cell counts come from different
counters (sign-off's for run-10, the ECO stage's for run-12).

- At placement, repair left 5,118 buffers (49,275 um2) and 2,104 inverters (16,504 um2), and timing-driven
  placement grew the cell area by 6.8 %. The run-10 record has no such breakdown.
- Before the ECO the block routed 0.9 % smaller in cell area than run-10. The ECO stage then added 1,175
  hold buffers in func, for 39 endpoints under the 0.10 ns hold margin, and 876 in shift, for 4 endpoints
  (the worst at -0.008 ns on ``u_core_reset.stage1``). Of the block's 3,510 hold buffers, 1,474 now stand in
  front of scan inputs.
- Placed utilization is 52.2 %, inside the 52 +/- 2 % of the specification's outline.

Technology set-up and margins
-----------------------------

The technology set-up is generated from the installed kit at build time and only removes cells or tightens
rules. Synthesis and timing repair both leave out the kit's own excluded cells, the delay cells
(``sg13g2_dlygate*``), fill and decap cells, the antenna cell and the tri-state cells. Timing repair also
leaves out the ``_1`` size of each cell family that has a larger size, because a ``_1`` cell chosen by
repair tips over on the first long wire at the slow corner. Synthesis may still use ``_1`` cells. Scan
flops, latches and clock gates are barred in synthesis only, since the scan stage and the wrappers place
them. The routing tracks are generated on a 0.48 um by 0.42 um grid on Metal1 to Metal5, the pin grid of
the cells.

Margins. Repair aims for the setup margins below at each stage, and for a hold margin of 0.10 ns, which
the SRAM inputs needed on this kit. Each setup margin covers the stage's largest optimism (its slack less
the routed slack at one endpoint), rounded up to 0.05 ns, over the routed runs at the layout's period. The
optimism is taken at those of the routed design's 200 worst setup endpoints whose routed worst path was
already present at the stage: the same cells by instance name from startpoint to endpoint, each driving
the next. A resized cell keeps the path; an added or removed buffer or another startpoint changes it. A
path that a later stage builds is held by that stage's own margin, so its optimism counts at the stage
that built it and not at the earlier one, whose estimate it never was. The prediction check measures
this at every build and fails when a stage's optimism on unchanged paths exceeds its margin (section
Setup margins at 7.143 ns).

We hold each stage's prediction to the specification's limit of 0.3 ns over the routed design's 200 worst
setup endpoints, at the slow corner in functional mode. The figure is the WNS that the stage predicts over
that set less the routed WNS over the same set. The mean absolute difference per endpoint over the set is
a second figure, held to the same limit. Each stage is timed as the flow sees it:

- Placement has ideal clocks and placement estimates. The SRAM clock pins take the designed lead (0.55 ns
  to release 2.0, 0.65 ns from release 2.1) as a latency of their own, which is removed once the tree is
  built.
- The clock tree stage has the propagated tree and placement estimates.
- The routing row is the route stage's layout as routed globally after its repair, with the router's own
  estimates from the global routes. The detailed router takes this layout.
- The routed slack comes from OpenRCX extraction with the kit's rules.

============  ============  ===========  ========  =========  ===========  =================
stage         setup margin  hold margin  WNS diff  mean diff  mean abs.    largest optimism
============  ============  ===========  ========  =========  ===========  =================
placement     0.40 ns                    +0.113    +0.148     0.148        0.251 (0.351)
clock tree    0.25 ns       0.10 ns      -0.052    -0.036     0.046        0.091 (0.229)
routing       0.05 ns       0.10 ns      -0.071    -0.095     0.096        0.046 (0.046)
============  ============  ===========  ========  =========  ===========  =================

The differences are in ns, from a routed run of the frozen RTL with these settings, whose routed WNS
over the set was 1.033 ns. The largest optimism of the three runs stands in parentheses. Placement is
optimistic because ideal clocks miss the skew and derate of the tree. After the tree the predictions are
mostly pessimistic, since the nets of the worst paths, most of them in the reorder unit, route with about
12 % less capacitance than the block's average that the estimates use. The largest optimism before global
routing was at ``u_realign.g_capture[1].captured[4]``, which sits 606 um from its SRAM pin on the far side
of ``u_buf0_b``, so that its wire detours round the macro where no estimate before global routing sees it.
The margins change what repair does even on paths that meet, so the figures move by about 0.1 ns from one
run to the next.

Wire RC before extraction. Each layer's R and C are fitted to the kit's extraction (OpenRCX with the kit's
rules) over the routed nets of two routed runs, and must come within 5 % per layer. Coupling capacitance
counts whole for each net, as the timer counts it. Placement estimates take signal wires as the mean of
Metal2 and Metal3. Clock wires have values of their own, fitted to the clock nets alone, because the
tree's upper levels route at double spacing and its leaves on sparse upper layers, which puts them about
20 % below any layer's average. Metal1 carries no routed wire and keeps its value from the technology LEF.

============  ===========  ===========  ============================
wires         R (kohm/um)  C (pF/um)    extracted, R and C
============  ===========  ===========  ============================
Metal1        8.44e-4      1.22e-4      no routed wire
Metal2        4.59e-4      1.40e-4      -0.2 %, +0.1 %
Metal3        4.52e-4      1.59e-4      +0.1 %, -0.1 %
Metal4        4.38e-4      1.43e-4      +0.1 %, +0.6 %
Metal5        4.42e-4      1.37e-4      +0.0 %, +1.1 %
signal nets   4.56e-4      1.50e-4      +1.6 %, +1.2 %
clock nets    4.46e-4      1.18e-4      -0.1 %, +0.2 %
============  ===========  ===========  ============================

The last column gives how far the flow's values lie from the extracted ones in that run. Each via of Via1
to Via4 counts 2.0e-2 kohm and TopVia1 4.0e-3 kohm, as extracted.

Plan deviations
---------------

The design as built differs from the reviewed plan in these points.

===============================================  ===============================================  ====================================================
planned                                          as built                                         reason
===============================================  ===============================================  ====================================================
every input goes straight into one flop          ``egr_ready`` drives the load enable of the      a full-rate valid/ready output cannot take ready
                                                 egress output register and read pointer          into one flop without a skid stage, and the 3.7 ns
                                                 through one gate of the RTL                      input budget leaves 4.3 ns for the gate and enable
Metal5 straps over the SRAMs and across the      Metal5 straps over the SRAMs only, TopMetal1     straps parallel to the rails block the rails' via
core                                             straps reach the rails directly                  stacks, which the grid generator cannot repair
bank select in two steps, then realignment       channel select and 32-bit shift in one step      saves an edge of latency
arrival pulse at header accept                   arrival pulse at the first buffer write          a full buffer cannot look like an empty frame, and
                                                 (edge 3)                                         two 1,024-word frames fit together
writer always wins a bank                        one write postponed when the reader trails       a reader trailing by an even number of words could
                                                 within 6 words on the same bank                  not catch up
soft blockages keep the pin channels for the     60 % density limit on the channel rows during    the legalizer treats a density-limited blockage as
capture logic                                    global placement only                            full
early work kept on channel and sequence          also link, parity and nonce compared, key        two flows can share a channel and a sequence number
                                                 kept when link and parity match
frames whose key fetch began before a key        frames accepted before the write completes may   the key is fetched at the header and again at the
write use the old key                            use either key, never a mix                      release
each FIFO side reset by the other domain's       down and isolated flags through two-stage        no running domain is cleared asynchronously and no
reset through a reset synchronizer               synchronizers                                    minimum reset width is needed
first packet beat into the FIFO at edge 19       edge 20                                          the 64-bit plain stream carries a block's two beats
                                                                                                  on consecutive edges
===============================================  ===============================================  ====================================================
