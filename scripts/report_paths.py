#!/usr/bin/env python3
"""Excerpt of a path report: the N least-slack paths as one line each, then
the least-slack path in full.

    report_paths.py REPORT N [TITLE]

REPORT is a report_checks text as the sign-off writes it (timing/MODE/CORNER/
setup.rpt or hold.rpt). A path block that has no slack line, or a report with
no path, stops the excerpt with exit 1.
"""
import re
import sys


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise SystemExit("report_paths: a path block without start, end, group or slack:\n"
                             + block[:400])
        yield float(slack.group(1)), group.group(1).strip(), start.group(1), end.group(1), block.rstrip()


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    report, count = sys.argv[1], int(sys.argv[2])
    title = sys.argv[3] if len(sys.argv) > 3 else report
    found = sorted(paths(open(report).read()), key=lambda p: p[0])
    if not found:
        raise SystemExit(f"report_paths: no path in {report}")
    print(title)
    print(f"{len(found)} paths in the report; the {min(count, len(found))} with least slack:")
    print(f"{'slack ps':>9}  {'group':<12} start -> end")
    for slack, group, start, end, _ in found[:count]:
        print(f"{slack * 1000:9.1f}  {group:<12} {start} -> {end}")
    print()
    print("least-slack path in full:")
    print(found[0][4])
    print()


if __name__ == "__main__":
    main()
