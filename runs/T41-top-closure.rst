Run T41: the top with the IRC port order, scan tours, the core reset tree and port-register pads
==============================================================================================

Why
---

The top's whole sign-off run of R1 left slack, clocks and electrical open, and each miss had a cause that a
report named: carrier 0's IRC leg climbed 200 um of the east strip after 530 um of spine (setup -179.0 ps, 72
slew pins up to 704 ps); a scan step of about 1 ns from carrier 2's IRC registers to the flop kept beside
scan_out[34], which the flow timed in twelve cycles and sign-off's func mode in one (-201.2 ps); one register,
u_pwr/core_reset_n, driving every synchronous reset of the top (-134.9 ps into carrier 0's IRC registers, hold
-35.4 ps on its pin); shift-mode hold between the two trees, which the flow never timed (-70.8 ps at SS); and the
scan_in stage registers at the south edge arriving 51.4 ps before the mean of the port registers.

What changed
------------

* Pins (flow/scripts/floorplan_top.tcl). Each half of the east edge puts the westmost carrier's IRC port nearest
  the spine, so the north half runs 3, 2, 1, 0 from the corner down, as the south half runs 4 to 7 from the
  spine down. Three of the top's four chains enter and leave just east of the register port.
* Scan (flow/scripts/stitch.tcl, flow/scripts/scan_tour.py). Each chain starts on the flop nearest its scan_in
  pin, ends on the reset flop nearest its scan_out pin and walks its band as a short tour, a nearest-neighbour
  path improved by 2-opt, in which a step across a row of partitions costs three times its sideways run unless a
  channel lies between its ends. The flow's SDC times the chain inputs in one cycle, as sign-off's func mode
  does, and keeps the hold checks between clk_core and clk_reg, which are shift mode's hold checks between the
  two trees.
* Core reset (rtl/top). The pin register drives one reset register in each unit (rst_local_n of the IRC port,
  the staging register, the ingress, the register port's core side and the configuration, core_reset_local_n in
  the power controller), which drives that unit's resets. The clk_core domain therefore sees rst_core_n one edge
  later, which the interface states, and the bench follows (its function run passes: lines 99.58%, branches
  98.68%, mutants 29 of 30 and 20 of 20). The pin register is held beside its pin.
* Port registers (flow/scripts/clock_trunk.tcl, cts.tcl, grt.tcl). A register on a port path that arrives more
  than 10 ps before its clock's mean gets a pad of its own, after repair at the tree and again on global-route
  parasitics. The pads are put in by insert_buffer inside an incremental global route; odb edits there, or an
  incremental route opened after the edits, stopped the stage (EST-0104, and a segmentation fault in
  addDirtyNet).

How it was run
--------------

From the work tree of commit d6b6648, in a build folder of its own, stage by stage with 6 to 12 threads, on the
partition layout of R1. Two departures from that commit: the scan stage ran before the reset tree's
u_pwr/core_reset_local_n was added to the scan exemptions, so it sits in a chain here, and the grid stage ran
before run T39's via change, so the grid is run T37's. The partition's views were R1's through global routing
and run V1's (derated check tables, no input slew limit) from detailed routing on, including sign-off. The ECO
was off. Sign-off: `signoff run signoff/clie_top.toml -j 12` on the result; flat timing by
scripts/flat_timing.tcl at SS.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - R1 setup WNS / TNS (ps)
     - R1 hold (ps)
     - T41 setup WNS / TNS (ps)
     - T41 hold (ps)
   * - placement
     - -31.5 / -133.3
     - -7.7
     - +0.4 / 0.0
     - -7.7
   * - clock tree
     - -90.1 / -8,618.6
     - +1.8
     - -90.1 / -4,000.6
     - -28.7
   * - global route (overflow 0 in both)
     - -104.4 / -12,939.2
     - -21.9
     - -17.6 / -112.6
     - -46.2
   * - final, flow extraction (detailed route without a marker in both)
     - -179.0 / -19,102.3
     - -35.9
     - -60.4 / -290.0
     - -51.8
   * - sign-off, func at SS
     - -201.2 (655 endpoints)
     - -35.4
     - -60.4 (24 endpoints)
     - -51.8 (3 endpoints)
   * - sign-off, shift at SS / FF
     -
     - -70.8 / -34.8
     -
     - -49.3 / -49.8

Carrier legs, from the partition's rd_rsp_data pins to the held rsp_data registers, with the worst setup slack
into them at SS on the flow's extraction of the routed top (scripts run on R1's and T41's final databases):

.. list-table::
   :header-rows: 1

   * - carrier
     - R1 leg (um)
     - R1 slack (ps)
     - T41 leg (um)
     - T41 slack (ps)
   * - 0
     - 710.5
     - -179.0
     - 542.8
     - +82.2
   * - 1
     - 502.8
     - -48.8
     - 447.2
     - +155.6
   * - 2
     - 295.4
     - +437.0
     - 351.3
     - +122.9
   * - 3
     - 87.9
     - +547.0
     - 255.5
     - +319.7
   * - 4 to 7
     - 534.8 to 247.6
     - +91.0 to +385.2
     - as R1
     - +86.5 to +387.8

At placement the same script gave carrier 0 -31.5 ps in R1 and +175.7 ps in T41. The longest chain steps of the
tours are 230 to 346 um, each straight over a partition or through a channel; R1's step into
u_core_side/settle passed 22 repeaters (0.81 ns of wire). The port-register pads at global route took the earliest
register from 25.4 to 10.0 ps before the mean.

Sign-off (signoff 1.6d, whole run, 56 minutes with DRC at 3,332 s): SIGNOFF FAIL, 24 checks passed; failed
crossings, levels and record; open slack, clocks and electrical. levels fails because no run of the partition
has judged it with run V1's views ("no run of its own has judged this GDS"), and with that the run counts no
power in the partitions: power 52.8 mW (R1 294.3 mW) and a VDD_CLI drop of 0.00%, which therefore say nothing;
VDD reads 1.65% and VSS 1.35%, both without the partitions' current. record fails because the run was not
recorded and its figures differ from R1's record (setup, hold, power, cell area). DRC passes on 702 of 3,510
windows with 606,683 markers in the unjudged stock rules (R1 605,399; T41's grid is run T37's, before run T39's
via change). lvs, routing, ir, goals, gatesim, bench, coverage and mutants pass. Flat timing: SS func setup
-60.4 ps, hold -51.8 ps; SS shift hold -49.3 ps; FF func setup +52.8 ps, hold -24.7 ps; FF shift hold -31.6 ps.

What is still wrong
-------------------

* crossings: the tour put u_core_side/u_req_sync/meta ahead of scan_lockup_1, so the synchronizer's first stage
  drives the latch's D as well as its second stage. The stitch now trades such a flop with the one before it
  (commit d499235); on T41's placement that puts u_core_side/settle there. Not yet through a layout.
* Setup -60.4 ps at SS from u_pwr/iso_hold_reg_local[1] through the clamps into scan_out_stage[5]: the clamp
  enable of carrier 1 beside its partition reaches the scan_out stage registers at the south edge. Next,
  -45.7 ps from carrier[5].u_irc/rst_local_n into carrier[5].u_irc/east_valid: the IRC port is one unit of the
  reset tree but spans the spine, where its capture registers stand, and the east strip.
* Hold: scan_lockup_3 into u_reg_side/reg_rdata[24]/SI (-51.8 ps at SS), pwr_iso[6] into u_pwr/iso_hold_reg[6]
  (-47.6 ps at FF; the power-control pin registers stand free, and repair at global route may not cost setup),
  and in shift u_core_side/ack_level into u_reg_side/u_ack_sync/meta (-49.3 ps at SS): in shift the reg tree
  arrives 181 ps after the core tree's leaf of ack_level. The flow's func check of the same path starts both
  trees from their own clock pins; how far that differs from shift was not read. The flow still has no shift
  scenario.
* clocks: 20 of 1,826 port registers more than 40.7 ps from the mean, now late: scan_out_stage[28] at 0.7164
  ns against 0.6445 ns at SS, on a tree leaf 70 um away, with a 72.9 ps clock slew at TT. The pads move only
  early registers. The pads of a leaf net are now limited to registers within 10 um of each other (commit
  73d717d), which does not mend late ones.
* electrical: 42 slew pins at SS, worst u_cfg/tbl_valid_q[3]/D at 513 ps, on the IRC ports' table status wires
  into the configuration registers. Carrier 0's IRC data is no longer among them.
* u_pwr/core_reset_local_n is in a chain here, so the clamps would close during shift: scan shift and the
  other gate-level checks were not run on T41.
* The partition views of run V1 carry no input slew limit; the committed views now give 320 ps (commit
  886d2a1), which the top's repair will see from the next build on.

.. image:: ../doc/img/clie_top_routed_T41.png

The routed top of run T41 (cells shown), written by the flow's final stage.
