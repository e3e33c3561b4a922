Run R1: make signoff from a clean checkout
==========================================

What ran
--------

* A clean clone of commit eb9dd07 with an empty build folder (a link to a cache folder of its own), and in it
  ``make layout SIGNOFF_JOBS=12``: both levels from synthesis to GDS with twelve threads a stage.
* While the partition was in detailed routing, the clone was fast-forwarded to commit a874bf9 and then to
  824a843. The files that those commits changed (README.md, doc/plan.rst, runs/, scripts/release.py,
  scripts/bump_sources.py, signoff/clie_top.toml, signoff/pending and flow/scripts/pdn_top.tcl) are inputs of
  no stage that had run by then: pdn_top.tcl is an input of the top's grid stage alone, which ran later from the
  new file. Every stage key in the build folder is computed from the name and content of its inputs,
  and matched: the layout step of ``make signoff`` (below) skipped all 26 stages as unchanged, so the build is the
  one that a clean checkout of 824a843 makes.
* Then ``make signoff SIGNOFF_JOBS=8`` in the same clone at commit 824a843: every layout stage skipped as
  unchanged, then scripts/release.py with its checks side by side in 14 cores (the top's sign-off run with -j 8,
  the partition's with -j 4).

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - clie_part
     - clie_top
   * - synthesis
     - 115 s
     - 48 s (after the partition's placement and early views)
   * - floorplan, scan swap, grid
     - 29 s
     - 40 s
   * - placement
     - 491 s
     - 1,104 s
   * - stitch, clock tree
     - 36 s, 281 s
     - 25 s, 479 s
   * - global route
     - 1,456 s
     - 1,670 s
   * - detailed route
     - 3,132 s
     - 2,435 s, no marker
   * - ECO
     - 3,348 s (35 cells, every signal net routed again)
     - 71 s (eco_repair 0: extraction only)
   * - final, GDS, views
     - 168 s, 15 s, 211 s
     - 80 s, 25 s

The partition repeats P6: its synthesis netlist, placement and clock tree databases are byte for byte those of
P6's cache, its detailed route read -3.0 / -11.8 ps before the ECO, the ECO changed 35 cells, the final figures
are +7.2 / +3.1 ps, and its LEF and three Liberty views are byte for byte P6's.

The top's synthesis netlist and scan database are byte for byte T34's, and its placement (-31.5 / -133.3 /
-7.7 ps) and clock tree (-90.1 / -8,618.6 / +1.8 ps) read as T34's. Its power grid is run T37's trial m, byte for
byte. The denser M8 grid adds V7 vias on the M7 straps, and global routing found 3,741 fewer M7 tracks
(1,563,699 against 1,567,440), routed differently, and ended with no overflow at -104.4 / -12,939.2 ps setup
and -21.9 ps hold on its estimates (T34: -209.0 / -6,227.9 and -20.2).

The top's final figures on the flow's extraction: setup -179.0 ps (TNS -19,102.3 ps), hold -35.9 ps, no routing
marker (T34: -147.4 / -7,932.4 and -26.9). The worst paths are carrier 0's IRC data from beat_data into rsp_data
(-179.0 ps), the core reset from u_pwr/core_reset_n into carrier 0's rsp_status (-134.9 ps) and carrier 0's IRC
data again (-134.7 ps): the same causes as T34's, with the global route's new solution about 30 ps worse on the
IRC wires. The layout took 4 h 15 min from the first synthesis to the top's GDS, with up to three other cores busy with
runs T37 and T38 and a CI trial.

Checks
------

scripts/release.py (commit 824a843) ran the floorplan checks first and then the rest side by side in 14 cores.
Its summary: 12 passed, 1 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - floorplan, clie_part and clie_top
     - 22 of 22 and 30 of 30 (utilization of the partition's core 57.6%, aspect 1.600; six channels of 11.95 um)
     - 3 s each
   * - sign-off, clie_part (-j 4)
     - SIGNOFF PASS, 26 checks passed: setup +1.9 ps and hold +3.1 ps, drop 0.33% (2.3 mV), 30.1 mW in the
       workload's peak window, port-register skew 11 ps, lines 99.4% and branches 98.3%, mutants 96.7% killed,
       DRC on 65 of 322 windows without a judged marker
     - 44.6 min
   * - sign-off, clie_top (-j 8)
     - killed by the kernel's out-of-memory handler after 21.8 minutes (its python process held 10.7 GB while
       the top's DRC windows and the partition's routing tiles ran); no SIGNOFF line, so release.py counts it
       failed. The checks that had ended by then: slack, clocks and electrical open, ir passed (3 of 3), 19 others
       passed
     - 21.8 min
   * - scan shift, clie_top and clie_part
     - 36 of 36 chains; 4 of 4 chains of 3,059
     - 34.5 min; 3.8 min
   * - scan shift on a broken chain
     - fails on chain 1 alone, as it should
     - 4.0 min
   * - power-up, clie_top and clie_part
     - 650 edges, nothing unknown; 200 edges, every output known from edge 3
     - 2.5 min; 15 s
   * - power-up with an open clamp
     - fails (96 unknown after the clamp opened), as it should
     - 2.4 min
   * - flat timing
     - SS func setup -201.2 ps, hold -34.0 ps; SS shift hold -70.8 ps; FF func setup -17.9 ps (scan_in[33] into
       carrier[1].u_stage/smp_data[27]/SI), hold -25.5 ps (lockup latch into u_core_side/settle_2); FF shift hold
       -34.8 ps. Beyond the levels' own runs: the read request from carrier[1].u_irc into u_part1's
       request_group registers, setup -104.6 ps at SS, and from carrier[4].u_irc into u_part4's, hold -17.1 ps
       at FF
     - 26.3 min
   * - clamp trace, and on a bypass
     - 1,280 clamp inputs traced, no failure; the bypass fails, as it should
     - 5 s; 10 s

The top's sign-off run, again
-----------------------------

``signoff run signoff/clie_top.toml -j 6 --record`` in the same clone and build, alone but for the partition's
run, was stopped after 16 minutes when its DRC was seen to run six windows at a time (about 100 minutes for the
702 windows), and ``-j 12`` was started in its place with nothing else running: SIGNOFF OPEN, 25 checks passed, open: slack, clocks,
electrical (all three on the pending list), in about 51 minutes, 3,014 s of them for drc.

.. list-table::
   :header-rows: 1

   * - check
     - R1
     - T34
   * - slack, setup at SS (func)
     - -201.2 ps, 655 of 16,675 endpoints: the scan step carrier[2].u_irc/beat_data[44] into
       u_core_side/settle/SI, carrier 0's IRC data from beat_data into rsp_data -179.0 ps, the core reset from
       u_pwr/core_reset_n into carrier 0's rsp_status -134.9 ps; at TT -26.1 ps (scan_in[33] into
       carrier[1].u_stage/smp_data[27]/SI, 3 endpoints)
     - -216.9 ps, 294 endpoints
   * - slack, hold
     - -35.4 ps at SS, -26.2 ps at TT, -28.0 ps at FF (rst_core_n into u_pwr/core_reset_n), -70.8 ps in shift at
       SS (ack_level into the clk_reg synchronizer, 37 endpoints), -34.8 ps in shift at FF (hold_addr[7] into
       u_core_side/addr[7], 55 endpoints)
     - -27.4 ps at SS, -21.3 ps at FF, -72.2 ps in shift at SS
   * - clocks, port skew
     - 32 of 1,827 port registers outside 40.7 ps at SS (scan_in_stage[8] at 0.594 ns against a mean of 0.645)
     - the same 32
   * - electrical, slew
     - 72 pins at SS (55 at TT, 52 at FF), worst 704 ps at carrier[0].u_irc/rsp_data[108]/D
     - 69 pins, worst 885 ps
   * - ir
     - passed: VDD 1.76% (12.3 mV), VDD_CLI 1.16%, VSS 1.27%
     - 2.50%, 2.75%, 2.24% (failed)
   * - power
     - 294.3 mW in the workload's peak window
     - 294.2 mW
   * - drc
     - passed on 702 of 3,510 windows; 605,399 markers in the 20 rules that stock blocks break too are not judged
     - passed; 331,838 such markers
   * - coverage, mutants
     - lines 99.6%, branches 98.7%; 96.7% of mutants killed, survivor 10 as recorded in run B1
     - passed
   * - exceptions, crossings, structure, equiv, gatesim, rtl, bench, lvs, routing, grid, macros, placement,
       size, corners, parasitics, sdc, constrained, design, levels, goals
     - passed
     - passed but exceptions and crossings

The first attempt's figures for slack, clocks, electrical and ir are those of this run. The run's --record wrote
22 figures to runs/signoff.csv. The unjudged markers nearly doubled with the denser M8 grid; which of the 20
rules they fall in was not read.

After this run, scripts/release.py starts one sign-off run at a time (the other checks still fill the cores),
so that the top's run does not meet the partition's for memory again. That schedule has not yet run a release.
