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

Detailed route and the ECO
--------------------------

Detailed route: 44.8 minutes, no violation after the last iteration. On the flow's extraction the routed layout
read setup -147.4 ps and hold -26.9 ps, better than the global-route estimate.

The ECO stage (commit 0f9f90b) then ran on that extraction: repair_design found 302 slew misses and put in 284
buffers, timing repair estimated setup -25.4 ps (six endpoints, from pwr_iso[1] into u_pwr/iso_hold_reg[1]), and
48 hold buffers left -9.6 ps (rst_core_n into u_pwr/core_reset_n). 450 cells were new, resized or moved and 881
nets changed; every signal net was routed again (about 50 minutes, no violation). Extracted again, the layout read
setup -268.1 ps (TNS -7,935.8 ps) and hold -9.4 ps:

.. code-block:: text

   carrier[0].u_irc/beat_data[104] -> rsp_data[104], SS
     72.31   wire26815/Y (BUFx2, new in the ECO)
    132.19   place19643/Y
    111.26   place19642/Y
     59.16   wire26769/Y (BUFx2, new in the ECO)
    195.18   rsp_data[104]/D, 636.7 ps of slew against 320
   -268.06   slack

The new buffers on carrier 0's long IRC data wires were placed over the partitions and legalized into the
channels, as the placement's repair buffers were before them, and the wires behind them grew. The ECO is
therefore off again for the top (commit 54a9c7b), and the routed layout goes through the ECO stage unchanged. The
repair of these wires needs room for repeaters on their way along the spine, not a later pass.

Final stage and GDS
-------------------

With the ECO passing the routed layout through, the flow's own final report (extracted, SS and FF): setup -147.4
ps, TNS -7,932.4 ps, hold -26.9 ps (T33: -262.4 / -135,488 / -35.0); 342,624 instances with fill, 75% of the free
area. The worst setup paths are all carrier 0's beat_data into rsp_data (-147.4 to -113.1 ps), whose D pins also
carry the worst slews (885 ps at rsp_data[119]). The layout picture is doc/img/clie_top_routed.png.

Checks on the final netlists and layout (commit 54a9c7b)
--------------------------------------------------------

* make scan-shift-top: 36 of 36 chains pass, the top's four of 1,759 and 1,760 flops through their lockup
  latches.
* make power-up-top: PASS, 650 edges checked, no control output unknown (T33: scan_out[32] unknown at edges 3 to
  9). make power-up-bad fails as it should (96 unknown).
* make clamp-trace: 1,280 clamp inputs traced, no failure; clamp-trace-bad fails as it should.
* Flat timing (scripts/flat_timing.tcl on both final netlists, each copy with its own extraction), 6 to 8 minutes
  a session, every session complete:

  .. list-table::
     :header-rows: 1

     * - corner, mode
       - setup WNS (ps)
       - hold WNS (ps)
       - worst path that the levels' own runs do not show
     * - SS, func
       - -234.4
       - -28.9
       - carrier[1].u_irc/rd_req_group[4] into u_part1/u_table_ctrl/u_reader/request_group[4]: 399 ps from the
         top's CKINVDCx16 through the partition's pin and its first hold buffer
     * - SS, shift
       - +4,258.2
       - -72.2
       - none among partition paths; the worst hold is a top path
     * - FF, func
       - -5.1
       - -21.3
       - carrier[4].u_irc/rd_req_group into u_part4 request_group, hold -17.1 ps
     * - FF, shift
       - +4,440.2
       - -33.1
       - the same hop, hold -17.1 ps

  The partitions' own paths stay at +3.9 ps and better at SS. The top's own sign-off run times the same read
  request hop to the partition's pin against its input budget (-92.7 ps at SS); flat, the net from the top's
  inverter to the partition's first hold buffer, a BUFx2 0.7 um inside the pin, takes 399 ps with that buffer's
  delay, so the long wire is the top's. Why the timing view reads 141 ps less on this hop was not looked into.

Bump feed points
----------------

Each bump now feeds its strap along the pad's 16 um (ten points, commit 117a627). ``signoff run --only ir`` on
T33's layout with the new points (12 minutes): VDD 2.31%, VDD_CLI 2.75%, VSS 2.15%, against 2.40%, 3.22% and
2.33% with three points. The currents of that run put most of the VDD_CLI drop in the 1.6 um M8 and M9 straps
(sums of current times length 5,933 and 4,799 mA um, against 2,717 on M7), which carry no signal, so wider
straps there are the next step.

Run T35: capture registers midway (placement only)
--------------------------------------------------

In a second work tree (four threads), T34's placement with the setting capture_midway 250: the capture
registers of carriers 0, 1, 2, 4, 5 and 6, whose read pins lie 296 to 711 um from their rsp_data registers, held
as blocks of 8 by 16 in the spine half-way to the east edge through global placement. Global placement did not
converge (overflow between 0.54 and 0.63 after 4,480 iterations; T34 ended at iteration 929 with 0.19) and the run
was stopped. The procedure stays in flow/scripts/port_registers.tcl, unset.

Sign-off on T34 (commit 54a9c7b)
--------------------------------

``signoff run signoff/clie_top.toml -j 10 --record`` on T34's layout (64 minutes, drc 59 of them): SIGNOFF FAIL,
23 checks passed. crossings failed only on its pending row, which is removed; exceptions failed on the top SDC's
hold exception for chains that end on a clk_reg register, which no chain does now (removed in commit ffc4537).

.. list-table::
   :header-rows: 1

   * - check
     - T34
     - T33
   * - structure
     - passed, with the four lockup latches listed under [[allow]]
     - passed
   * - crossings
     - no unlisted crossing
     - chain 32 ended on a clk_reg register
   * - slack, setup at SS (func)
     - -216.9 ps, 294 endpoints: a scan step into u_core_side/settle/SI (func times scan inputs in one cycle, the
       flow in twelve), carrier 0's IRC data -147.4 ps (59), the core reset into synchronous resets -102.1 ps
       (about 200), u_cfg's table read -80.2 ps (4), the read request into u_part1's pin -92.7 ps (2)
     - -262.4 ps, 1,056 endpoints (the core reset with hold buffers)
   * - slack, hold
     - -27.4 ps at SS (rst_core_n), -21.3 ps at FF (lockup latch into settle_2/SI, 16 endpoints), -72.2 ps in
       shift at SS (ack_level into the clk_reg synchronizer, 27 endpoints)
     - -36.0 ps at SS, -125.1 ps at FF, -124.3 ps in shift at FF
   * - clocks, port skew
     - 32 of 1,827 port registers outside 40.7 ps at SS (the scan_in stage registers), none at TT and FF
     - 509 of 1,826
   * - electrical, slew
     - 69 pins at SS, worst 885 ps (carrier 0's IRC data)
     - 193 pins, worst 662 ps
   * - ir
     - VDD 2.50%, VDD_CLI 2.75%, VSS 2.24% (ten feed points a bump)
     - 2.40%, 3.22%, 2.33% (three)
   * - power
     - 294.2 mW in the workload's peak window
     - 293.9 mW
   * - drc
     - passed on 702 of the die's 3,510 windows; 331,838 markers in the 20 rules that stock blocks break too are
       not judged
     - passed, the same windows
   * - rtl, equiv, gatesim, bench, coverage, mutants, lvs, routing, grid, macros, placement, size, corners,
       parasitics, sdc, constrained, design, lock, levels
     - passed
     - passed

``signoff run --only exceptions`` with the SDC of commit ffc4537 on the same layout: PASS, 3 of 3 items (6
exceptions, 154 excepted endpoints), 5 minutes.

What the next pass needs, from these reports:

* carrier 0's (and 1's) IRC data: the hop from beat_data to rsp_data runs 450 to 700 um along the spine with
  repeaters that are legalized off the partitions; held midway, the capture registers stalled global placement
  (T35).
* the core reset: one register, u_pwr/core_reset_n, drives the synchronous resets of the whole spine and east strip.
* scan inputs in func: sign-off times them in one cycle, the flow in twelve, so the flow never repairs the long
  chain steps (band ends, the end flops up to 237 um from their pins, the lockup latches).
* the scan_in stage registers beside the south edge: their leaf arrives 57 ps early at SS, and input hold at FF
  took ten hold buffers on some (doc/plan.rst, clock tree and port budgets).
* IR: wider M8 and M9 straps.

Run T36: IRC output registers at the spine's height (placement and global route)
--------------------------------------------------------------------------------

In the second work tree (eight threads), T34's settings with spine_ports {irc_rsp_data*}: the 1,024 rsp_data
registers stand in the east strip at the spine's height, instead of at their pins' height, so that the
beat_data to rsp_data wires of the western carriers run along the spine, where their repeaters can stand, and
the pin hop runs up or down the strip.

.. list-table::
   :header-rows: 1

   * - stage
     - T34
     - T36
   * - placement, setup WNS / TNS (ps)
     - -31.5 / -133.3
     - -10.6 / -19.7 (one endpoint, pwr_iso[1] into u_pwr/iso_hold_reg[1])
   * - placement, endpoints into the second repair
     - 43, from -100.7 ps
     - 8
   * - tree stage, setup / hold (ps)
     - -90.1 / +1.8
     - -98.4 / -48.5 (pwr_iso into u_pwr/iso_hold_reg, scan_in into scan_in_stage; 3,279 hold buffers)
   * - global route
     - no overflow after its extra iterations, 18.7 minutes
     - overflow still left after 55 of 100 extra iterations (49 minutes); stopped

The placement gain holds, but global routing could not clear the overflow: all 1,024 rsp_data wires now enter
the 18 um east strip at the spine's height and turn north or south there. The option stays unset. Holding only
the western carriers' registers there, or spreading the strip's registers over more of its height, is what the
next trial can test.
