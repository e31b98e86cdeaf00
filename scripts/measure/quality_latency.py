#!/usr/bin/env python3
# Quality latency of complete bursts, measured on the bench's own runs
#
# Builds the Verilator bench of design.json with the monitor of
# scripts/measure/quality_latency.sv bound into bta, runs every bench entry
# of design.json, and pairs the monitor's lines: each complete burst that
# awaits its fit with the last preamble beat before it at the fft port, and
# with the quality that burst control takes next. It prints the least and
# greatest cycle counts of each step and fails when a run fails, when a
# line does not parse, when a complete burst has no preamble beat before it,
# when a quality comes with no complete burst waiting, when a complete burst
# has no quality by the end of its run, or when no burst was measured. A
# complete burst whose fit a datapath reset ends is counted and printed.

import argparse
import json
import os
import re
import subprocess
import sys

LINE = re.compile(r"^QL (lpb|complete|quality|reset) (\d+)$")


def measure(lines, name):
    """Pairs the monitor's events; returns (rows, failures)."""
    rows = []
    failures = []
    last_lpb = None
    waiting = []
    ended = 0
    for line in lines:
        if not line.startswith("QL"):
            continue
        match = LINE.match(line.strip())
        if not match:
            failures.append(f"{name}: line does not parse: {line!r}")
            continue
        kind, cycle = match.group(1), int(match.group(2))
        if kind == "reset":
            ended += len(waiting)
            last_lpb = None
            waiting = []
        elif kind == "lpb":
            last_lpb = cycle
        elif kind == "complete":
            if last_lpb is None:
                failures.append(f"{name}: complete burst at cycle {cycle} with no last preamble beat before it")
                continue
            waiting.append((last_lpb, cycle))
        elif kind == "quality":
            if not waiting:
                failures.append(f"{name}: quality at cycle {cycle} with no complete burst waiting")
                continue
            lpb, complete = waiting.pop(0)
            rows.append((lpb, complete, cycle))
    for lpb, complete in waiting:
        failures.append(f"{name}: complete burst at cycle {complete} has no quality by the end of the run")
    if ended:
        print(f"quality_latency: {name}: {ended} complete bursts ended by a reset before their quality")
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/measure/quality_latency")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--check", help="a file of monitor lines to measure in place of the bench runs")
    parser.add_argument("--reuse", action="store_true", help="run the bench built in --build before, without building")
    args = parser.parse_args()

    if args.check:
        with open(args.check) as handle:
            rows, failures = measure(handle.read().splitlines(), args.check)
        return report(rows, failures)

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    models = sorted(os.path.join("tb/macros", name) for name in os.listdir("tb/macros"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", args.threads, "--top-module", bench["top"], "--Mdir", args.build, "-o", "bench",
               "--timescale", bench["timescale"]]
    command += design["files"] + models + bench["files"] + ["scripts/measure/quality_latency.sv"]
    os.makedirs(args.build, exist_ok=True)
    if args.reuse:
        print("quality_latency: running the bench built before in", args.build, flush=True)
        built = None
    else:
        print("quality_latency: building the bench with the monitor", flush=True)
        built = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if built is not None and built.returncode != 0:
        print(built.stdout[-4000:])
        print("quality_latency: FAIL, the build failed")
        return 1

    period = design["clocks"][0]["period_ns"]
    rows = []
    failures = []
    for entry in bench["plusargs"]:
        run = subprocess.run([os.path.join(args.build, "bench")] + entry.split() + [f"+period_ns={period}"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = run.stdout.splitlines()
        last = [line for line in lines if line.strip() and not line.startswith("- ") and not line.startswith("QL ")]
        if run.returncode != 0 or not last or last[-1].strip() != "BENCH PASS":
            failures.append(f"{entry}: the bench run failed")
        entry_rows, entry_failures = measure(lines, entry)
        failures += entry_failures
        print(f"quality_latency: {entry}: {len(entry_rows)} complete bursts", flush=True)
        rows += entry_rows
    return report(rows, failures)


def report(rows, failures):
    if not rows:
        failures.append("no complete burst was measured")
    if rows:
        steps = {
            "last preamble beat to complete": [complete - lpb for lpb, complete, _ in rows],
            "complete to quality": [quality - complete for _, complete, quality in rows],
            "last preamble beat to quality": [quality - lpb for lpb, _, quality in rows],
        }
        for name, values in steps.items():
            print(f"quality_latency: {name}: {min(values)} to {max(values)} cycles over {len(values)} bursts")
    for failure in failures:
        print("quality_latency:", failure)
    print(f"quality_latency: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
