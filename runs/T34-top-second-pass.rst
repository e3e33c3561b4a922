Run T34: the top's second pass to GDS
=====================================

T34 starts from the top's floorplan and power grid of run T33 and the routed partition of run P6 (through its
per-corner views), with eight threads. The partition's stages and the top's floorplan, scan swap and grid were
kept from the cache, their keys recomputed for flow edits that do not change them (added settings and procedures
that the partition and those stages do not use).

Changes against T33
-------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason (run)
     - commit
   * - chain ends never on a clk_reg register; a lockup latch (DLLx1, open while the launching clock is low)
       where a chain passes between clk_core and clk_reg registers
     - T33: crossing at scan_out[32], power-up miss on scan_out[32], FF hold -125.1 ps on a clk_reg to clk_core
       scan step
     - 0e1ae05
   * - a synchronizer's first stage found by the name that synthesis gives it (``meta$...``)
     - T34's first stitch ended chain 32 on u_core_side/u_req_sync/meta: the old pattern (``meta_reg``) matched
       nothing, in this run and all before it
     - 744caba
   * - scan stage registers held beside their south pins through global placement
     - T33 sign-off: output setup -110.3 ps at scan_out[26], scan_in setup misses at TT and FF
     - 0e1ae05
   * - repair_design at 80% of the slew limit and 90% of the capacitance limit (top only)
     - T33 sign-off: 193 pins over 320 ps, up to 662 ps, on wires that the flow's estimates had inside the limit
     - 0e1ae05
   * - clock nets routed on M4 to M7 (top only)
     - T33's routed clock wire was 89% on M2 and M3, against the M5 wires that the tree's balance assumed
     - 0e1ae05
   * - hold repair at global route that keeps setup (top only)
     - T33: setup -137.9 ps before hold repair and -248.6 ps after, 1,708 hold buffers
     - 0e1ae05
   * - ECO on the routed database on, with repair_design first (top only)
     - T34's own global route, below
     - 0f9f90b

Placement
---------

Placed setup WNS -31.5 ps, TNS -133.3 ps, hold -7.7 ps at SS (T33: -98.0 / -426.0 / -1.2), inside the -41 ps
target. The worst endpoints (flow/scripts grouping of the placed database):

.. code-block:: text

       6    -31.5  carrier[*].u_irc/beat_data[*]/QN -> carrier[*].u_irc/rsp_data[*]/D
       3     -7.5  u_pwr/core_reset_n/QN -> carrier[*].u_irc/rsp_slot[*]/D
       1     -5.9  u_pwr/core_reset_n/QN -> carrier[*].u_irc/rsp_status[*]/D
       1     -2.1  pwr_iso[*] -> u_pwr/iso_hold_reg[*]/D

The T33 path from u_pwr/iso_hold_reg[0] into carrier 0's IRC registers (-98.0 ps) had two wires of 216 and 361 ps
of slew, which the slew margin now buffers.

Scan stitching
--------------

Four lockup latches: chains 32 and 33 each pass from clk_core to clk_reg registers and back. The chains end on
u_core_side/u_req_sync/sync (chain 32, 189.7 um from its scan_out pin), u_core_side/settle_2 (20.9 um),
u_core_side/settle (236.8 um) and carrier[7].u_irc/tbl_slot[2] (58.0 um). Near the south-west corner and two
thirds along the south edge the nearest clk_core register with a reset stands that far away, since the south
partitions fill the edge between the channels. Chain lengths 1,759 and 1,760 as in T33.

Clock tree
----------

Trunk balance on placement estimates: leaves 716.2 to 731.5 ps, partition pins 398.4 ps, target 723.6 ps; clk_reg
registers at 717.1 ps after their root pads. On placement estimates every top register lay within -11 and +21 ps
of the mean at SS and FF. After the tree stage's repair: setup -90.1 ps, TNS -8,618.6 ps, hold +1.8 ps, with 2,963
hold buffers, against 1,216 endpoints that missed hold at FF by up to 104.9 ps (scan_in_stage[17]). The input
registers miss hold at FF because a port budget counts from the reference register's early arrival there and the
register captures on its late one, with no reconvergence credit (doc/plan.rst, clock tree and port budgets):

.. code-block:: text

   scan_in[24] into scan_in_stage[24], SS, setup
     731.25   reference register u_ingress/bc_data[26], late arrival
     448.00   input external delay
     300      ten hold buffers of about 30 ps
     630.40   capture clock at scan_in_stage[24], early arrival
     -85.48   slack

Global route
------------

No overflow. Repair on global-route parasitics: setup -196.4 ps before repair and -89.0 ps after (53 endpoints,
u_ingress/head_align from gb_tag[0]), then 373 endpoints short of hold (T33: 1,230), 371 hold buffers that keep
setup, hold -27.0 ps left (RSZ-0064). After the last legalization and incremental route: setup -209.0 ps, TNS
-6,227.9 ps, hold -20.2 ps. The worst path is carrier 0's IRC data from beat_data[51] into rsp_data[51], where
the last incremental route left 370 ps of wire behind one BUFx16f and a 132 ps setup time at the flop's slew. The
global-route stage does not buffer again after its hold repair, so the ECO on the routed database was switched on
for this run before detailed routing ended. The stage took 18.7 minutes (T33: about 60).
