# RXE

RXE is the bonded-receive privacy and deaggregation engine of the coax bridge chip. It merges frames from
two bonded PHY channels back into sequence order per flow, decrypts them with AES-128 in counter mode,
splits each frame into Ethernet packets, checks every packet's FCS and hands the packets to the bridge
switch on a 64-bit bus in its own clock domain. It is one flat block on IHP SG13G2 with seven SRAMs, a
core clock of 120 MHz (the specification's) or 140 MHz (the release 2.0 speed grade) and a 125 MHz
egress clock.

![RXE routed and filled, run-18](runs/rxe.png)

The picture is the routed block of run-18, release 2.2's layout, written by `make picture`: the four
reassembly buffers in the north corners with their pin channels, the key store under the north-east pair,
the descriptor rings in the south corners, and the south and west pins. The base layers carry 98 clusters
of spare cells among the logic and a metal-programmable revision code (design plan, sections Spare cells
and Revision code). The revision block, laid afresh in release 2.0, is drawn in runs/rxe_revision.png
(`make region-pictures`), as release 2.2 lays it.

## Releases

| release | commit | tag | signing run | release run | what |
|---|---|---|---|---|---|
| 1.0 | e58661e | `v1.0` | run-7 (aab9fc7) | runs/release-1.0.rst | first release |
| 1.1 | fdef796 | `v1.1` | run-10 (93ee746) | runs/release-1.1.rst | spares, REVISION register, revision code layout |
| 1.2 | f2f95ed | `v1.2` | run-11 (3bdb0e8) | runs/release-1.2.rst | metal revision 1 on release 1.1's base layers: management frames in order of arrival; masks Via1, Metal2, Via2, Metal3 |
| 2.0 | 5a951f4 | `v2.0` | run-13 (d819449) | runs/release-2.0.rst | 140 MHz speed grade on new base layers; release 1.2's management order in the RTL; REVISION 0x00002000; signed off at 120 MHz only |
| 2.0.1 | 1f7c730 | `v2.0.1` | release run of 1f7c730 on run-13's layout (d819449) | runs/release-2.0.1.rst | release 2.0's layout with the bench corrected; signed off at 120 MHz and at 140 MHz |
| 2.1 | 0156750 | `v2.1` | run-16 (5d25059, recorded), release run of 0156750 | runs/release-2.1.rst | new base layers at 140 MHz: SRAM lead per capture register, SRAM input hold budget, stage margins by the plan's rule, `scan_out` known after reset, `REVISION` 0x00002100; signed off at 120 MHz and at 140 MHz |
| 2.2 | 7a72f9e | `v2.2` | run-18 (959788a, recorded), release run of 7a72f9e | runs/release-2.2.rst | new base layers: key store port without reset, so a core reset leaves every key whole; shift-mode synchronizer bound 3.5 ns; size bar 48,000 cells; `REVISION` 0x00002200; signed off at 120 MHz and at 140 MHz |

Earlier releases are built from their tags. Release 2.1 is built with `git clone --branch v2.1
REPOSITORY rxe-2.1`, its `build` linked to an empty cache folder, and `make signoff` at its default of 8
threads, which rebuilds run-16's layout and signs off both configurations (runs/release-2.1.rst); release
2.0.1 is built the same way from `v2.0.1`, which rebuilds run-13's layout (runs/release-2.0.1.rst).
`v2.0`'s `make signoff` does not wait for its two sign-off runs, so its exit status does not carry their
verdicts: read them from `build/signoff/rxe.log` and
`rxe_140.log`, or build `v2.0.1`, which has the same layout. Release 1.2 is metal revision 1 on release
1.1's base layers, and its ECO needs that base, so this tree no longer builds it: `git clone --branch v1.2
REPOSITORY rxe-1.2`, link its `build` to an empty cache folder and run `make signoff` (12 threads, its
default), which builds release 1.1 and metal revision 1 and signs off both; runs/release-1.2.rst gives the
result. Release 1.0 is built the same way from `v1.0` with `make signoff THREADS=12` (its make defaults to
4 threads, and its layout was built at 12). Neither has been rebuilt since its own release run.

## Release 2.2

**Release 2.2 is commit 7a72f9e, tagged `v2.2`**: the block laid out again on all layers at the
140 MHz grade, signed off at 120 MHz and at 140 MHz, a drop-in for release 2.1 with the same outline,
pins and pin order (0 of 170 moved), memories, egress clock and port budgets. Its layout is run-18
(runs/run-18.rst). `REVISION` reads 0x00002200: base release 0x22, metal revision 0.

The release run rebuilt the block from a clean clone with an empty build folder at the default of 8
threads, with a base-layer digest (906b7ef2...), spare list, abstract and timing models equal to run-18's
committed views, and ran `make signoff RELEASE_FLAGS=--release`, which ended with status 0: `SIGNOFF PASS
rxe: 30 passed` and `SIGNOFF PASS rxe_140: 30 passed` (not applicable: lock, frozen, levels, faults), the
record checks holding all 18 figures of each to run-18's, and every own check passed, the new key store
check among them (runs/release-2.2.rst). The lock check, which needs the locked copy of the limits beside
the checkout, passed in run-18's sign-off in the main checkout. CI (`make ci`, 7 steps) passed at 7a72f9e
in a clean clone with an empty HOME. `make bench-seeds` passed all 480 runs and `make bench-fail` failed
all seven broken copies at both periods, at 959788a (release 2.2's RTL and bench).

What changed from release 2.1:

- Key store through a core reset. The registers on the key store's input pins, and those that decide and
  hold a key write, have no reset now. A write copies its key at one edge and starts at the next only if
  the request still stands, and a started write writes both halves with one address (design plan, Key
  store port). Release 2.1 cleared them at the reset's assertion, so a reset between the two write edges
  left a key of mixed halves, and a clear reaching the macro inside a write edge's hold window could write
  a half into another slot. A key write cut by a core reset is not answered and leaves its slot with the
  old or the new key (interface specification, Resets). Key writes complete 2 cycles later than before,
  and the held key is clock-gated (34 clock gates).
- The reset_core run cuts a key write at every eighth of a cycle from 3 to 14 cycles after its last word
  and judges the slot by a frame of each key: release 2.1's RTL fails 8 offsets, this RTL none. The own
  check `check-key-store-clear` finds no set or clear reaching the key store's inputs on the synthesized
  and final netlists, and fails on release 2.1's synthesized netlist (verification notes, Key store under
  a core reset).
- The shift mode bounds the synchronizer inputs at 3.5 ns, as the functional mode and the timing
  constraints do (it was 4.0 ns).
- The locked limits set the planned size at the requirements' 32,000 cells, so sign-off's size bar is
  48,000 synthesized cells; release 2.2 has 45,273.
- The interface specification states ten behaviours that it left open or stated wrongly, among them the
  crossed-flows outcome (LATE), the space a dropped frame holds, delivery at the realigner, the latency at
  the pins and the response bits of a frame cut before its command word. The block's behaviour is
  unchanged by them.
- The design review of the key store change added rows J1 to J6. Run-17, the first layout of the change,
  failed the clock-tree check at the tree stage by 0.034 ns on one bank and was superseded by run-18
  (runs/run-17.rst).

No ECO or metal change is carried into release 2.2: its layout is built whole by `make`, and release
1.2's metal revision 1 is built from `v1.2` as below.

## Release 2.1

**Release 2.1 is commit 0156750, tagged `v2.1`**: the block laid out again on all layers at the 140
MHz grade (core period 7.143 ns), signed off at 120 MHz and at 140 MHz, a drop-in for release 2.0.1 with
the same outline, pins and pin order, memories, egress clock and port budgets. Its layout is run-16
(runs/run-16.rst). `REVISION` reads 0x00002100: base release 0x21, metal revision 0.

The release run rebuilt the block from a clean clone with an empty build folder at the default of 8
threads, with a base-layer digest (0e4f44f4...), spare list, abstract and timing models equal to run-16's
committed views, and ran `make signoff RELEASE_FLAGS=--release`: `SIGNOFF PASS rxe: 30 passed` and
`SIGNOFF PASS rxe_140: 30 passed` (not applicable: lock, frozen, levels, faults), the record checks holding
all 18 figures of each to run-16's, and every own check passed, the four-state run of the final netlist,
the per-register SRAM lead and the SRAM input hold among them (runs/release-2.1.rst). The lock check,
which needs the locked copy of the limits beside the checkout, passed in run-16's sign-off in the main
checkout. CI (`make ci`, 7 steps) passed at 0156750 in a clean clone with an empty HOME. `make
bench-seeds` passed all 480 runs and `make bench-fail` failed all six broken copies at both periods, at
ffa2efe (release 2.1's RTL and bench).

What changed from release 2.0.1:

- SRAM clock lead per capture register (design review, G4). The tree stage takes each SRAM clock 0.65 ns
  ahead of the earliest clock of that macro's capture registers, their clock gate and gated buffers
  included, in place of 0.55 ns ahead of the registers' mean. The clock-tree check holds every capture
  register's lead to a band from its macro's floor plus the tree stage's 0.25 ns setup margin, and at
  least 0.55 ns, to 0.90 ns; run-16 keeps 0.596 to 0.695 ns routed, the banks 0.31 ns or more above their
  floors of 0.34 to 0.35 ns (design plan, SRAM clock lead per capture register). Release 2.0's routed
  layout fails the new band.
- Hold budget into the SRAM inputs (G6): 0.10 ns for every input group at both corners, held by
  `check-sram-hold` on the final layout with the route stage's figures beside it (design plan, Hold
  budget into the SRAM inputs).
- The SRAM reads at the Liberty table's corner (G2) are a record, `make record-sram-corner`: run-16 meets
  them at 7.143 ns, `u_buf0_a` by 0.007 ns, because its bank taps landed at 0.642 ns and more, above the
  tolerance's lower edge of 0.60 ns.
- Stage margins (G11). The margin rule counts a stage's optimism on the routed worst paths that were
  already present at the stage; a path that a later stage builds is held by that stage's margin. It is
  restated for the SRAM reads, which have no cell that repair could act on: their margin is the lead's
  0.25 ns over the floor (H14). The flow's 0.40, 0.25 and 0.05 ns for logic paths and the 0.25 ns for the
  SRAM reads cover the rule's figures in run-12 (its record), run-13, run-14 and run-16, and the prediction
  check holds both at every build (design plan, Setup margins at 7.143 ns).
- Scan outputs known after reset. Every chain ends on a flop with its own reset, so `scan_out` is known as
  soon as the resets are applied; the RTL is unchanged for it. The four-state run of the final netlist
  (`make fourstate-final`) is now an own check, and it fails on release 2.0.1's netlist.
- Spare reach. The tree stage moves a cell that lies beyond the spare clusters' aim toward the nearest
  cluster: run-14 left a tree buffer 165.7 um from every cluster, over the 150 um reach.
- The management order stays as specified (design review, H1): the loss run's new management wait case
  shows why strict arrival order across channels would hang the block, and fails on an RTL copy with that
  order.
- The design review of these changes added rows H2 to H13, and run-16 row H14.

## Release 2.0.1

**Release 2.0.1 is commit 1f7c730, tagged `v2.0.1`**: release 2.0's layout, unchanged, signed off at the
specification's 120 MHz and at the 140 MHz speed grade. The RTL, the model, the constraints and the flow
are release 2.0's, `REVISION` still reads 0x00002000, and sign-off's rebuilt check holds the base-layer
digest, the spare list and the views to release 2.0's. What changed is the bench, in the two checks that
failed at 7.143 ns and in three cases added with them, and `make signoff`, which now waits for both
sign-off runs and returns their verdicts.

The release run rebuilt the block from a clean clone with an empty build folder at the default of 8
threads, with a base-layer digest, spare list, abstract and timing models equal to release 2.0's, and ran
`make signoff RELEASE_FLAGS=--release`, which ended with status 0: `SIGNOFF PASS rxe: 30 passed` and
`SIGNOFF PASS rxe_140: 30 passed` (not applicable: lock, frozen, levels, faults), the record checks
holding all 18 figures of each to run-13's, and every own check passed (runs/release-2.0.1.rst). The same
`make signoff` at the release commit with `SIGNOFF_FLAGS="--only goals"`, where both configurations end
`SIGNOFF FAIL`, returned a failing status. CI (`make ci`, 7 steps) passed at 1f7c730 in a clean clone with
an empty HOME in 12 minutes 24 seconds, beside the release run.

What changed from release 2.0 (verification notes, sections Testbench, Speed grade and Results):

- Aborted beat. The reset_core run's check states the interface specification's rule in beats taken at
  the port: the aborted beat fails with no core reset, with more than three beats between the last core
  reset's assertion and it, or on a packet of a frame whose header was taken after that assertion. It no
  longer asks that `rst_core_n` is still low. The run gains four core resets with a beat at the port, a
  filled FIFO and `egr_ready` high, where a fourth beat would show.
- Latency. The latency run drives `clk_egr` at 15/16 of the core period, so that the first `egr_valid`
  gives the FIFO write edge exactly, and sends a header on each channel at each of 15 phases against the
  egress clock. It reads 20 at every header at both periods, and `design_140.json` differs from
  `design.json` in the core clock alone.
- New cases: a reorder release three cycles after the arrival (design review, G9) in the reorder run,
  and short egress resets placed where the core side clears its pointer last in the reset_egr run, which
  catch a mutant that survived the 140 MHz check. The scoreboard gives a short packet to a flow's head
  frame first, which removes a bench fault that failed backpressure at some seeds.
- Checks outside sign-off: `make bench-seeds` (every run at seeds 1 to 20 at both periods), `make
  bench-fail` (the bench failing on five broken RTL copies) and `make fourstate-final` (the final netlist
  from an unknown start, a record).
- tb/pending is gone: nothing fails under any row. The bench is no longer locked; only the limits are.

## Release 2.0

Release 2.0 (commit 5a951f4) closed the block again on all layers for a 140 MHz speed grade, as a drop-in
for release 1.2 with the same outline, pins and pin order, memories, egress clock and port budgets. Its
release run gave `SIGNOFF PASS` for signoff/rxe.toml with `--release` and `SIGNOFF OPEN` for
signoff/rxe_140.toml on the two bench faults that release 2.0.1 corrects (runs/release-2.0.rst). From
release 1.2 it changed:

- Function: release 1.2's management order (metal revision 1) is in the base RTL, so a management header
  is offered as soon as it is loaded (interface specification, Management). `REVISION` reads 0x00002000:
  base release 0x20, metal revision 0. The model differs from release 1.2's only in `REVISION_VALUE`.
- Timing: the layout is built with the core period at 7.143 ns (`CORE_PERIOD`). No RTL change was needed
  for it: the placed timing met at 7.143 ns, and the margin sat on the SRAM reads. The tree stage measures
  the best SRAM clock taps in place, the designed lead is 0.55 ns, and the clock-tree and capture checks
  are tightened to the grade (design plan, Speed grade 140 MHz; runs/run-12.rst, run-13.rst). The
  crossings' bound is 3.5 ns, under half the shorter period.
- Sign-off: signoff/rxe.toml judges the layout at 8.333 ns and signoff/rxe_140.toml at 7.143 ns, with its
  own design file and a goal of `period_ns` at most 7.143.
- Own checks: the kit's DRC deck on the nine edited revision windows, the SRAM clock slew and read-data
  load at the capture check, and a core-reset abort test at both periods.
- Tree: metal revision 1's ECO files, configuration and views left the tree; they are at `v1.2`, and the
  flow notes, section Metal-only ECO, keep the method.

## Targets and measured results

Release 2.2's figures are run-18's (RTL and flow of commit 8cb8208, views committed at 959788a), as
sign-off recorded them with `--record` at 959788a and as the own checks measured them on the same build
(runs/run-18.rst); the release run (runs/release-2.2.rst) holds the main figures to that record.
Release 2.1's columns are run-16's, as its release run signed them off
(runs/release-2.1.rst). Times are in ns.

| target (requirements) | limit | 2.1 at 120 MHz (run-16) | 2.1 at 140 MHz (run-16) | 2.2 at 120 MHz (run-18) | 2.2 at 140 MHz (run-18) | source |
|---|---|---|---|---|---|---|
| core clock, slow corner, OCV 5 %, 0.25 ns uncertainty | setup slack >= 0 | 1.526 (func, `u_buf0_a` read), 3.000 (shift) at 8.333 | 0.336 (func, `u_buf0_a` read), 3.000 (shift) at 7.143 | 1.480 (func, `u_buf1_b` read), 2.585 (shift) at 8.333 | 0.290 (func, `u_buf1_b` read), 2.585 (shift) at 7.143 | sign-off slack |
| hold at the fast corner, 0.05 ns uncertainty | >= 0 | 0.135 (func and shift, into `u_ring1` `A_BM`) | 0.135 (func and shift) | 0.133 (func and shift, into `u_buf0_b` `A_DIN`) | 0.133 (func and shift) | sign-off slack |
| egress clock 125 MHz, asynchronous | met, crossings bounded | met; crossings 6 of 6 (bound 3.5 ns) | met; crossings 6 of 6 | met; crossings 6 of 6 (bound 3.5 ns in both modes) | met; crossings 6 of 6 | sign-off slack, crossings |
| scan shift 25 MHz | met | met | 3.000 setup, 0.135 hold | met | 2.585 setup, 0.133 hold | sign-off slack (shift) |
| port budgets 3.7 ns in, 3.6 ns out | as locked | sdc 23 of 23 | sdc 23 of 23 | sdc 23 of 23 | sdc 23 of 23 | sign-off sdc |
| decryption, cycles per 128-bit block | <= 11.0 | 11.00 | 11.00 | 11.00 | 11.00 | bench workload |
| latency, header to first decrypted beat in the FIFO | <= 20 cycles | 20 | 20, measured at 7.143 | 20 | 20, measured at 7.143 | bench latency |
| bench at the configuration's period | pass | 16 of 16; seeds 1 to 20, 240 of 240 (ffa2efe) | 16 of 16; seeds 1 to 20, 240 of 240 (ffa2efe) | 16 of 16; seeds 1 to 20, 240 of 240 (f9c9e5e) | 16 of 16; seeds 1 to 20, 240 of 240 (f9c9e5e) | sign-off bench, make bench-seeds |
| modes | func, shift | timed at slow, typical, fast | timed at slow, typical, fast | timed at slow, typical, fast | timed at slow, typical, fast | sign-off corners |
| full scan, 8 chains, within 10 % | 8, within 10 % | 978 to 981 flops, all 7,845 flops; every chain ends on a reset flop | same layout | 994 to 998 flops, all 7,980 flops; every chain ends on a reset flop; shift simulation passes | same layout | check-floorplan-final, scan-shift |
| clock gating on wide registers | present | 33 gates | same layout | 34 gates (the held key write added) | same layout | synthesis |
| outline 1.5:1 die, long edge south | die aspect 1.495 to 1.505, area 3.29 to 3.36 mm2 | unchanged, 1.49996, 3,327,022 um2 | same layout | unchanged, 1.49996, 3,327,022 um2 | same layout | sign-off goals, check-floorplan |
| utilization | 52 +/- 2 % at placement | 52.2 % placed, 53.8 % final | same layout | 52.4 % placed, 53.9 % final | same layout | check-floorplan, -final |
| pins held to the frozen list | 0 moved | 0 of 170 moved | same layout | 0 of 170 moved | same layout | check-floorplan-final |
| spare cells, at least 98 clusters, 150 um reach | counts by type, reach | 98 clusters, 1,182 spares; 144.0, 124.2, 112.5 um; digest and spare list rebuilt | same layout | 98 clusters, 1,182 spares; 129.7, 128.2, 106.2 um; digest and spare list rebuilt | same layout | check-floorplan-final, sign-off rebuilt |
| revision code, one layer flips a bit | each of Metal1 to Metal5 and Via1 to Via4 | 8 of 8 bits on each layer, code 0x00; `REVISION` reads 0x00002100 | same layout | 8 of 8 bits on each layer, code 0x00; `REVISION` reads 0x00002200 | same layout | check-revision, bench management |
| DRC of the nine revision edits | no new marker | no new marker on any of the nine edited windows | same layout | no new marker on any of the nine edited windows | same layout | check-revision-drc |
| SRAM clock lead (plan) | band from floor + 0.25 ns (at least 0.55) to 0.90 over each capture register (was 0.45 to 0.70 on the mean) | 0.596 to 0.695 routed over every capture register; banks 0.642 to 0.690 | same layout | 0.603 to 0.691 routed over every capture register; banks 0.603 to 0.659 | same layout | check-clock-tree-routed |
| SRAM capture (plan) | 200 um (was 300), clock slew <= 0.10, read load <= 35 fF | 133.1 um; slew 0.057 to 0.065; load 14.6 to 25.3 fF | same layout | 145.0 um; slew 0.056 to 0.063; load 14.0 to 22.9 fF | same layout | check-capture |
| SRAM input hold (plan) | 0.10 ns per group at the fast and slow corners | 0.136 fast (`u_ring1` `A_BM`), 0.255 slow; route stage 0.068 and 0.155 | same layout | 0.141 fast (`u_keys` `A_DIN`, `u_ring0` `A_ADDR`), 0.169 slow; route stage 0.061 and 0.078 | same layout | check-sram-hold |
| SRAM reads at the Liberty table's corner (plan) | recorded | 1.197 at 8.333 | 0.007 (`u_buf0_a`) at 7.143 | 1.155 at 8.333 | -0.035 (`u_buf1_b`, 2 of 7 macros below zero) at 7.143: not met | record-sram-corner |
| signals on Metal1 to Metal5 | top Metal5 | routing 6 of 6 | routing 6 of 6 | routing 6 of 6 | routing 6 of 6 | sign-off routing |
| static IR drop, block's share | 1 % | 0.05 % (0.557 mV, VDD) | 0.05 % (0.621 mV, VDD) on the 140 MHz workload | 0.10 % (1.18 mV, VSS), 0.05 % (VDD) | 0.11 % (1.37 mV, VSS), 0.06 % (VDD) on the 140 MHz workload | sign-off ir |
| power, workload | recorded | 50.23 mW | 58.32 mW | 50.18 mW | 58.41 mW | sign-off power |
| pre-extraction RC against OpenRCX, per layer | within 5 % | R within 0.2 %, C within 1.8 % (Metal2 to Metal5); signal nets R +1.7 %, C +0.3 % | same layout | R within 0.4 %, C within 1.9 % (Metal2 to Metal5); signal nets R +1.7 %, C +0.7 % | same layout | check-rc-correlation |
| each stage's WNS against routed, at 7.143 ns | within 0.3 | place +0.094, cts -0.034, global route +0.024 | same layout | place +0.139, cts -0.020, global route +0.032 | same layout | check-wns-prediction |
| setup margins by the plan's rule (plan) | largest optimism on unchanged paths within 0.40, 0.25, 0.05 | within the margins: SRAM reads 0.111, 0.000, 0.062 against 0.25; no unchanged logic path in the 200 worst | same layout | within the margins: SRAM reads 0.156, -0.003, 0.047 against 0.25; no unchanged logic path in the 200 worst | same layout | check-wns-prediction |
| size | at most 48,000 synthesized (1.5 times the planned 32,000) | 45,138 synthesized | same layout | 45,273 synthesized | same layout | sign-off size |
| metal fill on the 5 nm grid | on grid | on grid | same layout | on grid | same layout | fill grid check |
| metal density, kit's rules | 35 to 60 % (TopMetal1 25 to 70) | Metal1 46.50, Metal2 35.91, Metal3 38.50, Metal4 42.69, Metal5 47.47, TopMetal1 34.40 % | same layout | Metal1 46.48, Metal2 35.57, Metal3 38.63, Metal4 42.89, Metal5 47.76, TopMetal1 34.40 % | same layout | check-density |
| hand-off views | models within 10 ps; committed views rebuilt | 4.8 ps; rebuilt 8 of 8 | rebuilt 8 of 8 | 2.6 ps; rebuilt 8 of 8 | rebuilt 8 of 8 | check-view-correlation, sign-off rebuilt |
| equivalence, netlist against RTL | proved | proved (placed, final); sign-off equiv 6 of 6, rtl 7 of 7 (31 CRC points on random cycles) | equiv 6 of 6, rtl 7 of 7 | proved (placed, final); sign-off equiv 6 of 6, rtl 7 of 7 (31 points on random cycles) | equiv 6 of 6, rtl 7 of 7 | make equiv, equiv-final, sign-off |
| coverage | 90 % lines and branches | pass, 3 of 3; 10 uncovered points | the same | pass, 3 of 3; 1,717 of 1,731 lines, 871 of 881 branches | the same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; survivors 11, 19, 101 | the same draw and survivors | 28 of 30, 18 of 20; survivors 11, 19, 101, 102 | the same draw and survivors | sign-off mutants |
| gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 | sign-off gatesim |
| four-state reset check | no unknown control output | pass (RTL); final netlist pass | same RTL and netlist | pass (RTL); final netlist pass | same RTL and netlist | make fourstate |
| scan_out known after reset (plan) | every bit at every cycle | known at every core cycle (run-14, run-16) | same netlist | known at every core cycle | same netlist | make fourstate-final |
| key store through a core reset (interface specification, Resets) | a cut key write leaves its slot old or new, every other slot kept | not met: mixed key at 8 reset offsets; port registers cleared at the assertion | same RTL | met: old key up to 55/8 cycles after the last word, new key from 56/8, mixed 0 (89 trials, both periods, seeds 1 to 20); no clear reaches the macro's inputs | the same | bench reset_core, check-key-store-clear |
| DRC, LVS | clean | DRC 0 markers, LVS 12 of 12 | DRC 0 markers, LVS 12 of 12 | DRC 0 markers, LVS 12 of 12 | DRC 0 markers, LVS 12 of 12 | sign-off drc, lvs |
| period goal of the grade | period_ns <= 7.143 | not applicable | 7.143; goals 7 of 7 | not applicable | 7.143; goals 7 of 7 | sign-off goals |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--record` (run-16) and with `--release` (release 2.1 run) | SIGNOFF PASS with `--record` (run-16) and with `--release` (release 2.1 run) | SIGNOFF PASS with `--record` (run-18) and with `--release` (release 2.2 run) | SIGNOFF PASS with `--record` (run-18) and with `--release` (release 2.2 run) | sign-off |

Release 2.2 closes the key store's faults under a core reset and the shift mode's synchronizer bound, and
meets the size bar of 48,000 cells. Open, with their reasons in the documents:

- The SRAM reads at the Liberty table's corner (a record, not a target) are not met at 7.143 ns: run-18's
  banks `u_buf1_a` and `u_buf1_b` lead their capture registers by 0.603 to 0.606 ns, near the tap
  tolerance's lower edge, and the worst read is -0.035 ns at that corner (run-16 met it by 0.007 ns). At
  the capture check's limits it is 0.187 ns. The designed lead of 0.65 ns leaves a bank at that edge
  exactly the tree margin above its floor, and a lead of 0.70 ns needs a finer tap search: run-15's
  missed four banks by 0.05 to 0.22 ns (design review, H8). The tree-stage estimate of the clock-tree
  check read one bank 0.06 ns below the tree's own estimate and the routed figure in run-17.
- The margin rule reads the routed design's 200 worst endpoints, which in run-16 and run-18 are all SRAM
  reads; in run-16 an unchanged reorder path beyond them was 0.430 ns optimistic at the tree and 0.366 ns
  on the global routes, cause not found. The change test counts a resized cell as the same path, and
  run-12's figures come from its record (H4, H5).
- The fast corner times the SRAMs' only fast view, -55 C, beside the cells' -40 C, and no figure says which
  way that errs for hold into the inputs (H10).
- The chain-end rule fixes the last flop while the reset is applied and does not trace its D input; the
  four-state run of the final netlist is what checks `scan_out` (H2).
- The key store's argument for a reset that disturbs the copy of a key at the edge that arms the write
  rests on the reset synchronizer holding the reset for a whole cycle; no simulation with delays was run
  (verification notes, Key store under a core reset).
- The management order stays as the interface specification states it: strict arrival order across
  channels would hang the block, as the loss run's management wait case shows (H1). Case 3b's expected
  order rests on a one-cycle margin; no case sends a cut management frame.
- The late-release case places its condition by the plan's alternation of same-cycle arrivals, so it
  holds the design to its own arbiter; a release one or two cycles later than the RTL's shows in no run
  (verification notes, Mutants and Not checked).
- Size: 45,273 synthesized cells, inside the bar of 48,000 but about 40 % over the requirements' estimate
  of 32,000.
- Four mutants survive in both configurations (verification notes, Mutants): 11, 19 and 101 as before,
  and 102, new in this draw, which changes `packets_left` only where the deaggregator leaves the packet
  phase and reloads it before it is read again; the reclaim assertion never fires in the bench; crossed
  flows over both channels (review C1) still lose a frame by timeout; the C9 flush bound is 15 to 18
  cycles against the specified 11.
- Not checked: ATPG coverage (patterns must be made for release 2.2's base layers) and the views at the
  chip level beyond the correlation check.

## RTL freeze

The RTL was frozen at commit 9f85f87 with its outline: core 2,203.20 x 1,470.42 um, die 2,226.24 x
1,493.10 um (3,323,999 um2), 51.4 % placed utilization at the freeze (the design plan, section Floorplan
and power, derives it). Changes since, each with its reason in the design plan: ef7bcad (the release
slot's ring entry kept until its write-back, from the pipeline model), c459506 (frames inside the
realigner count in the timeout pause, from a failing bench case) and 75d797f (the rings' capture
registers gated, from run-4's capture check), b62da49 (the flush hold, from review case C9, and the
reclaim assertion), bb9100e (the REVISION register and the revision code's cells, for release 1.1's
metal-programmable revision), 4e82570 (release 1.2's management order taken into the base layers, with
`REVISION` at 0x00002000, for release 2.0), c5c025f (the base release byte at 0x21, so that `REVISION`
reads 0x00002100 on release 2.1's new base layers), and 953bef5 and 8cb8208 (the key store port without
reset and its held key clock-gated, with the base release byte at 0x22, for release 2.2). None changes the
outline. Release 2.1's `scan_out`
fix is the chain order of the layout, not an RTL change (design plan, Scan and clock gating). The outline itself was corrected to a 1.5:1 die of the
frozen area at commit f4ebf2a: die 2,233.92 x 1,489.32 um, core 2,210.88 x 1,466.64 um, 51.3 % placed
(design plan, Outline correction; run-7).

## Layout of the repository

```
rtl/          SystemVerilog, one module per file
model/        reference model and the reorder protocol models
tb/           self-checking testbench
tests/        scan shift and core-reset abort testbenches, bench seed and broken-copy runs, formal proofs
              of mutants, test inputs
constraints/  SDC by mode (func, shift)
flow/         technology set-up and one script per layout stage
checks/       the project's own checks of floorplan, correlation, clock tree, SRAM capture and hold, key store
tools/        synthesis, place-and-route, simulation and equivalence set-up
signoff/      sign-off configurations at 120 MHz (rxe.toml) and 140 MHz (rxe_140.toml), locked limits
views/        committed abstract, timing models, pin list, spare list and base-layer digest (generated,
              see make release-views and make pin-list)
doc/          specification, plan, review, constraints, verification, flow and integration notes
runs/         run table and records
```

## Use

- `make all` builds the block from RTL to the filled GDS and the hand-off views in build/views (GDS,
  netlist, SPEF at three corners, the abstract, five timing models and the written SDC of each mode),
  with the core clock at the 140 MHz grade's 7.143 ns (`CORE_PERIOD`); `make picture` draws the layout
  and `make region-pictures` the revision block.
- `make signoff` rebuilds everything and runs the sign-off command on both configurations side by side
  (signoff/rxe.toml at 8.333 ns, signoff/rxe_140.toml at 7.143 ns) and then the project's own checks: the
  layout checks (the spares' counts and reach, the SRAM clock lead and capture, and the revision code's
  one-layer edits among them), the kit's DRC deck on the nine edited revision windows, the density check,
  the view correlation, the SRAM input hold check, the key store check (no set or clear reaching the key
  store's inputs), the scan shift simulation, the core-reset abort test, both equivalence jobs (placed and
  final netlists against the RTL) and the four-state runs of the RTL and of the final netlist. It waits
  for both sign-off runs and fails if either of them or any own check fails. `RELEASE_FLAGS=--release`
  makes both a release run. Make runs at 8 threads unless `THREADS` says otherwise, the count at which
  releases 2.0 to 2.2 were built.
- `make release-views` copies the built abstract, timing models, spare list and base-layer digest into
  views/, where sign-off holds them equal to the next build; `make pin-list` writes the placed pins to
  views/rxe_pins.csv, which the floorplan check holds every later placement to.
- `make model` runs the reorder protocol models and `make model-mutants` shows each failing with one rule
  dropped (outside CI; needs Debian's rumur). `make formal` runs the bounded proofs of two surviving
  mutants and `make formal-fail` shows their miters finding changes that do show (outside CI).
  `make reset-abort-fail` shows the core-reset abort test failing on its two broken RTL copies.
- `make bench-seeds` runs every bench run at seeds 1 to 20 (`BENCH_SEEDS`) at both core periods, and
  `make bench-fail` shows the bench failing at both periods on the seven broken RTL copies
  `tests/cases/reset_abort_*.patch`, `bench_*.patch` and `key_write_cut_reset.patch` (outside CI, a few
  minutes each).
  `make fourstate-final` runs the final netlist four-state from an unknown start with a data frame on
  each channel, and fails on any unknown output after reset (an own check from release 2.1; it fails on
  release 2.0.1's netlist, whose `scan_out[7:4]` is unknown for 1,128 cycles).
- `make record-sram-corner` times the SRAM reads on the final layout as laid out, at the capture check's
  limits and at the SRAM Liberty table's largest clock slew and read load, at both periods (a record).
- The test command, which CI runs, is `make ci`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
tools/README.rst, which also says which tool runs each step.
