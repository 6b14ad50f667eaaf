import re
import random
from pathlib import Path

# CELL FUNCTIONS
# Output functions from the Liberty library, evaluated on integers whose
# bits are independent random patterns.
SEQUENTIAL = ("dfrbp", "sdfrbp", "dllrq", "lgcp", "slgcp", "RM_IHPSG13")


def liberty_functions(path):
    text = Path(path).read_text()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = cell.group(1)
        end = text.find("\n  cell", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        outputs = {}
        pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        for index, pin in enumerate(pins):
            stop = pins[index + 1].start() if index + 1 < len(pins) else len(body)
            section = body[pin.end():stop]
            function = re.search(r'function\s*:\s*"([^"]+)"', section)
            if function and re.search(r'direction\s*:\s*"?output', section):
                outputs[pin.group(1)] = function.group(1)
        functions[name] = outputs
    return functions


def compile_function(expression):
    """A Liberty function as a Python expression over pin names"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!&|^*+']|\s+", expression)
    if "".join(tokens) != expression:
        raise ValueError(f"unparsed function {expression!r}")
    out = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        operand = re.match(r"[A-Za-z_]", token) or token == "("
        if operand and previous is not None and (re.match(r"[A-Za-z0-9_]", previous) or previous in ")'"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "'":
            # postfix complement of the preceding operand
            depth = 0
            for index in range(len(out) - 1, -1, -1):
                if out[index] == ")":
                    depth += 1
                elif out[index] == "(":
                    depth -= 1
                if depth == 0 and out[index] not in "&|^":
                    start = index
                    break
            out[start:] = ["(~(" + "".join(out[start:]) + "))"]
        elif re.match(r"[A-Za-z_]", token):
            out.append(f"p['{token}']")
        else:
            out.append(token)
        previous = token
    return "".join(out)


# NETLIST
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise ValueError(f"{path}: no module")
        body = module.group(3)
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.assigns = []
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.assigns.append((self.net(left), self.net(right)))
        self.instances = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for cell, name, pins in pattern.findall(body):
            if cell in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                if net:
                    connections[pin] = self.net(net)
            self.instances[self.net(name)] = (cell, connections)

    @staticmethod
    def net(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:].strip()
        match = re.match(r"^(\\?\S+?)\s+(\[\d+\])$", name)
        if match:
            name = match.group(1) + match.group(2)
        return name


class Simulator:
    """Random patterns on every register output, macro output and input port,
    evaluated through the combinational cells"""

    def __init__(self, netlist, functions, registers, width=1024, seed=1, fixed=None, bias=0):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.registers = registers  # instance name -> register name
        self.fixed = fixed or {}
        self.seed = seed
        self.bias = bias  # 0: each bit is 1 with probability 1/2; n > 0: 1/2**(n+1); n < 0: 1 - 1/2**(1-n)
        self.functions = functions
        self.values = {}
        self.drivers = {}
        self.loads = {}
        self.compiled = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if pin in functions.get(cell, {}):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def pattern(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        value = generator.getrandbits(self.width)
        for _ in range(abs(self.bias)):
            value = value & generator.getrandbits(self.width) if self.bias > 0 else value | generator.getrandbits(self.width)
        return value

    def source(self, net):
        """Value of a net that no combinational cell drives"""
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net in self.fixed:
            return self.mask if self.fixed[net] else 0
        if net in self.drivers:
            name, pin = self.drivers[net]
            cell = self.netlist.instances[name][0]
            if cell.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp")) and name in self.registers:
                value = self.pattern("register:" + self.registers[name])
                return value if pin == "Q" else self.mask ^ value
            if cell.startswith(("sg13g2_tiehi",)):
                return self.mask
            if cell.startswith(("sg13g2_tielo",)):
                return 0
            return self.pattern(f"instance:{name}:{pin}")
        return self.pattern("port:" + net)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            combinational = False
            if driver:
                cell = self.netlist.instances[driver[0]][0]
                combinational = not cell.startswith(tuple("sg13g2_" + kind for kind in SEQUENTIAL[:5])) and not cell.startswith("RM_") \
                    and not cell.startswith(("sg13g2_tie",))
            if not combinational:
                self.values[current] = self.source(current)
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.netlist.instances[name]
            missing = [pins[input_pin] for input_pin in pins if input_pin != pin and pins[input_pin] not in self.values
                       and input_pin not in self.functions[cell]]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = eval("lambda p, mask: " + compile_function(self.functions[cell][pin]))
            inputs = {input_pin: self.values[input_net] for input_pin, input_net in pins.items()
                      if input_pin not in self.functions[cell]}
            self.values[current] = self.compiled[key](inputs, self.mask) & self.mask
            stack.pop()
        return self.values[net]

    def cone(self, net, limit=100000):
        """Nets in the combinational fan-in of a net"""
        seen = set()
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if not driver:
                continue
            cell, pins = self.netlist.instances[driver[0]]
            if cell.startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllrq", "sg13g2_lgcp", "sg13g2_slgcp", "RM_")):
                continue
            for input_pin, input_net in pins.items():
                if input_pin not in self.functions.get(cell, {}):
                    stack.append(input_net)
        return seen


def register_map(path):
    """Instance name to register name, from the synthesis register record"""
    mapping = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("source\t"):
            continue
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            mapping[fields[2]] = fields[0]
    return mapping
