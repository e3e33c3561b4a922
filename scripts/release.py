#!/usr/bin/env python3
"""The top's layout, the whole sign-off runs of both levels and the project's own checks, after the partition's
layout (`make layout-part`).

The top's layout starts at once, and the partition's checks run beside it, since they read only the partition's
final database; every check of the top waits for the top's layout. Checks run side by side within a budget of
cores (RELEASE_CORES, default the machine's count less one): the top's layout counts as its threads, each
sign-off run as its -j, every other check as one core. Only one sign-off run goes at a time: in run R1 the two
levels' runs side by side on a 47 GB machine ran out of memory, and the kernel killed the top's. A check with
names in its fifth field waits until those checks have ended (a check that waits for the top's layout does not
start when the layout fails, and is counted failed). The SLVT share writes the floorplan report of the final
partition that its bad case reads as well, so the bad case waits for it. The summary lists the checks in the
order below, whatever order they ended in.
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

LAYOUT_JOBS = int(os.environ.get("LAYOUT_JOBS", os.environ.get("SIGNOFF_JOBS", "8")))
TOP = ("layout_clie_top",)

# name, command, time limit in seconds, cores it counts as, checks it waits for
CHECKS = [
    ("layout_clie_top", f"make --no-print-directory -f flow/flow.mk gds-top NUM_CORES={LAYOUT_JOBS}", 21600,
     LAYOUT_JOBS),
    ("floorplan_clie_part", "make --no-print-directory -f flow/flow.mk check-floorplan-part", 900, 1),
    ("signoff_clie_part", f"signoff run signoff/clie_part.toml -j {PART_JOBS} --record --out build/signoff/clie_part",
     14400, PART_JOBS),
    ("scan_shift_clie_part", "make --no-print-directory scan-shift-part", 1800, 1),
    ("power_up_clie_part", "make --no-print-directory power-up-part", 1800, 1),
    ("scan_shift_fails_on_broken_chain", "make --no-print-directory scan-shift-part-bad", 1800, 1,
     ("scan_shift_clie_part",)),
    ("four_state_clie_part", "make --no-print-directory four-state-part", 1800, 1),
    ("four_state_fails_on_unknown_output", "make --no-print-directory four-state-part-bad", 1800, 1,
     ("four_state_clie_part",)),
    ("floorplan_clie_top", "make --no-print-directory -f flow/flow.mk check-floorplan-top", 900, 1, TOP),
    ("slvt_share", "make --no-print-directory slvt-share", 900, 1, TOP),
    ("signoff_clie_top", f"signoff run signoff/clie_top.toml -j {TOP_JOBS} --record --out build/signoff/clie_top",
     14400, TOP_JOBS, TOP),
    ("power_cycle_clie_top", "make --no-print-directory power-cycle-top", 10800, 1, TOP),
    ("scan_shift_clie_top", "make --no-print-directory scan-shift-top", 5400, 1, TOP),
    ("power_up_clie_top", "make --no-print-directory power-up-top", 5400, 1, TOP),
    ("power_up_fails_on_open_clamp", "make --no-print-directory power-up-bad", 5400, 1, TOP),
    ("power_cycle_fails_on_open_clamp", "make --no-print-directory power-cycle-bad-clamp", 1800, 1, TOP),
    ("power_cycle_fails_on_broken_output", "make --no-print-directory power-cycle-bad-output", 7200, 1, TOP),
    ("flat_timing", "make --no-print-directory flat-timing", 3600, 1, TOP),
    ("flat_timing_fails_on_negative_slack", "make --no-print-directory flat-timing-bad", 300, 1, ("flat_timing",)),
    ("clamp_trace", "make --no-print-directory clamp-trace", 1800, 1, TOP),
    ("clamp_trace_fails_on_bypass", "make --no-print-directory clamp-trace-bad", 1800, 1, TOP),
    ("slvt_share_fails_on_slvt_buffers", "make --no-print-directory slvt-share-bad", 900, 1, ("slvt_share",)),
    ("upf_check", "make --no-print-directory upf-check", 900, 1, TOP),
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
        print(f"ended  {self.name} {status} after {self.seconds:.0f} s", flush=True)

    def verdict(self):
        if not self.name.startswith("signoff_"):
            return ""
        if self.process is None:
            return "not run"
        with open(os.path.join(LOGS, self.name + ".log")) as handle:
            lines = [line.strip() for line in handle if line.startswith("SIGNOFF ")]
        if not lines or not lines[-1].startswith("SIGNOFF PASS"):
            if self.status == "PASS":
                self.status = "FAIL"
        return lines[-1] if lines else "no SIGNOFF line"


def report(check):
    verdict = check.verdict()
    print(f"{check.status:16} {check.name:36} {check.seconds:7.0f} s  {verdict}", flush=True)


def main():
    os.makedirs(LOGS, exist_ok=True)
    checks = [Check(*entry) for entry in CHECKS]
    rest = checks
    waiting, running = list(rest), []
    while waiting or running:
        for check in list(running):
            if check.poll():
                running.remove(check)
        used = sum(check.cores for check in running)
        # start, in listed order, each waiting check that the budget still allows; one larger than the whole
        # budget starts alone
        ended = {check.name for check in checks if check.status is not None}
        failed_layout = any(check.name == "layout_clie_top" and check.status not in (None, "PASS")
                            for check in checks)
        for check in list(waiting):
            if failed_layout and "layout_clie_top" in check.after:
                waiting.remove(check)
                check.status = "FAIL (no layout)"
                continue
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
