Run T51: the top's ECO with the hold-buffer trim and the register port's shift hold, on run R4's routed top
==========================================================================================================

Run T50's ECO left two misses on R4's routed top in sign-off's slack check: setup -12.6 ps at SS in func on the
chain input scan_in[34] into u_core_side/wdata[15]/SI, and shift-mode hold -9.6 ps at SS from reg_req into
u_reg_side/req_level. T51 runs the ECO of commit 8b4007c on the same routed top, with three changes against T50:

* The flow's constraints give the register port's pins a minimum delay from clk_core's mean as well as from
  clk_reg's (constraints/clie_top.sdc, in the flow only). In shift both trees carry scan_clk and every port
  counts from the mean of all the top's registers, most of them on the clk_core tree; func times the register
  port from clk_reg's own mean, and met the same path by 40.6 ps. On R4's routed top the flow now reads that
  check at -5.9 ps (a probe that read the flow's constraints on T50's final database with sign-off's SS
  parasitics).
* The ECO takes surplus hold buffers off endpoints whose setup at SS is below eco_setup_target (20 ps), where
  the buffer feeds that endpoint alone and the endpoint keeps hold_margin (10 ps) of hold at both corners after
  the buffer's cell and input wire (flow/scripts/eco_route.tcl). T50's worst path passed eleven hold buffers,
  234 ps at SS, and held by 27.8 ps at FF in shift (31.1 ps in func), read with sign-off's parasitics.
* A buffer comes out by network edits (its loads move to its input net, the buffer and its output net are
  deleted), not by the resizer's remove_buffers. The first attempt used remove_buffers and stopped at the first
  removal with "[ERROR GRT-0703] No segment was found in the routing that connects to the pin position": with
  global routing in incremental mode the net merge looks for a route segment at the buffer's pins, and the
  routes read back from the routed database have none there. Probes on R4's routed top showed remove_buffers
  stop the same way on a mid-chain buffer, and the network edits pass on both buffers, with a hold buffer
  inserted after them and the end of the incremental route. A second finding of the probes: a report through a
  buffer's pin (report_checks -through) left the pin constrained, and remove_buffers then kept the buffer
  (RSZ-0097), so the trim reports only to the endpoint.

How it was run
--------------

A clean clone of 8b4007c in a folder of its own, its build folder holding a link to R4's routed.odb (saved before
run R5 rebuilt the top in R4's build folder), a copy of its route_drc.rpt (empty) and of its eco_before.spef, and
a link to R4's partition. ``make -f flow/flow.mk do-eco-top NUM_CORES=6``, then ``do-final-top do-gds-top``, then
``signoff run signoff/clie_top.toml --only slack,electrical,clocks -j 6``, beside run R5's layout.

Results
-------

.. code-block:: text

   [INFO FLW-0602] before: setup -14.6 ps, hold -10.0 ps, 6 pins over a limit, 0 nets with markers
   [INFO FLW-0609] 7 buffers along the routes of 6 nets over a limit
   [INFO FLW-0619] setup at u_core_side/wdata[15]$_DFFE_PP_/SI: 1 hold buffers removed, -12.0 ps, 24.7 ps predicted, hold 16.8 ps
   ... (20 endpoints: wdata[15], wdata[30], wdata[28], 16 scan_in stage registers and u_pwr/core_reset_n)
   [INFO FLW-0620] 20 hold buffers removed on paths below 20 ps of setup slack
   [INFO FLW-0606] hold at u_reg_side/req_level$_SDFF_PN0_/D: 1 buffers, 10.8 ps
   ... (35 endpoints, 48 hold buffers, most at the power-control pin registers)
   [INFO FLW-0610] 55 new cells legalized, largest move 5.41 um
   [INFO FLW-0616] 145 untouched nets beside or over the new cells are routed again as well
   [INFO FLW-0604] 55 new, resized or moved cells, 20 removed, 234 nets to route

Detailed routing of the changed nets took five passes (870, 429, 435, 3, then no marker); the whole ECO took 56
minutes at six threads, peak about 14 GB. Every signal net of two or more pins has a wire in the ECO's database,
the 20 trimmed nets among them (a probe that read eco.odb).

.. list-table:: flow extraction (ps)
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS
     - -14.6
     - +3.6
   * - hold at SS
     - -6.5
     - +8.1
   * - hold at FF
     - -10.0
     - +3.5
   * - pins over a limit
     - 6
     - 0

Sign-off's checks slack, electrical and clocks alone on T51's final database: clocks PASS (13 of 13); slack and
electrical pass every item but their pending rows, which then had nothing under them ("remove the row"). The
slack figures (ns): setup +0.0026 at SS, +0.1113 at TT, +0.1543 at FF; hold +0.0238 at SS, +0.0143 at TT,
+0.0035 at FF; shift hold +0.0060 at SS, +0.0143 at TT, +0.0011 at FF. Commit 3c652ff removes the two rows.

Flat timing's reference registers
---------------------------------

Flat timing read the top's constraints with the partitions' netlists inside the top's, so at_mean_arrival chose
each port budget's reference register among the partitions' registers too; sign-off's own run of the top leaves
the partitions out as blocks. On R4's build, scan_in[34] into wdata[15] read -26.1 ps at SS flat (11.5 ps worse
than the top's own run), and the reg_rdata outputs at FF in shift counted from a register inside u_part4.
scripts/flat_timing.tcl now runs a first session with the partition's timing views, where the constraints choose
the reference registers as the top's run does, and the flat session uses them. On R4's build (probe, SS func and
FF shift): setup -14.6 ps at SS, the top's own R4 figure; shift hold -13.9 ps at FF, the top's R4 misses at the
power-control pin registers (-13.3 ps in its own run). ``make flat-timing`` now fails on a negative worst slack
(scripts/check_flat.py), and ``make flat-timing-bad`` must fail on a report whose setup is set to -0.1 ps.

Flat timing on T51's final netlist with R4's partition (each copy's parasitics, the flow's extraction), with the
reference registers above, every figure met: SS func setup +2.9 ps, hold +23.8 ps; SS shift hold +6.2 ps; FF func
setup +155.1 ps, hold +1.8 ps; FF shift hold +0.2 ps (a probe that ran scripts/flat_timing.tcl's two passes on
T51's build).

The whole sign-off run
----------------------

After run R5 stopped, the clone was fast-forwarded to b7c1b9a (no pending row), R4's synthesis netlist and chain
report were linked into the build folder, and R5's partition run (SIGNOFF PASS) stood as the partition's; then
``signoff run signoff/clie_top.toml -j 8`` (68 minutes, DRC 4,083 s):

.. code-block:: text

   SIGNOFF FAIL clie_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   FAIL  record       23 of 24 items passed, 0 s
           fail setup_slack_ns: 0.002591, recorded as -0.014578 (within 0.0163)

Every check of the design passes: slack, electrical (no pin over, worst slew 317.3 ps at SS on place18641/A),
clocks (22.8 / 31.0 / 38.3 ps against 40.7 ps), ir (VDD 1.59%, VDD_CLI 1.13%, VSS 1.78%), power (297.0 mW),
routing, DRC (397,796 stock-rule markers not judged), LVS, equivalence, gatesim, bench, coverage (99.59% lines,
98.70% branches), mutants (96.7%, control 100%), levels and goals. The record check compares the figures with
those that run R4 recorded in runs/signoff.csv; T51's setup figure differs by more than its tolerance. T51 is
not a build that main makes from a clean checkout, so its figures were not recorded.

The project's checks on T51's netlists, one by one with ``make`` (each skipped no stage, since none depends on
the layout target): power-cycle-top PASS (52 minutes: 184 edges at the clamp values, 98,632 of 98,632 state cells
unknown at power-up, then the workload with 877 beats per 1,000 cycles, read latency 7, table latency 1,850),
power-cycle-bad-clamp and power-cycle-bad-output PASS (each fails as it should; 5 and 34 minutes); scan-shift-top PASS (36 of 36 chains,
32 minutes; a first attempt failed at once for the chain report missing from the build folder); power-up-top and
power-up-bad, clamp-trace and clamp-trace-bad, upf-check and upf-check-bad, slvt-share and slvt-share-bad PASS
(chip SLVT 22.1% of cells, the top's 25.6%).

Not done here
-------------

T51's layout is R4's through detailed routing with the ECO run as a stage of its own; run R5, the whole build of main with this
ECO, stopped in the ECO's detailed route. ``make views`` was not run on T51.
