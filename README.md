# RXE

RXE is the bonded-receive privacy and deaggregation engine of the coax bridge chip. It merges frames from
two bonded PHY channels back into sequence order per flow, decrypts them with AES-128 in counter mode,
splits each frame into Ethernet packets, checks every packet's FCS and hands the packets to the bridge
switch on a 64-bit bus in its own clock domain. It is one flat block on IHP SG13G2 with seven SRAMs, a
120 MHz core clock and a 125 MHz egress clock.

![RXE routed and filled, run-7](runs/rxe.png)

The picture is the routed block of run-7, written by `make picture`: the four reassembly buffers in the
north corners with their pin channels, the key store under the north-east pair, the descriptor rings in
the south corners, and the south and west pins.

## Release 1.0

**Release 1.0 is commit e58661e, tagged `v1.0`.** The release run rebuilt it from a clean clone with an
empty build folder: `make signoff THREADS=12` without `--record` gave `SIGNOFF PASS rxe: 31 passed; not
applicable: frozen, levels, faults`, with the record check holding every figure to run-7's, and every
own check passed (status 0). `signoff run signoff/rxe.toml --release` on the same build gave `SIGNOFF
PASS rxe: 31 passed; not applicable: frozen, levels, faults`, with nothing open. Its record is
runs/release-1.0.rst. CI (`make ci`, 6 steps) passed at e58661e in a clean clone with an empty HOME in 5
minutes 1 second. The hand-off views are described in the integration notes, and the flow that the next
blocks adopt in the flow notes. What stays open is listed under the table below.

## Targets and measured results

The release run repeated run-7's figures exactly, so the table is against run-7. The block was **signed
off at run-7**: commit aab9fc7, `make signoff THREADS=12 SIGNOFF_FLAGS=--record`
from an empty build folder, with every stage, the scan shift simulation, the equivalence job and every
own check run again. Its sign-off verdict line reads `SIGNOFF PASS rxe: 30 passed; not applicable:
frozen, levels, faults, record`, and every own check passed (`make signoff` status 0). Times are in ns.

| target (requirements) | limit | measured | source, run |
|---|---|---|---|
| core clock 120 MHz, slow corner, OCV 5 %, 0.25 ns uncertainty | setup slack >= 0 | 1.243 (func), 3.107 (shift) | sign-off slack, run-7 |
| hold at the fast corner, 0.05 ns uncertainty | >= 0 | 0.133 (func), 0.133 hold and 0.152 removal (shift) | sign-off slack, run-7 |
| egress clock 125 MHz, asynchronous | met, crossings bounded | met; crossings 6 of 6 items | sign-off slack and crossings, run-7 |
| scan shift 25 MHz | met | 3.107 setup, 0.133 hold | sign-off slack (shift), run-7 |
| port budgets 3.7 ns in, 3.6 ns out | as locked | 23 of 23 constraint items | sign-off sdc, run-7 |
| decryption, cycles per 128-bit block | <= 11.0 | 11.00 | bench workload, run-7 |
| latency, header to first decrypted beat in the FIFO | <= 20 cycles | 20 (estimate from the ports) | bench latency, run-7 |
| modes | func, shift | both timed at slow, typical, fast | sign-off corners, run-7 |
| full scan, 8 chains, within 10 % | 8, within 10 % | 8 chains of 978 to 981 flops, all 7,845 flops; shift simulation passes | check-floorplan-final, scan-shift, run-7 |
| clock gating on wide registers | present | 33 gates | synthesis, run-7 |
| outline 1.5:1 die, long edge south, 52 % | die aspect 1.495 to 1.505, area 3.29 to 3.36 mm2 | die 2,233.92 x 1,489.32 um, 1.49996, 3,327,022 um2; 51.3 % placed | sign-off goals, check-floorplan, run-7 |
| pins: buses south, clocks/resets/scan west | as planned, held to the pin list | 0 pins off their edge, 0 of 170 moved from views/rxe_pins.csv | check-floorplan-final, run-7 |
| SRAM read data into capture registers within 300 um (plan) | 300 um, no logic between | 138.4 worst (key store 133.9, rings 96.2), no logic between | check-capture, run-7 |
| signals on Metal1 to Metal5 | top Metal5 | no signal above Metal5; routing 6 of 6 items | sign-off routing, run-7 |
| static IR drop, block's share | 1 % | 0.051 % at the TopMetal2 crossings (0.613 mV) | sign-off ir, run-7 |
| pre-extraction RC against OpenRCX, per layer | within 5 % | R within 0.3 %, C within 1.5 % (Metal2 to Metal5); signal nets R +1.7 %, C +1.1 % | check-rc-correlation, run-7 |
| each stage's WNS against routed, 200 worst endpoints | within 0.3 | place -0.248, cts -0.163, global route -0.143 | check-wns-prediction, run-7 |
| SRAM clock lead (plan) | about 0.5, band 0.3 to 0.7 | 0.458 to 0.576 at the slow corner | check-clock-tree-routed, run-7 |
| size | about 32,000 cells (estimate); plan corrected to about 45,000 | 45,114 synthesized, 58,631 placed with scan, ties and repair | sign-off size, run-7 |
| metal fill on the 5 nm grid | on grid | every fill shape on grid, Metal1 to TopMetal1 | fill grid check, run-7 |
| metal density, kit's rules, Metal1 to Metal5 and TopMetal1 | 35 to 60 % each (TopMetal1 25 to 70), 25 % in any 800 um window | Metal1 46.50, Metal2 35.70, Metal3 37.80, Metal4 42.65, Metal5 47.08, TopMetal1 34.40 %; no window under 25 % | check-density, run-7 |
| hand-off views | timing models within 10 ps of the netlist; committed views rebuilt | largest difference 3.5 ps over 5 models; rebuilt 6 of 6 items | check-view-correlation, sign-off rebuilt, run-7 |
| equivalence, netlist against RTL | proved | equiv 6 of 6, rtl 7 of 7; own job EQUIVALENT | sign-off, make equiv, run-7 |
| bench, coverage, mutants, gate-level simulation | pass | bench 16 of 16; lines 98.26 %, branches 98.07 %; mutants 29 of 30 and 18 of 20; gatesim 24 of 24 | sign-off, run-7 |
| four-state reset check | no unknown control output | pass | make fourstate, run-7 |
| DRC, LVS | clean | DRC 0 markers (3 of 3 items, density left to the own check); LVS 12 of 12 | sign-off drc, lvs, run-7 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | sign-off, run-7 |

Closed: every row above. The pending list is empty. Open, with their reasons in the documents:

- Size: 45,114 synthesized cells against the requirements' estimate of about 32,000. The plan is
  corrected to about 45,000 at 8 contexts (design plan, Sizing); the specification's size bar passes.
- Three mutants survive the sign-off mutant check (the flow table's missing reset, the round-robin and
  the ring pointer). Two have bounded proofs of equality at their units' outputs (10 and 24 cycles,
  `make formal`) and the round-robin is not equivalent but changes only an order that the interface
  specification leaves free (verification notes, Mutants).
- The reclaim assertion never fires in the bench, since no run reaches the state; it fails on the
  model mutant's change only with a shorter left path (verification notes, Assertions). Netlists do not
  carry it.
- Crossed flows over both channels (review case C1) still lose a frame by timeout; the interface
  specification states the outcome and the integration notes the skew the chip must keep to.
- The C9 bench case shows the flush bound within 15 to 18 cycles at sign-off's seed, looser than the
  specified 11 (verification notes, the loss run).
- Not checked: ATPG coverage, and the views at the chip level beyond the correlation check.

CI (`make ci`, 6 steps) passed in a clean clone with an empty HOME at commit aab9fc7 in 6 minutes 3
seconds, and at the release commit e58661e in 5 minutes 1 second.

## RTL freeze

The RTL was frozen at commit 9f85f87 with its outline: core 2,203.20 x 1,470.42 um, die 2,226.24 x
1,493.10 um (3,323,999 um2), 51.4 % placed utilization at the freeze (the design plan, section Floorplan
and power, derives it). Changes since, each with its reason in the design plan: ef7bcad (the release
slot's ring entry kept until its write-back, from the pipeline model), c459506 (frames inside the
realigner count in the timeout pause, from a failing bench case) and 75d797f (the rings' capture
registers gated, from run-4's capture check) and b62da49 (the flush hold, from review case C9, and the
reclaim assertion). None changes the outline. The outline itself was corrected to a 1.5:1 die of the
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
