RXE interface specification
===========================

RXE receives bonded frames from the two PHY channels, restores each flow's sequence order, decrypts the
payload with AES-128 in counter mode, splits it into Ethernet packets, checks each packet's FCS and
delivers the packets to the bridge switch. Management frames on either ingress channel read and write
registers and keys, and their responses leave on egress. This document gives everything that can be
seen at the ports and registers. The design and its sizes are in the plan.

Ports
-----

All ingress and egress signals are registered at the block boundary. A transfer takes place on a rising
clock edge at which both ``valid`` and ``ready`` are high.

================  ===  =====  ========  ====================================================
port              dir  width  clock     meaning
================  ===  =====  ========  ====================================================
ing0_valid        in   1      clk_core  word valid, channel 0
ing0_ready        out  1      clk_core  channel 0 accepts a word
ing0_data         in   32     clk_core  frame word, byte 0 in bits 7:0
ing0_start        in   1      clk_core  first word of a frame (header)
ing0_end          in   1      clk_core  last word of a frame
ing1_*            ...  ...    clk_core  channel 1, the same as channel 0
egr_valid         out  1      clk_egr   beat valid
egr_ready         in   1      clk_egr   the switch accepts a beat
egr_data          out  64     clk_egr   packet data, byte 0 in bits 7:0
egr_start         out  1      clk_egr   first beat of a packet
egr_end           out  1      clk_egr   last beat of a packet
egr_bytes         out  4      clk_egr   valid bytes in the end beat, 1 to 8 (8 on other beats)
egr_status        out  4      clk_egr   status on the end beat (0 on other beats)
clk_core          in   1                core clock, 120 MHz
clk_egr           in   1                egress clock, 125 MHz, asynchronous to clk_core
rst_core_n        in   1                core domain reset, active low, asynchronous assertion
rst_egr_n         in   1                egress domain reset, active low, asynchronous assertion
test_mode         in   1                scan test mode, static
scan_en           in   1                scan shift enable, static in each mode
scan_in           in   8                scan chain inputs
scan_out          out  8                scan chain outputs
================  ===  =====  ========  ====================================================

The block holds ``egr_valid`` high with the beat unchanged until the beat is taken, except through an egress
reset. It takes an ingress word only at an edge where ``valid`` and ``ready`` are both high, so a PHY may
lower its ``valid`` without a transfer.

``egr_status`` bits on the end beat:

===  ============  ==========================================================================
bit  name          set when
===  ============  ==========================================================================
0    fcs_error     the packet's FCS does not match its contents
1    frame_error   the frame's length disagreed with its end word or its aggregation header,
                   or a management command was malformed
2    aborted       the packet was cut short by a core domain reset
3    response      the beat is a management response
===  ============  ==========================================================================

Frame format
------------

A frame is a sequence of 32-bit words on one ingress channel, from a word with ``start`` to a word with
``end``. Byte ``n`` of a word is bits ``8n+7:8n``. The first word is the header.

=======  ============  ============================================================
bits     field         meaning
=======  ============  ============================================================
31       type          0 data, 1 management
30:27    link          link index, the source node (0 to 15)
26:25    priority      priority (0 to 3)
24       parity        key parity, selects the even (0) or odd (1) key of the link
23:12    sequence      sequence number of the frame within its flow
11       reserved      sent as 0, ignored
10:0     length        frame length in words, header included
=======  ============  ============================================================

A data frame has this layout, by word index:

=========  ===============================================================
word       contents
=========  ===============================================================
0          header
1, 2       nonce bytes 0 to 3 and 4 to 7
3 to L-1   payload, encrypted from its first byte (payload byte 0 is word 3
           byte 0)
=========  ===============================================================

A data frame's length ``L`` must lie between 6 and 1,024 words. A data frame with a length outside
that range is discarded at ingress and counted in ``FRAME_ERRS``; nothing of it leaves on egress.

Frame length and end word. The block holds a frame to the length in its header. If ``end`` comes
on an earlier word, the frame is completed with zero words and carries the frame-error status. If
word ``L-1`` comes without ``end``, the frame ends there with the frame-error status, and the words up
to and including the next ``end`` are discarded. A ``start`` word always begins a new frame; a frame
that was still open is closed as if its ``end`` had come early. While an early frame is padded, the
channel's ``ready`` is low. Words outside a frame (``valid`` without a preceding ``start``) are accepted
and dropped.

Payload. Decrypted, the payload begins with an 8-byte aggregation header. Read as a little-endian
64-bit value ``A`` (payload bytes 0 to 7), it holds:

=======  =====================================
bits     field
=======  =====================================
11:0     length of packet 0 in bytes
23:12    length of packet 1
35:24    length of packet 2
47:36    length of packet 3
59:48    length of packet 4
63:60    packet count N, 1 to 5
=======  =====================================

Packet ``i`` follows packet ``i-1`` and starts at a 4-byte boundary of the payload; its length is padded
up to a multiple of 4 bytes. Each packet's last 4 bytes are its Ethernet FCS. The header agrees with
the frame when ``2 + sum(ceil(len_i / 4)) = L - 3`` words.

- A header with ``N`` of 0 or above 5, or a listed length of 0, is invalid. The frame is discarded and
  counted in ``FRAME_ERRS``.
- If the listed packets are shorter than the payload, they are delivered, the words after them are
  discarded, and the last packet carries the frame-error status.
- If the listed packets are longer than the payload, the packets are delivered up to the end of the
  payload. The packet that the frame's end cuts ends there and carries the frame-error status; the
  packets after it are not delivered. A listed packet that would start exactly at the end of the payload
  is not delivered, and the frame-error status goes on the last packet delivered.
- A frame that was completed or cut because of its end word carries the frame-error status on its last
  delivered packet.

Every frame with the frame-error status, or discarded as above, adds one to ``FRAME_ERRS``.

Decryption
----------

Each data frame is decrypted with AES-128 (FIPS-197) in counter mode. The key is the one stored for the
header's link and parity. Counter block ``j`` (``j`` = 0, 1, ...) is 16 bytes: bytes 0 to 7 are the nonce
bytes 0 to 7, and bytes 8 to 15 hold ``j`` as a 64-bit big-endian number. Byte ``n`` of a block maps to the
AES state as in FIPS-197 section 3.4 (row ``n mod 4``, column ``n div 4``). The encrypted counter block
``j`` is XORed with payload bytes ``16j`` to ``16j+15``.

FCS check
---------

A packet's last 4 bytes, read as a little-endian 32-bit value, must equal the one's complement of the
CRC-32 of its other bytes (IEEE 802.3 clause 3.2.9: polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF). A packet of 4 bytes or less always has ``fcs_error``. A packet whose FCS fails leaves
with ``fcs_error`` set and adds one to ``FCS_ERRORS``. Packets are always delivered whole, FCS included.

Egress
------

Each packet leaves as ``ceil(len / 8)`` beats. Packet byte ``k`` is in beat ``k div 8``, byte lane
``k mod 8``. The first beat has ``egr_start``, the last has ``egr_end``, ``egr_bytes`` and the status.
The padding bytes of the frame are not delivered. Lanes past ``egr_bytes`` in the end beat carry 0.
Beats of one packet are never interleaved with another packet or a response.

A management response is one beat with ``egr_start``, ``egr_end``, ``egr_bytes`` = 8 and status bit 3.
Responses are inserted only between packets; where a response and a data packet are both waiting at a
packet boundary, the response goes first.

For a data frame of a seeded flow with no other traffic and ``egr_ready`` high, the first packet beat is
written into the egress FIFO at the 19th ``clk_core`` edge after the edge that takes the header, and is
transferred on the egress port one core period and four to five egress periods after that write.

Reorder
-------

A flow is the pair (link, priority), 64 flows in all; its index is ``link * 4 + priority``. A bonded
frame travels whole on one channel. Frames of one flow may use either channel, and each channel carries
a flow's frames in increasing sequence order. Sequence numbers compare modulo 4,096: ``a`` is ahead of
``b`` when ``(a - b) mod 4096`` lies between 1 and 2,047, and behind it when it lies between 2,048 and
4,095.

The block keeps an expected sequence number for each flow and delivers each flow's frames in order of
sequence number. Frames of different flows may leave in any order relative to each other.

- Seeding. After reset, and after a flow reset by ``FLOW_RESET``, a flow is unseeded. Its first frames are
  held for ``SETTLE`` core cycles after the first of them arrives. The flow then takes the lowest
  sequence number it holds as its expected number and is seeded. Of two held numbers, the lower is the
  one behind the other in the modulo-4096 sense above.
- Release. A seeded flow's frame whose sequence number equals the expected number is delivered, and the
  expected number becomes the next one. A frame is delivered when the realigner takes it, which under a
  decryption backlog can be long after its arrival.
- Late and duplicate frames. A frame that is behind its seeded flow's expected number on arrival, or that
  finds itself behind it at the head of its channel's queue, is discarded and counted in ``LATE``. The
  second kind is discarded when the release stage next picks its flow, which waits while a released frame
  waits for the realigner, so under an egress stall it can keep its space for thousands of cycles.
- Timeout. A seeded flow that holds frames, none of them with the expected number, counts the core cycles
  that it waits. When the count reaches ``TIMEOUT``, the flow's expected number jumps to the lowest
  sequence number it holds, the skipped numbers are added to ``LOST``, and that frame is delivered. The
  count restarts whenever a frame of the flow is delivered.
- Flush timing. Timeouts and settles take effect one at a time. Each takes effect at most 11 core cycles
  after the later of two events, its flow's count reaching ``TIMEOUT`` or ``SETTLE`` and the flush before
  it taking effect, whatever the traffic on the ingress channels. To keep this bound, once a flush has
  waited 8 cycles both channels hold back the first buffer write of their next data frame for up to 4
  cycles, during which ``ready`` may be low. A flow's missing frame whose header reaches the pins within
  those 11 cycles may be delivered ahead of the timeout, or come after it and be discarded as late; which
  of the two is not specified.
- Pausing the count. The count does not advance in a cycle in which some ingress channel that holds none
  of the flow's frames is held off either by a waiting management frame, or by a full buffer or
  descriptor ring while another frame is waiting to be delivered. A frame that the realigner has taken
  and not yet read out of its buffer still counts as waiting here. A channel that holds a later
  frame of the flow cannot carry the missing one, so it never pauses the count.
- Capacity. The block holds frames of up to ``NUM_CONTEXTS`` flows at once (8 in this build). A flow reset
  while it holds frames counts as a further flow until those frames have left. A frame of a further flow
  is discarded at its arrival and counted in ``DROPPED``. The channel never waits for a context, but the
  dropped frame has taken its buffer room and a ring entry, and that space returns in arrival order like
  any other frame's. Behind a frame that waits for a missing number, frames of further flows can therefore
  fill the ring (after about 250 six-word frames) and hold the channel off until the waiting frame leaves
  or times out.
- Space. A channel lets a data frame into its buffer only when the buffer has room for the whole frame and
  its descriptor ring has a free entry. The header and up to two more words may still be taken at the pins
  into the port register and skid buffer; ``ready`` then stays low until the space is there. The buffer
  holds 1,024 buffer words of 64 bits per channel, and a frame of ``L`` words takes ``ceil(L/2)`` of them;
  the ring holds 256 frames. Space returns in arrival order as frames leave, so a frame that waits for an
  earlier sequence number also holds back the space of frames that arrived after it on its channel, until
  it leaves or times out. How soon the space returns after a frame leaves is not specified (it can lag
  by tens of cycles). Management frames and frames discarded at ingress take no space.
- Crossed flows. When each channel holds off, for want of buffer room or a ring entry, a data frame with
  the expected number of a flow whose frames wait in the other channel's buffer, neither frame can be let
  in, and no frame waits to be delivered, so the two flows' counts run. The flow that reaches ``TIMEOUT``
  first skips its held frame, which is counted in ``LOST``, and delivers the frames it holds. Their space
  returns, and the other flow's held frame can then be let in. That flow loses its frame as well only if
  its own count reaches ``TIMEOUT`` within the first flow's flush wait or before its held frame is let in.
  A skipped frame that is let in later is behind its flow's expected number, and is discarded and counted
  in ``LATE``. Neither channel needs to
  be full: a channel holding 513 buffer words refuses a frame of 1,024 words. No frame is lost this way
  while on each channel the frames that wait for the other channel take at most 512 buffer words (the
  buffer less the longest frame) and 255 ring entries.

Management
----------

A management frame (header type 1) is executed by the block and is neither reordered nor decrypted.
Only the header's type and length are read. Word 1 is the command:

=======  ==========  ==============================================================
bits     field       meaning
=======  ==========  ==============================================================
31:28    opcode      1 register write, 2 register read, 3 key write
27:8     reserved    sent as 0, ignored
7:0      address     register address (opcodes 1 and 2); key slot (opcode 3)
=======  ==========  ==============================================================

- Register write: length 3, word 2 is the value.
- Register read: length 3, word 2 is ignored.
- Key write: length 6, words 2 to 5 are key bytes 0 to 15 (byte 0 in word 2 bits 7:0). The key slot is
  address bits 4:1 for the link and bit 0 for the parity; bits 7:5 must be 0.

Each management frame gets one response beat: bits 31:0 repeat the command word, or are 0 whenever the
frame ended before its command word; bits 63:32 hold the
register's value after the command (register read and write) or 0 (key write or a malformed command).
The response has the
frame-error status when the opcode is not 1 to 3, the length does not suit the opcode, the register
address is not in the map, or key slot bits 7:5 are not 0; such a command changes nothing and counts in
``FRAME_ERRS``. A management frame whose received word count differs from its header length is malformed
too. A write to a
read-only register changes nothing and is not an error. A key write is answered after both halves of
the key are stored. Every data frame whose header is accepted after that uses the new key. A frame whose
header was accepted before the write completed may use either key, because its key may be fetched at its
header and again at its release, but never a mix of the two.

Management frames from the two channels are executed one at a time, in order of arrival. When both
channels present a management header in the same cycle, channel 0 goes first. While a management frame
waits for the one before it, or for its response to leave, its channel's ``ready`` is low.

A header is passed on as soon as it is loaded. A header that arrives while its channel has nothing of an
earlier frame left to finish is executed in order of arrival, channel 0 first in one cycle. Two cases
keep a later order: a header that arrives while its channel still writes or pads an earlier data frame
(a header that follows an early end word at once is accepted and waits for the padding), and a header
that arrives while its channel's previous management frame is still waiting for the configuration unit.
Such a header is passed on when the earlier frame is done, and a management header of the other channel
that arrives after it, but before then, can be executed first. This is the order of release 1.2 (metal
revision 1 of release 1.1), which release 2.0 takes into its base layers. Release 1.1 passed a header on
only once its next word had arrived, so a management frame whose second word came later than the header
of a frame on the other channel was executed after that frame.

A start word that closes an open management frame makes that frame malformed. It gets exactly one
response, with the frame-error status and bits 63:32 zero, and counts once in ``FRAME_ERRS`` and in ``MGMT``. The start word then begins a frame of its own.

Registers
---------

Registers are 32 bits wide. Counters are 16 bits, wrap at 65,536, read as zero above bit 15 and are
cleared by a core reset only. A counter read in the cycle in which it counts returns the value before
the count.

=======  ===========  ======  ==========  =======================================================
address  name         access  reset       meaning
=======  ===========  ======  ==========  =======================================================
0x00     ID           RO      0x52584531  block identification
0x01     TIMEOUT      RW      0x00004000  bits 23:0, reorder timeout in core cycles (bits 31:24 read 0)
0x02     SETTLE       RW      0x00000400  bits 23:0, settle time of an unseeded flow in core cycles
0x03     FLOW_RESET   WO      0           a write makes flow bits 5:0 unseeded and discards its
                                          expected number; reads 0
0x04     REVISION     RO      0x00002200  bits 15:8, release of the base layers (0x22 for release
                                          2.2; 0x21 for 2.1; 0x20 for 2.0 and 2.0.1; 0x11 for 1.1
                                          and 1.2);
                                          bits 7:0, metal revision (0x00); bits 31:16 read 0
0x10     FRAMES0      RO      0           data frames accepted on channel 0 (not those discarded
                                          for their length)
0x11     FRAMES1      RO      0           data frames accepted on channel 1
0x12     DROPPED      RO      0           frames discarded because no context was free
0x13     LOST         RO      0           sequence numbers skipped at timeouts
0x14     LATE         RO      0           late and duplicate frames discarded
0x15     FRAME_ERRS   RO      0           frames with the frame-error status or discarded as malformed
0x16     FCS_ERRS     RO      0           packets with fcs_error
0x17     PACKETS      RO      0           data packets written toward egress
0x18     MGMT         RO      0           management frames answered before the current one
=======  ===========  ======  ==========  =======================================================

``REVISION`` tells software which masks the chip was made with. Its base release field is part of the
RTL and changes only with new base layers. The metal revision field counts the metal revisions on these
base layers in a thermometer code: it is 0x00 on new base layers (release 2.2 reads 0x00002200), and metal revision ``n``
sets bits 0 to ``n-1`` (0x01 for the first, 0x03 for the second, up to 0xFF for the eighth). Each
revision so sets one bit more and clears none. Each bit can be set by a change to any one of Metal1 to
Metal5 or of the vias between them, so a metal revision that changes only some of the masks still sets
its bit. Software takes the number of set bits as the metal revision. A ninth metal revision needs new
base layers.

A ``FLOW_RESET`` of a flow that holds frames takes effect for frames that arrive afterwards; the frames
it holds are delivered or timed out under the old expected number. They keep their context and its rules,
so a flow that was still settling settles and seeds from its lowest held number. A later reset of the flow
detaches its new frames again. The order between the held frames and the flow's later frames is not
specified. A frame arrives at its first buffer write, so a frame whose header waited for space across the
reset is handled after the reset.

Resets
------

``rst_core_n`` and ``rst_egr_n`` are asserted asynchronously and released synchronously to their own
clock by a two-stage synchronizer. With ``test_mode`` high the synchronizers are bypassed.

- No port accepts a transfer while the logic behind it is in reset. ``ing0_ready`` and ``ing1_ready``
  are low from the assertion of ``rst_core_n`` and rise at the third ``clk_core`` edge after its release
  unless a hold-off applies, or at the first edge after it with ``test_mode`` high. ``egr_valid``
  is low from the assertion of ``rst_egr_n`` until its synchronized release.
- Core reset alone. The egress domain keeps running. Buffers, contexts, flow table, registers, counters
  and the egress FIFO are emptied. The egress domain sees the reset through a two-stage synchronizer. If
  the egress port is inside a packet, it ends that packet with one beat that has ``egr_end``,
  ``egr_start`` = 0, ``egr_bytes`` = 8, data 0 and the aborted status, and then sends nothing until
  the core side writes again. Beats that the egress side took from the FIFO before it saw the reset,
  at most three ``clk_egr`` cycles' worth, still leave ahead of the aborted beat. The keys are kept (they are in memory). A key write cut by the reset is not answered and
  leaves its slot with the old or the new key, and every other slot keeps its key. The block needs ``TIMEOUT`` and ``SETTLE``
  written again if they are not to be the reset values.
- Egress reset alone. The core domain keeps running. The egress FIFO is emptied. The core side sees the
  reset through a two-stage synchronizer, drops the rest of the packet that it was writing, including
  its end, and resumes with the next packet or response. Packets and responses that reach the FIFO's
  core side while the egress domain is in reset are dropped whole. Dropped packets are not counted in
  ``PACKETS`` or ``FCS_ERRS``; a dropped response still counts in ``MGMT``.
- While the core side recovers from its own reset (two to six cycles of handshake with the egress
  side), it holds the packet and response streams back rather than dropping them.
- The first transfer after a reset ends is accepted normally: a header on the first cycle with ``ready``
  high, or a beat taken on the first cycle with ``egr_valid`` high.

Ordering where requests meet
----------------------------

================================================  =========================================================
requests                                          outcome
================================================  =========================================================
headers on both channels in one cycle             both are accepted; their order within a flow follows
                                                  their sequence numbers, across flows it is free
a timeout or settle and arrivals on both          the flush takes effect within the bound of section
channels                                          Reorder, flush timing; the flow's missing frame, if it
                                                  comes within that bound, may go first
two frames of one flow, either channel            delivered in sequence order
key write and a frame's key fetch                 frames whose header is accepted after the write completes
                                                  use the new key, earlier ones either key; both halves are
                                                  written in consecutive cycles in which no fetch starts, so
                                                  no frame gets a mixed key
register write and read of one register           executed in order of arrival of their frames
management headers on both channels in one cycle  channel 0 first
response and data packet at a packet boundary     response first
counter count and read in one cycle               read returns the value before the count
FLOW_RESET and an arriving frame of that flow     the frame is handled after the flow reset
================================================  =========================================================
