#!/usr/bin/env python3
# Net dump to pin dump

import argparse
import re
import sys
import time
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\S)")
RANGE = re.compile(r"^\[(\d+):(\d+)\]$")


def note(text):
    print("vcd_pins: " + text, flush=True)


def stop(text):
    print("vcd_pins: FAIL, " + text, flush=True)
    sys.exit(1)


# Flat netlist

def read_netlist(path, module):
    """Ports with their bit names, and each cell instance's pins with their nets."""
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        stop("%s holds no module %s" % (path, module))
    end = text.find("\nendmodule", start.end())
    body = text[start.end():end]

    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;", body, re.M):
        if msb:
            bits = range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)
            ports[name] = (direction, ["%s[%d]" % (name, bit) for bit in bits])
        else:
            ports[name] = (direction, [name])

    # Each statement after the declarations is CELL INSTANCE (.PIN(NET), ...)
    instances = {}
    for statement in body.split(";"):
        tokens = [escaped or plain or other for escaped, plain, other in TOKEN.findall(statement + " ")]
        if len(tokens) < 3 or tokens[0] in ("input", "output", "wire", "inout") or tokens[2] != "(":
            continue
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == "." and index + 3 < len(tokens) and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                close = tokens.index(")", index + 3)
                inside = tokens[index + 3:close]

                # A bus pin takes a concatenation from its top bit down to bit 0
                if inside[:1] == ["{"] and inside[-1:] == ["}"]:
                    nets = [token for token in inside[1:-1] if token != ","]
                    for position, net in enumerate(nets):
                        pins["%s[%d]" % (pin, len(nets) - 1 - position)] = net
                elif len(inside) == 1:
                    pins[pin] = inside[0]
                elif inside:
                    stop("instance %s pin %s has a connection that is not one net" % (tokens[1], pin))
                index = close + 1
            else:
                index += 1
        instances[tokens[1]] = (tokens[0], pins)
    return ports, instances


# Dump header

def read_header(handle, scope):
    """Header lines up to $enddefinitions, and the scope's variables by bit name."""
    header = []
    path = []
    variables = {}
    for line in handle:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and path == scope:
            width, code, name = int(words[2]), words[3], words[4]
            found = RANGE.match(words[5]) if len(words) > 6 else None
            if width == 1 and not found:
                variables[name] = (code, None)
            elif found:
                msb, lsb = int(found.group(1)), int(found.group(2))
                step = -1 if msb >= lsb else 1
                for position, bit in enumerate(range(msb, lsb + step, step)):
                    variables["%s[%d]" % (name, bit)] = (code, position)
            else:
                stop("variable %s of width %d has no range" % (name, width))
        elif words[0] == "$enddefinitions":
            return header, variables
    stop("the dump has no $enddefinitions")


def main():
    parser = argparse.ArgumentParser(description="Rewrite a dump of a flat netlist's nets as a dump of its cell pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="stc_partition")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="instance path in the dump, dot separated")
    parser.add_argument("--from-ps", type=int, required=True)
    parser.add_argument("--to-ps", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start = time.time()

    ports, instances = read_netlist(arguments.netlist, arguments.module)
    note("%s: %d ports, %d instances" % (arguments.netlist, len(ports), len(instances)))

    handle = open(arguments.vcd)
    header, variables = read_header(handle, arguments.scope.split("."))
    if not variables:
        stop("no variables under %s in %s" % (arguments.scope, arguments.vcd))
    note("%d net bits under %s" % (len(variables), arguments.scope))

    # Give each bit of a vector its own code
    codes = {}
    split = {}
    for name, (code, position) in variables.items():
        if position is None:
            codes[name] = code
        else:
            codes[name] = "%s.%d" % (code, position)
            split.setdefault(code, []).append((position, codes[name]))

    # Every connected pin and every port bit needs its net in the dump
    missing = sorted({net for _, pins in instances.values() for net in pins.values() if net not in codes} |
                     {bit for _, bits in ports.values() for bit in bits if bit not in codes})
    if missing:
        stop("%d nets are not in the dump, among them %s" % (len(missing), " ".join(missing[:5])))

    # Write the new header: the ports, then a scope for each instance
    output = open(arguments.out, "w")
    for line in header:
        if line.split()[:1] in (["$scope"], ["$var"], ["$upscope"], ["$enddefinitions"]):
            break
        output.write(line)
    for level in arguments.scope.split("."):
        output.write("$scope module %s $end\n" % level)
    pin_count = 0
    for name, (_, bits) in sorted(ports.items()):
        for bit in bits:
            output.write("$var wire 1 %s %s $end\n" % (codes[bit], bit))
    for instance, (_, pins) in sorted(instances.items()):
        if not pins:
            continue
        output.write("$scope module %s $end\n" % instance)
        for pin, net in sorted(pins.items()):
            output.write("$var wire 1 %s %s $end\n" % (codes[net], pin))
            pin_count += 1
        output.write("$upscope $end\n")
    for level in arguments.scope.split("."):
        output.write("$upscope $end\n")
    output.write("$enddefinitions $end\n")
    note("%d pins of %d instances and %d port bits written"
         % (pin_count, sum(1 for _, pins in instances.values() if pins), sum(len(b) for _, b in ports.values())))

    # Copy the changes from the first time to the last, splitting vectors
    state = "before"
    changes = 0
    last = None
    for line in handle:
        if line[0] == "#":
            now = int(line[1:])
            if state == "before" and now >= arguments.from_ps:
                if now != arguments.from_ps:
                    stop("the dump has no time %d ps, it goes on at %d ps" % (arguments.from_ps, now))
                state = "inside"
            elif state == "inside" and now > arguments.to_ps:
                state = "after"
                break
            last = now
            if state == "inside":
                output.write(line)
            continue
        if state != "inside":
            continue
        if line[0] == "b":
            value, code = line[1:].split()
            if code in split:
                width = max(position for position, _ in split[code]) + 1
                value = value.rjust(width, "0" if value[0] in "01" else value[0])
                for position, bit_code in split[code]:
                    output.write("%s%s\n" % (value[position], bit_code))
                    changes += 1
            continue
        output.write(line)
        changes += 1
    output.close()
    if state != "after" or last != arguments.to_ps:
        stop("the dump does not run past %d ps with a change at that time (last time %s ps, %s)"
             % (arguments.to_ps, last, state))
    note("%d changes from %d to %d ps written to %s in %.1f s"
         % (changes, arguments.from_ps, arguments.to_ps, arguments.out, time.time() - start))


if __name__ == "__main__":
    main()
