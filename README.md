# RXE

RXE is the bonded-receive privacy and deaggregation engine of the coax bridge chip. It merges frames from
two bonded PHY channels back into sequence order per flow, decrypts them with AES-128 in counter mode,
splits each frame into Ethernet packets, checks every packet's FCS and hands the packets to the bridge
switch on a 64-bit bus in its own clock domain. It is one flat block on IHP SG13G2 with seven SRAMs, a
120 MHz core clock and a 125 MHz egress clock.

![RXE routed and filled, run-6](runs/rxe.png)

The picture is the routed block of run-6, written by `make picture`: the four reassembly buffers in the
north corners with their pin channels, the key store under the north-east pair, the descriptor rings in
the south corners, and the south and west pins.

## Targets and measured results

The block is **signed off at run-6**: commit dfba25f, `make signoff THREADS=12 SIGNOFF_FLAGS=--record`,
whose sign-off verdict line reads `SIGNOFF PASS rxe: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`, and whose own checks passed (the scan shift simulation and the equivalence job were up
to date from run-5 and not redone). Run-6 ran on run-5's build folder. Only the metal fill
had changed since run-5 (commit 01e4660, from an empty build folder, also SIGNOFF PASS), so the stamps
redid the fill stage and all that follows and kept run-5's layout. Every sign-off figure of run-6 equals
run-5's except DRC and LVS, which read the new GDS. Rows marked run-5 come from stages that run-6 did not
redo. Later commits change only documents, run records and the density check (outside `make signoff`).
Times are in ns.

| target (requirements) | limit | measured | source, run |
|---|---|---|---|
| core clock 120 MHz, slow corner, OCV 5 %, 0.25 ns uncertainty | setup slack >= 0 | 0.979 (func), 3.092 (shift) | sign-off slack, run-6 |
| hold at the fast corner, 0.05 ns uncertainty | >= 0 | 0.138 (func), 0.138 hold and 0.210 removal (shift) | sign-off slack, run-6 |
| egress clock 125 MHz, asynchronous | met, crossings bounded | met; crossings 6 of 6 items | sign-off slack and crossings, run-6 |
| scan shift 25 MHz | met | 3.092 setup, 0.138 hold | sign-off slack (shift), run-6 |
| port budgets 3.7 ns in, 3.6 ns out | as locked | 23 of 23 constraint items | sign-off sdc, run-6 |
| decryption, cycles per 128-bit block | <= 11.0 | 11.00 | bench workload, run-6 |
| latency, header to first decrypted beat in the FIFO | <= 20 cycles | 20 (estimate from the ports) | bench latency, run-6 |
| modes | func, shift | both timed at slow, typical, fast | sign-off corners, run-6 |
| full scan, 8 chains, within 10 % | 8, within 10 % | 8 chains of 973 to 981 flops, all 7,840 flops; shift simulation passes | check-floorplan-final, run-6; scan-shift, run-5 |
| clock gating on wide registers | present | 33 gates (AES 9, realigner 10, egress FIFO 8, ingress 4, rings 2) | synthesis, run-5 |
| outline 1.5:1, long edge south, 52 % | 1.5, 52 % | 1.498, 51.4 % placed; core 2,203.20 x 1,470.42 um | check-floorplan, run-6 |
| pins: buses south, clocks/resets/scan west | as planned | 0 pins off their edge | check-floorplan-final, run-6 |
| SRAM read data into capture registers within 300 um (plan) | 300 um, no logic between | 142.7 worst (key store 132.5, rings 82.1), no logic between | check-capture, run-6 |
| signals on Metal1 to Metal5 | top Metal5 | no signal above Metal5; routing 6 of 6 | sign-off routing, run-6 |
| static IR drop per rail | 3 % (block's share 1 %) | 0.050 % VDD, 0.051 % VSS at the TopMetal2 crossings | sign-off ir, run-6 |
| pre-extraction RC against OpenRCX, per layer | within 5 % | R within 0.3 %, C within 1.6 % (Metal2 to Metal5) | check-rc-correlation, run-6 |
| each stage's WNS against routed, 200 worst endpoints | within 0.3 | place +0.066, cts -0.047, global route -0.101 | check-wns-prediction, run-6 |
| SRAM clock lead (plan) | about 0.5, band 0.3 to 0.7 | 0.462 to 0.532 at the slow corner | check-clock-tree-routed, run-6 |
| size | about 32,000 cells (estimate) | 45,215 synthesized, 53,550 placed with scan, ties and repair | synthesis, placement, run-5 |
| metal fill on the 5 nm grid | on grid | every fill shape on grid, Metal1 to TopMetal1 | fill grid check, run-6 |
| metal density (kit's rules; sign-off leaves them out) | 35 to 60 % each, 25 % in any 800 um window | Metal1 33.73, Metal2 35.19, Metal3 37.14, Metal4 42.66, Metal5 46.96, TopMetal1 34.28 %; M1.j broken, and M2Fil.h and M3Fil.h in one window | check-density, run-6 (fails) |
| equivalence, netlist against RTL | proved | equiv 6 of 6, rtl 7 of 7; own job EQUIVALENT | sign-off, run-6; make equiv, run-5 |
| bench, coverage, mutants, gate-level simulation | pass | bench 16 of 16; lines 97.96 %, branches 97.83 %; mutants 29 of 30 and 18 of 20; gatesim 24 of 24 | sign-off, run-6 |
| four-state reset check | no unknown control output | pass | make fourstate, run-6 |
| DRC, LVS | clean | DRC 0 markers (862 rules, density not checked); LVS 12 of 12 | sign-off drc, lvs, run-6 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | sign-off, run-6 |

Closed: every row above but the metal density row. Open: the items in signoff/pending (two cases from
the review of the changed plan, C1 and C9 in doc/design_review.rst, and the locked planned cell count,
which is twice the requirements' estimate); the metal density on Metal1 and in one window on Metal2 and
Metal3 (Activ, GatPoly and TopMetal2 fill are the chip's); the size, 45,215 synthesized cells against the
estimate of about 32,000; three surviving mutants, answered in doc/verification.rst; and the pipeline
model's counterexample, which has no bench run (doc/verification.rst). CI (`make ci`, 6 steps) passed in
a clean clone with an empty HOME at commit fbdc371 in 6 minutes 12 seconds.

## RTL freeze

The RTL was frozen at commit 9f85f87 with its outline: core 2,203.20 x 1,470.42 um, die 2,226.24 x
1,493.10 um (3,323,999 um2), 51.4 % placed utilization at the freeze (the design plan, section Floorplan
and power, derives it). Changes since, each with its reason in the design plan: ef7bcad (the release
slot's ring entry kept until its write-back, from the pipeline model), c459506 (frames inside the
realigner count in the timeout pause, from a failing bench case) and 75d797f (the rings' capture
registers gated, from run-4's capture check). None changes the outline.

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
views/        committed abstract, timing models and pin list (generated, see make release-views)
doc/          specification, plan, review, constraints, verification, flow and integration notes
runs/         run table and records
```

## Use

- `make all` builds the block from RTL to the filled GDS and the hand-off views in build/views (GDS,
  netlist, SPEF at three corners, the abstract, five timing models and the written SDC of each mode);
  `make picture` draws the layout.
- `make signoff` rebuilds everything and runs the sign-off command and the project's own checks: the
  layout checks, the density check, the view correlation, the scan shift simulation, the equivalence job
  and the four-state run. It fails if any of them fails.
- `make release-views` copies the built abstract and timing models into views/, where sign-off holds them
  equal to the next build; `make pin-list` writes the placed pins to views/rxe_pins.csv, which the
  floorplan check holds every later placement to.
- `make model` runs the reorder protocol models and `make model-mutants` shows each failing with one rule
  dropped (outside CI; needs Debian's rumur). `make formal` runs the bounded proofs of two surviving
  mutants and `make formal-fail` shows their miters finding changes that do show (outside CI).
- The test command, which CI runs, is `make ci`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
tools/README.rst, which also says which tool runs each step.
