#!/usr/bin/env python3
# Bench runner for the Verilator testbench

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run in place of design.json's")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--jobs", type=int, default=1, help="runs at once")
    parser.add_argument("--quick-build", action="store_true", help="compile without optimization")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not bench:
        print(f"run_bench: {args.design} has no bench section")
        return 1

    # Build the bench once
    models = sorted(os.path.join("tb/macros", name) for name in os.listdir("tb/macros"))
    defines = [f"+define+{item}" for item in args.define]
    if bench.get("timescale"):
        defines.append("--timescale")
        defines.append(bench["timescale"])
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", args.threads, "--top-module", bench["top"], "--Mdir", args.build,
               "-o", "bench"] + defines + design["files"] + models + bench["files"]
    # Compile the large bench file at -O0 to avoid minutes of optimization, at the cost of slower runs
    if args.quick_build:
        command[1:1] = ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0"]
    print("run_bench: building", bench["top"], flush=True)
    start = time.time()
    built = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if built.returncode != 0:
        print(built.stdout[-4000:])
        print("run_bench: build failed")
        return 1
    print(f"run_bench: built in {time.time() - start:.0f} s", flush=True)

    # Run each plusargs entry with the first clock's period last
    period = design["clocks"][0]["period_ns"]

    def run_entry(entry):
        start = time.time()
        run = subprocess.run([os.path.join(args.build, "bench")] + entry.split() + [f"+period_ns={period}"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        last = lines[-1] if lines else ""
        good = run.returncode == 0 and last.strip() == "BENCH PASS" and "BENCH FAIL" not in run.stdout
        return entry, good, lines, time.time() - start

    entries = [entry for entry in args.run or bench["plusargs"]
               if not args.only or any(item in entry for item in args.only)]
    passed = 0
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for entry, good, lines, seconds in pool.map(run_entry, entries):
            for line in lines:
                if line.startswith("FIGURE") or "BENCH FAIL" in line or "Error" in line:
                    print("   ", line)
            print(f"run_bench: {'PASS' if good else 'FAIL'} {entry} ({seconds:.1f} s)", flush=True)
            if good:
                passed += 1
            else:
                failed += 1
                print("\n".join(lines[-15:]))
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
