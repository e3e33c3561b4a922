Run T42: the top's ECO detailed route on run T41's layout
=========================================================

The top's ECO (flow/scripts/eco.tcl with flow/scripts/eco_route.tcl) buffers the slew misses along their own
routes and puts hold buffers beside their endpoints, then removes the wires of the changed nets and lets detailed
routing route them again in the routed database. Its placement side works (run T40). Its detailed route had not
completed on any top: on run R1's layout the first two passes took 37 and 35 minutes and the third stopped on
DRT-1231. T42 runs the same ECO on run T41's routed top with the fix below.

Cause
-----

The cost of a pass does not depend on how few nets lost their wires. In a database that holds wires, OpenROAD's
detailed router runs its first three passes in its incremental mode, which is meant to route only the nets
without wires, but the first pass still visits every tile of 7 by 7 gcells (about 4 um) of the die, about
21,700 tiles. On T41's layout the ECO's first pass took 2:04 CPU hours, against 2:00 for the first pass of T41's
whole detailed route. A tile is visited again in the second and third passes while it holds a marker, so markers
spread along the rerouted nets keep the second pass as long as the first.

The markers are made by the routing, around wires that the incremental passes keep. An untouched net keeps its
wire where it lies over a new cell's pins or ends on a neighbour's pin beside one, and the new routes have to
reach those pins past it. On T41's ECO placement 125 untouched nets have an M2 wire or a V1 via within two sites
of one of the 97 new cells (99 over the cells themselves), and 46 untouched cells in the same rows abut one. The layout itself
is clean before routing: the router's own check (drt::check_drc) finds no marker in two 20 um windows of the
routed layout, and 9 markers at two places in windows of 7 um around each of the 97 new cells of the ECO
placement. Pin access on the ECO placement reports no pin without an access point, so R1's DRT-1231 stop is
taken to come from the routing passes, once an untouched net is torn up near a marker (there in the third
pass).

Fix
---

Before routing, the ECO also removes the wires of every signal net with a pin within two sites of a new cell or
with an M1 or M2 wire or a V1 via over one (crowded_nets in flow/scripts/eco_route.tcl, message FLW-616). Clock
nets keep their wires, so that the tree stays as it was timed (FLW-617 counts them). The DRT-1231 retry
(FLW-613) is kept for a stop that still occurs. Detailed routing writes a marker report after every pass
(eco_drc.rpt-N.rpt). The checks FLW-607, FLW-608 and FLW-614 are unchanged, and `make eco-checks-bad` still
stops on FLW-607 and FLW-608. The partition, whose settings give no buffer spacing, does not reach this code.

How it was run
--------------

From commit ce98d1f with eco_repair set to 1 in a copy of the flow (the committed top settings keep it off), as
`make -f flow/flow.mk do-eco-top NUM_CORES=4`, in a build folder of its own whose top holds links to T41's
routed.odb and route_drc.rpt and whose partition links to the files of T41's partition (R1's layout with run
V1's views). The extraction session ran first, as in the stage. The checks above (check_drc, pin_access and the
counts of nearby nets) were run on a copy of the ECO placement saved just before routing, by scripts in the
build folder.

Results
-------

The ECO placement was the same in both attempts:

.. code-block:: text

   [INFO FLW-0602] before: setup -60.4 ps, hold -51.8 ps, 42 pins over a limit, 0 nets with markers
   [INFO FLW-0609] 41 buffers along the routes of 37 nets over a limit
   [INFO FLW-0610] 97 new cells legalized, largest move 3.14 um
   [INFO FLW-0617] 13 clock nets beside the new cells keep their wires
   [INFO FLW-0616] 240 untouched nets beside or over the new cells are routed again as well
   [INFO FLW-0604] 97 new, resized or moved cells, 0 removed, 420 nets to route

The first pass of each attempt ended as follows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2468.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      112    422      0    133      0      2      0      2      0      0      0      0
   Short                0    288      8    283      2     34      2      3      1     10      2      0
   eolKeepOut           0    381      0    363      0     12      0      0      0      0      0      0
   [INFO DRT-0267] cpu time = 02:04:47, elapsed time = 00:32:21, memory = 12710.35 (MB), peak = 13858.63 (MB)

Both attempts were ended by the machine's out-of-memory killer 6 minutes into the second pass (at 20% with 1,999
violations), while another routing job on the machine held 27 to 29 GB. The ECO session stayed below 14 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - T40 on R1's layout
     - T42 on T41's layout
   * - new cells (route buffers, hold buffers)
     - 176 (130, 46)
     - 97 (41, 56)
   * - nets without wires before routing
     - 281
     - 420 (240 of them untouched neighbours)
   * - markers after the first pass
     - 5,883
     - 2,468
   * - first pass at four threads
     - 37.1 min
     - 32.4 and 31.4 min
   * - markers after the second pass
     - 432 (34.7 min)
     - not reached (1,999 at 20%)
   * - end
     - DRT-1231 in the third pass
     - out-of-memory kill in the second pass

The figures around the ECO, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - T41 before the ECO
     - after the ECO
   * - setup WNS at SS (ps)
     - -60.4
     - not measured
   * - hold WNS (ps)
     - -51.8
     - not measured
   * - pins over the slew or capacitance limit at SS
     - 42 (sign-off: worst 513 ps at u_cfg/tbl_valid_q[3]/D)
     - not measured
   * - routing markers
     - 0
     - not measured

What was not run
----------------

* No attempt finished detailed routing, so there is no ECO database, DRC count, extraction or timing after the
  ECO, and FLW-614 is unchecked. eco_repair stays 0 for the top.
* Whether the fix avoids DRT-1231 is unknown: R1's stop came in the third pass, which neither attempt reached.
* The markers of the first pass were not located: the router writes no report for pass 0, and the run was ended
  before the report of pass 1. Which part of the 2,468 lies at the new cells and which along the rerouted nets is
  therefore open.
* Even with the fix, each of the first passes visits the whole die, so a completed ECO route is expected to take
  well over an hour at four threads. A route that keeps only the new nets in play would need a router mode that
  visits only the tiles of those nets, which this router does not offer.
* The final stage, GDS and sign-off were not run.
