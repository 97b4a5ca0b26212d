#!/usr/bin/env python3
# ECO netlist difference

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF)\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)\w+_ASAP7_75t_\w+$")
STANDARD_CELL = re.compile(r"^(.*?)x(p?\d+)(p\d+)?_ASAP7_75t_\w+$")
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$")


def fail(message):
    print("netlist_diff: ERROR " + message)
    sys.exit(1)


def clean(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def register_name(instance):
    """RTL name of a register, without the suffix that names its flop type."""
    return instance.split("$_", 1)[0]


def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.read(path, directions)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in expression[1:-1].split(","):
                result.extend(self.bits(part))
            return result
        constant = CONSTANT.match(expression)
        if constant:
            width = int(constant.group(1))
            value = constant.group(3)
            if constant.group(2) == "h":
                value = bin(int(value, 16))[2:]
            value = value.rjust(width, "0")[-width:]
            return ["const:" + bit for bit in value]
        name = clean(expression)
        if name in self.widths and "[" not in name:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def read(self, path, directions):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", handle.read()), flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if len(modules) != 1:
            fail("%s holds %d modules, a flat netlist was expected" % (path, len(modules)))
        self.name = modules[0][0]
        statements = modules[0][2].split(";")

        # Declare widths and ports
        for statement in statements:
            declaration = DECLARATION.match(statement)
            if not declaration:
                continue
            for name in declaration.group(5).split(","):
                name = clean(name)
                if not name:
                    continue
                if declaration.group(2):
                    self.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) != "wire":
                    for bit in self.bits(name):
                        self.ports[bit] = declaration.group(1)

        # Record cells, their pins by bit, and assigns
        for statement in statements:
            if DECLARATION.match(statement) or not statement.strip():
                continue
            assign = ASSIGN.match(statement)
            if assign:
                for target, source in zip(self.bits(assign.group(1)), self.bits(assign.group(2))):
                    self.aliases[target] = source
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                fail("%s: statement not understood: %s" % (path, statement.strip()[:120]))
            master, name = clean(instance.group(1)), clean(instance.group(2))
            if master not in directions:
                fail("%s: no LEF for cell %s of %s" % (path, master, name))
            pins = {}
            for pin, expression in CONNECTION.findall(instance.group(3)):
                nets = self.bits(expression)
                if len(nets) == 1 and pin in directions[master]:
                    pins[pin] = nets[0]
                    continue
                for index, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, index)] = net
            for pin in pins:
                if pin not in directions[master]:
                    fail("%s: cell %s has no pin %s in its LEF" % (path, master, pin))
            self.cells[name] = (master, pins)

        # Resolve assigns and index drivers and loads
        def resolve(net):
            seen = set()
            while net in self.aliases and net not in seen:
                seen.add(net)
                net = self.aliases[net]
            return net

        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = resolve(net)
                pins[pin] = net
                if directions[master][pin] == "output":
                    if net in self.drivers:
                        fail("%s: net %s has several drivers" % (path, net))
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.resolve = resolve

    def registers(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                register = register_name(name)
                if register in result:
                    fail("%s: two flops hold register %s" % (self.path, register))
                result[register] = name
        return result


class Simulation:
    """Bit-parallel random simulation of both netlists from the same values
    on every register output, port and macro output, which gives each net a
    vector that stands for its function."""

    BLOCK = 1024
    # Leaf values are drawn with these chances of a 1, so that wide
    # compares are hit too
    BIASES = ((1, "and"), (1, "or"), (2, "and"), (2, "or"), (4, "and"), (4, "or"), (0, ""), (0, ""))

    def __init__(self, functions):
        self.functions = functions
        self.width = self.BLOCK * len(self.BIASES)
        self.mask = (1 << self.width) - 1
        self.aliases = {}
        self.compiled = {}

    def leaf(self, name):
        name = self.aliases.get(name, name)
        generator = random.Random(name)
        value = 0
        for extra, operation in self.BIASES:
            block = generator.getrandbits(self.BLOCK)
            for _ in range(extra):
                word = generator.getrandbits(self.BLOCK)
                block = block & word if operation == "and" else block | word
            value = (value << self.BLOCK) | block
        return value

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                fail("no Liberty function for %s/%s" % (master, pin))
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            body = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = (names, eval("lambda %s: %s" % (", ".join(names), body)))
        return self.compiled[key]

    def value(self, netlist, net, memo):
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            result, pending = self.evaluate(netlist, current, memo)
            if pending:
                if current in open_nets:
                    fail("%s: combinational loop through %s" % (netlist.path, current))
                open_nets.add(current)
                stack.extend(pending)
                continue
            memo[current] = result & self.mask
            open_nets.discard(current)
            stack.pop()
        return memo[net]

    def evaluate(self, netlist, net, memo):
        if net.startswith("const:"):
            return (self.mask if net[6:] == "1" else 0), []
        driver = netlist.drivers.get(net)
        if driver is None:
            if netlist.ports.get(net) == "input":
                return self.leaf("port " + net), []
            fail("%s: net %s has no driver" % (netlist.path, net))
        name, pin = driver
        master, pins = netlist.cells[name]
        if SEQUENTIAL.match(master):
            return self.leaf("register %s %s" % (register_name(name), pin)), []
        if TIE.match(master):
            return (self.mask if master.startswith("TIEHI") else 0), []
        if not STANDARD_CELL.match(master) or CLOCK_GATE.match(master):
            return self.leaf("instance %s %s" % (name, pin)), []
        names, function = self.function(master, pin)
        missing = [item for item in names if item not in pins]
        if missing:
            fail("%s: %s has no connection on %s" % (netlist.path, name, missing[0]))
        pending = [pins[item] for item in names if pins[item] not in memo]
        if pending:
            return None, pending
        return function(*[memo[pins[item]] for item in names]), []


def read_functions(liberty_paths):
    functions = defaultdict(dict)
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def main():
    parser = argparse.ArgumentParser(description="Cones of the new and changed registers of an ECO netlist")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--layout", required=True, help="netlist written from the base database")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--out", required=True, help="patch to write")
    parser.add_argument("--copy-all", action="store_true",
                        help="copy whole cones back to registers and ports, sharing no base gate")
    arguments = parser.parse_args()

    directions = read_pin_directions(arguments.lef)
    base = Netlist(arguments.base, directions)
    eco = Netlist(arguments.eco, directions)
    layout = Netlist(arguments.layout, directions)
    print("netlist_diff: base %d cells, ECO %d cells, layout %d cells" %
          (len(base.cells), len(eco.cells), len(layout.cells)))

    # Match the registers and ports by name
    base_registers = base.registers()
    eco_registers = eco.registers()
    removed = sorted(set(base_registers) - set(eco_registers))
    if removed:
        fail("%d registers of the base are gone from the ECO netlist, for example %s" %
             (len(removed), removed[0]))
    if base.ports != eco.ports:
        fail("the ports of the ECO netlist differ from the base")
    for register, flop in base_registers.items():
        if flop not in layout.cells:
            fail("register %s (%s) is not in the layout" % (register, flop))
    simulation = Simulation(read_functions(arguments.liberty))

    # List the endpoints: flop, clock gate and macro inputs, output ports
    def endpoints(netlist):
        result = {}
        for name, (master, pins) in netlist.cells.items():
            if not (SEQUENTIAL.match(master) or CLOCK_GATE.match(master) or not STANDARD_CELL.match(master)):
                continue
            key = register_name(name) if SEQUENTIAL.match(master) else name
            for pin, net in pins.items():
                if directions[master][pin] != "output":
                    result[(key, pin)] = net
        for bit, direction in netlist.ports.items():
            if direction == "output":
                result[("port", bit)] = netlist.resolve(bit)
        return result

    base_endpoints = endpoints(base)
    eco_endpoints = endpoints(eco)
    for endpoint in eco_endpoints:
        if endpoint not in base_endpoints and endpoint[0] in base_registers:
            fail("endpoint %s/%s is new on a base register" % endpoint)

    # Take a new register whose next state and clock equal a base
    # register's as a copy that synthesis kept apart, and read the base one
    new = sorted(set(eco_registers) - set(base_registers))
    merged = {}
    for _ in range(len(new) + 1):
        base_memo = {}
        eco_memo = {}
        next_states = {}
        for register, flop in base_registers.items():
            pins = base.cells[flop][1]
            key = (simulation.value(base, pins["D"], base_memo), pins.get("CLK"))
            next_states.setdefault(key, register)
        found = False
        for register in new:
            if register in merged:
                continue
            pins = eco.cells[eco_registers[register]][1]
            key = (simulation.value(eco, pins["D"], eco_memo), pins.get("CLK"))
            if key in next_states:
                merged[register] = next_states[key]
                simulation.aliases["register %s QN" % register] = "register %s QN" % next_states[key]
                found = True
        if not found:
            break
    for register, target in sorted(merged.items()):
        print("netlist_diff: new register %s copies %s, which is read in its place" % (register, target))
    new = [register for register in new if register not in merged]

    # Compare the endpoints that both netlists have
    changed = []
    for endpoint, net in sorted(eco_endpoints.items()):
        if endpoint[0] in new or endpoint[0] in merged:
            continue
        if endpoint not in base_endpoints:
            fail("endpoint %s/%s is new in the ECO netlist and is not a register" % endpoint)
        if simulation.value(eco, net, eco_memo) != simulation.value(base, base_endpoints[endpoint], base_memo):
            changed.append(endpoint)
    print("netlist_diff: %d new registers, %d changed endpoints" % (len(new), len(changed)))
    for register in new:
        print("netlist_diff: new register %s" % register)
    for name, pin in changed:
        print("netlist_diff: changed %s/%s" % (name, pin))
        if name == "port" or name not in eco_registers or pin != "D":
            fail("only register D inputs may change, %s/%s did" % (name, pin))

    # Index the base gates that the layout still holds under their
    # synthesized names by the vector of their output. Vectors with few
    # ones or few zeros are left out, since rare functions can share one.
    reusable = {}
    least = simulation.width // 64
    if not arguments.copy_all:
        for net, (name, pin) in base.drivers.items():
            master = base.cells[name][0]
            if (not STANDARD_CELL.match(master) or SEQUENTIAL.match(master) or CLOCK_GATE.match(master)
                    or TIE.match(master)):
                continue
            if name not in layout.cells or pin not in layout.cells[name][1]:
                continue
            value = simulation.value(base, net, base_memo)
            ones = bin(value).count("1")
            if least <= ones <= simulation.width - least:
                reusable.setdefault(value, (name, pin))

    # Name the base net that stands for an ECO net, or None to copy its driver
    def base_reference(net):
        driver = eco.drivers.get(net)
        if driver is None:
            if eco.ports.get(net) != "input":
                fail("cone input %s is undriven" % net)
            if layout.ports.get(net) != "input":
                fail("cone input %s is no input port of the layout" % net)
            return ("port", net)
        name, pin = driver
        master = eco.cells[name][0]
        if SEQUENTIAL.match(master):
            register = merged.get(register_name(name), register_name(name))
            if register in new:
                return None
            flop = base_registers[register]
            if pin not in layout.cells[flop][1]:
                fail("cone input %s: register %s has no %s pin in the layout" % (net, flop, pin))
            return ("pin", flop, pin)
        if CLOCK_GATE.match(master) or not STANDARD_CELL.match(master):
            if name not in layout.cells or pin not in layout.cells[name][1]:
                fail("cone input %s: %s/%s is not in the layout" % (net, name, pin))
            return ("pin", name, pin)
        value = simulation.value(eco, net, eco_memo)
        if value in reusable:
            return ("pin",) + reusable[value]
        return None

    # Walk back from each changed and new register's inputs and copy the gates
    references = {}
    copied = {}
    order = []
    pending = [eco.cells[eco_registers[name]][1]["D"] for name, _ in changed]
    for register in new:
        master, pins = eco.cells[eco_registers[register]]
        pending.extend(net for pin, net in pins.items() if directions[master][pin] != "output" and pin != "CLK")
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("const:"):
            fail("cone input %s is a literal constant, which synthesis ties off" % net)
        reference = base_reference(net)
        if reference is not None:
            references[net] = reference
            continue
        name, pin = eco.drivers[net]
        master, pins = eco.cells[name]
        if SEQUENTIAL.match(master):
            continue
        if name not in copied:
            copied[name] = "eco_%d" % (len(copied) + 1)
            order.append(name)
            for input_pin, input_net in pins.items():
                if directions[master][input_pin] != "output":
                    pending.append(input_net)

    # Clock domain of each new flop, named by the base flops that share it
    base_domains = defaultdict(list)
    for register, flop in base_registers.items():
        base_domains[base.cells[flop][1].get("CLK")].append(flop)

    lines = []
    for register in new:
        flop = eco_registers[register]
        master, pins = eco.cells[flop]
        clock = pins.get("CLK")
        if clock is None or clock not in base_domains:
            fail("new register %s has a clock that no base register has" % register)
        if not re.match(r"^DFFHQNx\d_ASAP7_75t_(L|SL)$", master):
            fail("new register %s is a %s, which has no scan twin" % (register, master))
        lines.append(["flop", flop, master, clock])
        for pin, net in sorted(pins.items()):
            if pin != "CLK":
                lines.append(["connect", flop, pin, net])
        for peer in sorted(base_domains[clock]):
            lines.append(["peer", flop, peer])
    for name in order:
        master, pins = eco.cells[name]
        lines.append(["cell", copied[name], master, name])
        for pin, net in sorted(pins.items()):
            lines.append(["connect", copied[name], pin, net])
    for name, pin in changed:
        lines.append(["reconnect", base_registers[name], pin, eco.cells[eco_registers[name]][1][pin]])

    # Map the nets of every connection onto base nets or new ones
    declared = {}
    for line in lines:
        if line[0] in ("connect", "reconnect"):
            net = line[3]
            if net not in declared:
                name = "eco_net_%d" % (len(declared) + 1)
                declared[net] = ["net", name] + (list(references[net]) if net in references else ["new"])
            line[3] = declared[net][1]

    with open(arguments.out, "w") as handle:
        handle.write("# ECO patch from %s onto %s, written by flow/eco/netlist_diff.py\n" %
                     (arguments.eco, arguments.base))
        for line in list(declared.values()) + lines:
            handle.write("\t".join(line) + "\n")

    on_gates = sum(1 for reference in references.values() if reference[0] == "pin")
    print("netlist_diff: %d gates copied, %d new flops, %d registers reconnected" %
          (len(copied), len(new), len(changed)))
    print("netlist_diff: %d cone inputs on base nets, %d of them on cell pins and %d on ports" %
          (len(references), on_gates, len(references) - on_gates))
    print("netlist_diff: wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
