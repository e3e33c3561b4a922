Run T40: the top's ECO along the routes
=======================================

T40 tries a new ECO stage for the top on the routed databases of runs T34 and R1, each copied with the
partition's views into a build folder of its own, with four threads. The flow's routed top still misses hold on
rst_core_n into u_pwr/core_reset_n and leaves carrier 0's long IRC data wires over the slew limit, and no stage
after detailed routing mends either.

Cause
-----

In run T34 the ECO's repair_design and repair_timing placed their buffers on straight-line estimates of the
nets. For carrier 0's IRC data these lines cross the partitions, where the top has no rows, so the legalizer moved
the buffers into the channels, and the wires behind them grew. Setup on the flow's extraction went from -147.4
to -268.1 ps. The real routes of these nets avoid the partitions. They run along the north edge strip above the
upper partitions (on M4 and M6 at y = 528.7 to 529.0 um, 1.5 um below the first row) and turn down the
channels and the east strip, so rows lie beside almost all of their length.

Fix
---

With the level's setting eco_buffer_spacing, the ECO (flow/scripts/eco.tcl, with the procedures in
flow/scripts/eco_route.tcl) works as follows:

1. The routed layout is extracted in a session of its own (flow/scripts/extract.tcl), and the ECO reads that
   extraction for both corners.
2. Every net with a pin over its slew or capacitance limit at SS is followed along its routed wire from the
   driver. A buffer (BUFx6f_ASAP7_75t_SL) is put in wherever a stage would run longer than 100 um of route, at
   the farthest point within that length where a free row lies within 3 um of the wire. Where the route crosses
   a partition, the buffer waits for the first row beyond it. Each buffer takes the loads below its point.
3. Every endpoint that misses hold by less than the 5 ps margin at SS or FF gets BUFx2_ASAP7_75t_L buffers beside
   its pin, one at a time. A buffer that takes the endpoint's setup slack below the margin is removed again.
4. Every new cell must lie on a free row before legalization (FLW-607). Unchanged cells are locked, the new cells
   are legalized with a 5 um limit, and no new cell may have moved more than 5 um (FLW-608).
5. Only the nets of new cells lose their wires. Global routing gives them guides, and detailed routing routes
   them. A DRT-1231 stop on an untouched net's pin removes that net's wire too and starts routing again.
6. The layout is extracted again. The stage fails (FLW-614) when setup ends worse than before.

The partition, whose settings give no spacing, keeps the former ECO unchanged. `make eco-checks-bad` puts one
buffer over a partition, 10 um inside its upper edge. FLW-607 stops it where it stands, and after legalization
(a move of 12.1 um) FLW-608 stops it.

Results
-------

Before the ECO, on the flow's extraction of the routed layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - T34
     - R1
   * - setup WNS at SS / FF (ps)
     - -147.4 / +66.4
     - -179.0 / +24.8
   * - hold WNS at SS / FF (ps)
     - -26.9 / -21.1
     - -35.9 / -27.2
   * - pins over the slew or capacitance limit at SS
     - 69, worst 884.5 ps at carrier[0].u_irc/rsp_data[119]/D
     - 72, worst 703.5 ps at carrier[0].u_irc/rsp_data[108]/D

The repair and placement side of the ECO, on each layout:

.. list-table::
   :header-rows: 1

   * - figure
     - T34
     - R1
   * - route buffers, nets
     - 122 on 67 nets
     - 130 on 72 nets
   * - hold buffers
     - 58
     - 46
   * - new cells in the spine, channels, west strip, east strip, north edge strip, south edge strip
     - 60, 29, 0, 17, 74, 0
     - 61, 30, 1, 19, 64, 1
   * - new cells over a partition
     - 0
     - 0
   * - largest move in legalization
     - 1.02 um
     - 1.02 um
   * - session time, from loading to the routing guides
     - 1.8 min
     - 1.9 min

On global-route estimates for every net, with the constraints read again on them, before the ECO and after it
(before detailed routing):

.. list-table::
   :header-rows: 1

   * - figure
     - T34 before
     - T34 after
     - R1 before
     - R1 after
   * - setup WNS at SS / FF (ps)
     - -204.1 / +5.1
     - -26.3 / +150.0
     - -104.4 / +19.1
     - -26.3 / +150.0
   * - hold WNS at SS / FF (ps)
     - +25.3 / -20.2
     - -34.0 / -32.1
     - +28.0 / -21.9
     - -34.0 / -33.4
   * - pins over a limit at SS
     - 60
     - 0
     - 61
     - 0

The hold figures on these estimates are not the ones that the ECO repairs. Its hold buffers are chosen on the
extraction (with the short nets to the new buffers unextracted), where u_pwr/core_reset_n/D went from -35.9 ps to +13.5 ps with seven buffers on R1 (and to +11.0 ps
with six on T34). The worst holds on the estimates after the ECO (carrier[1].u_stage/smp_data[27]/SI at -34.0 ps
and carrier[7].u_irc/rd_req_group[5]/D at -30.8 ps on both layouts) are paths that the ECO did not change. Why the
estimates read them worse after the ECO was not looked into. Three scan_in stage registers keep small hold misses
on R1 (scan_in_stage[28]/D -3.4 ps, scan_in_stage[29]/D -0.4 ps at FF), where one more buffer would take setup
below the margin.

Detailed routing on R1
----------------------

The first run extracted the layout in the ECO's own session. The extractor drops the router's patches from the
database, and detailed routing then found 183,404 markers at a tenth of its first pass. That run was stopped, and
the extraction moved to its own session. With it, detailed routing on R1 (176 new cells, 281 nets without wires)
went as follows at four threads, about 14 GB:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 5883.
   [INFO DRT-0267] cpu time = 02:20:48, elapsed time = 00:37:04, memory = 13280.17 (MB), peak = 14484.93 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 432.
   [INFO DRT-0267] cpu time = 02:14:10, elapsed time = 00:34:40, memory = 13324.68 (MB), peak = 14498.41 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 50% with 431 violations.
   [ERROR DRT-1231] Pin carrier\[4\].u_irc/beat_data\[36\]$_DFF_P_/D does not have access point
   [WARNING FLW-0613] DRT-1231 on carrier\[4\].u_irc/beat_data\[36\]$_DFF_P_/D: wire of carrier\[4\].u_irc/_0057_ removed, routing again

The third pass had reached half the die in 2.5 minutes, but the DRT-1231 stop discards the whole route, and the
new attempt starts from the first pass again. The run was stopped there, 80 minutes into detailed routing, for
want of time. No ECO database was saved, so the figures after routing are missing.

What was not run
----------------

* Detailed routing of the ECO did not finish on either layout, so there is no DRC count, extraction or timing
  after the ECO, and setup after routing (the FLW-614 check) is unchecked. T34's layout was not routed at all.
* The final stage, GDS, flat timing and sign-off were not run on an ECO layout.
* The DRT-1231 retry works as written, but each retry costs a whole detailed route (about 75 minutes at four
  threads). Removing beforehand the wires of nets whose pins abut a new cell, or padding the new cells by a site
  in legalization, may avoid the stop, and was not tried.
* The runs used the committed top SDC for both layouts. T34's layout was routed with the SDC before commit
  ffc4537, which still held the hold exception for chains ending on clk_reg registers.
