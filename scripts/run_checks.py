#!/usr/bin/env python3

import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "ci")

# name, command, time-out in seconds
MODEL = [
    ("model", "make --no-print-directory model-test", 300),
    ("cases", "make --no-print-directory cases-check", 300),
]

FUNCTION = [
    ("function_clie_top", "signoff run signoff/clie_top.toml -j 4 --only lock,design,bench,mutants,coverage "
     "--out build/signoff/clie_top.function", 5400),
    ("function_clie_part", "signoff run signoff/clie_part.toml -j 4 --only lock,design,bench,mutants,coverage "
     "--out build/signoff/clie_part.function", 5400),
]

# the bench on its own build must fail with each bad case's message; it needs no flow, so it runs beside the
# checks after the flow whatever the flow's result
BENCH_BAD = [
    ("bench_checks_fail_on_bad_input", "make --no-print-directory bench-bad", 900),
]

# isolations alone before slot boundaries and the reset, skid-buffer and credit tests, on the build that the bad
# cases made, and beside them the same tests on a bench of their own built at three lanes. Sign-off's bench takes
# at most 12 runs, so these tests run here rather than in its list.
BENCH_ISO = [
    ("bench_iso_release", "make --no-print-directory bench-iso-release", 900),
    ("bench_lanes1", "make --no-print-directory bench-lanes1", 900),
    ("bench_lanes3", "make --no-print-directory bench-lanes3", 1800),
]

# the top's synthesis reads the placed partition's abstract, so the two run in turn
FLOW = [
    ("place_and_stitch_clie_part_then_synth_clie_top", "make --no-print-directory -f flow/flow.mk stitch-part NUM_CORES=6 && "
     "make --no-print-directory -f flow/flow.mk synth-top NUM_CORES=6", 5400),
]

AFTER_FLOW = [
    ("floorplan_clie_part", "make --no-print-directory -f flow/flow.mk check-floorplan-part", 900),
    ("floorplan_check_fails_on_bad_input", "make --no-print-directory check-floorplan-part-bad", 900),
    ("chains_clie_part", "make --no-print-directory -f flow/flow.mk check-chains-part", 900),
    ("chain_check_fails_on_bad_input", "make --no-print-directory check-chains-part-bad", 900),
    ("early_clie_part", "signoff run signoff/clie_part.toml -j 4 --early build/flow/clie_part/placed.odb "
     "--out build/signoff/clie_part.early", 1800),
    ("early_clie_top", "signoff run signoff/clie_top.toml -j 4 --early build/flow/clie_top/synth.v "
     "--out build/signoff/clie_top.early", 1800),
]


def run(check):
    name, command, limit = check
    log = os.path.join(LOGS, name + ".log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=limit)
            passed = result.returncode == 0
            reason = "" if passed else f"exit {result.returncode}"
        except subprocess.TimeoutExpired:
            passed = False
            reason = f"timed out after {limit} s"
    seconds = time.time() - start
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}  {name}  {seconds:.0f} s {reason}".rstrip(), flush=True)
    if not passed:
        with open(log) as handle:
            tail = handle.readlines()[-25:]
        for line in tail:
            print("    " + line.rstrip(), flush=True)
    return passed


def run_group(checks):
    with ThreadPoolExecutor(max_workers=len(checks)) as pool:
        return list(pool.map(run, checks))


def main():
    os.makedirs(LOGS, exist_ok=True)
    results = run_group(MODEL)

    # the bench and the flow use different cores, so they run side by side
    with ThreadPoolExecutor(max_workers=2) as pool:
        function = pool.submit(run_group, FUNCTION)
        flow = pool.submit(run_group, FLOW)
        results += function.result()
        flow_results = flow.result()
    results += flow_results

    if all(flow_results):
        results += run_group(AFTER_FLOW + BENCH_BAD)
    else:
        for name, _, _ in AFTER_FLOW:
            print(f"FAIL  {name}  not run, the flow failed", flush=True)
            results.append(False)
        results += run_group(BENCH_BAD)
    results += run_group(BENCH_ISO)

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
