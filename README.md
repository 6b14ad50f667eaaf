# RXE

RXE is the bonded-receive privacy and deaggregation engine of the coax bridge chip. It merges frames from
two bonded PHY channels back into sequence order per flow, decrypts them with AES-128 in counter mode,
splits each frame into Ethernet packets, checks every packet's FCS and hands the packets to the bridge
switch on a 64-bit bus in its own clock domain. It is one flat block on IHP SG13G2 with seven SRAMs, a
120 MHz core clock and a 125 MHz egress clock.

![RXE routed and filled, run-3](runs/rxe.png)

The picture is the routed block of run-3, written by `make picture`: the four reassembly buffers in the
north corners with their pin channels, the key store under the north-east pair, the descriptor rings in
the south corners, and the south and west pins.

## Targets and measured results

All figures are from run-3 (commit 9997fac, `make signoff THREADS=12 SIGNOFF_FLAGS=--record` from an
empty build folder) unless the row names another run. Times are in ns. The block is **not signed off**
until the sign-off command's verdict line of one such run says SIGNOFF PASS; the last row gives the
verdict and the open items are in signoff/pending.

| target (requirements) | limit | measured | source, run |
|---|---|---|---|
| core clock 120 MHz, slow corner, OCV 5 %, 0.25 ns uncertainty | setup slack >= 0 | 1.075 (func), 3.080 (shift) | sign-off slack, run-3 |
| hold at the fast corner, 0.05 ns uncertainty | >= 0 | 0.129 (func), 0.129 hold and 0.163 removal (shift) | sign-off slack, run-3 |
| egress clock 125 MHz, asynchronous | met, crossings bounded | met; crossings 6 of 6 | sign-off slack and crossings, run-3 |
| scan shift 25 MHz | met | 3.080 setup, 0.129 hold | sign-off slack (shift), run-3 |
| port budgets 3.7 ns in, 3.6 ns out | as locked | 23 of 23 constraint items | sign-off sdc, run-3 |
| decryption, cycles per 128-bit block | <= 11.0 | 11.00 | bench workload, run-3 |
| latency, header to first decrypted beat in the FIFO | <= 20 cycles | 20 (estimate from the ports) | bench latency, run-3 |
| modes | func, shift | both timed at slow, typical, fast | sign-off corners, run-3 |
| full scan, 8 chains, within 10 % | 8, within 10 % | 8 chains of 977 to 979 flops, all 7,830 flops; shift simulation passes | check-floorplan-final, scan-shift, run-3 |
| clock gating on wide registers | present | 31 gates (AES 9, realigner 10, egress FIFO 8, ingress 4) | synthesis, run-3 |
| outline 1.5:1, long edge south, 52 % | 1.5, 52 % | 1.498, 51.5 % placed; core 2,203.20 x 1,470.42 um | check-floorplan, run-3 |
| pins: buses south, clocks/resets/scan west | as planned | 0 pins off their edge | check-floorplan-final, run-3 |
| signals on Metal1 to Metal5 | top Metal5 | no signal above Metal5; routing 6 of 6 | sign-off routing, run-3 |
| static IR drop per rail | 3 % (block's share 1 %) | 0.05 % VDD, 0.04 % VSS at the TopMetal2 crossings | sign-off ir, run-3 |
| pre-extraction RC against OpenRCX, per layer | within 5 % | R within 0.1 %, C within 1.6 % (Metal2 to Metal5) | check-rc-correlation, run-3 |
| each stage's WNS against routed, 200 worst endpoints | within 0.3 | place -0.046, cts -0.129, global route -0.228 | check-wns-prediction, run-3 |
| SRAM clock lead (plan) | about 0.5, band 0.3 to 0.7 | 0.421 to 0.507 at the slow corner | check-clock-tree-routed, run-3 |
| size | about 32,000 cells (estimate) | 45,275 synthesized, 53,911 placed with scan, ties and repair | synthesis, placement, run-3 |
| metal fill on the 5 nm grid | on grid | every fill shape on grid, Metal1 to TopMetal1 | fill grid check, run-3 |
| equivalence, netlist against RTL | proved | equiv 6 of 6, rtl 7 of 7; own job EQUIVALENT | sign-off, make equiv, run-3 |
| bench, coverage, mutants, gate-level simulation | pass | bench 16 of 16, coverage passed (at least 90 % of lines and branches), mutants 29 of 30 and 18 of 20, gatesim 24 of 24 | sign-off, run-3 |
| four-state reset check | no unknown control output | pass | make fourstate, run-3 |
| DRC, LVS | clean | not finished when this table was written; LVS 12 of 12 | sign-off drc, lvs, run-3 |
| sign-off verdict | SIGNOFF PASS | not yet given (DRC running) | sign-off, run-3 |

Closed: every row above except the verdict and DRC, which the run records say. Open: the items in
signoff/pending, among them three cases from the review of the changed plan (doc/design_review.rst) and
the locked planned cell count, which is twice the requirements' estimate.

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
- `make model` runs the reorder protocol models (outside CI; needs Debian's rumur).
- The test command, which CI runs, is `make ci`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
tools/README.rst, which also says which tool runs each step.
