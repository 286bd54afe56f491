#!/usr/bin/env python3
"""Table of the wait-state sweep (make wait_states).

Reads every <release>-<clk ps>-<hclk ps>-<offset ps>-<mode>.log in the folder
given, written by tb/nlc_wait_states_tb.sv, and prints for each release and
mode the wait states seen for each kind of transfer at each hclk period, then
the hclk offsets at the rated period. A log that lacks its settings line, a
kind, or a last tagged line of SWEEP PASS, or whose settings disagree with its
name, fails the table with exit 1.
"""
import glob
import os
import re
import sys

KINDS = ["register read", "ESTIMATOR write", "low-word write",
         "high-word write", "bank read low", "bank read high"]
SHORT = ["reg rd", "est wr", "low wr", "high wr", "rd low", "rd high"]
MODES = ["iso", "b2b", "pipe"]


def read_log(path):
    name = os.path.basename(path)[:-4]
    parts = name.split("-")
    if len(parts) != 5 or parts[4] not in MODES:
        raise ValueError(f"{name}: not a point name")
    release, clk, hclk, offset, mode = parts
    text = open(path).read().splitlines()
    settings = [l for l in text if l.startswith("SETTINGS ")]
    want = (f"SETTINGS cperiod {clk} ps, hperiod {hclk} ps, hoffset {offset} ps, "
            f"mode {mode}, ")
    if len(settings) != 1 or not settings[0].startswith(want):
        raise ValueError(f"{name}: settings line missing or wrong")
    tags = [l for l in text if l.startswith("SWEEP ")]
    if not tags or tags[-1] != "SWEEP PASS":
        raise ValueError(f"{name}: no SWEEP PASS")
    waits = {}
    for line in text:
        m = re.match(r"WAITS (.+): ((?:\d+:\d+ ?)+)$", line)
        if not m:
            if line.startswith("WAITS "):
                raise ValueError(f"{name}: unparsed line {line!r}")
            continue
        if m.group(1) not in KINDS or m.group(1) in waits:
            raise ValueError(f"{name}: unknown or repeated kind {m.group(1)!r}")
        waits[m.group(1)] = sorted(int(p.split(":")[0]) for p in m.group(2).split())
    if set(waits) != set(KINDS):
        raise ValueError(f"{name}: kinds missing")
    return (release, int(clk), int(hclk), int(offset), mode), waits


def cell(values):
    return " or ".join(str(v) for v in values) if len(values) <= 2 else \
        ", ".join(str(v) for v in values[:-1]) + " or " + str(values[-1])


def main():
    if len(sys.argv) != 2:
        print("usage: wait_states_table.py FOLDER", file=sys.stderr)
        return 2
    logs = sorted(glob.glob(os.path.join(sys.argv[1], "*.log")))
    if not logs:
        print(f"wait_states_table: no logs in {sys.argv[1]}", file=sys.stderr)
        return 1
    points = {}
    try:
        for path in logs:
            key, waits = read_log(path)
            points[key] = waits
    except (OSError, ValueError) as error:
        print(f"wait_states_table: {error}", file=sys.stderr)
        return 1

    print("Wait states of AHB-Lite transfers (make wait_states), "
          f"{len(points)} runs, each of 1200 transfers of each kind")
    print("iso: next address phase 1 to 3 hclk cycles after the OKAY cycle; "
          "b2b: in the cycle after it; pipe: in the OKAY cycle")
    releases = sorted({k[0] for k in points})
    for release in releases:
        for mode in MODES:
            rows = sorted(k for k in points if k[0] == release and k[4] == mode and k[3] == 125)
            if not rows:
                continue
            print()
            print(f"release {release}, clk period {rows[0][1]} ps, mode {mode}, hclk offset 125 ps")
            print(f"  {'hclk ps':>8} {'MHz':>6} {'ratio':>6}  " + "".join(f"{s:>10}" for s in SHORT))
            for key in rows:
                waits = points[key]
                ratio = key[2] / key[1]
                print(f"  {key[2]:>8} {1e6 / key[2]:>6.1f} {ratio:>6.3f}  "
                      + "".join(f"{','.join(map(str, waits[k])):>10}" for k in KINDS))
        offsets = sorted(k for k in points if k[0] == release and k[4] == "iso" and k[2] == 2500)
        if offsets:
            print(f"release {release}, mode iso, hclk 2500 ps at offsets "
                  + " ".join(str(k[3]) for k in offsets) + " ps:")
            seen = {k: sorted({w for key in offsets for w in points[key][k]}) for k in KINDS}
            print("  " + "; ".join(f"{k} {cell(seen[k])}" for k in KINDS))
        every = [w for key in points if key[0] == release for k in KINDS for w in points[key][k]]
        print(f"release {release}: fewest {min(every)}, most {max(every)} wait states")
        # b2b and pipe against iso at the same hclk period and offset
        extra = None
        below = 0
        for key in points:
            if key[0] != release or key[4] == "iso":
                continue
            iso = points.get((key[0], key[1], key[2], key[3], "iso"))
            if iso is None:
                continue
            for k in KINDS:
                more = max(points[key][k]) - max(iso[k])
                extra = more if extra is None else max(extra, more)
                below += min(points[key][k]) < min(iso[k])
        if extra is not None:
            print(f"release {release}: b2b and pipe take at most {extra} more than the most of iso at the "
                  f"same hclk period; kinds with fewer than iso's fewest: {below}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
