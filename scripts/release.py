#!/usr/bin/env python3
"""Whole sign-off runs of both levels and the project's own checks, after `make layout`.

The floorplan checks and the SLVT share run first, one after the other. The SLVT share writes the floorplan
report of the final partition that its bad case reads as well. The rest run side by side within a budget of cores
(RELEASE_CORES, default the machine's count less one): each sign-off run counts as its -j, every other check
as one core. Only one sign-off run goes at a time: in run R1 the two levels' runs side by side on a 47 GB
machine ran out of memory, and the kernel killed the top's. A check with names in its fifth field waits until
those checks have ended. The summary lists the checks in the order below, whatever order they ended in.
"""

import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "release")
TOP_JOBS = int(os.environ.get("SIGNOFF_TOP_JOBS", os.environ.get("SIGNOFF_JOBS", "8")))
PART_JOBS = int(os.environ.get("SIGNOFF_PART_JOBS", "4"))
CORES = int(os.environ.get("RELEASE_CORES", str(max(1, (os.cpu_count() or 2) - 1))))

# name, command, time limit in seconds, cores it counts as, checks it waits for
FIRST = [
    ("floorplan_clie_part", "make --no-print-directory -f flow/flow.mk check-floorplan-part", 900, 1),
    ("floorplan_clie_top", "make --no-print-directory -f flow/flow.mk check-floorplan-top", 900, 1),
    ("slvt_share", "make --no-print-directory slvt-share", 900, 1),
]
SIDE_BY_SIDE = [
    ("signoff_clie_top", f"signoff run signoff/clie_top.toml -j {TOP_JOBS} --record --out build/signoff/clie_top",
     14400, TOP_JOBS),
    ("signoff_clie_part", f"signoff run signoff/clie_part.toml -j {PART_JOBS} --record --out build/signoff/clie_part",
     14400, PART_JOBS),
    ("power_cycle_clie_top", "make --no-print-directory power-cycle-top", 10800, 1),
    ("scan_shift_clie_top", "make --no-print-directory scan-shift-top", 5400, 1),
    ("power_up_clie_top", "make --no-print-directory power-up-top", 5400, 1),
    ("power_up_fails_on_open_clamp", "make --no-print-directory power-up-bad", 5400, 1),
    ("power_cycle_fails_on_open_clamp", "make --no-print-directory power-cycle-bad-clamp", 1800, 1),
    ("power_cycle_fails_on_broken_output", "make --no-print-directory power-cycle-bad-output", 7200, 1),
    ("flat_timing", "make --no-print-directory flat-timing", 3600, 1),
    ("scan_shift_clie_part", "make --no-print-directory scan-shift-part", 1800, 1),
    ("power_up_clie_part", "make --no-print-directory power-up-part", 1800, 1),
    ("scan_shift_fails_on_broken_chain", "make --no-print-directory scan-shift-part-bad", 1800, 1),
    ("clamp_trace", "make --no-print-directory clamp-trace", 1800, 1),
    ("clamp_trace_fails_on_bypass", "make --no-print-directory clamp-trace-bad", 1800, 1),
    ("slvt_share_fails_on_slvt_buffers", "make --no-print-directory slvt-share-bad", 900, 1),
    ("upf_check", "make --no-print-directory upf-check", 900, 1),
    ("upf_check_fails_on_bad_intent", "make --no-print-directory upf-check-bad", 900, 1, ("upf_check",)),
    ("ir_maps", "make --no-print-directory ir-maps", 900, 1, ("signoff_clie_top", "signoff_clie_part")),
    ("ir_maps_fail_on_bad_input", "make --no-print-directory ir-maps-bad", 900, 1, ("signoff_clie_part",)),
]


class Check:
    def __init__(self, name, command, limit, cores, after=()):
        self.name, self.command, self.limit, self.cores, self.after = name, command, limit, cores, after
        self.process = None
        self.handle = None
        self.start = None
        self.status = None
        self.seconds = 0.0

    def launch(self):
        self.handle = open(os.path.join(LOGS, self.name + ".log"), "w")
        self.start = time.time()
        # a session of its own, so that a time-out ends the whole group of processes
        self.process = subprocess.Popen(self.command, shell=True, cwd=ROOT, stdout=self.handle,
                                        stderr=subprocess.STDOUT, start_new_session=True)

    def poll(self):
        """True once the check has ended, by itself or by its time limit."""
        code = self.process.poll()
        elapsed = time.time() - self.start
        if code is None and elapsed > self.limit:
            os.killpg(self.process.pid, 9)
            self.process.wait()
            self.finish("FAIL (time-out)")
            return True
        if code is None:
            return False
        self.finish("PASS" if code == 0 else "FAIL")
        return True

    def finish(self, status):
        self.seconds = time.time() - self.start
        self.handle.close()
        self.status = status

    def verdict(self):
        if not self.name.startswith("signoff_"):
            return ""
        with open(os.path.join(LOGS, self.name + ".log")) as handle:
            lines = [line.strip() for line in handle if line.startswith("SIGNOFF ")]
        if not lines or not lines[-1].startswith("SIGNOFF PASS"):
            if self.status == "PASS":
                self.status = "FAIL"
        return lines[-1] if lines else "no SIGNOFF line"


def report(check):
    verdict = check.verdict()
    print(f"{check.status:6} {check.name:32} {check.seconds:7.0f} s  {verdict}", flush=True)


def main():
    os.makedirs(LOGS, exist_ok=True)
    checks = [Check(*entry) for entry in FIRST + SIDE_BY_SIDE]
    first, rest = checks[:len(FIRST)], checks[len(FIRST):]
    for check in first:
        check.launch()
        check.process.wait()
        check.poll()
    waiting, running = list(rest), []
    while waiting or running:
        for check in list(running):
            if check.poll():
                running.remove(check)
        used = sum(check.cores for check in running)
        # start, in listed order, each waiting check that the budget still allows; one larger than the whole
        # budget starts alone
        ended = {check.name for check in checks if check.status is not None}
        for check in list(waiting):
            if not ended.issuperset(check.after):
                continue
            if check.name.startswith("signoff_") and any(other.name.startswith("signoff_") for other in running):
                continue
            if used + check.cores <= CORES or not running:
                waiting.remove(check)
                check.launch()
                running.append(check)
                used += check.cores
        time.sleep(5)
    for check in checks:
        report(check)
    failed = sum(1 for check in checks if check.status != "PASS")
    print(f"{len(checks) - failed} passed, {failed} failed; logs in {os.path.relpath(LOGS, ROOT)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
