Run R5: make signoff of main at commit 988ab48, stopped in the top's ECO (no release)
====================================================================================

What ran
--------

* The clone of run R4 (its build folder holds R4's partition, whose stage keys name the clone's own paths),
  fast-forwarded to 988ab48, and ``make signoff SIGNOFF_JOBS=8`` from 14:36. Every partition stage was skipped
  as unchanged; release.py laid out the top from synthesis (its settings changed since R4) beside the
  partition's checks. R4's routed top was copied out first (run T51 reads it).
* A clone at a new path rebuilt the partition's synthesis (the keys include the inputs' paths) and was stopped
  after 30 s, before this run started.
* The top's ECO of 988ab48 would have stopped as run T51's first attempt did (GRT-0703 in remove_buffers), so
  the clone was fast-forwarded to 8b4007c while the top was in global routing: that commit changes
  flow/scripts/eco_route.tcl, an input of the ECO stage alone, and scripts and records that no earlier stage
  reads. At 16:19, before the top's sign-off run, it was fast-forwarded to 3c652ff (the pending rows
  clie_top:slack and clie_top:electrical removed, after run T51).
* The ECO's detailed route did not converge, and the run was stopped at 17:54 (below). release.py then ended the
  checks that wait for the top's layout as failed: the top was not signed off, and no check of the top ran.

The top's layout
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS at SS, hold WNS at FF (ps)
   * - synthesis, floorplan, scan swap, grid
     - 25 s, 7 s, 8 s, 7 s
     -
   * - placement
     - 748 s
     - +0.3 / 0.0 / -7.7 (as R4)
   * - stitch, clock tree
     - 42 s, 236 s
     - -120.2 / -3,828.4 / -47.0 (R4 -120.2 / -3,839.3 / -47.0)
   * - global route
     - 2,066 s
     - -4.0 / -6.8 / -7.2 (R4 -5.0 / -7.3 / -1.3); hold repair stopped at -7.3 ps on the scan_in stage
       registers ("Unable to repair all hold checks within margin")
   * - detailed route
     - 3,012 s, no marker
     - on the flow's extraction: setup -15.2 ps, hold -13.8 ps, 4 pins over a limit
   * - ECO
     - stopped after 95 minutes
     - see below

The register port's shift-mode hold, which the flow's constraints now time (commit 988ab48), needed no ECO
buffer: the global route stage's repair met it (R4 and T51 needed one at u_reg_side/req_level).

The ECO:

.. code-block:: text

   [INFO FLW-0602] before: setup -15.2 ps, hold -13.8 ps, 4 pins over a limit, 0 nets with markers
   [INFO FLW-0609] 4 buffers along the routes of 4 nets over a limit
   [INFO FLW-0619] setup at scan_in_stage[16]$_DFF_P_/D: 2 hold buffers removed, -13.5 ps, 34.8 ps predicted, hold 10.7 ps
   ... (14 endpoints)
   [INFO FLW-0620] 15 hold buffers removed on paths below 20 ps of setup slack
   ... (48 endpoints given hold buffers, most at the power-control pin registers and the scan_in stage registers)
   [INFO FLW-0610] 63 new cells legalized, largest move 5.68 um
   [INFO FLW-0616] 166 untouched nets beside or over the new cells are routed again as well
   [INFO FLW-0604] 63 new, resized or moved cells, 15 removed, 273 nets to route

Its detailed route:

.. list-table::
   :header-rows: 1

   * - attempt
     - markers after each pass
     - end
   * - first
     - 730, 419
     - [ERROR DRT-1231] Pin carrier\[3\].u_stage/cfg_decay0\[1\]$_SDFFE_PN0P_/SI does not have access point, in
       the third pass; the ECO removed the wire of carrier[3].u_stage/_0291_ and routed again
   * - second
     - 1,150, 838
     - DRT-1231 on u_ingress/carrier\[4\].prb\[3\]$_SDFFE_PN0P_/SI; wire of u_ingress/_0546_ removed, routing
       again
   * - third
     - 1,561
     - stopped at 17:54, not converging

Each attempt starts from the wires that the one before left, with their markers, so the count at its first pass
grew from attempt to attempt (730, 1,150, 1,561). Run T51, the same ECO on R4's routed top, met no DRT-1231 and
ended without a marker in its fifth pass.

Checks
------

release.py: 11 passed, 14 failed. The partition: SIGNOFF PASS, 27 checks (2,845 s; setup +8.6 ps, hold +2.7 ps,
ir 0.36%, 30.18 mW, port skew 20.4 ps, as R4's repeated run), floorplan, scan shift and its bad case, power-up,
the four-state workload and its bad case, the bad cases of the SLVT share and of the UPF check. Every check of
the top failed as not run (no layout). ``make ir-maps`` passed on the sign-off folders in the build folder, which
held R4's top run, so its pictures are not R5's and are not committed.

What R5 shows
-------------

* The partition signs off again, unchanged from R4.
* The flow's constraints for the register port's shift hold work at the global route stage.
* The ECO's retry after DRT-1231 does not converge on R5's layout: it routes again on top of the previous
  attempt's wires. The ECO needs a retry that starts from the wires before the first attempt, or a placement of
  its hold buffers that leaves neighbouring pins their access; the ECO's scripts are shared with the partition
  (flow/scripts/eco.tcl is an input of the partition's ECO stage), so a change there rebuilds the partition.
