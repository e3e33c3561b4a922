Run R3: make signoff of main at commit 2471a8c (no release)
=============================================================

What ran
--------

* A clean clone of commit f92c35d with an empty build folder (a link to a cache folder of its own), and in it
  ``make layout-part SIGNOFF_JOBS=8``: the partition from synthesis to its views, the first partition built with
  the decay fitter's reset (commit 4a5c753) and the ingress credit restore's bench.
* While the partition was in detailed routing, runs T44 to T46 (``runs/T44-top-pin-registers-and-layers.rst``)
  settled the top's settings; the commits between f92c35d and 2471a8c change the top's settings and the top-only
  trunk script, no input of a partition stage. The clone was fast-forwarded to 2471a8c and ``make signoff
  SIGNOFF_JOBS=8`` started: every partition stage was skipped as unchanged (each stage key is computed from the
  name and content of its inputs), then scripts/release.py laid out the top at eight threads beside the
  partition's checks and ran the top's checks after it, within 14 cores. Other runs shared the machine (T44's
  detailed route and sign-off, T46, and from 05:10 the partition build of the next candidate at six threads).
* R3 is not a release: its partition misses sign-off's slew limit at TT and FF (below), so release 1.0 stays the
  named release.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - clie_part
     - clie_top
   * - synthesis
     - 77 s
     - 24 s
   * - floorplan, scan swap, grid
     - 9 s, 10 s, 3 s
     - 8 s, 7 s, 7 s
   * - placement
     - 251 s
     - 674 s
   * - stitch, clock tree
     - 18 s, 183 s
     - 45 s, 269 s
   * - global route
     - 755 s
     - 1,488 s
   * - detailed route
     - 3,187 s, no marker
     - 2,834 s, no marker
   * - ECO
     - 101 s (no miss on the flow's extraction at SS, nothing changed)
     - 70 s (eco_repair 0: extraction only)
   * - final, GDS, views
     - 105 s, 10 s, 183 s
     - 71 s, 23 s

The top's flow figures (setup WNS / TNS at SS, hold WNS / TNS at FF, in ps, on the flow's estimates until
detailed routing and on its extraction after it):

.. list-table::
   :header-rows: 1

   * - stage
     - R2 (release 1.0)
     - T44 (R2's partition)
     - R3
   * - placement
     - +0.1 / 0.0 / -7.7
     - -6.3 / -6.3 / -7.7
     - -5.2 / -5.8 / -7.7
   * - clock tree
     - -124.8 / -5,860.3 / -54.3
     - -116.6 / -4,556.4 / -25.0
     - -100.0 / -4,801.6 / -27.3
   * - global route (overflow 0)
     - -91.3 / -3,046.9 / -58.3
     - -80.9 / -2,036.4 / -33.4
     - -23.2 / -132.0 / -4.3 (TNS -5.6)
   * - final
     - -101.4 / -371.7 / -44.3
     - -42.7 / -372.0 / -37.3
     - -41.6 / -308.2 / -16.9 (TNS -604.5)

R3 differs from T44 in the resistance-aware global route and in the partition (the decay fitter's reset). Its
global route is 58 ps better on setup and 29 ps on hold than T44's; detailed routing then lost 18 ps of setup
on a path that global route did not rank first: carrier[0].u_irc/rst_local_n, the IRC unit's reset register,
into carrier[0].u_irc/rsp_slot[2] (-41.6 ps), whose last wire is driven by a BUFx5 (place15975, 227 ps, and
the worst slew pin of the top, 380 ps).

Checks
------

scripts/release.py: 23 passed, 2 failed (both levels' sign-off runs).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - floorplan, clie_part and clie_top
     - 22 of 22 and 30 of 30 (the partition's core 57.7% placed; 82 scan exemptions, 7,194 of 7,276 top flops
       on chains)
     - 5 s each
   * - sign-off, clie_part (-j 4)
     - SIGNOFF FAIL, 26 checks passed; failed: electrical. Slew over the 320 ps limit on 8 pins at TT and 49 at
       FF, up to 342.6 ps at u_cov_interp/u_lanes/_09787_/A, all on the 138 loads of one BUFx24
       (u_cov_interp/u_lanes/place6829), which reads 313.0 ps at SS: sign-off's three corners share one
       extraction, and this wire's slew grows from SS to FF. The flow repairs to the limit itself (no margin) and
       its ECO looks at SS alone. R1 and R2 passed with the same flow, without the decay fitter's reset (222 more
       cells). Passed among others: setup +7.1 ps, hold +3.1 ps, ir 0.36% (2.5 mV), 30.19 mW, port-register skew
       19.5 ps, lines 99.42% and branches 98.26%, mutants 96.7% (control 95%), DRC without a judged marker (35,822
       stock markers not judged)
     - 2,730 s
   * - sign-off, clie_top (-j 8)
     - SIGNOFF FAIL, 24 checks passed; failed: levels (the partition's run failed); open: slack, clocks,
       electrical (lock, frozen, antenna, rebuilt, faults and record not applicable).

       * slack: setup -41.6 ps at SS from carrier[0].u_irc/rst_local_n into carrier[0].u_irc/rsp_slot[2] (43 of
         16,984 endpoints); TT and FF met. Hold -17.0 ps at FF from scan_in[15] into scan_in_stage[15] (82
         endpoints), -5.3 ps at TT (u_ingress/head_data[162] into bc_data[162], 7 endpoints), met at SS; shift
         hold -7.6 ps at SS (reg_req into u_reg_side/req_level, 12 endpoints), -5.3 ps at TT, -20.5 ps at FF
       * clocks: 8 of 1,826 port registers outside 40.7 ps of the mean at SS, worst scan_out_stage[22] 41.45 ps
         early; within at TT and FF (R2: 25, 41 and 77)
       * electrical: 6 pins over the slew limit at SS (4 at TT, 1 at FF), worst place15975/A 380.4 ps on the IRC
         reset path's last wire; the test_mode pins are within (R2: 51 pins, up to 2.59 ns)
       * passed among others: crossings, ir (VDD 1.51%, 10.6 mV; VDD_CLI 1.13%; VSS 1.58%; limit 1.8%), power
         (296.6 mW in the peak window), routing, LVS, DRC without a judged marker (397,368 markers in the stock
         rules not judged; R2 388,016), goals, bench, coverage (99.58% lines, 98.69% branches), mutants (96.7%,
         control 100%), gatesim, equivalence
     - 3,967 s (DRC 3,961 s)
   * - scan shift, clie_top and clie_part
     - 36 of 36 chains; 4 of 4 chains of 3,059
     - 1,896 s; 170 s
   * - scan shift on a broken chain
     - fails, as it should
     - 170 s
   * - power-up, clie_top and clie_part
     - 650 edges, nothing unknown; 200 edges, every output known from edge 3
     - 146 s; 10 s
   * - power-up with an open clamp
     - fails, as it should
     - 146 s
   * - four-state workload of the partition, and with an unknown output
     - 11,593 edges, 0 output bits unknown, 0 wrong, no state cell unknown again after edge 45; the bad case
       fails (11,591 bits unknown)
     - 360 s; 375 s
   * - power cycle of VDD_CLI, then the workload
     - PASS: the rail off at edge 2,239 (24 edges after pwr_iso), back at 2,384; 98,632 of 98,632 flops and
       latches unknown at power-up; the top's outputs at their clamp values on 184 edges; then the workload with
       877 beats per 1,000 cycles, read latency 7, table latency 1,850 (limit 1,864)
     - 3,036 s
   * - power cycle with an open clamp, and with a broken partition output
     - both fail as they should (scan_out unknown with VDD_CLI off; carrier 0 shows slot count 0)
     - 281 s; 1,896 s
   * - flat timing (both netlists, each copy's parasitics, flow extraction)
     - SS func setup -41.6 ps (TNS -464.4), hold +5.2 ps; SS shift hold -3.7 ps; FF func setup +84.5 ps, hold
       -16.0 ps (TNS -460.0); FF shift hold -16.0 ps
     - 1,380 s
   * - clamp trace, and on a bypass
     - 1,280 clamp inputs traced, no failure; the bypass fails, as it should
     - 5 s; 10 s
   * - UPF check, and on bad intent
     - passes: 1,280 clamp gates, 158.63 um2, 2.50% of the top's 42,858 logic cells' area; the bad files fail
     - 15 s; 35 s
   * - SLVT share, and on SLVT buffers
     - 21.9% of the chip's cells, 21.4% of its cell area (limit 35% of cells); clie_top 22.5% of its cells; the
       partition's core 57.7% placed, 62.3% final; the bad case fails
     - 10 s; 5 s
   * - IR maps, and on a bad input
     - maps named after 2471a8c (doc/img/*_2471a8c.png); the bad inputs fail
     - 5 s each

What R3 shows
-------------

* The top's misses of R2 have moved to their next causes. Setup went from -100.7 to -41.6 ps (the pin
  registers at their pins, the resistance-aware global route), the port-register skew from 25 / 41 / 77
  registers outside to 8 at SS alone, slew from 51 pins to 6, hold at FF from -44.5 to -17.0 ps. The worst setup
  path is the IRC unit's reset register of carrier 0, the cause that run T41 met (-45.7 ps) and R2 missed by
  placement: the reset tree's per-unit register still spans the unit's registers from the spine to the east edge.
* The power cycle of VDD_CLI with the workload after it passes on a layout's netlists for the first time (the
  decay fitter's reset, commit 4a5c753).
* The partition, reproducible in R1 and R2, misses the slew limit at TT and FF once its RTL gained 222 cells,
  because its flow repairs slew to the limit with no margin. A 15% margin (commit 96f1d03) was built to global
  route at six threads beside R3's checks: on its estimates the pin read 258 ps at SS and 276 ps at FF, the net
  kept its 138 loads, and the detailed route was ended by the out-of-memory killer (the guard made that build the
  first to go). Commit ed68b42 sets a 30% margin, as on the top; its partition is not yet built through
  sign-off.
* The shift hold miss at SS is small (-7.6 ps) but remains: the clock tree builder moves the clk_reg mux's output
  gate to the tree's root (run T44); commit 0d5d110 locks the gates, not yet through a layout.

Not run or not done
-------------------

* ``make boundary-check`` and ``make views`` are not part of ``make signoff`` and were not run on R3.
* R3 is not a release and names none; release 1.0 (run R2) stays the named release.
