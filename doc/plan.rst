RXE design plan
===============

RXE is the bonded-receive privacy and deaggregation engine of the coax bridge chip. It takes frames from
the two bonded PHY channels, puts each flow back in sequence order, decrypts the frames with AES-128 in
counter mode, splits each frame into its Ethernet packets, checks each packet's FCS and hands the packets
to the bridge switch on a 64-bit bus in its own clock domain. What is seen at the ports and registers is
specified in the interface specification; this plan gives the design behind it.

The block is one flat level, ``rxe``, on IHP SG13G2. Core clock ``clk_core`` runs at 120 MHz (8.333 ns)
and egress clock ``clk_egr`` at 125 MHz (8.0 ns), asynchronous to each other. Scan shift runs both at
25 MHz.

Units
-----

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
u_egr            rxe_egress                       packet and response merge, asynchronous FIFO, egress port
u_buf0_a ...     rxe_sram_512x64 and others       SRAM wrappers, clock gate, synchronizers
===============  ===============================  ===========================================================

Buffers. Each channel has two 512 x 64 banks (``u_bufC_a`` even, ``u_bufC_b`` odd 64-bit words), 1,024
64-bit words in all. A buffer address is a 10-bit 64-bit word address whose bit 0 selects the bank.
Every frame starts on a 64-bit boundary: word ``2k`` of a frame is in the low half of buffer word
``start + k`` and word ``2k+1`` in its high half. A frame of ``L`` words takes ``ceil(L/2)`` buffer words.
Pointers that cross units count 64-bit words modulo 2,048 (11 bits), so that a full buffer and an empty
one differ.

Descriptor rings. Each channel's ring (``u_ring0``, ``u_ring1``, 256 x 32) has one entry per frame,
allocated in arrival order: the ring index is the channel's count of accepted data frames modulo 256.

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

Streams use valid and ready; a beat moves on a rising edge with both high, and valid, once raised, holds
with its data until accepted. Pulses are one cycle long. All signals are in the ``clk_core`` domain except
the egress port.

Buffer read (``u_realign`` to ``u_ingC``). The reader drives ``readC_request`` and ``readC_address[9:0]``
from registers. ``readC_grant`` answers in the same cycle and is low when the ingress writes the same bank
in that cycle (the writer wins and the reader tries again). A read granted in cycle ``t`` is registered into
the bank's command at edge ``t+1``, sampled by the SRAM at edge ``t+2`` and captured by the reader's
register at the macro at edge ``t+3``.

Write progress (``u_ingC`` to ``u_realign``). ``writeC_pointer[10:0]`` counts the 64-bit words whose write
command has been registered. A buffer word below it may be read from the next cycle on, so the reader can
trail the writer inside a frame (cut-through).

Frame status (``u_realign`` to ``u_ingC``). ``statusC_index[7:0]`` selects a ring index and
``statusC_error`` returns whether that frame was padded or cut at ingress. It is final once the frame's
last buffer word is written, and cleared when the index is allocated again.

Arrival (``u_ingC`` to ``u_reorder``). ``arrivalC_valid`` pulses when a data header is accepted, with
``flow`` (``link * 4 + priority``), ``sequence``, ``index`` (ring index) and ``address`` (buffer start). The
reorder unit accepts every arrival; headers on one channel are at least 6 cycles apart.

Space (``u_reorder`` to ``u_ingC``). ``ringC_used[8:0]`` counts allocated ring entries not yet reclaimed and
``reclaimC_pointer[10:0]`` is the buffer start of the oldest of them. Ingress accepts a header of length
``L`` only when ``ringC_used`` (plus an arrival not yet counted) is below 256 and ``ceil(L/2)`` words are
free: 1,024 when the ring is empty, else ``1024 - (writeC_pointer - reclaimC_pointer) mod 2048``.

Hold-off (``u_ingC`` to ``u_reorder``). ``holdC_space`` is high while a data header waits for space.
``holdC_management`` is high while a management frame waits for the configuration unit. They pause the
timeout as the interface specification says.

Release (``u_reorder`` to ``u_realign``). A stream of whole frames to send, one descriptor a frame:
``release_channel``, ``release_index``, ``release_address``, ``release_sequence``, ``release_flow``. Late
frames are discarded inside the reorder unit and never released.

Left (``u_realign`` to ``u_reorder``). ``left_valid`` pulses with ``left_channel`` and ``left_index`` when the
last buffer word of a released frame has been read, so its space can be reclaimed.

Next frame (``u_realign`` to ``u_aes``). A stream of frame descriptors, ``frame_link``, ``frame_parity``,
``frame_nonce[63:0]``, ``frame_channel``, ``frame_sequence`` and ``frame_length`` (``L``), read from the
frame's first two buffer words. It is offered as soon as the frame is picked, while the previous frame's
payload still streams.

Payload (``u_realign`` to ``u_aes``). The frame's words 3 to ``L-1`` as 64-bit beats, payload byte 0 in
bits 7:0 of the first beat. ``payload_last`` marks the frame's last beat, ``payload_half`` that only its low
32 bits are payload, and ``payload_error`` on that beat the frame status from ingress. Frames follow the
order of their descriptors.

Early path (``u_ingC`` to ``u_aes``). ``earlyC_header_valid`` pulses at a data header with ``link``,
``parity`` and ``sequence``; ``earlyC_nonce_valid`` pulses when word 2 is accepted, with ``nonce``. The AES
unit may fetch that key and compute block 0 ahead of the release. When the next frame descriptor names
the same channel and sequence, the work is kept; otherwise it is discarded.

Plain (``u_aes`` to ``u_deagg``). The decrypted payload in the same beats as the payload stream, with
``plain_last``, ``plain_half`` and ``plain_error``.

Packet (``u_deagg`` to ``u_egr``). Packet beats with ``packet_start``, ``packet_end``, ``packet_bytes``
(1 to 8 on the end beat, 8 elsewhere) and ``packet_error`` (frame error, on the end beat). Lanes past
``packet_bytes`` are 0.

CRC (``u_egr`` and ``u_crc``). Each beat written into the FIFO is shown on ``crc_beat_*``.
``crc_result_valid`` pulses one cycle after an end beat, with ``crc_result_error``. The FIFO's write side
sets ``fcs_error`` in that end beat's entry before passing the entry to the read side.

Management (``u_ingC`` to ``u_cfg``). The words of one management frame, header included, with
``management_start`` and ``management_end``. The configuration unit takes one frame at a time and holds
``managementC_ready`` low while busy.

Response (``u_cfg`` to ``u_egr``). One beat, ``response_data[63:0]`` and ``response_error``.

Key update (``u_cfg`` to ``u_aes``). ``key_update_valid`` holds ``key_update_slot[4:0]`` and
``key_update_key[127:0]`` until ``key_update_done`` pulses after both halves are written.

Configuration (``u_cfg`` to ``u_reorder``). ``timeout_cycles[23:0]``, ``settle_cycles[23:0]``, and a
``flow_reset_valid`` pulse with ``flow_reset_flow``.

Counters. Units pulse ``count_*`` for each event; ``count_lost_valid`` carries ``count_lost_amount``.
