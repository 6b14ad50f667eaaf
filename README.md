# RXE

RXE is the bonded-receive privacy and deaggregation engine of the coax bridge chip. It merges frames from
two bonded PHY channels back into sequence order per flow, decrypts them with AES-128 in counter mode,
splits each frame into Ethernet packets, checks every packet's FCS and hands the packets to the bridge
switch on a 64-bit bus in its own clock domain. It is one flat block on IHP SG13G2 with seven SRAMs,
a 120 MHz core clock and a 125 MHz egress clock.

## Targets and measured results

Nothing has been measured yet.

| target | limit | measured | commit | run |
|---|---|---|---|---|

## Layout

```
rtl/          SystemVerilog, one module per file
model/        reference model and the reorder protocol models
tb/           self-checking testbench
constraints/  SDC by mode (func, shift)
flow/         technology set-up and one script per layout stage
tools/        synthesis, place-and-route, simulation and equivalence tool set-up
signoff/      sign-off configuration and the locked limits
doc/          specification, plan, review, constraints and integration notes
runs/         run table and records
```

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in
tools/README.rst. The test command, run by CI, is `make ci`.
