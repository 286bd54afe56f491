#!/usr/bin/env python3
"""Port timing of the block's Liberty view against the port budgets."""

import argparse
import bisect
import re
import sys

# budgets outside the block in func (specification, section Clocks and modes),
# and the number of ports with arcs. ahb_htrans[0] is never read, so it has none
GROUPS = [
    ("lane samples, dither bits", "clk", 400, 52, r"lane\d_(sample\[\d+\]|dither)$"),
    ("lane results", "clk", 400, 56, r"lane\d_result\[\d+\]$"),
    ("frame_strobe", "clk", 450, 1, r"frame_strobe$"),
    ("AHB-Lite inputs, hresetn", "hclk", 1200, 54, r"(ahb_h(sel|addr|trans|write|size|ready|wdata)\b.*|hresetn)$"),
    ("AHB-Lite outputs", "hclk", 1200, 34, r"ahb_h(readyout|resp|rdata).*$"),
]
PERIODS = {"clk": 1000.0, "hclk": 2500.0}


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", text)]


def interpolate(xs, ys, table, x, y):
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

    i0, i1, fx = bracket(xs, x)
    if not ys:
        return table[0][i0] * (1 - fx) + table[0][i1] * fx
    j0, j1, fy = bracket(ys, y)
    low = table[i0][j0] * (1 - fy) + table[i0][j1] * fy
    high = table[i1][j0] * (1 - fy) + table[i1][j1] * fy
    return low * (1 - fx) + high * fx


def parse(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index_1 = re.search(r"index_1\(\"([^\"]*)\"\)", body)
        index_2 = re.search(r"index_2\(\"([^\"]*)\"\)", body)
        variable_2 = re.search(r"variable_2\s*:\s*(\w+)", body)
        templates[name] = (
            variable_2.group(1) if variable_2 else "",
            numbers(index_1.group(1)) if index_1 else [],
            numbers(index_2.group(1)) if index_2 else [],
        )
    if not templates:
        sys.exit(f"FAIL port_timing: no table templates in {path}")
    templates["scalar"] = ("", [0.0], [])

    arcs = {}
    pin_starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\(\"?([^\")]+)\"?\)\s*\{", text)]
    for number, (start, pin) in enumerate(pin_starts):
        end = pin_starts[number + 1][0] if number + 1 < len(pin_starts) else len(text)
        body = text[start:end]
        for timing in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            related = re.search(r"related_pin\s*:\s*\"(\w+)\"", timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not related or not kind:
                continue
            for table_kind, template, values in re.findall(
                r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\(([^;]*)\);", timing, re.S
            ):
                if template not in templates:
                    sys.exit(f"FAIL port_timing: {pin} uses the unknown template {template}")
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
                arcs.setdefault((pin, related.group(1), kind.group(1)), []).append((templates[template], rows))
    if not arcs:
        sys.exit(f"FAIL port_timing: no timing arcs in {path}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("sdc", help="SDC view of func at the same corner, for the clock arrivals of its port delays")
    parser.add_argument("--clock-transition", type=float, default=40.0)
    parser.add_argument("--input-transition", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=10.0)
    arguments = parser.parse_args()

    # bounds of the clock arrival that the view's port delays count from
    sdc = open(arguments.sdc).read()
    found = re.findall(r"^# (\w+) at (\w+): mean [-0-9.]+ ps, \d+ registers, "
                       r"early (-?[0-9.]+) to (-?[0-9.]+) ps, late (-?[0-9.]+) to (-?[0-9.]+) ps$", sdc, re.M)
    arrivals = {clock: tuple(float(value) for value in values) for clock, corner, *values in found}
    corners = {corner for clock, corner, *values in found}
    if sorted(arrivals) != sorted(PERIODS) or len(found) != len(PERIODS) or len(corners) != 1:
        sys.exit(f"FAIL port_timing: no clock arrivals of clk and hclk in {arguments.sdc}")
    corner = corners.pop()
    arcs = parse(arguments.liberty)

    # constraint tables run over the clock's and the data pin's transitions,
    # delay tables over the clock's transition and the output load
    def value(template, rows):
        variable, xs, ys = template
        second = arguments.input_transition if variable == "constrained_pin_transition" else arguments.load
        return interpolate(xs, ys, rows, arguments.clock_transition, second)

    print(f"corner {corner}: clock arrival clk {arrivals['clk'][0]:.1f} to {arrivals['clk'][3]:.1f} ps, "
          f"hclk {arrivals['hclk'][0]:.1f} to {arrivals['hclk'][3]:.1f} ps; "
          f"clock transition {arguments.clock_transition:g} ps, input transition {arguments.input_transition:g} ps, "
          f"load {arguments.load:g} fF")
    failed = False
    for name, clock, budget, count, pattern in GROUPS:
        pins = sorted({pin for pin, related, kind in arcs if related == clock and re.match(pattern, pin)})
        if len(pins) != count:
            print(f"FAIL port_timing: {len(pins)} ports of {name} have arcs on {clock}, not {count}")
            sys.exit(1)
        period = PERIODS[clock]
        early_low, early_high, late_low, late_high = arrivals[clock]
        setups = [value(template, rows) for pin in pins for template, rows in arcs.get((pin, clock, "setup_rising"), [])]
        holds = [value(template, rows) for pin in pins for template, rows in arcs.get((pin, clock, "hold_rising"), [])]
        delays = [value(template, rows) for pin in pins for template, rows in arcs.get((pin, clock, "rising_edge"), [])]
        if setups and holds:
            setup, hold = max(setups), max(holds)
            # the chip may launch at the budget past the latest arrival, and the
            # pin must then still meet the model's setup
            setup_margin = period - setup - (budget + late_high)
            hold_margin = early_low - hold
            print(f"{name:28s} {len(pins):3d} inputs  setup {setup:7.1f} ps  hold {hold:7.1f} ps  "
                  f"margin over the budget: setup {setup_margin:7.1f} ps, hold {hold_margin:7.1f} ps")
        elif delays:
            latest, earliest = max(delays), min(delays)
            setup_margin = period + late_low - budget - latest
            hold_margin = earliest - early_high
            print(f"{name:28s} {len(pins):3d} outputs clock to output {earliest:7.1f} to {latest:7.1f} ps  "
                  f"margin over the budget: setup {setup_margin:7.1f} ps, hold {hold_margin:7.1f} ps")
        else:
            print(f"FAIL port_timing: {name} has neither constraints nor delays on {clock}")
            sys.exit(1)
        failed |= setup_margin < 0 or hold_margin < 0
    print(("FAIL" if failed else "PASS") + f" port_timing: the {corner} model meets every port budget"
          + (" but one" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
