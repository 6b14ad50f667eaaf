# RXE

RXE is the bonded-receive privacy and deaggregation engine of the coax bridge chip. It merges frames from
two bonded PHY channels back into sequence order per flow, decrypts them with AES-128 in counter mode,
splits each frame into Ethernet packets, checks every packet's FCS and hands the packets to the bridge
switch on a 64-bit bus in its own clock domain. It is one flat block on IHP SG13G2 with seven SRAMs, a
120 MHz core clock and a 125 MHz egress clock.

![RXE routed and filled, run-10](runs/rxe.png)

The picture is the routed block of run-10, written by `make picture`: the four reassembly buffers in the
north corners with their pin channels, the key store under the north-east pair, the descriptor rings in
the south corners, and the south and west pins. Release 1.1 adds 98 clusters of spare cells among the
logic and a metal-programmable revision code (design plan, sections Spare cells and Revision code).
Release 1.2 is metal revision 1 of those base layers (runs/rxe_rev1.png, from `make rev1-picture`): it
differs only on Via1, Metal2, Via2 and Metal3, in two spare clusters and their wires.

## Releases

| release | commit | tag | signing run | release run | what |
|---|---|---|---|---|
| 1.0 | e58661e | `v1.0` | run-7 (aab9fc7) | runs/release-1.0.rst | first release |
| 1.1 | fdef796 | `v1.1` | run-10 (93ee746) | runs/release-1.1.rst | spares, REVISION register, revision code layout |
| 1.2 | f2f95ed | `v1.2` | run-11 (3bdb0e8) | runs/release-1.2.rst | metal revision 1 on release 1.1's base layers: management frames in order of arrival; masks Via1, Metal2, Via2, Metal3 |

One tree builds release 1.1 and release 1.2: `make` builds release 1.1 in `build` from the release's
RTL and scripts, unchanged since `v1.1`, and metal revision 1 in `build/rev1` from `eco/rev1.patch`
applied to a copy. `make signoff` signs off both.

Release 1.0 stays buildable from its tag: `git clone --branch v1.0 REPOSITORY rxe-1.0`, link its `build`
to an empty cache folder, and run `make signoff THREADS=12` (its make defaults to 4 threads, and its
layout was built at 12). Its README and runs/release-1.0.rst give what it was signed off with. It has
not been rebuilt since its own release run.

## Release 1.2

**Release 1.2 is commit f2f95ed, tagged `v1.2`**: metal revision 1 of release 1.1, signed off by run-11
(`--record`, on run-10's build). The release run rebuilt release 1.1 and metal revision 1 from a clean
clone with an empty build folder: `make signoff` at its default of 12 threads, without `--record`, gave
`SIGNOFF PASS rxe: 31 passed; not applicable: frozen, levels, faults` and `SIGNOFF PASS rxe_eco_rev1: 33
passed; not applicable: levels`, with each record check holding the figures to run-10's and run-11's,
and every own check of both layouts passed (status 0). `signoff run --release` on the same build gave
the same two verdicts. Its record is runs/release-1.2.rst. CI (`make ci`, 7 steps) passed at f2f95ed in
a clean clone with an empty HOME in 7 minutes 27 seconds.

What changed from release 1.1:

- Function: a management header is offered to the configuration unit as soon as it is loaded, so
  management frames of the two channels are executed in the order of their headers' arrival (cases 1 and
  2 of the fault below), except where the interface specification, section Management, says that metal
  revision 1 keeps the old order. A start word that closes a frame whose header the configuration unit
  has taken ends it as malformed once. `REVISION` reads 0x00001101.
- Layout: 17 spare gates in clusters 63 and 87 carry the change, with the revision code's bit 0 edited
  on Via1. The masks changed are Via1, Metal2, Via2 and Metal3; the other layers, fill included, are
  release 1.1's (`make rev1-check-masks`). No cell is added, removed, moved or resized; 45 nets are
  routed again.
- Tree: `eco/` holds the patch of the RTL, bench and model and the ECO stage; no base file changed.

## Release 1.1

**Release 1.1 is commit fdef796, tagged `v1.1`**, signed off by run-10 (commit 93ee746, `--record`,
empty build). The release run rebuilt it from a clean clone with an empty build folder: `make signoff`
at its default of 12 threads, without `--record`, gave `SIGNOFF PASS rxe: 31 passed; not applicable:
frozen, levels, faults`, with the record check holding every figure to run-10's, and every own check
passed (status 0). `signoff run signoff/rxe.toml --release` on the same build gave `SIGNOFF PASS rxe: 31 passed; not applicable: frozen, levels,
faults`, with nothing open. Its record is runs/release-1.1.rst. CI (`make ci`, 6 steps) passed at
fdef796 in a clean clone with an empty HOME in 4 minutes 18 seconds.

What changed from release 1.0:

- RTL: the read-only `REVISION` register at 0x04 (0x00001100), whose metal revision field is a
  thermometer code that a change to any one of Metal1 to Metal5 or Via1 to Via4 can advance
  (interface specification, Registers; design plan, Revision code). This is the one RTL change since
  release 1.0, made for this release.
- Layout: 98 clusters of spare gates and flops (1,183 cells and 301 ties) within 150 um of every logic
  cell and register; the revision code's block with its jumpers; a third metal fill run. The outline and
  the pins are release 1.0's; utilization rose from 51.3 % to 52.0 % at placement.
- Views and flow: the spare list and the base-layer digest join the committed views; the final netlist's
  equivalence proof joins the own checks; make defaults to 12 threads; the flow notes describe how a
  metal-only ECO will be made on this base.

What stays open is listed under the table below, each with its figure and cause.

Found after its release: management frames from the two channels are executed in the order in which
their second word reaches the configuration unit, not in the order of their headers at the pins
(interface specification, Management and Ordering where requests meet). In case 1, both channels
transfer the header of a `TIMEOUT` write at one edge and channel 0's command word comes a cycle late:
channel 1's write is taken first and `TIMEOUT` ends at channel 0's value. Cases 2 and 3b fail the same
way (runs/rev1-test-on-release-1.1.rst; design review, row M1). Metal revision 1 (release 1.2) fixes
cases 1 and 2; a header that waits behind its own channel's data padding or earlier management frame
(case 3) can still be overtaken there, as the interface specification states, and the bench checks
that order (cases 3a and 3b).

## Targets and measured results

The block is **signed off at run-10**: commit 93ee746, `make signoff THREADS=12 SIGNOFF_FLAGS=--record`
from an empty build folder, with every stage, the scan shift simulation, the equivalence jobs and every
own check run again. Its sign-off verdict line reads `SIGNOFF PASS rxe: 30 passed; not applicable:
frozen, levels, faults, record`, and every own check passed (`make signoff` status 0). The layout is
run-9's, with the third fill run that answers run-9's density miss. Metal revision 1 is **signed off at
run-11**: commit b8f1738 with the working changes of 3bdb0e8, `make rev1` on run-10's build, then
`signoff run signoff/rxe_eco_rev1.toml --record` and `make rev1-own-checks`. It passed 31 checks and
failed faults on the item's name only; with the name corrected, `--only faults` passed, and every own
check passed (runs/run-11.rst). The source column names release 1.1's run; the metal revision 1 column
is run-11's. Times are in ns.

| target (requirements) | limit | release 1.1, run-10 | metal revision 1, run-11 | source |
|---|---|---|---|---|
| core clock 120 MHz, slow corner, OCV 5 %, 0.25 ns uncertainty | setup slack >= 0 | 1.055 (func), 3.056 (shift) | 1.055 (func), 3.056 (shift), equal to run-10 at every corner | sign-off slack, run-10 |
| hold at the fast corner, 0.05 ns uncertainty | >= 0 | 0.133 (func), 0.133 hold and 0.177 removal (shift) | 0.133 (func), 0.133 hold and 0.177 removal (shift) | sign-off slack, run-10 |
| egress clock 125 MHz, asynchronous | met, crossings bounded | met; crossings 6 of 6 items | met; crossings passed | sign-off slack and crossings, run-10 |
| scan shift 25 MHz | met | 3.056 setup, 0.133 hold | 3.056 setup, 0.133 hold | sign-off slack (shift), run-10 |
| port budgets 3.7 ns in, 3.6 ns out | as locked | 23 of 23 constraint items | sdc passed | sign-off sdc, run-10 |
| decryption, cycles per 128-bit block | <= 11.0 | 11.00 | 11.00 | bench workload, run-10 |
| latency, header to first decrypted beat in the FIFO | <= 20 cycles | 20 (estimate from the ports) | 20 | bench latency, run-10 |
| modes | func, shift | both timed at slow, typical, fast | both timed at slow, typical, fast | sign-off corners, run-10 |
| full scan, 8 chains, within 10 % | 8, within 10 % | 8 chains of 978 to 981 flops, all 7,845 flops (spares apart); shift simulation passes | 8 chains of 978 to 981 flops, no spare flop used; shift simulation passes (rev1-scan-shift) | check-floorplan-final, scan-shift, run-10 |
| clock gating on wide registers | present | 33 gates | 33 gates (no cell added) | synthesis, run-10 |
| outline 1.5:1 die, long edge south, 52 % | die aspect 1.495 to 1.505, area 3.29 to 3.36 mm2 | die 2,233.92 x 1,489.32 um, 1.49996, 3,327,022 um2 | unchanged (frozen outline) | sign-off goals, check-floorplan, run-10 |
| utilization | 52 +/- 2 % at placement | 52.0 % at placement (check-floorplan); 53.9 % in the final layout with the tree and repair (check-floorplan-final) | unchanged: no cell added, removed, moved or resized (frozen) | run-10 |
| pins: buses south, clocks/resets/scan west | as planned, held to the pin list | 0 pins off their edge, 0 of 170 moved from views/rxe_pins.csv | unchanged (frozen pins and pin_order) | check-floorplan-final, run-10 |
| spare cells, about 2 % in clusters (plan: at least 98 clusters) | counts by type, 150 um reach | 98 clusters, 1,183 spares (98 clk_core and 7 clk_egr flops among them) and 301 ties; logic cell to a cluster 130.7 um, clk_core register to a spare flop 126.8 um, clk_egr register 111.2 um | 17 spare gates used in clusters 63 and 87, every other input tied; floorplan check against the ECO's own list | check-floorplan-final, run-10 |
| revision code, one layer flips a bit | each of Metal1 to Metal5 and Via1 to Via4 | every layer's edit flips 8 of 8 bits on the final GDS | code 0x01: bit 0 set on Via1, bits 1 to 7 each still flipped by one layer (rev1-check-revision) | check-revision, run-10 |
| SRAM read data into capture registers within 300 um (plan) | 300 um, no logic between | 144.5 worst (key store 136.6, rings 86.4), no logic between | not run on the ECO; no cell moved and no capture net rerouted | check-capture, run-10 |
| signals on Metal1 to Metal5 | top Metal5 | no signal above Metal5; routing 6 of 6 items | no signal above Metal5; the ECO routed on Metal2 and Metal3 | sign-off routing, run-10 |
| static IR drop, block's share | 1 % | 0.052 % at the TopMetal2 crossings (0.620 mV) | 0.052 % | sign-off ir, run-10 |
| pre-extraction RC against OpenRCX, per layer | within 5 % | R within 0.2 %, C within 3.0 % (Metal2 to Metal5); signal nets R +1.7 %, C -0.2 % | not applicable (no stage before extraction) | check-rc-correlation, run-10 |
| each stage's WNS against routed, 200 worst endpoints | within 0.3 | place -0.086, cts +0.143, global route -0.135 | not applicable | check-wns-prediction, run-10 |
| SRAM clock lead (plan) | about 0.5, band 0.3 to 0.7 | 0.407 to 0.555 at the slow corner | not run; clock tree unchanged (frozen) | check-clock-tree-routed, run-10 |
| size | about 32,000 cells (estimate); plan corrected to about 45,000 | 45,395 synthesized, 60,802 placed with scan, ties, repair and spares | 45,543 synthesized from the patched RTL; 60,802 placed (no cell added) | sign-off size, run-10 |
| metal fill on the 5 nm grid | on grid | every fill shape on grid, Metal1 to TopMetal1 | new fill on Metal2 and Metal3 on grid | fill grid check, run-10 |
| metal density, kit's rules, Metal1 to Metal5 and TopMetal1 | 35 to 60 % each (TopMetal1 25 to 70), 25 % in any 800 um window | Metal1 46.49, Metal2 35.84, Metal3 38.73, Metal4 42.66, Metal5 47.90, TopMetal1 34.40 %; no window under 25 % (the Metal2 window that run-9 failed at 24.754 % now 25.447 %) | Metal1 46.49, Metal2 35.84, Metal3 38.73, Metal4 42.66, Metal5 47.90, TopMetal1 34.40 %; no window under 25 % | check-density, run-10 |
| hand-off views | timing models within 10 ps of the netlist; committed views rebuilt | largest difference 4.3 ps over 5 models; rebuilt 8 of 8 items | 4.3 ps; rebuilt 8 of 8 against views/rev1 | check-view-correlation, sign-off rebuilt, run-10 |
| equivalence, netlist against RTL | proved | proved in full by `make equiv-final` (the final netlist against the RTL) and `make equiv` (placed); sign-off equiv 6 of 6 (final against synthesized netlist, proved); sign-off rtl 7 of 7, but 31 of 25,334 compare points (the CRC register bits) rest there on 20,000 random cycles, not on a proof | final and synthesized netlists proved equal to the patched RTL (rev1-equiv, rev1-equiv-synth); sign-off equiv 6 of 6, rtl 7 of 7 | make equiv-final, make equiv, sign-off, run-10 |
| bench, coverage, mutants, gate-level simulation | pass | bench 16 of 16; lines 98.27 %, branches 98.07 %; mutants 28 of 30 and 18 of 20; gatesim 24 of 24 | bench 16 of 16 with the new management cases; coverage 3 of 3 items; mutants 28 of 30 and 18 of 20; gatesim 24 of 24 | sign-off, run-10 |
| four-state reset check | no unknown control output | pass | pass (patched bench) | make fourstate, run-10 |
| DRC, LVS | clean | DRC 0 markers (3 of 3 items, density left to the own check); LVS 12 of 12 | DRC 0 markers; LVS 12 of 12 | sign-off drc, lvs, run-10 |
| management frames in order of their headers' arrival (interface specification, Management) | the new management cases pass | fail: cases 1, 2 and 3b (runs/rev1-test-on-release-1.1.rst) | pass | bench management run, run-11 |
| ECO cells | 0 moved or resized; added and removed no more than the spare flops renamed | not applicable | 0 added, 0 removed, 0 moved, 0 resized | sign-off frozen and goals, run-11 |
| ECO nets rerouted | no more than the plan's 117 | not applicable | 45 | sign-off frozen and goals, run-11 |
| ECO masks | only the changed metal and via layers differ, fill included | not applicable | Via1, Metal2, Via2, Metal3 differ; the other 30 of 39 layer and datatype pairs equal | rev1-check-masks, run-11 |
| ECO margin at the changed registers | no setup or hold margin lost | setup 2.133 worst, hold 0.265 worst | setup 1.743 worst, hold 0.330 worst; block slack unchanged | eco/endpoint_slack.tcl, run-11 |
| the old order as a planted fault | caught by the management run | not applicable | caught (faults 1 of 1) | sign-off faults, run-11 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (faults passed on its own run after the item name was corrected) | sign-off, run-10 |

Closed: every row above. The pending list is empty. Open, with their reasons in the documents:

- Setup slack fell from 1.243 ns (run-7) to 1.055 ns. The worst five endpoints are one reorder context's
  expected-number register, fed 400 um across the core through 45 levels of the release logic; no spare
  or revision cell lies on the path, and run-8's first build, with the spares alone, gave 1.241 ns
  (runs/run-9.rst). The margin is kept, but the cause is not fixed.
- Size: 45,395 synthesized cells against the requirements' estimate of about 32,000. The plan is
  corrected to about 45,000 at 8 contexts (design plan, Sizing); the specification's size bar passes.
- Four mutants survive the sign-off mutant check: the flow table's missing reset, the round-robin, the
  ring pointer and the revision bit 1 driver held at 0. Two have bounded proofs of equality at their
  units' outputs (10 and 24 cycles, `make formal`), the round-robin changes only an order that the
  interface specification leaves free, and the revision mutant equals the design on these base layers,
  where that bit is 0 (verification notes, Mutants).
- The reclaim assertion never fires in the bench, since no run reaches the state; it fails on the
  model mutant's change only with a shorter left path (verification notes, Assertions). Netlists do not
  carry it.
- Crossed flows over both channels (review case C1) still lose a frame by timeout; the interface
  specification states the outcome and the integration notes the skew the chip must keep to.
- The C9 bench case shows the flush bound within 15 to 18 cycles at sign-off's seed, looser than the
  specified 11 (verification notes, the loss run).
- Metal revision 1 makes the first part of the order fix only: a header is offered as soon as it is
  loaded. The arrival-order record that case 3 needs (a queue of at least six entries) has no spare flops
  within reach, so a header waiting behind the padding of a data frame or behind its own channel's
  earlier management frame can still be overtaken at metal revision 1 (interface specification,
  Management; design plan, Metal revision 1). The bench tests that statement (cases 3a and 3b); the
  full fix needs a base-layer change.
- Case 3b's expected order rests on a margin of one cycle that the ports do not show; no case sends a
  cut management frame (length reached without end); the new cases draw nothing at random (verification
  notes, Metal revision 1).
- Metal revision 1's GDS, netlist, SPEF and SDC are built by `make rev1` in build/rev1/views and are not
  committed; views/rev1 holds its abstract, timing models, spare list and digest, which sign-off holds
  to the next build, as views/ does for release 1.1.
- The ECO's mapping rests on a comparison of the two netlists by random patterns, not on a proof; the
  proofs that the final and synthesized netlists equal the patched RTL stand after it. The comparison
  does not see the `REVISION` bit, which the revision stage edits on its own.
- The nine edited revision layouts were not run through the kit's DRC deck; metal revision 1's Via1 edit
  of bit 0 was, with the whole layout (DRC 0 markers, run-11).
- The SRAM capture, RC correlation and clock-lead checks were not run on metal revision 1, whose cells
  and clock tree are release 1.1's.
- Not checked: ATPG coverage, and the views at the chip level beyond the correlation check. Metal
  revision 1 changes six registers' logic, so patterns made for release 1.1 must be made again
  (integration notes, Metal revision 1).

## RTL freeze

The RTL was frozen at commit 9f85f87 with its outline: core 2,203.20 x 1,470.42 um, die 2,226.24 x
1,493.10 um (3,323,999 um2), 51.4 % placed utilization at the freeze (the design plan, section Floorplan
and power, derives it). Changes since, each with its reason in the design plan: ef7bcad (the release
slot's ring entry kept until its write-back, from the pipeline model), c459506 (frames inside the
realigner count in the timeout pause, from a failing bench case) and 75d797f (the rings' capture
registers gated, from run-4's capture check), b62da49 (the flush hold, from review case C9, and the
reclaim assertion) and bb9100e (the REVISION register and the revision code's cells, for release 1.1's
metal-programmable revision). None changes the outline. The outline itself was corrected to a 1.5:1 die of the
frozen area at commit f4ebf2a: die 2,233.92 x 1,489.32 um, core 2,210.88 x 1,466.64 um, 51.3 % placed
(design plan, Outline correction; run-7).

## Layout of the repository

```
rtl/          SystemVerilog, one module per file
model/        reference model and the reorder protocol models
tb/           self-checking testbench
tests/        scan shift testbench, formal proofs of mutants, test inputs
constraints/  SDC by mode (func, shift)
flow/         technology set-up and one script per layout stage
checks/       the project's own checks of floorplan, correlation and clock tree
tools/        synthesis, place-and-route, simulation and equivalence set-up
signoff/      sign-off configuration, locked limits and the pending list
views/        committed abstract, timing models, pin list, spare list and base-layer digest (generated,
              see make release-views and make pin-list); views/rev1/ holds metal revision 1's
eco/          metal revision 1: the RTL and bench patch, and the ECO stage's scripts
doc/          specification, plan, review, constraints, verification, flow and integration notes
runs/         run table and records
```

## Use

- `make all` builds the block from RTL to the filled GDS and the hand-off views in build/views (GDS,
  netlist, SPEF at three corners, the abstract, five timing models and the written SDC of each mode);
  `make picture` draws the layout.
- `make signoff` rebuilds everything and runs the sign-off command and the project's own checks: the
  layout checks (the spares' counts and reach and the revision code's one-layer edits among them), the
  density check, the view correlation, the scan shift simulation, both equivalence jobs (placed and final
  netlists against the RTL) and the four-state run. It fails if any of them fails. Make runs at 12
  threads unless `THREADS` says otherwise, the count at which the releases were built.
- `make release-views` copies the built abstract, timing models, spare list and base-layer digest into
  views/, where sign-off holds them equal to the next build; `make pin-list` writes the placed pins to
  views/rxe_pins.csv, which the floorplan check holds every later placement to.
- `make rev1` applies eco/rev1.patch to a copy of the tree in build/rev1, synthesizes it, maps the
  change onto the spare cells of release 1.1's final database, routes the changed nets, lays the fill
  of the changed layers again and writes metal revision 1's GDS and views; `make rev1-own-checks` runs
  its own checks (masks against release 1.1, floorplan, revision code, density, view correlation, scan
  shift, both equivalence jobs, four-state run); `make rev1-bench-on-base` runs the patched management
  run on release 1.1's RTL and netlists, where it must fail; `make rev1-picture` draws it. The flow
  notes, section Metal-only ECO, describe the method.
- `make model` runs the reorder protocol models and `make model-mutants` shows each failing with one rule
  dropped (outside CI; needs Debian's rumur). `make formal` runs the bounded proofs of two surviving
  mutants and `make formal-fail` shows their miters finding changes that do show (outside CI).
- The test command, which CI runs, is `make ci`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
tools/README.rst, which also says which tool runs each step.
