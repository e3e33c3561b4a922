Run R13: layout and make signoff of main with the passing spare beat
====================================================================

What ran
--------

* The clone of runs R11 and R12 at /var/cache/clie-r11/main, with build/ a link to their cache folder. Stage keys
  hold the inputs' paths and contents, so a stage ran again only where its inputs changed. The partition's RTL,
  settings and scripts are those of run R12, so every partition stage was skipped and its layout is R12's.
* With the guard ingress of commit 540ec79 in the working tree (the same content as that commit), from 15:49 to
  18:56:
  ``make -f flow/flow.mk gds-top NUM_CORES=10``, the top from synthesis to GDS at ten threads. Before the ECO
  stage began, the clone was fast-forwarded to a5af5fd, whose new slew selection the ECO stage read.
* At 2dd9b34, from 19:01: ``RELEASE_CORES=15 make signoff SIGNOFF_JOBS=10``. Every layout stage was skipped by
  its key. The release ran the partition's sign-off (-j 4, --record) and every project check of both levels.
* Its own sign-off run of the top would only have started after the partition's (one sign-off run at a time)
  and ended after the session's landing time. So at 19:38 the same command, ``signoff run
  signoff/clie_top.toml -j 6``, was started on the same layout with an --out of its own and without --record,
  and the release's run of the top was stopped when it began (20:08). The release therefore reports
  signoff_clie_top and ir_maps as failed after 5 s, and the top's figures below come from that run.
  runs/signoff.csv holds the partition's figures of R13 and still the top's of R12.

What changed against run R12
----------------------------

* The top's guard ingress lets a decided spare beat of another carrier leave ahead of a head beat that waits for
  a credit (540ec79). The top's synthesis gives 33,041 cells against 32,681, with the same 7,944 flops
  (u_ingress 9,314 cells).
* The top's ECO buffers nets within 10% of the 320 ps slew limit at SS or FF, where it took only the nets over
  the limit at SS (a5af5fd). A probe on R12's routed top with its extraction picked 134 nets against 93.

Top layout
----------

.. list-table::
   :header-rows: 1

   * - stage (10 threads)
     - time
     - flow's figures (R12's in parentheses)
   * - synthesis, floorplan, scan, grid
     - 49 s, 10 s, 11 s, 8 s
     - 33,041 cells (32,681), 7,944 flops
   * - placement
     - 980 s
     - setup -87.6 ps (-96.8), TNS -3,705.8 ps, hold -7.7 ps
   * - stitch, clock tree
     - 56 s, 441 s
     - setup -164.8 ps (-152.6), TNS -18,046.6 ps, hold -19.3 ps
   * - global route
     - 1,862 s
     - setup -29.5 ps (-21.1), TNS -737.6 ps, hold -23.4 ps
   * - detailed route
     - 3,488 s
     - 0 violations
   * - ECO (flow extraction)
     - 4,679 s
     - before: setup -132.0 ps (-38.2), hold -28.4 ps at FF, 125 pins over a limit (155); after: setup -131.5 ps
       (-18.0), TNS -12,586.9 ps, hold -17.3 ps (-8.8), 4 pins over a limit (14), 0 nets with markers; 260
       buffers along 144 nets, 7 pads removed and 6 port registers moved ahead of their pads, 138 clock buffers
       moved off the rows' east end, 59 cells swapped for setup, 750 new cells
   * - final, GDS
     - 81 s, 22 s
     - 351,747 instances, 75% utilization

Detailed routing took the worst setup path from -29.5 ps at global routing to -132.0 ps, and the ECO did not
recover it. A probe that timed the routed database with the ECO's own extraction (before any ECO change) reads
-131.95 ps at SS from u_pwr/part_rst_n[4] into carrier 4's IRC beat registers. On that path wire25006
(BUFx16f) drives a 76.3 fF net, and the next stage, wire24921, takes 250.8 ps. The ECO put three buffers
along that route (eco_route30762 to 30764, 224 ps in all), which left the path at -131.5 ps. The ECO's setup
repair only swaps masters, so it cannot shorten such a wire. The same reset fan-out into the IRC beat
registers was the worst path of runs R11 and R12.

.. image:: ../doc/img/clie_top_routed_R13.png


Sign-off
--------

The partition's run inside ``make signoff`` (4,015 s at -j 4) ended "SIGNOFF PASS clie_part: 27 passed", with
the figures of R12: setup +4.0 ps at SS, hold +1.8 ps at FF, 50,590 endpoints, 42.68 mW, drop 0.34% on VDD_CLI
and 0.26% on VSS, lines 99.42% and branches 98.27%, mutant survivors sram_256x64.v:35 and cov_flush.v:123.

The top's run (6,161 s at -j 6) ended "SIGNOFF FAIL clie_top (not signed off): 23 passed; failed: ir, clocks, levels, record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults". It read the pending list of 2dd9b34, which held R12's
rows, so ir failed only on "nothing fails under the pending row clie_top:ir: remove the row", and clocks failed
without a row. Two more failures come from how this run was made, not from the design. levels read the stale
partition report of R12's second run, left in the build folder at build/signoff/clie_part_r12b ("says PASS, but
changed since: rtl/top/guard_ingress.v"), rather than R13's partition run, which passed. record, without
--record, compared the figures with runs/signoff.csv, which holds R12's top (setup -0.1315 ns against
-0.017107, excepted endpoints 152 against 154). signoff/pending now holds R13's rows.

.. list-table::
   :header-rows: 1

   * - item
     - R12 (b34c2c1)
     - R13 (2dd9b34)
   * - setup at SS, func
     - -17.1 ps, 66 endpoints
     - -131.5 ps, 245 endpoints (-12.59 ns in all), u_pwr/part_rst_n[4] into carrier 4's IRC beat registers
   * - hold at FF, func and shift
     - -8.2 ps and -11.2 ps (pwr_iso[2])
     - -17.2 ps (29 endpoints) and -20.7 ps (30), pwr_rst_n[6] into u_pwr/part_rst_n[6]
   * - slew (limit 320 ps)
     - 14 pins at SS, 16 at FF, up to 329.3 ps
     - 4 pins at SS, 3 at TT, 1 at FF, up to 371.2 ps (place17254/A on net17255)
   * - port-register skew (limit 40.69 ps)
     - met
     - 42.5 ps at TT (1 register), 53.4 ps at FF (30), u_pwr/iso_hold_reg[5]
   * - IR drop (limit 1.8%)
     - VDD 2.00%
     - VDD 1.57% (11.0 mV), VDD_CLI 1.60% (11.2 mV), VSS 1.71% (11.9 mV)
   * - routing, LVS, parasitics, gatesim, equiv, bench, coverage, mutants
     - pass
     - pass (lines 99.59%, branches 98.49%; one mutant survivor, decay_fit.v:308)
   * - DRC
     - pass (702 of 3,510 windows)
     - pass (702 of 3,510 windows; 394,426 markers in 20 rules that stock blocks break too, not judged)
   * - power
     - 399.3 mW
     - 400.3 mW

The release's other checks passed: scan shift (4 of 4 and 36 of 36 chains), power-up of both levels, the
partition's four-state workload (11,593 edges, none unknown or wrong), the power cycle of the top (184 edges at
the clamp values, then the workload at 876 beats per 1,000 cycles, read latency 7, table latency 1,850), clamp
trace (1,296 clamp inputs), UPF, SLVT share (22.7% of the chip's cells) and every bad case. Flat timing failed
as the top's run does: setup -131.5 ps at SS in func, hold -17.9 ps at FF in func and -20.9 ps in shift.

What was noticed and left
-------------------------

* Detailed routing moved the worst setup path from -29.5 ps after global routing to -132.0 ps, on the reset
  fan-out u_pwr/part_rst_n[k] into the IRC beat registers that was the worst path of R11 and R12 too. The ECO
  can swap masters and buffer along a route, but neither shortens the wire. A register copy of each partition's
  reset beside its IRC, or a route guide for these nets, would be needed. Neither was tried in this run.
* The 10% slew margin of the ECO's selection took the pins over a limit from 125 to 4 in the flow's reading,
  but the worst, net17255 (one BUFx10, three loads), reached 371.2 ps.
* The ECO moved 6 port registers ahead of their pads and removed 7 pads, and the port-register skew then missed
  at TT and FF though it met at SS.
* The input-port hold misses (pwr_rst_n[6], pwr_iso[2] in R12) come from clock arrivals through chains of up to
  14 BUFx2 pads in the trunk, which scale differently at SS and FF.
* runs/signoff.csv holds the partition's figures of R13 and the top's of R12, because the top's run of R13 was
  made without --record.
