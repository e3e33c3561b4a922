Run T50: the top's ECO on run R4's routed top
===============================================

The top's ECO (flow/scripts/eco.tcl with flow/scripts/eco_route.tcl) buffers the slew misses along their own
routes and puts hold buffers beside their endpoints, then removes the wires of the changed nets and of their
neighbours (run T42) and lets detailed routing route them again in the routed database. Its route had not
completed on any top: it stopped with DRT-1231 on R1's layout (run T40) and was ended by the out-of-memory killer
on T41's (run T42). T50 runs it on run R4's routed top.

How it was run
--------------

From commit 25f2f94 in a worktree of its own, with two settings changed in its copy of the top's settings:
eco_repair 1 and, after the first attempt, eco_max_displacement 10. Its build folder holds a link to R4's
routed.odb and a copy of its route_drc.rpt (empty), and its partition folder is a link to R4's partition. The
stage ran as ``make -f flow/flow.mk do-eco-top NUM_CORES=6`` (the extraction session, then the ECO), beside R4's
sign-off checks of the top and nothing else routing.

* First attempt (four threads): the ECO placed its cells and stopped on its own check FLW-0608, "1 cells moved
  more than 5 um in legalization: u_pwr/eco_hold28383", a hold buffer among the power-control pin registers,
  whose pins crowd the south edge.
* Second attempt, with eco_max_displacement 10: below.

Results
-------

.. code-block:: text

   [INFO FLW-0602] before: setup -14.6 ps, hold -10.0 ps, 6 pins over a limit, 0 nets with markers
   [INFO FLW-0609] 7 buffers along the routes of 6 nets over a limit
   [INFO FLW-0610] 54 new cells legalized, largest move 5.41 um
   [INFO FLW-0617] 8 clock nets beside the new cells keep their wires
   [INFO FLW-0616] 140 untouched nets beside or over the new cells are routed again as well
   [INFO FLW-0604] 54 new, resized or moved cells, 0 removed, 227 nets to route

Detailed routing of the 227 nets (six threads, 53.0 minutes in all):

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - time
   * - first
     - 854
     - 23.1 min (peak 14.3 GB)
   * - second
     - 436
     - 22.3 min
   * - third
     - 435
     - 4.0 min
   * - fourth
     - 3
     - 3.6 min
   * - fifth (guide tiles)
     - 0
     - 2 s

The ECO's report (eco.rpt), on the flow's extraction before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before (R4's routed top)
     - after the ECO
   * - setup WNS at SS (ps)
     - -14.6
     - -12.4
   * - hold WNS at SS / FF (ps)
     - +4.7 / -10.0
     - +23.8 / +3.5
   * - setup WNS at FF (ps)
     - +155.4
     - +154.6
   * - pins over the slew or capacitance limit at SS
     - 6
     - 0
   * - routing markers
     - 0
     - 0
   * - new cells by region
     -
     - 10 spine, 4 channel, 1 east, 39 south (the pin registers' hold buffers)

The stage took 57 minutes. FLW-0614 (setup may not end worse than before) holds. The ECO mends hold and slew;
it does not repair setup, so the worst setup path (carrier 3's IRC tbl_valid into the configuration block) stays
a few ps short.

Follow-up
---------

eco_repair is set to 1 and eco_max_displacement to 10 in the top's settings (the commit that adds this record), so
the next whole build runs the ECO.

Sign-off on T50's database
--------------------------

The final stage and GDS were run on T50's ECO database (``make -f flow/flow.mk do-final-top do-gds-top
NUM_CORES=8``), then ``signoff run signoff/clie_top.toml --only slack,electrical,clocks -j 8`` with its own
output folder, in the worktree at 25f2f94, whose pending rows are R3's (so each check that passes in full fails
on its row, "nothing fails under the pending row ... remove the row"):

* slack (open, 28 of 30 items): setup -12.6 ps at SS from scan_in[34] into u_core_side/wdata[15]/SI, a chain
  input that func mode times in one cycle (19 of 16,984 endpoints, TNS -135.2 ps); shift hold -9.6 ps at SS
  from reg_req into u_reg_side/req_level (1 endpoint, as in R4). Hold at FF in func and shift mode, which R4
  missed by 10.1 and 13.3 ps, is met, as is every other corner and mode.
* electrical: every slew and capacitance item passes (R4: 6 pins over at SS); the only failure is the stale row.
* clocks: every port register within the limit; the only failure is the stale row.

What was not run
----------------

* The top's whole sign-off run on T50's database (DRC, LVS, IR drop, power, the gate-level checks and the rest)
  was not run, nor flat timing.
* The ECO does not repair setup; the setup miss of 12.6 ps at SS and the shift hold miss of 9.6 ps at SS
  remain.
