# RXE

RXE is the bonded-receive privacy and deaggregation engine of the coax bridge chip. It merges frames from
two bonded PHY channels back into sequence order per flow, decrypts them with AES-128 in counter mode,
splits each frame into Ethernet packets, checks every packet's FCS and hands the packets to the bridge
switch on a 64-bit bus in its own clock domain. It is one flat block on IHP SG13G2 with seven SRAMs, a
120 MHz core clock and a 125 MHz egress clock.

![RXE routed and filled, run-4](runs/rxe.png)

The picture is the routed block of run-4, written by `make picture`: the four reassembly buffers in the
north corners with their pin channels, the key store under the north-east pair, the descriptor rings in
the south corners, and the south and west pins.

## Targets and measured results

The block is **signed off at run-4**: commit c459506, `make signoff THREADS=12 SIGNOFF_FLAGS=--record`
from an empty build folder, whose sign-off verdict line reads `SIGNOFF PASS rxe: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`. All figures are from run-4 unless the row names
another run. Times are in ns. The commits after c459506 (the rings' gated capture registers and the
capture-register fences) are not part of run-4; run-5 takes them through sign-off.

| target (requirements) | limit | measured | source, run |
|---|---|---|---|
| core clock 120 MHz, slow corner, OCV 5 %, 0.25 ns uncertainty | setup slack >= 0 | 1.049 (func), 3.004 (shift) | sign-off slack, run-4 |
| hold at the fast corner, 0.05 ns uncertainty | >= 0 | 0.122 (func), 0.122 hold and 0.142 removal (shift) | sign-off slack, run-4 |
| egress clock 125 MHz, asynchronous | met, crossings bounded | met; crossings 6 of 6 items | sign-off slack and crossings, run-4 |
| scan shift 25 MHz | met | 3.004 setup, 0.122 hold | sign-off slack (shift), run-4 |
| port budgets 3.7 ns in, 3.6 ns out | as locked | 23 of 23 constraint items | sign-off sdc, run-4 |
| decryption, cycles per 128-bit block | <= 11.0 | 11.00 | bench workload, run-4 |
| latency, header to first decrypted beat in the FIFO | <= 20 cycles | 20 (estimate from the ports) | bench latency, run-4 |
| modes | func, shift | both timed at slow, typical, fast | sign-off corners, run-4 |
| full scan, 8 chains, within 10 % | 8, within 10 % | 8 chains of 973 to 981 flops, all 7,840 flops; shift simulation passes | check-floorplan-final, scan-shift, run-4 |
| clock gating on wide registers | present | 31 gates (AES 9, realigner 10, egress FIFO 8, ingress 4) | synthesis, run-4 |
| outline 1.5:1, long edge south, 52 % | 1.5, 52 % | 1.498, 51.6 % placed; core 2,203.20 x 1,470.42 um | check-floorplan, run-4 |
| pins: buses south, clocks/resets/scan west | as planned | 0 pins off their edge | check-floorplan-final, run-4 |
| SRAM read data into capture registers within 300 um (plan) | 300 um, no logic between | buffers 176.4; key store 1,083.9; rings through an enable mux | check-capture, run-4 (fails) |
| signals on Metal1 to Metal5 | top Metal5 | no signal above Metal5; routing 6 of 6 | sign-off routing, run-4 |
| static IR drop per rail | 3 % (block's share 1 %) | 0.066 % VDD, 0.048 % VSS at the TopMetal2 crossings | sign-off ir, run-4 |
| pre-extraction RC against OpenRCX, per layer | within 5 % | R within 0.1 %, C within 1.9 % (Metal2 to Metal5) | check-rc-correlation, run-4 |
| each stage's WNS against routed, 200 worst endpoints | within 0.3 | place +0.035, cts -0.149, global route -0.104 | check-wns-prediction, run-4 |
| SRAM clock lead (plan) | about 0.5, band 0.3 to 0.7 | 0.410 to 0.472 at the slow corner | check-clock-tree-routed, run-4 |
| size | about 32,000 cells (estimate) | 46,532 synthesized, 54,523 placed with scan, ties and repair | synthesis, placement, run-4 |
| metal fill on the 5 nm grid | on grid | every fill shape on grid, Metal1 to TopMetal1 | fill grid check, run-4 |
| equivalence, netlist against RTL | proved | equiv 6 of 6, rtl 7 of 7; own job EQUIVALENT | sign-off, make equiv, run-4 |
| bench, coverage, mutants, gate-level simulation | pass | bench 16 of 16; lines 97.96 %, branches 97.84 %; mutants 29 of 30 and 18 of 20; gatesim 24 of 24 | sign-off, run-4 |
| four-state reset check | no unknown control output | pass | make fourstate, run-4 |
| DRC, LVS | clean | DRC 0 markers (862 rules, density not checked); LVS 12 of 12 | sign-off drc, lvs, run-4 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | sign-off, run-4 |

Closed: every row above except the capture-register row, which fails the project's own check in run-4
and which run-5 addresses. Open: the items in signoff/pending (three cases from the review of the changed
plan, doc/design_review.rst, and the locked planned cell count, which is twice the requirements'
estimate), the metal density rules, which the sign-off run leaves out and the kit's fill does not meet
(22 to 27 % in run-3 against 35 %), and the pipeline model's counterexample, which has no bench run
(doc/verification.rst).

## RTL freeze

The RTL was frozen at commit 9f85f87 with its outline: core 2,203.20 x 1,470.42 um, die 2,226.24 x
1,493.10 um (3,323,999 um2), 51.4 % placed utilization at the freeze (the design plan, section Floorplan
and power, derives it). Changes since, each with its reason in the design plan: ef7bcad (the release
slot's ring entry kept until its write-back, from the pipeline model), c459506 (frames inside the
realigner count in the timeout pause, from a failing bench case) and 75d797f (the rings' capture
registers gated, from the capture check). None changes the outline.

## Layout of the repository

```
rtl/          SystemVerilog, one module per file
model/        reference model and the reorder protocol models
tb/           self-checking testbench
tests/        scan shift testbench
constraints/  SDC by mode (func, shift)
flow/         technology set-up and one script per layout stage
checks/       the project's own checks of floorplan, correlation and clock tree
tools/        synthesis, place-and-route, simulation and equivalence set-up
signoff/      sign-off configuration, locked limits and the pending list
doc/          specification, plan, review, constraints, verification and integration notes
runs/         run table and records
```

## Use

- `make all` builds the block from RTL to the filled GDS and the hand-off views in build/ (GDS, LEF,
  Liberty and SPEF per corner, netlist, SDC); `make picture` draws the layout.
- `make signoff` rebuilds everything and runs the sign-off command and the project's own checks.
- `make model` runs the reorder protocol models and `make model-mutants` shows each failing with one rule
  dropped (outside CI; needs Debian's rumur).
- The test command, which CI runs, is `make ci`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
tools/README.rst, which also says which tool runs each step.
