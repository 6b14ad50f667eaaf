"""The released DEF with the routed nets of the ECO route put in

usage: splice.py BASE.def ROUTE.def NETS.txt OUTPUT.def

Each net that NETS.txt lists takes its entry from the ECO route's DEF, new
nets are added, and every other line of the released DEF stays as it is.
"""
import re
import sys
from pathlib import Path


def fail(message):
    print(f"splice: {message}")
    sys.exit(1)


def net_entries(text, path):
    """The NETS section's entries by name, and the section's span"""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\n", body, re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    if len(entries) != int(start.group(1)):
        fail(f"{path} declares {start.group(1)} nets and holds {len(entries)}")
    return entries, order, start, end


if len(sys.argv) != 5:
    fail(__doc__.strip().splitlines()[2])
base_path, route_path, list_path, output = sys.argv[1:]
base = Path(base_path).read_text()
route = Path(route_path).read_text()
# The database keeps the DEF's escapes in names.
names = [line.strip() if "\\" in line else re.sub(r"([\[\]])", r"\\\1", line.strip())
         for line in Path(list_path).read_text().splitlines() if line.strip()]
base_entries, base_order, base_start, base_end = net_entries(base, base_path)
route_entries, _, _, _ = net_entries(route, route_path)

replaced = added = 0
for name in names:
    if name not in route_entries:
        fail(f"the route's DEF has no net {name}")
    if "+ ROUTED" not in route_entries[name] and "( " in route_entries[name].split("+")[0]:
        connections = re.findall(r"\( (\S+) (\S+) \)", route_entries[name].split("+")[0])
        if len(connections) > 1:
            fail(f"net {name} has {len(connections)} pins and no wiring")
    if name in base_entries:
        replaced += 1
    else:
        base_order.append(name)
        added += 1
    base_entries[name] = route_entries[name]

body = "".join(base_entries[name] for name in base_order)
result = base[:base_start.start()] + f"NETS {len(base_order)} ;\n" + body + base[base_end.start():]
Path(output).write_text(result)
print(f"splice: {replaced} nets replaced and {added} added, {len(base_order)} nets")
