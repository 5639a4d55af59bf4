#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser(description="Build the testbench with Verilator at another NUM_TAGS and run every run of design.json, and the runs at the port limit.")
parser.add_argument("--num-tags", type=int, required=True)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--pending-key", help="row of signoff/pending under which failing runs are a listed miss")
parser.add_argument("--run", action="append", help="plusargs of one run in place of the bench's list")
args = parser.parse_args()

design = json.loads(Path("design.json").read_text())
bench = design["bench"]
period_ns = design["clocks"][0]["period_ns"]

# BUILD
# The same sources and Verilator settings as the sign-off bench, with the macro
# and clock-gate models that lint uses. The define makes the bench set the
# design's NUM_TAGS.
args.out.mkdir(parents=True, exist_ok=True)
build = [
    "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "--timescale", bench["timescale"], "--x-assign", "unique", "--x-initial", "unique",
    "--top-module", bench["top"], "--Mdir", str(args.out / "obj"), "-o", "bench",
    "-j", str(args.jobs), f"+define+VEU_TB_NUM_TAGS={args.num_tags}",
    *design["files"], *sorted(str(path) for path in Path("rtl/macros").glob("*.sv")),
    "tb/ICGx1_ASAP7_75t_L.sv", *bench["files"],
]
with open(args.out / "build.log", "w") as log:
    if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        sys.exit(f"bench at NUM_TAGS {args.num_tags}: Verilator build failed, see {args.out / 'build.log'}")

# RUNS
# A run passes when its last bench line is BENCH PASS, with no BENCH FAIL or
# error, within the bench's time allowance.
def run(plusargs):
    name = ",".join(word.removeprefix("+") for word in plusargs.split())
    command = [str(args.out / "obj" / "bench"), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=bench["seconds"])
        output = result.stdout + result.stderr
        failed = result.returncode != 0
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode() + "\nran past the time allowance"
        failed = True
    seconds = time.monotonic() - start
    (args.out / f"run.{name}.log").write_text(output)
    lines = [line for line in output.splitlines() if line and not line.startswith("- ")]
    last = lines[-1] if lines else "no output"
    failure = next((line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")), None)
    passed = not failed and failure is None and last == "BENCH PASS"
    return name, passed, seconds, failure or last

# Besides the runs of design.json, the rate at each round trip from NUM_TAGS - 5
# to NUM_TAGS - 1 and the end verbs with the line flag run here on their own.
extra_runs = [f"+test=workload +round_trip={rtt}" for rtt in range(args.num_tags - 5, args.num_tags)]
extra_runs += [f"+test=line_rtt +round_trip={args.num_tags - 1}", "+test=line_hold"]

with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(run, args.run or bench["plusargs"] + extra_runs))

total = sum(seconds for _, _, seconds, _ in results)
for name, passed, seconds, line in results:
    print(f"{'PASS' if passed else 'FAIL'}  {name}  {seconds:.1f} s  {line}")
passed_count = sum(passed for _, passed, _, _ in results)
print(f"bench at NUM_TAGS {args.num_tags}: {passed_count} of {len(results)} runs passed, {total:.1f} s of runs")
if total > bench["seconds"]:
    sys.exit(f"the runs took {total:.1f} s together, over the bench's {bench['seconds']} s")

# LISTED MISS
# Failing runs pass CI only while signoff/pending lists them under the key, and
# the row must go once every run passes.
pending = Path("signoff/pending")
listed = args.pending_key is not None and pending.exists() and any(
    line.split()[:1] == [args.pending_key] for line in pending.read_text().splitlines())
if passed_count != len(results):
    if not listed:
        sys.exit(1)
    print(f"failing runs are listed in signoff/pending as {args.pending_key}")
elif listed:
    sys.exit(f"every run passed, so the row {args.pending_key} must leave signoff/pending")
