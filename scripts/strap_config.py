"""Copy of a sign-off configuration fed at the points of a feed_points log."""

import argparse
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL strap_config: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("config", type=Path)
parser.add_argument("feed_log", type=Path)
parser.add_argument("output", type=Path)
args = parser.parse_args()

lines = args.feed_log.read_text().splitlines()
if not any(line.startswith("PASS feed_points: ") for line in lines):
    fail(f"{args.feed_log} has no PASS line")
points = {}
for rail in RAILS:
    found = [line for line in lines if line.startswith(f"sources.{rail} = ")]
    if len(found) != 1:
        fail(f"{args.feed_log} gives sources.{rail} {len(found)} times, not once")
    points[rail] = found[0]

text = args.config.read_text()
for rail in RAILS:
    pattern = re.compile(rf"^sources\.{rail}\s*=.*$", re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        fail(f"{args.config} has no single line sources.{rail}")
    text = pattern.sub(lambda match: points[rail], text)

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text)
