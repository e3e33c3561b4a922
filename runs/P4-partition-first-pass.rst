P4: first pass of the partition to GDS, and its whole sign-off run
===================================================================

The partition of commit 29b0cfa (before the second review's changes) was taken from placement through scan
stitching, the clock tree, global and detailed routing, extraction and GDS with the flow stages of commit 0afad30,
and then through ``signoff run`` with every check. It is the first run of each of these stages, so every class of
miss is known before the changed RTL goes through.

Clock tree
----------

With the stock buffer list and the wrappers' RVT ICGx1 clock gates, the registers' insertion at SS was 427 ps, and
the port paths lost about 48 ps to the 5% derate on each clock branch. Tree experiments on the placed database
measured the insertion and its spread with four settings:

.. list-table::
   :header-rows: 1

   * - setting
     - mean at SS (ps)
     - mean at FF (ps)
     - spread about the mean at SS (ps)
   * - stock buffers, RVT ICGx1
     - 427.3
     - 234.5
     - -21.9 to +24.7
   * - stock buffers, LVT ICGx2
     - 377.4
     - 210.2
     - -24.7 to +15.9
   * - SLVT x12 to x24 buffers, SLVT ICGx2
     - 335.2
     - 199.9
     - -21.7 to +12.8
   * - as above, SLVT ICGx3, clusters of 30 sinks in 60 um
     - 324.9
     - 194.3
     - -15.4 to +15.5

The last setting is the flow's, and the clock-gate wrapper now instantiates ICGx3_ASAP7_75t_SL. For this run the
gates were swapped in the database, so that the netlist stayed that of 29b0cfa. Sign-off read a mean arrival of
303 ps at SS and 219 ps at FF, a clock skew of 43 ps and a port-register skew of 13 ps.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS (ps)
   * - placement (P3)
     - +51.4 / 0
     - -19.6
   * - clock tree and repair
     - -35.4 / -257.1
     - +0.5
   * - global route and repair
     - -68.6 / -471.9
     - +9.4
   * - extracted, flow
     - -62.9 / -409.1
     - -3.0
   * - sign-off, func
     - -69.7 (11 endpoints, -544 in all)
     - +1.5 at FF

Every failing endpoint is a spine input (rst_n and rd_req_group) captured at the pin:

.. code-block:: text

   600.00  924.22 v input external delay
     2.03  926.26 v rst_n (in)
    30.01  956.26 v hold11944/Y (BUFx2_ASAP7_75t_R)
   ...      (five hold buffers and the port buffer)
            1094.76   data arrival time
   -35.43   slack (VIOLATED)

With a minimum delay of 0, hold at FF needs about 40 ps after the port buffer, which the hold buffers give with
about 95 ps at SS, and the budget of 600 ps left no room for it. The partition plan's derivation of the spine input
hop now counts that delay, and the top's share is 540 ps.

Sign-off
--------

Passed: design, bench, gatesim (synthesised and final netlists, all twelve runs from four starts), coverage (lines
99.6%, branches 97.3%), mutants (27 of 30, 18 of 20 in control logic), size (69,863 cells), equiv, rtl, structure,
crossings, placement, macros, grid, antenna (the kit has no rules), power (31.4 mW in the workload's peak window),
drc (no marker beyond the stock classes), lvs, corners, parasitics, clocks, sdc, constrained and exceptions. The
pending rows of those checks are removed.

Not passed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and fix
   * - slack
     - -69.7 ps setup at SS, func
     - spine inputs with hold buffers; budget 540 ps
   * - ir
     - 1.06% on VDD_CLI, 1.03% on VSS (limit 0.6%), at a clock buffer on the north edge
     - M5 straps every 5.4 um; now every 2.7 um
   * - electrical
     - scan_out[3:0] meet logic with no port buffer
     - the stitch stage now puts a buffer between the last flop and each scan_out pin
   * - routing
     - two M4 spacing markers, each at the rdata[0] pin of a lower table bank (banks 1 and 3, at y = 137.9 um)
     - not fixed yet; an ECO stage on the routed database is planned
   * - record
     - no row in runs/signoff.csv
     - a run with --record writes it

Detailed routing took 41 iterations to come down to the two markers. The GDS has 0 missing wires and 0 differing
cells against the database.
