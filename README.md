# RXE

RXE is the bonded-receive privacy and deaggregation engine of the coax bridge chip. It merges frames from
two bonded PHY channels back into sequence order per flow, decrypts them with AES-128 in counter mode,
splits each frame into Ethernet packets, checks every packet's FCS and hands the packets to the bridge
switch on a 64-bit bus in its own clock domain. It is one flat block on IHP SG13G2 with seven SRAMs, a
core clock of 120 MHz (the specification's) or 140 MHz (the release 2.0 speed grade) and a 125 MHz
egress clock.

![RXE routed and filled, run-13](runs/rxe.png)

The picture is the routed block of run-13, release 2.0's layout, written by `make picture`: the four
reassembly buffers in the north corners with their pin channels, the key store under the north-east pair,
the descriptor rings in the south corners, and the south and west pins. The base layers carry 98 clusters
of spare cells among the logic and a metal-programmable revision code (design plan, sections Spare cells
and Revision code). The revision block, laid afresh in release 2.0, is drawn in runs/rxe_revision.png
(`make region-pictures`).

## Releases

| release | commit | tag | signing run | release run | what |
|---|---|---|---|---|---|
| 1.0 | e58661e | `v1.0` | run-7 (aab9fc7) | runs/release-1.0.rst | first release |
| 1.1 | fdef796 | `v1.1` | run-10 (93ee746) | runs/release-1.1.rst | spares, REVISION register, revision code layout |
| 1.2 | f2f95ed | `v1.2` | run-11 (3bdb0e8) | runs/release-1.2.rst | metal revision 1 on release 1.1's base layers: management frames in order of arrival; masks Via1, Metal2, Via2, Metal3 |
| 2.0 | 5a951f4 | `v2.0` | run-13 (d819449) | runs/release-2.0.rst | 140 MHz speed grade on new base layers; release 1.2's management order in the RTL; REVISION 0x00002000; signed off at 120 MHz only |
| 2.0.1 | 1f7c730 | `v2.0.1` | release run of 1f7c730 on run-13's layout (d819449) | runs/release-2.0.1.rst | release 2.0's layout with the bench corrected; signed off at 120 MHz and at 140 MHz |

Earlier releases are built from their tags. `v2.0`'s `make signoff` does not wait for its two sign-off
runs, so its exit status does not carry their verdicts: read them from `build/signoff/rxe.log` and
`rxe_140.log`, or build `v2.0.1`, which has the same layout. Release 1.2 is metal revision 1 on release
1.1's base layers, and its ECO needs that base, so this tree no longer builds it: `git clone --branch v1.2
REPOSITORY rxe-1.2`, link its `build` to an empty cache folder and run `make signoff` (12 threads, its
default), which builds release 1.1 and metal revision 1 and signs off both; runs/release-1.2.rst gives the
result. Release 1.0 is built the same way from `v1.0` with `make signoff THREADS=12` (its make defaults to
4 threads, and its layout was built at 12). Neither has been rebuilt since its own release run.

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

Release 2.0.1's layout is run-13's (commit d819449), rebuilt from a clean clone with the same base-layer
digest, so the layout figures below are run-13's as sign-off recorded them with `--record` (runs/run-13.rst),
and the release run of 2.0.1 (runs/release-2.0.1.rst) holds every main figure to that record. The bench
rows come from the sign-off function checks of commit 6d559f8 at both periods and from the release run.
Release 1.2's column is run-10's and run-11's, as its release recorded them. Times are in ns.

| target (requirements) | limit | release 1.2 (run-10, -11) | 2.0.1 at 120 MHz (run-13 layout, release 2.0.1 run) | 2.0.1 at 140 MHz (run-13 layout, release 2.0.1 run) | source |
|---|---|---|---|---|---|
| core clock, slow corner, OCV 5 %, 0.25 ns uncertainty | setup slack >= 0 | 1.055 (func), 3.056 (shift) at 8.333 | 1.419 (func, `u_buf0_b` read), 3.011 (shift) at 8.333 (func) | 0.229 (func, `u_buf0_b` read), 3.011 (shift) at 7.143 | sign-off slack |
| hold at the fast corner, 0.05 ns uncertainty | >= 0 | 0.133 | 0.126 (func and shift) | 0.126 (func and shift) | sign-off slack |
| egress clock 125 MHz, asynchronous | met, crossings bounded | met; crossings 6 of 6 | met; crossings 6 of 6 (bound 3.5 ns) | met; crossings 6 of 6 | sign-off slack, crossings |
| scan shift 25 MHz | met | 3.056 setup, 0.133 hold | met | 3.011 setup, 0.126 hold | sign-off slack (shift) |
| port budgets 3.7 ns in, 3.6 ns out | as locked | 23 of 23 | sdc 23 of 23 | sdc 23 of 23 | sign-off sdc |
| decryption, cycles per 128-bit block | <= 11.0 | 11.00 | 11.00 | 11.00 | bench workload |
| latency, header to first decrypted beat in the FIFO | <= 20 cycles | 20 | 20, at all 30 headers | 20, at all 30 headers, measured at 7.143 | bench latency |
| bench at the configuration's period | pass | 16 of 16 | 16 of 16; seeds 1 to 20, 240 of 240 | 16 of 16; seeds 1 to 20, 240 of 240 | sign-off bench, make bench-seeds |
| modes | func, shift | timed at slow, typical, fast | timed at slow, typical, fast | timed at slow, typical, fast | sign-off corners |
| full scan, 8 chains, within 10 % | 8, within 10 % | 978 to 981 flops | 979 to 981 flops, all 7,845 flops; shift simulation passes | same layout | check-floorplan-final, scan-shift |
| clock gating on wide registers | present | 33 gates | 33 gates | same layout | synthesis |
| outline 1.5:1 die, long edge south | die aspect 1.495 to 1.505, area 3.29 to 3.36 mm2 | 2,233.92 x 1,489.32 um | unchanged, 1.49996, 3,327,022 um2 | same layout | sign-off goals, check-floorplan |
| utilization | 52 +/- 2 % at placement | 52.0 % placed, 53.9 % final | 52.2 % placed, 53.7 % final | same layout | check-floorplan, -final |
| pins held to the frozen list | 0 moved | 0 of 170 moved | 0 of 170 moved | same layout | check-floorplan-final |
| spare cells, at least 98 clusters, 150 um reach | counts by type, reach | 98 clusters, 1,183 spares; 130.7, 126.8, 111.2 um | 98 clusters, 1,182 spares; 129.4, 127.0, 128.7 um; digest and spare list rebuilt | same layout | check-floorplan-final, sign-off rebuilt |
| revision code, one layer flips a bit | each of Metal1 to Metal5 and Via1 to Via4 | 8 of 8 bits on each layer; code 0x01 at metal revision 1 | 8 of 8 bits on each layer, code 0x00; `REVISION` reads 0x00002000 | same layout | check-revision, bench management |
| DRC of the nine revision edits | no new marker | not run | no new marker on any of the nine edited windows (all 8 bits each) | same layout | check-revision-drc |
| SRAM clock lead (plan) | band 0.45 to 0.70 at the slow corner (was 0.3 to 0.7) | 0.407 to 0.555 | 0.459 to 0.558 routed | same layout | check-clock-tree-routed |
| SRAM capture (plan) | 200 um (was 300), clock slew <= 0.10, read load <= 35 fF | 144.5 um | 160.1 um; slew 0.058 to 0.062; load 13.4 to 28.3 fF | same layout | check-capture |
| signals on Metal1 to Metal5 | top Metal5 | routing 6 of 6 | routing 6 of 6 | routing 6 of 6 | sign-off routing |
| static IR drop, block's share | 1 % | 0.052 % | 0.05 % | 0.06 % on the 140 MHz workload | sign-off ir |
| power, workload | recorded | 50.24 mW | 49.94 mW | 57.99 mW | sign-off power |
| pre-extraction RC against OpenRCX, per layer | within 5 % | R 0.2 %, C 3.0 % | R within 0.1 %, C within 1.4 % (Metal2 to Metal5); signal nets R +1.7 %, C +0.4 % | same layout | check-rc-correlation |
| each stage's WNS against routed, at 7.143 ns | within 0.3 | place -0.086, cts +0.143, global route -0.135 (8.333) | place +0.099, cts -0.041, global route +0.014 | same layout | check-wns-prediction |
| size | plan: about 45,000 | 45,395 synthesized | 45,180 synthesized | same layout | sign-off size |
| metal fill on the 5 nm grid | on grid | on grid | on grid | same layout | fill grid check |
| metal density, kit's rules | 35 to 60 % (TopMetal1 25 to 70) | M1 46.49 ... TopMetal1 34.40 % | Metal1 46.49, Metal2 35.95, Metal3 39.12, Metal4 42.46, Metal5 48.15, TopMetal1 34.40 % | same layout | check-density |
| hand-off views | models within 10 ps; committed views rebuilt | 4.3 ps; rebuilt 8 of 8 | 3.1 ps; rebuilt 8 of 8 | rebuilt 8 of 8 | check-view-correlation, sign-off rebuilt |
| equivalence, netlist against RTL | proved | proved (placed, final) | proved (placed, final); sign-off equiv 6 of 6, rtl 7 of 7 (31 CRC points on random cycles, not a proof) | equiv 6 of 6, rtl 7 of 7 | make equiv, equiv-final, sign-off |
| coverage | 90 % lines and branches | pass | 99.19 % lines, 98.87 % branches | the same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20; survivors 11, 19, 101 | the same draw and survivors | sign-off mutants |
| gate-level simulation | every run on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | sign-off gatesim |
| four-state reset check | no unknown control output | pass | pass (RTL) | same RTL | make fourstate |
| DRC, LVS | clean | DRC 0, LVS 12 of 12 | DRC 0 markers, LVS 12 of 12 | DRC 0 markers, LVS 12 of 12 | sign-off drc, lvs |
| period goal of the grade | period_ns <= 7.143 | not applicable | not applicable | 7.143; goals 7 of 7 | sign-off goals |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS with `--release` (release 2.0.1 run) | SIGNOFF PASS with `--release` (release 2.0.1 run) | sign-off |

Closed: every row above. Open, with their reasons in the documents:

- Setup margins at 7.143 ns depart from requirement 4's rule, which gives 0.75, 0.55 and 0.05 ns on
  run-12; the flow keeps 0.40, 0.25 and 0.05 ns, because the optimism comes from repair rebuilding paths
  that had room (design plan, Speed grade 140 MHz; design review, G11).
- The SRAM clock lead at 0.55 ns does not cover the Liberty table's worst corner (0.595 ns clock slew,
  64 fF), where the banks need 0.47 to 0.59 ns; the band rests on the layout's slew and load, which the
  capture check bounds. The clock-tree check holds the lead against the registers' mean, not each capture
  register's own clock (design review, G2, G4); run-13's smallest routed lead is 9 ps above the floor, so
  G4 waits for the next release that lays the block out again.
- Hold into the SRAM inputs rests on hold repair with no budget of its own (design review, G6).
- `scan_out[7:4]` is unknown after reset on the final netlist from an unknown start, for 1,128 core
  cycles, because chains 4 to 7 end on flops without a reset. The control outputs stay known and the
  reclaim logic stays known, so the RTL's four-state unknowns come from the simulator's shift by an unknown
  amount (verification notes, Four-state start). This is a finding against releases 2.0 and 2.0.1 for the
  next layout; `make fourstate-final` fails on it, and the integration notes say not to use `scan_out` in
  functional mode.
- The late-release case places its condition by the plan's alternation of same-cycle arrivals, so it
  holds the design to its own arbiter (and now catches mutant 94); a release one or two cycles later than
  the RTL's shows in no run (verification notes, Mutants and Not checked).
- Size: 45,180 synthesized cells against the requirements' estimate of about 32,000 (plan corrected to
  about 45,000).
- Three mutants survive in both configurations (verification notes, Mutants); the reclaim assertion never
  fires in the bench; crossed flows over both channels (review C1) still lose a frame by timeout; the C9
  flush bound is 15 to 18 cycles against the specified 11.
- The full management order fix (the arrival-order record that case 3 needs) stays out of this release,
  since the bench asserts metal revision 1's order in cases 3a and 3b. Case 3b's expected order rests on a
  one-cycle margin; no case sends a cut management frame.
- Not checked: ATPG coverage (patterns must be made for release 2.0's base layers), the timing run at the
  Liberty table's corner (G2), and the views at the chip level beyond the correlation check.

## RTL freeze

The RTL was frozen at commit 9f85f87 with its outline: core 2,203.20 x 1,470.42 um, die 2,226.24 x
1,493.10 um (3,323,999 um2), 51.4 % placed utilization at the freeze (the design plan, section Floorplan
and power, derives it). Changes since, each with its reason in the design plan: ef7bcad (the release
slot's ring entry kept until its write-back, from the pipeline model), c459506 (frames inside the
realigner count in the timeout pause, from a failing bench case) and 75d797f (the rings' capture
registers gated, from run-4's capture check), b62da49 (the flush hold, from review case C9, and the
reclaim assertion), bb9100e (the REVISION register and the revision code's cells, for release 1.1's
metal-programmable revision) and 4e82570 (release 1.2's management order taken into the base layers, with
`REVISION` at 0x00002000, for release 2.0). None changes the outline. The outline itself was corrected to a 1.5:1 die of the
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
checks/       the project's own checks of floorplan, correlation and clock tree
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
  one-layer edits among them), the kit's DRC deck on the nine edited revision windows, the density
  check, the view correlation, the scan shift simulation, the core-reset abort test, both equivalence
  jobs (placed and final netlists against the RTL) and the four-state run. It waits for both sign-off
  runs and fails if either of them or any own check fails. `RELEASE_FLAGS=--release` makes both a release
  run. Make runs at 8 threads unless `THREADS` says otherwise, the count at which release 2.0 was built.
- `make release-views` copies the built abstract, timing models, spare list and base-layer digest into
  views/, where sign-off holds them equal to the next build; `make pin-list` writes the placed pins to
  views/rxe_pins.csv, which the floorplan check holds every later placement to.
- `make model` runs the reorder protocol models and `make model-mutants` shows each failing with one rule
  dropped (outside CI; needs Debian's rumur). `make formal` runs the bounded proofs of two surviving
  mutants and `make formal-fail` shows their miters finding changes that do show (outside CI).
  `make reset-abort-fail` shows the core-reset abort test failing on its two broken RTL copies.
- `make bench-seeds` runs every bench run at seeds 1 to 20 (`BENCH_SEEDS`) at both core periods, and
  `make bench-fail` shows the bench failing at both periods on the five broken RTL copies
  `tests/cases/reset_abort_*.patch` and `bench_*.patch` (outside CI, a few minutes each).
  `make fourstate-final` runs the final netlist four-state from an unknown start with a data frame on
  each channel; it is a record, not an own check, and fails on release 2.0.1 (see the open items).
- The test command, which CI runs, is `make ci`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
tools/README.rst, which also says which tool runs each step.
