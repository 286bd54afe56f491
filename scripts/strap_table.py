"""Static drop of each release at the judged phases of the chip's strap grid."""

import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
STEP = 0.01
POINT = re.compile(r"^point (VDD|VSS) (north|south) ([0-9.]+) um: ")
PITCH = re.compile(r"M8 pitch ([0-9.]+) um")
ROWS = re.compile(r"(\d+) (VDD|VSS) points \((\d+) straps, (\d+) rows\)")
DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.e]+), ([-0-9.e]+)\)$")
SOURCES = re.compile(r"(VDD|VSS) at the (\d+) points of power\.sources")


class Missing(Exception):
    pass


def points_of(log):
    """Points of the grid within one period, and the period, from a points log."""
    text = log.read_text()
    pitch = PITCH.search(text)
    if not pitch or not re.search(r"^PASS feed_points: ", text, re.MULTILINE):
        raise Missing(f"{log} has no PASS line with the M8 pitch")
    points = [(float(match[3]), match[1], match[2]) for line in text.splitlines() if (match := POINT.match(line))]
    if len(points) != 2 * len(RAILS):
        raise Missing(f"{log} gives {len(points)} points, not {2 * len(RAILS)}")
    return sorted(points), 2 * float(pitch[1])


def shifts_of(points, period):
    """{shift: phase} of the signed-off phase and of each point's two sides."""
    shifts = {"0.000": "signed-off phase"}
    for side, sign in (("just past", 1), ("just before", -1)):
        for at, rail, end in points:
            shift = f"{round((at + sign * STEP) % period, 3):.3f}"
            shifts.setdefault(shift, f"{side} {rail} {end} {at:.3f}")
    return shifts


def ranges_of(points, period):
    """(start, end, opening, closing) of each range between neighbouring points."""
    ranges = []
    for index, (at, _, end) in enumerate(points):
        following, _, next_end = points[(index + 1) % len(points)]
        if following <= at:
            following += period
        ranges.append((at, following, "[" if end == "south" else "(", "]" if next_end == "north" else ")"))
    return ranges


def within(at, start, end, opening, closing):
    at, start, end = round(at, 3), round(start, 3), round(end, 3)
    return (start < at or opening == "[" and at == start) and (at < end or closing == "]" and at == end)


def run_of(folder, release, shift):
    """Rows and drop of each rail in one run, from its feed log and report."""
    name = f"{release}_{shift}"
    feed = folder / "configs" / f"{name}.feed.log"
    report_path = folder / name / "report.json"
    if not feed.is_file():
        raise Missing(f"{feed} is missing")
    rows = {match[2]: (int(match[1]), int(match[4])) for match in ROWS.finditer(feed.read_text())}
    if set(rows) != set(RAILS):
        raise Missing(f"{feed} gives no points of {', '.join(sorted(set(RAILS) - set(rows)))}")
    if not report_path.is_file():
        raise Missing(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    if report.get("name") != name:
        raise Missing(f"{report_path} is the run of {report.get('name')}, not of {name}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Missing(f"{report_path}: the ir check {check.get('status') if check else 'is not in the report'}"
                      + (f" ({check['items'][0]['text']})" if check and check.get("items") else ""))
    fed = {match[1]: int(match[2]) for note in check.get("notes", []) for match in SOURCES.finditer(note)}
    result = {}
    for rail in RAILS:
        items = [item for item in check.get("items", []) if item["name"] == f"drop/{rail}"]
        if len(items) != 1 or not (drop := DROP.match(items[0]["text"])):
            raise Missing(f"{report_path} gives no drop of {rail}")
        if fed.get(rail) != rows[rail][0]:
            raise Missing(f"{report_path} fed {rail} at {fed.get(rail)} points, the feed log gives {rows[rail][0]}")
        result[rail] = {"rows": rows[rail][1], "pct": float(drop[1]), "limit": float(drop[2]), "mv": float(drop[3]),
                        "at": f"{drop[4]} ({drop[5]}, {drop[6]})", "status": items[0]["status"]}
    return result


def judged_runs(folder, release, runs):
    """Runs of the judged shifts that have figures, and an error for each that has none."""
    errors = []
    for shift in runs:
        try:
            runs[shift] = run_of(folder, release, shift)
        except Missing as error:
            runs[shift] = None
            errors.append(str(error))
    return errors


def crossings_of(points, period, runs):
    """{shift: phase} where the drop of a rail reaches its limit between two judged shifts of one range.

    The drop moves continuously within a range, so the crossing is interpolated
    linearly between the neighbouring judged shifts on either side of the limit,
    unless they lie within 0.1 um of each other.
    """
    crossings = {}
    for start, end, opening, closing in ranges_of(points, period):
        inside = sorted((at, shift) for shift in runs for at in (float(shift), float(shift) + period)
                        if within(at, start, end, opening, closing))
        for rail in RAILS:
            for (low, below), (high, above) in zip(inside, inside[1:]):
                first, second = runs[below][rail], runs[above][rail]
                if (first["status"] == "pass") == (second["status"] == "pass") or high - low < 10 * STEP:
                    continue
                share = (first["limit"] - first["pct"]) / (second["pct"] - first["pct"])
                shift = f"{round((low + share * (high - low)) % period, 2):.3f}"
                crossings.setdefault(shift, f"{rail} at its limit, interpolated")
    return crossings


def rounds_of(folder, release, points, period, rounds):
    """{shift: phase} and runs of every judged shift, the crossings found in turn
    over the given number of rounds, and the shifts of the first round not yet run."""
    shifts = shifts_of(points, period)
    runs = {shift: run_of(folder, release, shift) for shift in shifts}
    for _ in range(rounds):
        crossings = {shift: phase for shift, phase in crossings_of(points, period, runs).items() if shift not in runs}
        waiting = [shift for shift in crossings if not (folder / f"{release}_{shift}" / "report.json").is_file()]
        if waiting:
            return shifts, runs, waiting
        shifts |= crossings
        runs |= {shift: run_of(folder, release, shift) for shift in crossings}
    return shifts, runs, []


def windows_of(runs, period):
    """(first, last) of each cyclic run of judged shifts at which both rails hold."""
    order = sorted(runs, key=float)
    holds = [all(runs[shift][rail]["status"] == "pass" for rail in RAILS) for shift in order]
    if all(holds):
        return [(order[0], order[-1])]
    turn = holds.index(False)
    order, holds = order[turn:] + order[:turn], holds[turn:] + holds[:turn]
    windows, first = [], None
    for shift, held in zip(order + order[:1], holds + holds[:1]):
        if held and first is None:
            first = shift
        if not held and first is not None:
            windows.append((first, last))
            first = None
        last = shift
    return windows


def table(folder, releases, rounds):
    missing, lines, worst_lines, rule_lines = [], [], [], []
    for release in releases:
        points, period = points_of(folder / f"points_{release}.log")
        shifts = shifts_of(points, period)
        runs = dict.fromkeys(shifts)
        errors = judged_runs(folder, release, runs)
        if errors:
            errors.append(f"release {release}: the crossings of the limit wait for every run at the points")
        else:
            shifts, runs, waiting = rounds_of(folder, release, points, period, rounds)
            errors = [f"{folder / f'{release}_{shift}' / 'report.json'} is missing" for shift in waiting]
            shifts |= dict.fromkeys(waiting, "at the limit, not run")
            runs |= dict.fromkeys(waiting)
        missing += errors
        lines.append(f"release {release}, points: " + ", ".join(f"{rail} {end} {at:.3f}" for at, rail, end in points))
        lines.append(f"{'shift um':>8}  {'phase':<34}  {'rows VDD':>8}  {'rows VSS':>8}  {'VDD drop':<16}  {'VSS drop':<16}")
        for shift, phase in sorted(shifts.items(), key=lambda item: float(item[0])):
            if runs.get(shift) is None:
                lines.append(f"{shift:>8}  {phase:<34}  no figures")
                continue
            run = runs[shift]
            cells = [f"{run[rail]['pct']:.2f}% ({run[rail]['mv']:.1f} mV)" + (" over" if run[rail]["status"] != "pass" else "")
                     for rail in RAILS]
            lines.append(f"{shift:>8}  {phase:<34}  {run['VDD']['rows']:>8}  {run['VSS']['rows']:>8}  {cells[0]:<16}  {cells[1]:<16}")
        runs = {shift: run for shift, run in runs.items() if run}
        for start, end, opening, closing in ranges_of(points, period):
            inside = sorted((shift for shift in runs if any(within(at, start, end, opening, closing)
                                                             for at in (float(shift), float(shift) + period))),
                            key=lambda shift: float(shift) + (period if float(shift) < start else 0))
            broken = [f"{shift} ({rail} {runs[shift][rail]['pct']:.2f}%)" for shift in inside for rail in RAILS
                      if runs[shift][rail]["status"] != "pass"]
            verdict = f"breaks the limit at {', '.join(broken)}" if broken else "holds"
            lines.append(f"range {opening}{start:.3f}, {end:.3f}{closing}: "
                         + (f"{verdict}, judged at {', '.join(inside)}" if inside else "not judged"))
        lines.append("")
        for rail in RAILS:
            if runs:
                shift = max(runs, key=lambda key: runs[key][rail]["pct"])
                worst_lines.append(f"worst {release} {rail} {shift} {runs[shift][rail]['pct']:.2f}% "
                                   f"({runs[shift][rail]['mv']:.1f} mV) at {runs[shift][rail]['at']}")
        if runs:
            windows = windows_of(runs, period)
            rule_lines.append(f"rule {release}: both rails hold at every judged shift "
                              + (" and ".join(f"from {first} to {last} um" for first, last in windows) or "nowhere"))
    print("\n".join(lines + worst_lines + rule_lines))
    if missing:
        print(f"FAIL strap_table: {len(missing)} runs without figures")
        return 1
    print(f"PASS strap_table: every judged shift of {', '.join(releases)} has the drop of both rails")
    return 0


parser = argparse.ArgumentParser()
parser.add_argument("--dir", type=Path, required=True)
parser.add_argument("--shifts", metavar="RELEASE", help="print the shifts at the points and at the signed-off phase")
parser.add_argument("--crossings", metavar="RELEASE", help="print the shifts at which a rail reaches its limit")
parser.add_argument("--worst", metavar="RELEASE", help="print the shifts of the worst drop of each rail")
parser.add_argument("--rounds", type=int, default=1, help="rounds of interpolation towards the limit")
parser.add_argument("releases", nargs="*")
args = parser.parse_args()

# the lists go to make, so their errors go to stderr
try:
    if args.shifts:
        print(" ".join(shifts_of(*points_of(args.dir / f"points_{args.shifts}.log"))))
    elif args.crossings or args.worst:
        release = args.crossings or args.worst
        shifts, runs, waiting = rounds_of(args.dir, release, *points_of(args.dir / f"points_{release}.log"), args.rounds)
        if args.crossings:
            print(" ".join(waiting))
        elif waiting:
            raise Missing(f"release {release} waits for the runs at {', '.join(waiting)}")
        else:
            print(" ".join(dict.fromkeys(max(runs, key=lambda key: runs[key][rail]["pct"]) for rail in RAILS)))
    else:
        sys.exit(table(args.dir, args.releases, args.rounds))
except Missing as error:
    print(f"FAIL strap_table: {error}", file=sys.stderr if args.shifts or args.crossings or args.worst else sys.stdout)
    sys.exit(1)
