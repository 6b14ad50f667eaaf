Run-18: release 2.2's layout, signed off at both periods
========================================================

Commit 8cb8208: run-17's RTL with the held key write clock-gated (design review, J6), release 2.1's flow
unchanged, built with ``make all picture region-pictures`` at 8 threads from an empty build folder in 12
minutes, then ``make release-views`` (959788a) and both sign-off runs with ``--record`` at 959788a.

Synthesis gave 45,280 cells with 7,980 registers and 34 clock gates; sign-off counts 45,273 against the
size bar of 48,000. The tree taps landed at least 0.601 ns over every capture register at the tree stage
and 0.603 ns routed, so the clock-tree check that run-17 failed at the tree stage passes at both stages.

=================================  ==================  ==================
figure                             run-17              run-18
=================================  ==================  ==================
synthesized cells (sign-off)       45,444              45,273
setup WNS, placed / tree / routed  0.395 / 0.246 /     0.395 / 0.250 /
                                   0.247               0.262
hold WNS, fast, routed / ECO       0.055 / 0.128       0.066 / 0.112
global route overflow              18 / 11             5 / 2
standard-cell area, routed / ECO   989,191 / 1,000,099 980,839 / 991,432
least lead over a capture          0.566 (tree stage,  0.601 (tree stage),
register                           fails), 0.575       0.603 routed
                                   routed
setup slack, sign-off, 7.143 ns    0.29122             0.29013
setup slack, sign-off, 8.333 ns    --                  1.4801
hold slack, sign-off, fast         0.13585             0.13343
power, 7.143 / 8.333 ns workload   --                  58.414 / 50.18 mW
IR drop, 7.143 / 8.333 ns          --                  0.11 % / 0.10 %
=================================  ==================  ==================

Worst paths, as sign-off's slack check names them::

    setup/func/slow_1p08V_125C   0.29013 ns  u_buf1_b.u_macro/A_DOUT[25] to u_realign.g_capture[3].captured[25]$_DFF_P_/D (7.143 ns)
    setup/func/slow_1p08V_125C   1.4801 ns   the same read (8.333 ns)
    hold/func/fast_1p32V_m40C    0.13343 ns  u_ing0.write_high[22]$_DFF_P_/Q to u_buf0_b.u_macro/A_DIN[54]
    setup/shift/slow_1p08V_125C  2.5854 ns   u_egr.u_fifo.core_down$_DFF_PP1_/Q to u_egr.u_fifo.u_core_down_sync.stage1$_DFF_PP0_/D

The shift mode's synchronizer bound is 3.5 ns now (it was 4.0 ns), so the worst shift path, into a
synchronizer's first stage, keeps 2.585 ns against run-16's 3.000 ns.

Verdicts (``--record``, at 959788a)::

    SIGNOFF PASS rxe: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS rxe_140: 30 passed; not applicable: frozen, levels, faults, record

Mutants: 28 of 30 and 18 of 20 in both configurations, survivors 11, 19, 101 and 102. Number 102 is new
in this draw: bit 1 of the deaggregator's ``packets_left`` inverted where a packet ends with no packet
left and the frame goes on, after which the unit leaves the packet phase, and ``packets_left`` is read
only in that phase and reloaded by the next header (verification notes, Mutants). A bounded proof was
tried and stopped at 9 of 24 cycles. Coverage 1,717 of 1,731
lines and 871 of 881 branches.

Own checks on this build, all passed:

- Floorplan at placement (52.4 %) and final (53.9 %, 0 of 170 pins moved, chains of 994 to 998 flops
  holding all 7,980, reach 129.7, 128.2 and 106.2 um), clock tree at the tree stage and routed (least lead
  0.603 to 0.691 ns routed, banks 0.603 to 0.659 ns), RC correlation (Metal2 to Metal5 within 0.4 % in R
  and 1.9 % in C), capture (145.0 um, slew 0.056 to 0.063 ns, load 14.0 to 22.9 fF), SRAM input hold
  (0.141 ns fast on ``u_keys`` ``A_DIN`` and ``u_ring0`` ``A_ADDR``, 0.169 ns slow; route stage 0.061 and
  0.078 ns).
- WNS prediction: difference +0.139, -0.020 and +0.032 ns at placement, tree and global route; the 200
  worst routed endpoints are all SRAM reads, with optimism 0.156, -0.003 and 0.047 ns against their 0.25
  ns margin, and no unchanged logic path among them.
- The key store check on the synthesized and final netlists: every input of ``u_keys.u_macro`` but
  ``A_CLK`` traced to 73 port registers whose resets are tied, or to constants.
- View correlation (largest difference 2.6 ps), revision (every one of Metal1 to Metal5 and Via1 to Via4
  flips 8 of 8 bits), density (Metal1 46.48, Metal2 35.57, Metal3 38.63, Metal4 42.89, Metal5 47.76,
  TopMetal1 34.40 %), the kit's DRC deck on the nine revision windows, the scan shift simulation (each
  chain shifted through in exactly its length), the core-reset abort test at both periods, equivalence of
  the placed and final netlists to the RTL, and the four-state runs of the RTL and of the final netlist.

The SRAM corner record (``make record-sram-corner``) is not met at 7.143 ns: at the Liberty table's
largest clock slew and read load the worst read is ``u_buf1_b`` at -0.035 ns, and 2 of 7 macros are below
zero, where run-16 met it by 0.007 ns. At the capture check's limits (0.10 ns slew, 35 fF) the worst is
0.187 ns, and at 8.333 ns 1.155 ns at the table's corner. The difference is where the taps landed: the
banks of ``u_buf1_a`` and ``u_buf1_b`` lead their capture registers by 0.603 to 0.606 ns, near the tap
tolerance's lower edge, against 0.642 ns and more in run-16 (design review, H8).
