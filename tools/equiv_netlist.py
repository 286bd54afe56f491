#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^( SDF\w+ +(?:\\\S+|[\w\[\]\.$]+) +\()")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--before-scan", action="store_true", help="a netlist from synthesis, which holds no scan flop yet")
    args = parser.parse_args()

    with open(args.netlist) as file:
        lines = file.read().split("\n")

    # header ports
    header_end = next(index for index, line in enumerate(lines) if line.endswith(");"))
    start, names = " ".join(lines[:header_end + 1]).split("(", 1)
    header = [name.strip() for name in names.rsplit(")", 1)[0].split(",")]
    for port in args.remove_port:
        if port not in header:
            sys.exit(f"equiv_netlist: port {port} is not in the header of {args.netlist}")
    ports = [port for port in header if port not in args.remove_port]
    output = [start + "(" + ",\n    ".join(ports) + ");"]

    # body
    removed = set()
    tied = 0
    flops = 0
    block = []
    for line in lines[header_end + 1:]:
        declaration = re.match(r"^\s+output (\[\d+:\d+\] )?(\S+);$", line)
        if declaration and declaration.group(2) in args.remove_port:
            output.append(f" wire {declaration.group(1) or ''}{declaration.group(2)};")
            removed.add(declaration.group(2))
            continue
        if block or SCAN_FLOP.match(line):
            block.append(line)
            if line.rstrip().endswith(");"):
                flops += 1
                # the check refuses an open pin even where scan_en holds it unread,
                # so SI is tied low until the chains are stitched
                if not any(".SI(" in part for part in block):
                    block[0] = SCAN_FLOP.sub(lambda match: match.group(1) + ".SI(1'b0),\n    ", block[0], count=1)
                    tied += 1
                output.extend(block)
                block = []
            continue
        output.append(line)

    if block:
        sys.exit("equiv_netlist: the netlist ends inside an instance")
    missing = set(args.remove_port) - removed
    if missing:
        sys.exit(f"equiv_netlist: no output declaration for {' '.join(sorted(missing))}")
    if flops == 0 and not args.before_scan:
        sys.exit("equiv_netlist: no scan flop found")
    if flops and args.before_scan:
        sys.exit(f"equiv_netlist: {flops} scan flops in a netlist taken as before scan")

    with open(args.copy, "w") as file:
        file.write("\n".join(output))
    print(f"equiv_netlist: {flops} scan flops, {tied} open SI pins tied low, removed {' '.join(sorted(removed))}")


if __name__ == "__main__":
    main()
