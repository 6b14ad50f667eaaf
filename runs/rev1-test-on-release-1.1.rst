Metal revision 1's test on release 1.1
======================================

The bench of metal revision 1 (``eco/rev1.patch``) run on release 1.1's RTL and netlists, which must
fail. ``make rev1-bench-on-base`` at commit dcfb53b runs sign-off's bench and gatesim checks with the
patched bench and model and release 1.1's RTL, synthesized netlist and final netlist (the rebuilt
release, equal to the committed base-layer digest). Release 1.1's RTL, bench and scripts are as tagged.

=========================  ==========================================================================
item                       result on release 1.1
=========================  ==========================================================================
bench, 12 runs             11 pass; ``management`` fails
gatesim, synthesized       11 runs pass from every start; ``management`` fails from seeds 1 to 3 and
                           from all ones
gatesim, final netlist     the same
=========================  ==========================================================================

The management run prints the same lines on the RTL and on both netlists. Five are the ``REVISION``
read, which metal revision 1 changes on purpose and release 1.1 answers with 0x00001100::

    ERROR 2654.379 ns: core cycle 319: REVISION reads 4352 (00001100), expected 4353
    ERROR 2796.057 ns: core cycle 336: REVISION on channel 1
    ERROR 2921.067 ns: core cycle 351: write of register 04: response value 00001100, expected 00001101
    ERROR 3046.077 ns: core cycle 366: write of register 04: response value 00001100, expected 00001101
    ERROR 3171.087 ns: core cycle 381: REVISION after writes reads 4352 (00001100), expected 4353

The others are the order of management frames, the fault that metal revision 1 fixes::

    ERROR 8929.881 ns: core cycle 1072: order case 1: responses channel 1 write of 222, channel 0 write
        of 111, expected channel 0 write of 111, channel 1 write of 222
    ERROR 9054.891 ns: core cycle 1087: order case 1: TIMEOUT reads 273 (00000111), expected 546
    ERROR 10913.373 ns: core cycle 1310: order case 2: responses command 20000002 value 00000020 status
        1000, channel 0 write of 55, expected channel 0 write of 55, channel 1 read of 55
    ERROR 15247.053 ns: core cycle 1830: order case 3b (documented exception of metal revision 1, header
        behind a waiting management frame): channel 0 second header taken 3 edges after its first
        frame's end, planned 1
    ERROR 17013.861 ns: core cycle 2042: order case 3b (...): responses channel 1 one-word frame,
        channel 1 write of 555, channel 0 write of 333, channel 0 write of 444, expected channel 0 write
        of 333, channel 1 one-word frame, channel 0 write of 444, channel 1 write of 555
    ERROR 17138.871 ns: core cycle 2057: order case 3b (...): TIMEOUT reads 1092 (00000444), expected
        1365
    BENCH FAIL

- Case 1 (both headers at edge 0, channel 0 with a gap at edge 1): release 1.1 takes channel 1 first, and
  TIMEOUT ends at 0x111.
- Case 2 (channel 0's SETTLE write with its command word at edge 5, channel 1's read from edge 2): the read
  is answered first, with the old value 0x20.
- Case 3a (a header behind the padding of a data frame on channel 0, channel 1's header three edges
  later) passes on release 1.1: channel 1 goes first there, which is the case that metal revision 1 keeps
  (interface specification, section Management).
- Case 3b (a header behind an earlier management frame of its own channel) fails on release 1.1 because
  that earlier frame has a gap after its header, which is the fault itself; at metal revision 1 the bench
  expects the order that the specification states for this case.
- The 30 cases of a header closed by a start word, at 1, 2 and 3 edges, with the configuration unit idle
  and busy, pass on release 1.1: each gets one error response and one count in ``FRAME_ERRS`` and ``MGMT``.

On the patched RTL the same run passes, and all 12 runs pass at seeds 1 to 7 in the simulator (84 runs,
every ``cycles_per_block`` 11.00 and ``latency_cycles`` 20); sign-off's runs on metal revision 1 are in
its own record.
