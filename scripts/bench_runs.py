#!/usr/bin/env python3
"""Run built testbenches over a list of runs and write a table of the results.

Each bench is a binary built by the make macro build_bench. Every run is given
to every bench; a run is one set of plusargs, optionally with a clk period.
For each run the table gives the verdict (the last BENCH line), the checks
passed and failed, the latency figure, the phase recurrence that the timed
bus accesses report, the simulated end time and the wall time.

--compare   every bench must give the same verdict and the same counts of
            checks on each run (the sameness of two testbenches)
--expect    pass: every run must pass; fail:TEXT: every run must fail with
            TEXT in its log (a planted fault or a bad input)

A run whose log has no verdict or no count of checks, that times out, or that
crashes counts as a failure of the expectation, never as a pass. Exit 0 only
when every expectation holds.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

VERDICT = re.compile(r"^BENCH (PASS|FAIL)(.*)$")
CHECKS = re.compile(r"^checks: (\d+) passed, (\d+) failed$")
LATENCY = re.compile(r"^FIGURE latency_cycles (\d+)$")
PHASE = re.compile(r"^timed EVENTS accesses: clk (\d+) ps and hclk (\d+) ps on the grid, "
                   r"phase recurs every (\d+) hclk edges$")
FINISH = re.compile(r"\$finish at (\S+);")


def run_one(bench, args, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            proc = subprocess.run([bench] + args, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        status = proc.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    wall = time.monotonic() - start
    result = {"status": status, "wall": wall, "verdict": None, "message": "", "passed": None,
              "failed": None, "latency": [], "phase": None, "finish": None, "log": log}
    with open(log, errors="replace") as f:
        text = f.read()
    for line in text.splitlines():
        m = VERDICT.match(line)
        if m:
            result["verdict"], result["message"] = m.group(1), m.group(2).strip()
        m = CHECKS.match(line)
        if m:
            result["passed"], result["failed"] = int(m.group(1)), int(m.group(2))
        m = LATENCY.match(line)
        if m:
            result["latency"].append(int(m.group(1)))
        m = PHASE.match(line)
        if m:
            result["phase"] = (int(m.group(1)), int(m.group(2)), int(m.group(3)))
        m = FINISH.search(line)
        if m:
            result["finish"] = m.group(1)
    result["text"] = text
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--bench", action="append", required=True, help="LABEL=PATH of a built bench")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run")
    parser.add_argument("--runs-from", help="design description whose bench plusargs are the runs")
    parser.add_argument("--period", action="append", default=[], help="clk period in ns, each run at each")
    parser.add_argument("--compare", action="store_true")
    parser.add_argument("--expect", default="pass")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0)
    parser.add_argument("--work", required=True, help="folder for the logs")
    parser.add_argument("--table", required=True)
    parser.add_argument("--title", default="")
    opts = parser.parse_args()

    runs = list(opts.run)
    if opts.runs_from:
        with open(opts.runs_from) as f:
            runs += json.load(f)["bench"]["plusargs"]
    if not runs:
        sys.exit("bench_runs: no runs given")
    periods = opts.period or [None]
    benches = []
    for item in opts.bench:
        label, _, path = item.partition("=")
        if not path or not os.access(path, os.X_OK):
            sys.exit(f"bench_runs: no bench at '{item}'")
        benches.append((label, path))
    if opts.expect != "pass" and not opts.expect.startswith("fail:"):
        sys.exit(f"bench_runs: --expect must be pass or fail:TEXT, not '{opts.expect}'")
    os.makedirs(opts.work, exist_ok=True)

    jobs = []
    for period in periods:
        for index, run in enumerate(runs):
            args = shlex.split(run) + ([f"+period_ns={period}"] if period else [])
            for label, path in benches:
                name = f"{label}_{index:02d}" + (f"_{period}" if period else "")
                jobs.append((period, run, label, path, args, os.path.join(opts.work, name + ".log")))

    with concurrent.futures.ThreadPoolExecutor(max_workers=opts.jobs) as pool:
        futures = [pool.submit(run_one, path, args, log, opts.timeout) for (_, _, _, path, args, log) in jobs]
        results = [f.result() for f in futures]

    problems = []
    rows = []
    by_run = {}
    for (period, run, label, _, _, _), r in zip(jobs, results):
        key = (period, run)
        by_run.setdefault(key, []).append((label, r))
        if r["verdict"] is None or r["passed"] is None:
            problems.append(f"{label} {run} {period or ''}: no verdict or no count of checks in {r['log']} "
                            f"(exit {r['status']})")
        elif r["status"] == "timeout":
            problems.append(f"{label} {run} {period or ''}: timed out after {opts.timeout:.0f} s")
        elif opts.expect == "pass":
            if r["verdict"] != "PASS" or r["failed"] != 0 or r["status"] != 0:
                problems.append(f"{label} {run} {period or ''}: {r['verdict']} {r['message']} (exit {r['status']})")
        else:
            text = opts.expect[len("fail:"):]
            if r["verdict"] != "FAIL" or text not in r["text"]:
                problems.append(f"{label} {run} {period or ''}: expected a failure with '{text}', "
                                f"got {r['verdict']} {r['message']}")
        phase = f"{r['phase'][0]}/{r['phase'][1]} ps, {r['phase'][2]} edges" if r["phase"] else "-"
        latency = ",".join(str(x) for x in r["latency"]) or "-"
        rows.append(f"| {run} | {period or 'default'} | {label} | {r['verdict'] or 'none'} | "
                    f"{r['passed'] if r['passed'] is not None else '-'} | "
                    f"{r['failed'] if r['failed'] is not None else '-'} | {latency} | {phase} | "
                    f"{r['finish'] or '-'} | {r['wall']:.1f} | {r['message'] or ''} |")
    if opts.compare:
        for key, items in by_run.items():
            seen = {(r["verdict"], r["passed"], r["failed"]) for _, r in items}
            if len(seen) != 1:
                problems.append(f"{key[1]} {key[0] or ''}: the benches differ: "
                                + "; ".join(f"{label} {r['verdict']} {r['passed']}/{r['failed']}"
                                            for label, r in items))

    with open(opts.table, "w") as out:
        out.write(f"# {opts.title}\n" if opts.title else "")
        out.write("# written by scripts/bench_runs.py; "
                  f"expectation {opts.expect}{', same verdict and checks' if opts.compare else ''}\n")
        out.write("| run | clk ns | bench | verdict | checks passed | failed | latency | grid clk/hclk, "
                  "phase recurrence | end | wall s | message |\n")
        out.write("|---|---|---|---|---|---|---|---|---|---|---|\n")
        for row in rows:
            out.write(row + "\n")
        out.write(("RESULT FAIL\n" + "".join(f"  {p}\n" for p in problems)) if problems else "RESULT PASS\n")
    with open(opts.table) as f:
        sys.stdout.write(f.read())
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
