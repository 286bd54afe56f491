#!/usr/bin/env python3
"""Plant one named fault into a copy of a release's RTL and testbench.

    plant.py NAME SOURCE OUT

copies SOURCE/rtl and SOURCE/tb to OUT and changes one line of the copy, as
the fault NAME below says. The text to change must occur exactly once, or the
script fails, so that a probe never runs on an unchanged copy. The faults are
there to show that a run fails on what it is meant to catch; none of them is
ever part of a release.
"""

import os
import shutil
import sys

FAULTS = {
    # lane 2's saturated bit of EVENTS never sets
    "lane_never_sets": (
        "rtl/nlc_regs.v",
        "saturation_events <= saturation_events & ~saturation_cleared | lane_saturated;",
        "saturation_events <= saturation_events & ~saturation_cleared | lane_saturated & ~4'd4;",
    ),
    # a clear written to EVENTS wins against a raise in the same clk cycle,
    # the order that the timed EVENTS accesses of the run bypass place
    "clear_wins": (
        "rtl/nlc_regs.v",
        "saturation_events <= saturation_events & ~saturation_cleared | lane_saturated;",
        "saturation_events <= (saturation_events | lane_saturated) & ~saturation_cleared;",
    ),
    # the search of release 1.3's testbench for the hclk edge of the timed
    # accesses, with its bound cut to half the phase recurrence
    "bound_cut": (
        "tb/nlc_tb.sv",
        "bound = clk_step / grid_gcd(clk_step, hclk_step);",
        "bound = clk_step / grid_gcd(clk_step, hclk_step) / 2;",
    ),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: plant.py {{{','.join(FAULTS)}}} SOURCE OUT")
    name, source, out = sys.argv[1:]
    path, old, new = FAULTS[name]
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(source, folder), os.path.join(out, folder))
    target = os.path.join(out, path)
    with open(target) as f:
        text = f.read()
    if text.count(old) != 1:
        sys.exit(f"plant.py: '{old}' occurs {text.count(old)} times in {target}, not once")
    with open(target, "w") as f:
        f.write(text.replace(old, new))
    print(f"plant.py: {name} planted in {target}")


if __name__ == "__main__":
    main()
