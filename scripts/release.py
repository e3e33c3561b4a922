#!/usr/bin/env python3
"""Whole sign-off runs of both levels and the project's own checks, after `make layout`."""

import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "release")
JOBS = os.environ.get("SIGNOFF_JOBS", "8")

CHECKS = [
    ("signoff_clie_part", f"signoff run signoff/clie_part.toml -j {JOBS} --record --out build/signoff/clie_part", 14400),
    ("signoff_clie_top", f"signoff run signoff/clie_top.toml -j {JOBS} --record --out build/signoff/clie_top", 14400),
    ("floorplan_clie_part", "make --no-print-directory -f flow/flow.mk check-floorplan-part", 900),
    ("floorplan_clie_top", "make --no-print-directory -f flow/flow.mk check-floorplan-top", 900),
    ("flat_timing", "make --no-print-directory flat-timing", 3600),
    ("scan_shift_clie_part", "make --no-print-directory scan-shift-part", 1800),
    ("scan_shift_clie_top", "make --no-print-directory scan-shift-top", 5400),
    ("power_up_clie_part", "make --no-print-directory power-up-part", 1800),
    ("power_up_clie_top", "make --no-print-directory power-up-top", 5400),
    ("scan_shift_fails_on_broken_chain", "make --no-print-directory scan-shift-part-bad", 1800),
    ("power_up_fails_on_open_clamp", "make --no-print-directory power-up-bad", 5400),
    ("clamp_trace", "make --no-print-directory clamp-trace", 1800),
    ("clamp_trace_fails_on_bypass", "make --no-print-directory clamp-trace-bad", 1800),
]


def run(name, command, limit):
    log = os.path.join(LOGS, name + ".log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=limit)
            status = "PASS" if result.returncode == 0 else "FAIL"
        except subprocess.TimeoutExpired:
            status = "FAIL (time-out)"
    verdict = ""
    if name.startswith("signoff_"):
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.startswith("SIGNOFF ")]
        verdict = lines[-1] if lines else "no SIGNOFF line"
        if not lines or not lines[-1].startswith("SIGNOFF PASS"):
            status = "FAIL" if status == "PASS" else status
    return status, time.time() - start, verdict


def main():
    os.makedirs(LOGS, exist_ok=True)
    failed = 0
    for name, command, limit in CHECKS:
        status, seconds, verdict = run(name, command, limit)
        if status != "PASS":
            failed += 1
        print(f"{status:6} {name:24} {seconds:7.0f} s  {verdict}", flush=True)
    print(f"{len(CHECKS) - failed} passed, {failed} failed; logs in {os.path.relpath(LOGS, ROOT)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
