"""Nets of the base netlist that carry the signals metal revision 1 reuses

usage: rev1_nets.py LIBERTY NETLIST REGISTERS.tsv OUTPUT.tcl

The fix needs each ingress unit's close and free conditions of its held
management register. Synthesis left no name on them, so they are found by
their function: each is written here from the RTL's registers, and the net
of the base netlist with the same value on every random pattern, or its
complement, is taken. A signal found on no net, or only on nets that
disagree, stops the ECO.
"""
import sys
from pathlib import Path

from netlist import Netlist, Simulator, liberty_functions, register_map

ROUNDS = [(1, 0), (2, 1), (3, -1)]
WIDTH = 4096


def fail(message):
    print(f"rev1_nets: {message}")
    sys.exit(1)


def signals(value, mask):
    """The RTL's close and free of both ingress units, from register values"""
    def ingress(unit):
        bits = {name: value(f"u_ing{unit}.{name}") for name in (
            "held_state[0]", "held_state[1]", "writer_mode[0]", "writer_mode[1]", "skid_count[0]",
            "skid_count[1]", "skid_read", "skid_tag[0][3]", "skid_tag[1][3]", "port_valid", "port_ready",
            "port_start", "mode[0]", "mode[1]", "management_start")}
        word_in = bits["port_valid"] & bits["port_ready"]
        open_frame = bits["mode[0]"] ^ bits["mode[1]"]  # data or management
        port_close = word_in & bits["port_start"] & open_frame
        skid = bits["skid_count[0]"] | bits["skid_count[1]"]
        skid_close = (bits["skid_read"] & bits["skid_tag[1][3]"]) | (~bits["skid_read"] & bits["skid_tag[0][3]"])
        head_close = (skid & skid_close) | (~skid & port_close)
        close = bits["writer_mode[0]"] & bits["writer_mode[1]"] & head_close
        valid = bits["held_state[1]"] & ~bits["held_state[0]"]
        empty = ~bits["held_state[1]"] & ~bits["held_state[0]"]
        return close, valid, empty, bits["management_start"]

    units = [ingress(0), ingress(1)]
    state = [value(f"u_cfg.state[{index}]") for index in range(3)]
    channel = value("u_cfg.channel")
    older = value("u_cfg.channel1_older")
    header0 = units[0][1] & units[0][3]
    header1 = units[1][1] & units[1][3]
    pick1 = header1 & (~header0 | older)
    idle = ~state[0] & ~state[1] & ~state[2]
    receive = state[0] & ~state[1] & ~state[2]
    take_header = idle & (header0 | header1)
    word_valid = (channel & units[1][1]) | (~channel & units[0][1])
    word_start = (channel & units[1][3]) | (~channel & units[0][3])
    take_word = receive & word_valid & ~word_start
    ready = [(take_header & ~pick1) | (take_word & ~channel), (take_header & pick1) | (take_word & channel)]
    found = {}
    for unit in (0, 1):
        close, valid, empty, _ = units[unit]
        found[f"ing{unit},close"] = close & mask
        found[f"ing{unit},free"] = (empty | (valid & ready[unit])) & mask
    return found


if len(sys.argv) != 5:
    fail(__doc__.strip().splitlines()[2])
liberty, netlist_path, registers_path, output = sys.argv[1:]
netlist = Netlist(netlist_path)
registers = register_map(registers_path)
functions = liberty_functions(liberty)
nets = None
for seed, bias in ROUNDS:
    simulator = Simulator(netlist, functions, registers, width=WIDTH, seed=seed,
                          fixed={"scan_en": 0, "test_mode": 0}, bias=bias)
    wanted = signals(lambda name: simulator.pattern("register:" + name), simulator.mask)
    matches = {}
    for net in simulator.drivers:
        cell = netlist.instances[simulator.drivers[net][0]][0]
        if cell.startswith(("sg13g2_fill", "sg13g2_tie", "RM_")):
            continue
        observed = simulator.value(net)
        for name, pattern in wanted.items():
            if observed == pattern:
                matches.setdefault(name, set()).add((net, 1))
            elif observed == simulator.mask ^ pattern:
                matches.setdefault(name, set()).add((net, 0))
    nets = matches if nets is None else {name: nets.get(name, set()) & found for name, found in matches.items()}

lines = []
for name in ("ing0,close", "ing0,free", "ing1,close", "ing1,free"):
    found = sorted(nets.get(name, set()), key=lambda item: (-item[1], item[0]))
    if not found:
        fail(f"no net carries {name}")
    net, polarity = found[0]
    lines.append(f"set eco_signal({name}) [list {{{net}}} {polarity}]")
    print(f"rev1_nets: {name} on {'' if polarity else 'the complement of '}{net}"
          f"{f' ({len(found)} nets)' if len(found) > 1 else ''}")
Path(output).write_text("# Written by eco/rev1_nets.py from the base netlist\n" + "\n".join(lines) + "\n")
