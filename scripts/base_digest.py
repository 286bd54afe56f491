#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

CLASSES = ("macros", "logic", "spares", "taps", "fillers")
SPARE = re.compile(r"spare_c\d+_")
CELL = re.compile(r".+_ASAP7_75t_(L|R|SL)$")
TOOL_LINE = re.compile(r"(\S+) (\S+) (source=\S+) (build=\S+)")

# the stamp gives the synthesis version first, then place and route's
ROLES = ("synthesis", "place and route")


class Failure(Exception):
    pass


def classify(name, master):
    if SPARE.match(name):
        return "spares"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("FILLER"):
        return "fillers"
    if CELL.match(master):
        return "logic"
    return "macros"


def read_def(path):
    try:
        with open(path, "rb") as file:
            data = file.read()
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")
    text = data.decode("utf-8", "replace")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (design and units and die):
        raise Failure(f"{path} lacks its DESIGN, UNITS or a rectangular DIEAREA")

    rows = []
    for match in re.finditer(r"^\s*ROW\s.*$", text, re.M):
        line = match.group(0).strip()
        fields = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not fields:
            raise Failure(f"{path}: can't read the row '{line}'")
        rows.append(fields.groups())
    if not rows:
        raise Failure(f"{path} has no rows")

    # the core is the rows' extent, each row one row pitch high
    origins = sorted({int(row[3]) for row in rows})
    pitches = [upper - lower for lower, upper in zip(origins, origins[1:])]
    if not pitches:
        raise Failure(f"{path} has rows at one height only")
    pitch = min(pitches)
    core = (
        min(int(row[2]) for row in rows),
        origins[0],
        max(int(row[2]) + int(row[5]) * int(row[7]) for row in rows),
        origins[-1] + pitch,
    )
    row_text = "".join(" ".join(row) + "\n" for row in sorted(rows))

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    expected = int(section.group(1))
    components = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(r"- (\S+) (\S+)", statement)
        if not head:
            raise Failure(f"{path}: can't read the component '{statement[:80]}'")
        name, master = head.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", statement)
        if place:
            status, x, y, orient = place.groups()
        elif re.search(r"\+ UNPLACED\b", statement):
            status, x, y, orient = "UNPLACED", "-", "-", "-"
        else:
            raise Failure(f"{path}: can't read the place of {name}")
        if name in components:
            raise Failure(f"{path} lists {name} twice")
        components[name] = (classify(name, master), f"{name} {master} {x} {y} {orient} {status}")
    if len(components) != expected:
        raise Failure(f"{path} announces {expected} components and lists {len(components)}")

    return {
        "design": design.group(1),
        "units": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "core": core,
        "rows": (len(rows), hashlib.sha256(row_text.encode()).hexdigest()),
        "components": components,
        "file_hash": hashlib.sha256(data).hexdigest(),
    }


def class_lists(layout):
    lists = {kind: [] for kind in CLASSES}
    for name in sorted(layout["components"]):
        kind, record = layout["components"][name]
        lists[kind].append(record)
    return lists


def digest_lines(layout):
    lines = [
        f"design {layout['design']}",
        f"units {layout['units']}",
        "die {} {} {} {}".format(*layout["die"]),
        "core {} {} {} {}".format(*layout["core"]),
        "rows {} {}".format(*layout["rows"]),
    ]
    everything = hashlib.sha256()
    lists = class_lists(layout)
    for kind in CLASSES:
        text = "".join(record + "\n" for record in lists[kind])
        lines.append(f"class {kind} {len(lists[kind])} {hashlib.sha256(text.encode()).hexdigest()}")
    for name in sorted(layout["components"]):
        everything.update((layout["components"][name][1] + "\n").encode())
    lines.append(f"all {len(layout['components'])} {everything.hexdigest()}")
    return lines


def tool_versions(stamp):
    try:
        with open(stamp) as file:
            text = file.read()
    except OSError as error:
        raise Failure(f"can't read {stamp}: {error.strerror}")
    heading = []
    for line in text.splitlines():
        if re.match(r"[0-9a-f]{64}  ", line):
            break
        heading.append(line)
    found = TOOL_LINE.findall(" ".join(heading))
    if len(found) != len(ROLES):
        raise Failure(f"{stamp} gives {len(found)} tool versions on its first lines, not {len(ROLES)}")
    return [f"{role} {version} {source} {build}" for role, (tool, version, source, build) in zip(ROLES, found)]


def write(digest_file, def_file, stamp):
    layout = read_def(def_file)
    lines = [f"base layers of {layout['design']}"]
    lines += digest_lines(layout)
    lines += tool_versions(stamp)
    lines.append(f"source {def_file} {layout['file_hash']}")
    with open(digest_file, "w") as file:
        file.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{line.split()[2]} {line.split()[1]}" for line in lines if line.startswith("class "))
    print(f"base_digest: {digest_file} from {def_file}: {counts}")


def read_digest(path):
    try:
        with open(path) as file:
            lines = [line.rstrip("\n") for line in file if line.strip()]
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")
    known = re.compile(r"(base layers of |design |units |die |core |rows |class |all |synthesis |place and route |source )")
    entries = {}
    for line in lines:
        if not known.match(line):
            raise Failure(f"{path}: can't read the line '{line}'")
        if line.startswith("class "):
            _, kind, count, value = line.split()
            entries[f"class {kind}"] = f"{count} {value}"
        elif line.startswith("source "):
            _, source, value = line.split()
            entries["source"] = (source, value)
        elif not line.startswith(("base layers of ", "synthesis ", "place and route ")):
            key, value = line.split(" ", 1)
            entries[key] = value
    needed = ["design", "units", "die", "core", "rows", "all"] + [f"class {kind}" for kind in CLASSES]
    missing = [key for key in needed if key not in entries]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    return entries


def first_difference(reference, current):
    names = sorted(set(reference) | set(current))
    for name in names:
        before = reference.get(name)
        after = current.get(name)
        if before != after:
            if before is None:
                return f"{name} is new ({after})"
            if after is None:
                return f"{name} is gone (was {before})"
            return f"{name} was '{before}', is '{after}'"
    return "no component differs"


def check(digest_file, def_file):
    entries = read_digest(digest_file)
    layout = read_def(def_file)
    current = {}
    for line in digest_lines(layout):
        if line.startswith("class "):
            _, kind, count, value = line.split()
            current[f"class {kind}"] = f"{count} {value}"
        else:
            key, value = line.split(" ", 1)
            current[key] = value

    differing = [key for key in ("design", "units", "die", "core", "rows") if entries[key] != current[key]]
    kinds = [kind for kind in CLASSES if entries[f"class {kind}"] != current[f"class {kind}"]]
    if not differing and not kinds and entries["all"] == current["all"]:
        counts = ", ".join(f"{current[f'class {kind}'].split()[0]} {kind}" for kind in CLASSES)
        print(f"PASS base_digest: {def_file} has the base layers of {digest_file} ({counts}; die, core and rows the same)")
        return 0

    # the digest's own DEF, while it is at hand unchanged, names the first
    # component that differs in each class
    reference = None
    if "source" in entries:
        source, value = entries["source"]
        if os.path.exists(source):
            with open(source, "rb") as file:
                if hashlib.sha256(file.read()).hexdigest() == value:
                    reference = read_def(source)

    messages = []
    for key in differing:
        messages.append(f"{key} was '{entries[key]}', is '{current[key]}'")
    for kind in kinds:
        before_count = entries[f"class {kind}"].split()[0]
        after_count = current[f"class {kind}"].split()[0]
        message = f"{kind} differ ({before_count} in the digest, {after_count} here)"
        if reference is not None:
            before = {name: record for name, (group, record) in reference["components"].items() if group == kind}
            after = {name: record for name, (group, record) in layout["components"].items() if group == kind}
            message += ": " + first_difference(before, after)
        messages.append(message)
    if not messages:
        messages.append("the list of all components differs while each class matches")
    if reference is None:
        messages.append("the digest's own DEF is not at hand, so no component is named")
    for message in messages:
        print(f"FAIL base_digest: {message}")
    print(f"FAIL base_digest: {def_file} does not have the base layers of {digest_file}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="digest of the cells and places of a final DEF")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="FILE", help="write the digest of DEF to FILE")
    mode.add_argument("--check", metavar="FILE", help="compare DEF with the digest in FILE")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--stamp", help="stamp whose first lines give the tool versions (default: the DEF's, .stamp for .def)")
    arguments = parser.parse_args()
    try:
        if arguments.write:
            stamp = arguments.stamp or re.sub(r"\.def$", "", arguments.def_file) + ".stamp"
            write(arguments.write, arguments.def_file, stamp)
            return 0
        return check(arguments.check, arguments.def_file)
    except Failure as failure:
        print(f"FAIL base_digest: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
