Run R2: release 1.0, make signoff from a clean checkout
=======================================================

What ran
--------

* A clean clone of commit 0610e75 with an empty build folder (a link to a cache folder of its own), and in it
  ``make signoff SIGNOFF_JOBS=10`` with ``SIGNOFF_TOP_JOBS=8``: the partition from synthesis to its views, then
  scripts/release.py, which lays out the top with ten threads while the partition's whole sign-off run (-j 4)
  and checks go on beside it, and then runs the top's whole sign-off run (-j 8) and the project's checks side by
  side within 14 cores.
* The partition's detailed route was ended by the kernel's out-of-memory handler in its second pass (the router
  held 26.8 GB, with other work on the machine). ``make signoff`` was started again in the same clone and build:
  every stage before it was skipped as unchanged (each stage key is computed from the name and content of its
  inputs), and the partition was routed again from its global route.
* While the partition was in its ECO stage, the clone was fast-forwarded to commit 36bb0ce, which moves one
  declaration of the bench so that Icarus can compile it again (make power-cycle-top stopped at compile since run
  B2). tb/clie_tb.sv is an input of no layout stage.
* The top's layout then stopped after its placement: the floorplan check still asked for 81 scan exemptions,
  where the settings have named 82 since u_pwr/core_reset_local_n joined them. Commit c291c11 corrects the
  check's target, the clone was fast-forwarded to it, and ``make signoff`` was started once more: every
  partition stage and the top's stages to placement were skipped as unchanged, the partition's checks and
  sign-off run started again, and the top's layout went on from its placed database.

Release 1.0 is therefore commit c291c11, whose clean checkout makes the same build: no file that those restarts
changed is an input of a stage that had already run.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - clie_part
     - clie_top
   * - synthesis
     - 79 s
     - about 80 s
   * - floorplan, scan swap, grid
     - 8 s, 10 s, 2 s
     - about 25 s
   * - placement
     - 262 s
     - 13.5 min
   * - stitch, clock tree
     - 19 s, 176 s
     - 49 s, 360 s
   * - global route
     - 919 s
     - 1,665 s
   * - detailed route
     - 3,452 s, no marker (the first attempt was killed after 21 minutes, see above)
     - 2,166 s, no marker
   * - ECO
     - 3,307 s (35 cells, every signal net routed again)
     - 70 s (eco_repair 0: extraction only)
   * - final, GDS, views
     - 116 s, 10 s, 193 s
     - 73 s, 23 s

The top's times before its detailed route come from its stage logs, since the release log of the attempt that
stopped at the floorplan check was not kept.

The partition repeats run R1 exactly: its global route read -23.7 / -32.1 ps and +4.4 ps, the ECO found -3.0 /
-11.8 ps before and changed 35 cells, and its sign-off figures equal R1's to the last digit.

The top's flow figures (setup WNS / TNS, hold WNS, in ps, SS for setup and FF for hold, on the flow's
estimates until detailed routing and on its extraction after it), against run T41, the same RTL with the
scan exemption of u_pwr/core_reset_local_n left out, the stitch before commit d499235 and the partition views
without their input slew limit:

.. list-table::
   :header-rows: 1

   * - stage
     - T41
     - R2
   * - placement
     - +0.4 / 0.0 / -7.7
     - +0.1 / 0.0 / -7.7
   * - clock tree
     - -90.1 / -4,000.6 / -28.7
     - -124.8 / -5,860.3 / -54.3
   * - global route (overflow 0 in both)
     - -17.6 / -112.6 / -46.2
     - -91.3 / -3,046.9 / -58.3
   * - final
     - -60.4 / -290.0 / -51.8
     - -101.4 / -371.7 / -44.3

R2's worst setup path is pwr_rst_n[4] into u_pwr/part_rst_n[4] (-101.4 ps): the power-control pin registers are
not among held_ports, and this one stands far enough from its south-edge pin that the wire after the pin's
buffer takes 142 ps (u_pwr/place21661). The same kind of path from pwr_rst_n[0] follows at -76.4 ps. T41 did not
have these misses; placement put the register elsewhere. Why the clock tree and the global route read worse
than T41's from a placement of the same quality was not looked into.

Checks
------

scripts/release.py ran the partition's checks beside the top's layout (4,415 s from its placed database), and
the top's checks after it, within 14 cores. Its summary: 21 passed, 2 failed (the top's sign-off run and its power cycle).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - floorplan, clie_part and clie_top
     - 22 of 22 and 30 of 30 (utilization of the partition's core 57.6%, aspect 1.600; six channels of 11.95 um;
       82 scan exemptions, 7,058 of 7,140 top flops on chains)
     - 5 s each
   * - sign-off, clie_part (-j 4)
     - SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable;
       lock because the release clone has no locked copy of the limits beside it): setup +1.9 ps at SS, hold
       +3.1 ps at FF, drop 0.33% (2.3 mV), 30.1 mW in the workload's peak window, port-register skew 11 ps,
       lines 99.42% and branches 98.26%, mutants 96.7% killed, DRC on 65 of 322 windows without a judged marker
       (35,027 stock markers not judged); all as run R1
     - 2,535 s
   * - sign-off, clie_top (-j 8)
     - SIGNOFF FAIL, 24 checks passed; failed: crossings; open: slack, clocks, electrical (lock, frozen, antenna,
       rebuilt, faults and record not applicable). crossings failed only on its pending row: T41's miss (a
       synchronizer's first stage ahead of a lockup latch) is gone, and the row had nothing left under it. levels
       passed on the partition's run of this build, which counted each partition at 30.1 mW.

       * slack: setup -100.7 ps at SS from pwr_rst_n[4] into u_pwr/part_rst_n[4] (18 of 16,714 endpoints), -28.2
         ps at TT; hold -44.5 ps at FF from scan_in[24] into scan_in_stage[24] (282 endpoints), -23.1 ps at TT
         from pwr_iso[0] into u_pwr/iso_hold_reg[0]; shift hold -10.1 ps at SS (reg_req into
         u_reg_side/hold_write), -47.5 ps at FF
       * clocks: 25, 41 and 77 of 1,826 port registers more than 40.7 ps from the mean at SS, TT and FF, worst
         u_core_side/wdata[30] (54.4 ps late at SS, 69.1 ps at FF)
       * electrical: 51 pins over the 320 ps slew limit at SS (22 at TT, 19 at FF): the test_mode pins of the
         eight partitions at 2.26 to 2.59 ns, and 43 others up to 408 ps
       * passed among others: ir (VDD 1.58%, 11.1 mV; VDD_CLI 1.13%; VSS 1.58%; limit 1.8%), power (294.7 mW in
         the peak window), routing, LVS (traced to the pins), DRC on 702 of 3,510 windows without a judged marker
         (388,016 markers in 19 stock rules not judged; R1 605,399, T41 606,683), goals, bench, coverage (99.58%
         lines, 98.68% branches), mutants (96.7%, control 100%), gatesim, equivalence
     - 4,015 s (DRC 4,009 s)
   * - scan shift, clie_top and clie_part
     - 36 of 36 chains; 4 of 4 chains of 3,059
     - 1,930 s; 205 s
   * - scan shift on a broken chain
     - fails on chain 1 alone, as it should
     - 185 s
   * - power-up, clie_top and clie_part
     - 650 edges, nothing unknown; 200 edges, every output known from edge 3
     - 145 s; 10 s
   * - power-up with an open clamp
     - fails (96 unknown after the clamp opened), as it should
     - 145 s
   * - power cycle of VDD_CLI, then the workload
     - FAIL: the rail off at edge 2,239 (24 edges after pwr_iso), 12,329 flops and latches and 6 SRAMs of each
       partition forced to X, all 98,632 unknown at power-up, the top's outputs at their clamp values on 184
       edges; then the workload's first read gives X in pair 0 (edge 6,912), the decay fitter's accumulator as
       in run X1. This release's partition predates the accumulator's reset (commit 4a5c753)
     - 2,020 s
   * - power cycle with an open clamp, and with a broken partition output
     - both fail as they should (pwr_iso[5] released at the pin; carrier 0 shows slot count 0)
     - 290 s; 1,950 s
   * - flat timing (both netlists, each copy's parasitics, flow extraction)
     - SS func setup -116.0 ps (TNS -800.6), hold +13.0 ps; SS shift hold +0.7 ps; FF func setup -28.2 ps, hold
       -15.4 ps (TNS -2,100.0); FF shift hold -18.3 ps
     - 1,425 s
   * - clamp trace, and on a bypass
     - 1,280 clamp inputs traced, no failure; the bypass fails, as it should
     - 5 s; 10 s
   * - UPF check, and on bad intent
     - passes on the routed top: 1,280 clamp gates, 158.63 um2, 2.59% of the top's 41,492 logic cells'
       area; both bad files fail
     - 15 s; 35 s
   * - SLVT share, and on SLVT buffers
     - 22.2% of the chip's cells and 21.7% of its cell area (limit 35% of cells); clie_top 23.4% of its cells;
       the partition's core 57.6% placed, 62.0% final; the bad case fails
     - 5 s each
   * - IR maps, and on a bad input
     - maps of VDD_CLI and VSS of the partition and VDD, VDD_CLI and VSS of the top, named after c291c11, whose worst figures equal the reports (0.330 and 0.323%; 1.578, 1.126 and 1.585%); the bad inputs fail
     - 5 s each

What the release shows
----------------------

* The partition is reproducible: R2 gives R1's databases and figures, SIGNOFF PASS.
* The stitch's lockup trade holds (crossings), and the thinned grid vias took the unjudged stock DRC markers from
  606,683 (T41) to 388,016 with ir still within its limit (1.58% on VDD against T41's 1.65%).
* The top's timing is worse than T41's. Placement read the same (+0.1 ps against +0.4 ps), but the clock tree
  and the global route came out 35 and 74 ps worse. The release differs from T41 in three inputs: the scan
  exemption of u_pwr/core_reset_local_n, the stitch's lockup trade, and the partition views' 320 ps input slew
  limit, which makes repair buffer the wires into every partition input. Which of them moved the placement of
  u_pwr/part_rst_n[4] away from its pin was not looked into.
* The test_mode pins show a new slew miss of 2.26 to 2.59 ns. The flow holds test_mode at 0 by case analysis, so
  its repair does not treat that net, and no earlier sign-off run judged the partitions' input slew. The net
  needs buffering that does not depend on timing (as buffer_ports cannot buffer an input under case analysis,
  an insert_buffer tree); not done.

Not run or not done
-------------------

* ``make boundary-check`` and ``make views`` are not part of ``make signoff`` and were not run on R2.
* The power cycle fails as recorded above; its fix (commit 4a5c753) is in main, not in this release.
* The release's bench is the one before run B3, so ``make bench-iso-release`` fails on this commit as it did in
  run B2; the credit restore is fixed in main (run B3).
