"""Splice the wiring of a metal-only change's nets into the edited DEF.

The scratch session routes the changed nets while every other net is held as
special wiring, so only the changed nets' entries are taken from its DEF.
"""

import argparse
import re
import sys


def sections(text, name):
    start = re.search(rf"^{name} (\d+) ;$", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"no {name} section")
    return start, end


def net_entries(text):
    start, end = sections(text, "NETS")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for match in re.finditer(r"^ *- (\S+)[^;]*;", body, re.M):
        name = match.group(1)
        if name in entries:
            raise ValueError(f"net {name} is listed twice")
        entries[name] = match.group(0)
        order.append(name)
    if len(order) != int(start.group(1)):
        raise ValueError(f"NETS says {start.group(1)} nets and holds {len(order)}")
    return entries, order, start, end


def via_names(text):
    if not re.search(r"^VIAS \d+ ;$", text, re.M):
        return set()
    start, end = sections(text, "VIAS")
    return set(re.findall(r"^ *- (\S+)", text[start.end():end.start()], re.M))


def pins(entry):
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", entry)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("touched")
    parser.add_argument("output")
    arguments = parser.parse_args()

    edited = open(arguments.edited).read()
    routed = open(arguments.routed).read()
    names = []
    for line in open(arguments.touched):
        words = line.split()
        if len(words) != 2 or words[0] not in ("lost", "gained", "created", "open"):
            raise ValueError(f"{arguments.touched}: can't read '{line.strip()}'")
        names.append((words[1], words[0]))
    if not names:
        raise ValueError(f"{arguments.touched} names no net")

    edited_entries, order, start, end = net_entries(edited)
    routed_entries, _, _, _ = net_entries(routed)
    edited_vias = via_names(edited)
    routed_vias = via_names(routed)

    for name, kind in names:
        if name not in edited_entries or name not in routed_entries:
            raise ValueError(f"net {name} is missing from one of the DEFs")
        if pins(edited_entries[name]) != pins(routed_entries[name]):
            raise ValueError(f"net {name} has other pins in the routed DEF")
        if kind == "open":
            if "+ ROUTED" in routed_entries[name] or len(pins(routed_entries[name])) != 1:
                raise ValueError(f"net {name} is left open, yet has wiring or more than its driver")
            continue
        if "+ ROUTED" not in routed_entries[name]:
            raise ValueError(f"net {name} has no wiring in the routed DEF")
        for via in re.findall(r"\)\s+(\S+)(?=\s|$)", routed_entries[name]):
            if via in routed_vias and via not in edited_vias:
                raise ValueError(f"net {name} uses via {via}, which the edited DEF lacks")
        edited_entries[name] = routed_entries[name]

    body = "".join(f"\n{edited_entries[name]}" for name in order)
    spliced = edited[:start.end()] + body + "\n" + edited[end.start():]
    with open(arguments.output, "w") as file:
        file.write(spliced)
    print(f"metal_splice: {len(names)} nets spliced into {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"metal_splice: {error}", file=sys.stderr)
        sys.exit(1)
