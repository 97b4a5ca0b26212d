#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_\w+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return re.sub(r"\s+", "", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.loads = defaultdict(list)
        self.assigns = defaultdict(list)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in expression[1:-1].split(","):
                result.extend(self.bits(part))
            return result
        if re.match(r"^\d+'[bh]", expression):
            return ["constant " + expression]
        name = net_name(expression)
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None or "[" in name:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            statements = match.group(3).split(";")

            # Collect widths first, since bus ports may be connected by name
            for statement in statements:
                declaration = DECLARATION.match(statement)
                if not declaration:
                    continue
                for name in declaration.group(5).split(","):
                    name = net_name(name)
                    if not name:
                        continue
                    if declaration.group(2):
                        module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        module.directions[name] = declaration.group(1)

            # Record every instance and the loads of every net
            for statement in statements:
                assign = ASSIGN.match(statement)
                if assign:
                    module.assigns[net_name(assign.group(2))].append(net_name(assign.group(1)))
                    continue
                instance = INSTANCE.match(statement)
                if not instance or instance.group(1) in ("module", "input", "output", "inout", "wire"):
                    continue
                cell = net_name(instance.group(1))
                name = net_name(instance.group(2))
                pins = {}
                for pin, expression in CONNECTION.findall(instance.group(3)):
                    pins[pin] = expression
                module.instances.append((cell, name, pins))
            modules[module.name] = module
    for module in modules.values():
        for cell, name, pins in module.instances:
            for pin, expression in pins.items():
                expanded = child_bits(modules, cell, pin, module.bits(expression))
                for bit, net in expanded:
                    module.loads[net].append((cell, name, pin if bit is None else "%s[%d]" % (pin, bit)))
    return modules


def child_bits(modules, cell, pin, nets):
    child = modules.get(cell)
    if child is None or pin not in child.widths:
        return [(None, net) for net in nets]
    msb, lsb = child.widths[pin]
    step = -1 if msb >= lsb else 1
    indices = list(range(msb, lsb + step, step))
    return list(zip(indices, nets))


def connection(modules, module, instance_pins, cell, pin):
    """Net that an instance's pin (possibly a bus bit) connects to."""
    match = re.match(r"^(\w+)\[(\d+)\]$", pin)
    base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
    if base not in instance_pins:
        return None
    nets = module.bits(instance_pins[base])
    if index is None:
        return nets[0] if nets else None
    for bit, net in child_bits(modules, cell, base, nets):
        if bit == index:
            return net
    return None


class Trace:
    def __init__(self, modules):
        self.modules = modules
        self.pins = {name: {instance: pins for _, instance, pins in module.instances}
                     for name, module in modules.items()}
        self.cache = {}

    def output(self, module, instance, cell, pin):
        return connection(self.modules, module, self.pins[module.name][instance], cell, pin)

    def scan_sinks(self, module, net):
        """Scan inputs and scan outputs behind a net, through buffers, inverters and assigns."""
        sinks = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if re.match(r"^scan_out\[\d+\]$", current) and module.directions.get("scan_out") == "output":
                sinks.append(("port", current, inversions))
            for target in module.assigns.get(current, []):
                pending.append((target, inversions))
            for cell, name, pin in module.loads.get(current, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    sinks.append(("flop", name, inversions))
                elif cell in self.modules and pin.startswith("scan_in["):
                    sinks.append(("block", (cell, name, pin), inversions))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.output(module, name, cell, "Y"), inversions))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.output(module, name, cell, "Y"), inversions + 1))
        return sinks

    def chain(self, module_name, port):
        """Length, polarity and end of the chain from an input port, or an error."""
        key = (module_name, port)
        if key not in self.cache:
            self.cache[key] = self.follow(self.modules[module_name], port)
        return self.cache[key]

    def follow(self, module, port):
        flops = []
        inversions = 0
        net = port
        while True:
            sinks = self.scan_sinks(module, net)
            where = flops[-1] if flops else port
            if not sinks:
                return None, "no scan path after %s (net %s)" % (where, net), flops
            if len(sinks) > 1:
                return None, "%d scan sinks after %s (net %s)" % (len(sinks), where, net), flops
            kind, target, inverted = sinks[0]
            inversions += inverted
            if kind == "port":
                return (len(flops), inversions % 2, target), None, flops
            if kind == "flop":
                if target in flops:
                    return None, "loop at %s" % target, flops
                flops.append(target)
                inversions += 1
                net = self.output(module, target, "", "QN")
                continue

            # Step through the chain of a hardened block
            cell, instance, pin = target
            inner, error, inner_flops = self.chain(cell, pin)
            if inner is None:
                return None, "inside %s: %s" % (instance, error), flops
            length, parity, out_port = inner
            inversions += parity
            flops.extend("%s/%s" % (instance, flop) for flop in inner_flops)
            net = self.output(module, instance, cell, out_port)


def count_flops(modules, name):
    total = 0
    for cell, _, _ in modules[name].instances:
        if SCAN_FLOP.match(cell):
            total += 1
        elif cell in modules:
            total += count_flops(modules, cell)
    return total


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", help="write the traced lengths and polarities as simulator plusargs")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        sys.exit("trace: no module %s in %s" % (arguments.top, " ".join(arguments.netlists)))
    trace = Trace(modules)

    # Trace every chain from its scan input
    plusargs = []
    on_chains = 0
    broken = 0
    for index in range(arguments.chains):
        result, error, _ = trace.chain(arguments.top, "scan_in[%d]" % index)
        if result is None:
            print("trace: chain %d broken: %s" % (index, error))
            broken += 1
            continue
        length, parity, port = result
        expected = "scan_out[%d]" % index
        if port != expected:
            print("trace: chain %d ends on %s" % (index, port))
            broken += 1
            continue
        on_chains += length
        print("trace: chain %d holds %d flops, %s" % (index, length, "inverting" if parity else "non-inverting"))
        plusargs.append("+trace_length_%d=%d" % (index, length))
        plusargs.append("+trace_invert_%d=%d" % (index, parity))

    # Every scan flop must sit on a chain
    total = count_flops(modules, arguments.top)
    print("trace: %d scan flops in %s, %d on intact chains" % (total, arguments.top, on_chains))
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    if broken or on_chains != total:
        sys.exit(1)


if __name__ == "__main__":
    main()
