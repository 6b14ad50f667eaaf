"""Registers and outputs whose next state differs between two netlists

usage: compare.py LIBERTY BASE.v BASE_REGISTERS.tsv NEW.v NEW_REGISTERS.tsv REPORT

Both netlists are evaluated on the same random patterns, keyed by register
and port name, with the test controls low. A register whose data input, or
an output port whose value, differs on any pattern is a changed point.
Patterns with few or many ones reach decoded conditions, such as one
register address, that even patterns seldom do. The scan outputs, which
the layout adds, are left out.
"""
import sys
from pathlib import Path

from netlist import Netlist, Simulator, liberty_functions, register_map

HOLD = {"scan_en": 0, "test_mode": 0}


def fail(message):
    print(f"compare: {message}")
    sys.exit(1)


def data_inputs(netlist, registers):
    """Register name to the net on its flop's data input"""
    nets = {}
    for instance, register in registers.items():
        if instance not in netlist.instances:
            fail(f"register {register}: no instance {instance}")
        cell, pins = netlist.instances[instance]
        if "D" not in pins:
            fail(f"register {register}: {cell} has no D pin")
        nets[register] = pins["D"]
    return nets


if len(sys.argv) != 7:
    fail(__doc__.strip().splitlines()[2])
liberty, base_path, base_registers, new_path, new_registers, report = sys.argv[1:]
functions = liberty_functions(liberty)
ROUNDS = [(seed, bias) for seed in range(1, 4) for bias in (0, 2, -2, 1, -1)]
WIDTH = 4096
netlists = []
for path, record in ((base_path, base_registers), (new_path, new_registers)):
    netlist = Netlist(path)
    registers = register_map(record)
    if not registers:
        fail(f"{record} lists no register")
    netlists.append((netlist, registers))

(base, base_map), (new, new_map) = netlists
base_d = data_inputs(base, base_map)
new_d = data_inputs(new, new_map)
if set(base_d) != set(new_d):
    fail(f"the register sets differ: {sorted(set(base_d) ^ set(new_d))[:10]}")
if set(base.outputs) != set(new.outputs):
    fail("the output ports differ")
ports = [port for port in sorted(base.outputs) if not port.startswith("scan_out")]

changed = {}
for seed, bias in ROUNDS:
    base_sim = Simulator(base, functions, base_map, width=WIDTH, seed=seed, fixed=HOLD, bias=bias)
    new_sim = Simulator(new, functions, new_map, width=WIDTH, seed=seed, fixed=HOLD, bias=bias)
    for register in sorted(base_d):
        if base_sim.value(base_d[register]) != new_sim.value(new_d[register]):
            changed.setdefault(f"register {register}", (seed, bias))
    for port in ports:
        if base_sim.value(port) != new_sim.value(port):
            changed.setdefault(f"output {port}", (seed, bias))

lines = [f"compared {len(base_d)} registers and {len(ports)} outputs on {len(ROUNDS)} rounds of {WIDTH} random patterns",
         f"changed {len(changed)}"] + [f"{point} (first seen at seed {seed}, bias {bias})" for point, (seed, bias) in sorted(changed.items())]
Path(report).write_text("\n".join(lines) + "\n")
print("\n".join(f"compare: {line}" for line in lines))
