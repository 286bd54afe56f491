#!/usr/bin/env python3
"""Find the limit select of each lane's sum unit in the routed netlist.

usage: eco1_limit_select.py NETLIST OUT.tcl LIBERTY...

The routed netlist keeps register names but not the names of combinational
nets. For each lane the combinational cone in front of the 14 result
registers is simulated from random values of the lane's weight and sample
registers, and every net of the cone is compared with the overflow of the
16-bit total as the sum unit defines it. The net that equals the overflow,
or its complement, is written to OUT.tcl with its polarity. The ECO's
equivalence proof then settles what the simulation only suggests.
"""

import gzip
import random
import re
import sys

TERMS = 8
VECTORS = 4096
MASK = (1 << VECTORS) - 1


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [(cell.start(), cell.group(1)) for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                rest = body[pin.end():pin.end() + 4000]
                function = re.match(r'[^{}]*?function\s*:\s*"([^"]+)"', rest, re.S)
                if function:
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions[name] = outputs
    return functions


def to_python(expression):
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def main():
    netlist, output, *liberty = sys.argv[1:]
    functions = read_functions(liberty)
    cells = read_netlist(netlist)

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if master in functions and pin in functions[master]:
                driver[net] = name
            elif master.startswith("SDF") and pin == "QN":
                driver[net] = name

    def register(name):
        master, pins = cells[name]
        if not master.startswith("SDF"):
            raise SystemExit(f"limit select: {name} is a {master}, not a scan flop")
        return pins["QN"]

    random.seed(1)
    found = []
    for lane in range(4):
        prefix = f"lane[{lane}].u_lane"
        values = {}
        total = [0] * VECTORS
        for term in range(TERMS):
            for bit in range(12):
                word = random.getrandbits(VECTORS)
                values[register(f"{prefix}.u_weight.coefficient[{term}].weight[{bit}]$_SDFF_PP0_")] = ~word & MASK
                for vector in range(VECTORS):
                    if word >> vector & 1:
                        total[vector] += -(1 << 11) if bit == 11 else 1 << bit
        for bit in range(12):
            word = random.getrandbits(VECTORS)
            values[register(f"{prefix}.u_sum.sample_s3[{bit}]$_SDFF_PP0_")] = ~word & MASK
            for vector in range(VECTORS):
                if word >> vector & 1:
                    total[vector] += 4 * (-(1 << 11) if bit == 11 else 1 << bit)

        # the compute reset is held inactive
        values[register("u_reset_sync.stage2$_DFF_P_")] = MASK

        overflow = 0
        for vector, value in enumerate(total):
            top = (value & 0xFFFF) >> 13
            if top not in (0, 7):
                overflow |= 1 << vector

        def evaluate(net, depth=0):
            if net in values:
                return values[net]
            if depth > 200 or net not in driver:
                raise KeyError(net)
            name = driver[net]
            master, pins = cells[name]
            inputs = {pin: evaluate(other, depth + 1) for pin, other in pins.items()
                      if pin not in functions[master]}
            for pin, function in functions[master].items():
                if pin in pins:
                    values[pins[pin]] = eval(to_python(function), {}, {"pins": inputs}) & MASK
            return values[net]

        # nets within a few gates of the result registers
        near = {}
        frontier = [cells[f"{prefix}.u_sum.result[{bit}]$_SDFF_PP0_"][1]["D"] for bit in range(14)]
        for depth in range(4):
            following = []
            for net in frontier:
                if net in near or net not in driver or cells[driver[net]][0].startswith("SDF"):
                    continue
                try:
                    near[net] = evaluate(net)
                except KeyError:
                    continue
                master, pins = cells[driver[net]]
                following.extend(other for pin, other in pins.items() if pin not in functions[master])
            frontier = following

        # the overflow as one net, or as the OR of two nets, each in either
        # polarity; a single net is preferred
        choice = None
        for net, value in near.items():
            for polarity in (1, 0):
                if (value if polarity else ~value & MASK) == overflow:
                    choice = [(net, polarity)]
                    break
            if choice:
                break
        if not choice:
            nets = sorted(near)
            for first in range(len(nets)):
                for second in range(first + 1, len(nets)):
                    for one in (1, 0):
                        for two in (1, 0):
                            a = near[nets[first]] if one else ~near[nets[first]] & MASK
                            b = near[nets[second]] if two else ~near[nets[second]] & MASK
                            if a | b == overflow:
                                choice = [(nets[first], one), (nets[second], two)]
                                break
                        if choice:
                            break
                    if choice:
                        break
                if choice:
                    break

        count = bin(overflow).count("1")
        if not choice:
            raise SystemExit(f"limit select: no net or pair of nets of lane {lane} gives its overflow"
                             f" ({count} of {VECTORS} vectors overflow, {len(near)} nets searched)")
        text = ", ".join(f"{net} {'true' if polarity else 'complement'}" for net, polarity in choice)
        print(f"limit select: lane {lane} overflow from {text}; {count} of {VECTORS} vectors overflow")
        found.append((lane, choice))

    with open(output, "w") as file:
        file.write("# written by flow/eco1_limit_select.py from the routed 1.0 netlist\n")
        for lane, choice in found:
            terms = " ".join(f"{{{{{net}}} {polarity}}}" for net, polarity in choice)
            file.write(f"dict set limit_select {lane} [list {terms}]\n")


if __name__ == "__main__":
    main()
