Run R4: make signoff of main at commit fa10063 (no release)
============================================================

What ran
--------

* A clean clone of commit ed68b42 with an empty build folder (a link to a cache folder of its own), and in it
  ``make layout-part SIGNOFF_JOBS=8``: the partition from synthesis with the repair to 70% of the slew limit
  (commit ed68b42). Its detailed route ended with the session before; the next session fast-forwarded the clone
  to 2ec4625 (records only) and ran ``make layout-part SIGNOFF_JOBS=8`` again: every stage through detailed
  routing was skipped as unchanged (stage keys come from the name and content of the inputs), and the ECO,
  final, GDS and the three timing views (one session a corner) ran.
* The clone was fast-forwarded to fa10063 (the top's setup margin below, a top-only setting) and ``make signoff
  SIGNOFF_JOBS=8`` started at 09:53: the partition's stages were skipped, then scripts/release.py laid out the
  top at eight threads beside the partition's checks and ran the top's checks after it, within 14 cores.
* The partition's sign-off run failed on one item alone: its electrical check passed on every pin, and the
  pending row clie_part:electrical then had nothing under it ("remove the row"). Commit 25f2f94 removes the row;
  the clone was fast-forwarded to it while the top was in detailed routing (the commit changes no stage input),
  and the partition's sign-off run was made again outside release.py, with release.py's command
  (``signoff run signoff/clie_part.toml -j 4 --record --out build/signoff/clie_part``), before the top's
  sign-off run started. The top's run therefore read 25f2f94's pending rows and the repeated partition run.
  release.py's own table still shows the first partition run's FAIL.
* The top's sign-off run failed its clocks check the same way: every port register is within the limit, and
  the row clie_top:clocks had nothing under it. Commit db4464a removes that row; the top's clocks check alone
  was then run again on the same build (``signoff run signoff/clie_top.toml --only clocks -j 4 --out
  build/signoff/clie_top_clocks``: PASS, 13 of 13 items). The whole top run was not repeated.
* ``make views NUM_CORES=3`` ran on the same build after the top's layout (every layout stage skipped).
* R4 is not a release: the top still misses slack and the slew limit, so release 1.0 stays the named release.

The top's change against R3
---------------------------

Commit fa10063 sets the top's setup margin to 40 ps at the clock tree and global route stages (it was 0). In
R3 the worst routed path, carrier 0's IRC reset register into rsp_slot[2] (-41.6 ps at SS in sign-off), was
not among the three worst paths that the global route stage reported (-23.2 ps, the guard bus), and its last
wires ran 280 um of route for 171 um of bounding box (net15976, on M4 to M7, read from R3's final database).
The margin makes repair treat paths that its estimates pass by less than 40 ps as misses.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - clie_part
     - clie_top
   * - synthesis
     - 79 s
     - 25 s
   * - floorplan, scan swap, grid
     - 9 s, 10 s, 3 s
     - 7 s, 8 s, 7 s
   * - placement
     - 269 s
     - 701 s
   * - stitch, clock tree
     - 19 s, 191 s
     - 40 s, 234 s
   * - global route
     - 801 s
     - 1,759 s (overflow 0)
   * - detailed route
     - 3,311 s, no marker
     - 2,812 s, no marker
   * - ECO
     - 3,380 s: setup +6.4 ps, hold -5.7 ps (FF) on the flow's extraction before; 7 cells changed, every signal
       net routed again from its guide; +8.6 ps and +3.7 ps after, no marker
     - 80 s (eco_repair 0: extraction only)
   * - final, GDS, views
     - 105 s, 10 s, 171 s and the corners' sessions
     - 79 s, 24 s

The top's flow figures (setup WNS / TNS at SS, hold WNS at FF, in ps, on the flow's estimates until detailed
routing and on its extraction after it):

.. list-table::
   :header-rows: 1

   * - stage
     - R3
     - R4
   * - placement
     - -5.2 / -5.8 / -7.7
     - +0.3 / 0.0 / -7.7
   * - clock tree
     - -100.0 / -4,801.6 / -27.3
     - -120.2 / -3,839.3 / -47.0 (repair took 701 endpoints within the margin, 321 misses in R3)
   * - global route (overflow 0)
     - -23.2 / -132.0 / -4.3
     - -5.0 / -7.3 / -1.3
   * - final
     - -41.6 / -308.2 / -16.9
     - -14.6 / -142.8 / -10.0

The partition's flow figures: placement +58.3 / hold -18.4, clock tree +21.7 / +3.7, global route -16.7 / +7.4,
final +8.6 / +3.7 ps.

Checks
------

scripts/release.py: 23 passed, 2 failed (both levels' sign-off runs; each on its stale pending row, and the top
on slack and electrical as well).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - floorplan, clie_part and clie_top
     - 22 of 22 and 30 of 30 (the partition's core 57.7% placed; 82 scan exemptions, 7,194 of 7,276 top flops
       on chains)
     - 5 s each
   * - sign-off, clie_part (-j 4), release.py's run at fa10063
     - SIGNOFF FAIL, 26 checks passed; failed: electrical, on the pending row alone ("nothing fails under the
       pending row clie_part:electrical: remove the row")
     - 2,760 s
   * - sign-off, clie_part (-j 4), again at 25f2f94
     - SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not
       applicable). Setup +8.6 ps at SS, hold +2.7 ps at FF; slew within at every corner, worst 294.1 ps at FF
       (u_cov_mac/_6345_/A; R3 342.6 ps); ir VDD_CLI 0.36% (2.49 mV), VSS 0.33%; 30.18 mW; port-register skew
       20.4 ps; lines 99.42%, branches 98.26%; mutants 96.7% (control 95%); DRC without a judged marker
       (35,474 stock markers not judged)
     - about 2,840 s
   * - sign-off, clie_top (-j 8), at 25f2f94
     - SIGNOFF FAIL, 25 checks passed; failed: clocks (on the pending row alone); open: slack, electrical (lock,
       frozen, antenna, rebuilt, faults and record not applicable).

       * slack: setup -14.6 ps at SS from carrier[3].u_irc/tbl_valid into u_cfg/tbl_valid_q[3] (21 of 16,984
         endpoints, TNS -163.9 ps), whose route runs through wire27770 (a BUFx16f into 51 fF) to wire22181
         (209 ps); TT +96.3 ps, FF +156.0 ps. Hold -10.1 ps at FF from pwr_rst_n[1] into
         u_pwr/part_rst_n[1] (10 endpoints, the power-control pin registers), +13.2 ps at TT, +4.7 ps at SS.
         Shift hold -9.6 ps at SS (reg_req into u_reg_side/req_level, 1 endpoint), +11.8 ps at TT, -13.3 ps at
         FF (pwr_rst_n[1], 14 endpoints)
       * clocks: every port register within 40.69 ps of the mean, 23.1 ps at SS, 31.1 ps at TT, 38.5 ps at FF
         (R3: 8 over at SS)
       * electrical: 6 pins over the slew limit at SS (3 at TT, 1 at FF), worst wire22181/A 376.9 ps (the
         worst setup path's long wire) and carrier[6].u_irc/rsp_data[28]/D 371.8 ps
       * levels passes on the partition's repeated run
       * passed among others: crossings, ir (VDD 1.59%, 11.1 mV; VDD_CLI 1.13%; VSS 1.78%, 12.5 mV at output565
         on the east edge, against the limit of 1.8%; R3 1.58%), power (297.0 mW in the peak window), routing,
         LVS, DRC without a judged marker (397,869 stock markers not judged), goals, bench, coverage (99.58%
         lines, 98.69% branches), mutants (96.7%, control 100%), gatesim, equivalence
     - 4,410 s (DRC 4,403 s)
   * - scan shift, clie_top and clie_part
     - 36 of 36 chains; 4 of 4 chains of 3,059
     - 2,040 s; 180 s
   * - scan shift on a broken chain
     - fails, as it should
     - 160 s
   * - power-up, clie_top and clie_part
     - 650 edges, nothing unknown; every output known from edge 3
     - 150 s; 10 s
   * - power-up with an open clamp
     - fails, as it should
     - 150 s
   * - four-state workload of the partition, and with an unknown output
     - 11,593 edges, 0 output bits unknown, 0 wrong, no state cell unknown again after edge 45; the bad case
       fails
     - 370 s; 360 s
   * - power cycle of VDD_CLI, then the workload
     - PASS: 184 edges at the clamp values, 98,632 of 98,632 state cells unknown at power-up, then the workload
       with 877 beats per 1,000 cycles, read latency 7, table latency 1,850 (limit 1,864)
     - 3,365 s
   * - power cycle with an open clamp, and with a broken partition output
     - both fail as they should
     - 290 s; 2,050 s
   * - flat timing (both netlists, each copy's parasitics, flow extraction)
     - SS func setup -26.1 ps (TNS -424.6; scan_in[34] into u_core_side/wdata[15]), hold +4.7 ps; SS shift hold
       +2.3 ps; FF func setup +111.9 ps, hold +0.3 ps; FF shift hold -4.6 ps (TNS -36.6)
     - 1,455 s
   * - clamp trace, and on a bypass
     - 1,280 clamp inputs traced, no failure; the bypass fails, as it should
     - 5 s; 10 s
   * - UPF check, and on bad intent
     - passes: 1,280 clamp gates, 158.63 um2, 2.48% of the top's 43,094 logic cells' area (6,404.89 um2); the bad
       files fail
     - 15 s; 35 s
   * - SLVT share, and on SLVT buffers
     - 22.1% of the chip's cells, 21.5% of its cell area (limit 35% of cells); the partition's core 57.7%
       placed, 62.4% final; the bad case fails
     - 10 s; 5 s
   * - IR maps, and on a bad input
     - maps named after 25f2f94 (doc/img/\*_25f2f94.png), the clone's commit when they ran; the bad inputs fail
     - 5 s each

The top's clocks check alone, again at db4464a (without the row), on the same build: PASS, 13 of 13 items
(415 s).

``make views``: both levels' GDS, LEF, Liberty at SS, TT and FF, netlists with and without power pins, SPEF,
the func and shift SDCs and the UPF in build/views/; each written SDC read back gives its 18 figures as from the
source constraints (clie_part and clie_top, func and shift).

What R4 shows
-------------

* The partition signs off with the 70% slew repair: R3's 138-load net is split, and the worst slew pin reads
  294.1 ps at FF.
* The top's setup margin at the clock tree and global route stages took the global route stage from -23.2 to
  -5.0 ps and the routed top from -41.6 to -14.6 ps at SS; no IRC reset path is among the worst paths that
  sign-off's setup report lists (the next misses are scan inputs into the register port's core side and the
  scan_in stage registers). Detailed routing still costs about 10 ps on long wires: the worst path and the worst slew pin share one
  wire (wire27770 into wire22181).
* The port registers' clock arrival is within the limit at every corner (R3: 8 over at SS), with the clock mux
  gates held at their pins (commit 0d5d110) in this layout.
* The top's hold misses at FF moved from the scan_in stage registers (R3 -17.0 ps) to the power-control pin
  registers (pwr_rst_n and pwr_iso into u_pwr, -10.1 ps), and shift hold reads -9.6 ps at SS (reg_req) and
  -13.3 ps at FF (pwr_rst_n).
* The top's VSS drop reads 1.78% against the limit of 1.8% (R3 1.58%), at an output buffer on the east edge:
  a weakness to watch.

Not run or not done
-------------------

* ``make boundary-check`` is not part of ``make signoff`` and was not run on R4.
* The top's whole sign-off run was not repeated after the clocks row was removed; only its clocks check was.
* R4 is not a release and names none; release 1.0 (run R2) stays the named release.
