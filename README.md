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

## Releases

| release | commit | tag | signing run | release run | what |
|---|---|---|---|---|---|
| 1.0 | e58661e | `v1.0` | run-7 (aab9fc7) | runs/release-1.0.rst | first release |
| 1.1 | fdef796 | `v1.1` | run-10 (93ee746) | runs/release-1.1.rst | spares, REVISION register, revision code layout |

Release 1.0 stays buildable from its tag: `git clone --branch v1.0 REPOSITORY rxe-1.0`, link its `build`
to an empty cache folder, and run `make signoff THREADS=12` (its make defaults to 4 threads, and its
layout was built at 12). Its README and runs/release-1.0.rst give what it was signed off with. It has
not been rebuilt since its own release run.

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

## Targets and measured results

The block is **signed off at run-10**: commit 93ee746, `make signoff THREADS=12 SIGNOFF_FLAGS=--record`
from an empty build folder, with every stage, the scan shift simulation, the equivalence jobs and every
own check run again. Its sign-off verdict line reads `SIGNOFF PASS rxe: 30 passed; not applicable:
frozen, levels, faults, record`, and every own check passed (`make signoff` status 0). The layout is
run-9's, with the third fill run that answers run-9's density miss. Times are in ns.

| target (requirements) | limit | measured | source, run |
|---|---|---|---|
| core clock 120 MHz, slow corner, OCV 5 %, 0.25 ns uncertainty | setup slack >= 0 | 1.055 (func), 3.056 (shift) | sign-off slack, run-10 |
| hold at the fast corner, 0.05 ns uncertainty | >= 0 | 0.133 (func), 0.133 hold and 0.177 removal (shift) | sign-off slack, run-10 |
| egress clock 125 MHz, asynchronous | met, crossings bounded | met; crossings 6 of 6 items | sign-off slack and crossings, run-10 |
| scan shift 25 MHz | met | 3.056 setup, 0.133 hold | sign-off slack (shift), run-10 |
| port budgets 3.7 ns in, 3.6 ns out | as locked | 23 of 23 constraint items | sign-off sdc, run-10 |
| decryption, cycles per 128-bit block | <= 11.0 | 11.00 | bench workload, run-10 |
| latency, header to first decrypted beat in the FIFO | <= 20 cycles | 20 (estimate from the ports) | bench latency, run-10 |
| modes | func, shift | both timed at slow, typical, fast | sign-off corners, run-10 |
| full scan, 8 chains, within 10 % | 8, within 10 % | 8 chains of 978 to 981 flops, all 7,845 flops (spares apart); shift simulation passes | check-floorplan-final, scan-shift, run-10 |
| clock gating on wide registers | present | 33 gates | synthesis, run-10 |
| outline 1.5:1 die, long edge south, 52 % | die aspect 1.495 to 1.505, area 3.29 to 3.36 mm2 | die 2,233.92 x 1,489.32 um, 1.49996, 3,327,022 um2 | sign-off goals, check-floorplan, run-10 |
| utilization | 52 +/- 2 % at placement | 52.0 % at placement (check-floorplan); 53.9 % in the final layout with the tree and repair (check-floorplan-final) | run-10 |
| pins: buses south, clocks/resets/scan west | as planned, held to the pin list | 0 pins off their edge, 0 of 170 moved from views/rxe_pins.csv | check-floorplan-final, run-10 |
| spare cells, about 2 % in clusters (plan: at least 98 clusters) | counts by type, 150 um reach | 98 clusters, 1,183 spares (98 clk_core and 7 clk_egr flops among them) and 301 ties; logic cell to a cluster 130.7 um, clk_core register to a spare flop 126.8 um, clk_egr register 111.2 um | check-floorplan-final, run-10 |
| revision code, one layer flips a bit | each of Metal1 to Metal5 and Via1 to Via4 | every layer's edit flips 8 of 8 bits on the final GDS | check-revision, run-10 |
| SRAM read data into capture registers within 300 um (plan) | 300 um, no logic between | 144.5 worst (key store 136.6, rings 86.4), no logic between | check-capture, run-10 |
| signals on Metal1 to Metal5 | top Metal5 | no signal above Metal5; routing 6 of 6 items | sign-off routing, run-10 |
| static IR drop, block's share | 1 % | 0.052 % at the TopMetal2 crossings (0.620 mV) | sign-off ir, run-10 |
| pre-extraction RC against OpenRCX, per layer | within 5 % | R within 0.2 %, C within 3.0 % (Metal2 to Metal5); signal nets R +1.7 %, C -0.2 % | check-rc-correlation, run-10 |
| each stage's WNS against routed, 200 worst endpoints | within 0.3 | place -0.086, cts +0.143, global route -0.135 | check-wns-prediction, run-10 |
| SRAM clock lead (plan) | about 0.5, band 0.3 to 0.7 | 0.407 to 0.555 at the slow corner | check-clock-tree-routed, run-10 |
| size | about 32,000 cells (estimate); plan corrected to about 45,000 | 45,395 synthesized, 60,802 placed with scan, ties, repair and spares | sign-off size, run-10 |
| metal fill on the 5 nm grid | on grid | every fill shape on grid, Metal1 to TopMetal1 | fill grid check, run-10 |
| metal density, kit's rules, Metal1 to Metal5 and TopMetal1 | 35 to 60 % each (TopMetal1 25 to 70), 25 % in any 800 um window | Metal1 46.49, Metal2 35.84, Metal3 38.73, Metal4 42.66, Metal5 47.90, TopMetal1 34.40 %; no window under 25 % (the Metal2 window that run-9 failed at 24.754 % now 25.447 %) | check-density, run-10 |
| hand-off views | timing models within 10 ps of the netlist; committed views rebuilt | largest difference 4.3 ps over 5 models; rebuilt 8 of 8 items | check-view-correlation, sign-off rebuilt, run-10 |
| equivalence, netlist against RTL | proved | proved in full by `make equiv-final` (the final netlist against the RTL) and `make equiv` (placed); sign-off equiv 6 of 6 (final against synthesized netlist, proved); sign-off rtl 7 of 7, but 31 of 25,334 compare points (the CRC register bits) rest there on 20,000 random cycles, not on a proof | make equiv-final, make equiv, sign-off, run-10 |
| bench, coverage, mutants, gate-level simulation | pass | bench 16 of 16; lines 98.27 %, branches 98.07 %; mutants 28 of 30 and 18 of 20; gatesim 24 of 24 | sign-off, run-10 |
| four-state reset check | no unknown control output | pass | make fourstate, run-10 |
| DRC, LVS | clean | DRC 0 markers (3 of 3 items, density left to the own check); LVS 12 of 12 | sign-off drc, lvs, run-10 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | sign-off, run-10 |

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
- The metal-only ECO method is written down (flow notes, Metal-only ECO) but no ECO has been made, and
  the nine edited revision layouts were not run through the kit's DRC deck.
- Not checked: ATPG coverage, and the views at the chip level beyond the correlation check.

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
              see make release-views and make pin-list)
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
- A metal-only ECO on release 1.1 is made as the flow notes, section Metal-only ECO, describe.
- `make model` runs the reorder protocol models and `make model-mutants` shows each failing with one rule
  dropped (outside CI; needs Debian's rumur). `make formal` runs the bounded proofs of two surviving
  mutants and `make formal-fail` shows their miters finding changes that do show (outside CI).
- The test command, which CI runs, is `make ci`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
tools/README.rst, which also says which tool runs each step.
