Run T44 (and T45): power-control pin registers, test_mode's net, the trunk's clusters and resistance-aware layers
==================================================================================================================

Why
---

Release 1.0 (run R2) left the top with four misses whose causes its reports name:

* setup -100.7 ps at SS from pwr_rst_n[4] into u_pwr/part_rst_n[4]: the power-control pin registers were left
  free, and placement stood them at the spine, 240 um above their south-edge pins (u_pwr/part_rst_n[4] at
  x = 375.8, y = 242.2 um; its pin at 474.5, 0), where the 448 ps input budget leaves about 330 ps;
* 51 pins over the 320 ps slew limit at SS: test_mode, held at 0 by case analysis in the flow, reached the eight
  partitions and both clock muxes on one unbuffered net (2.26 to 2.59 ns), and 43 other pins up to 408 ps;
* hold -44.5 ps at FF from scan_in[24] into scan_in_stage[24] (282 endpoints), and 25, 41 and 77 port registers
  outside 40.7 ps of the mean at SS, TT and FF. In R2's sign-off report of that hold path, scan_in_stage[24]'s
  clock arrives at 549.3 ps at FF against 437.2 ps at the register that the port budget counts from: its leaf
  sits behind three stages of long wire on its quarter's net (37, 80 and 68 ps at FF; 47, 94 and 81 ps at SS on
  the flow's extraction), whose delay shrinks less from SS to FF than the cells on other leaves do.

What changed
------------

All in the top's settings (flow/clie_top/settings.tcl) or the top-only trunk script, so that no input of the
partition's stages changed:

* held_ports also names pwr_iso* and pwr_rst_n*, so the sixteen pin registers stand in the rows just above their
  pins through global placement (commit b8484e8).
* repair_slew_margin 30 (was 20): repair aims at 70% of the slew limit.
* buffered_case_ports {test_mode 0}: the level's settings wrap buffer_ports and repair_design so that test_mode's
  case analysis is lifted for those calls and set again after.
* clock_trunk_split (commit 229c25c, flow/scripts/clock_trunk.tcl): each quarter's leaves in four clusters with a
  buffer of their own. T44 ran without it, T45 with it, from T44's stitched database.
* global_route_arguments {-resistance_aware} (commit 2471a8c), after the probe below; neither T44 nor T45 ran
  with it.

T44 ran from commit b8484e8 on run R2's partition (its views and layout, linked into the run's build), at six
threads through the clock tree and four at global route; T45 is T44's stitched database through the clock tree
and global route with clock_trunk_split 4.

Figures
-------

Flow figures, setup WNS / TNS at SS and hold WNS at FF, in ps, on the flow's estimates:

.. list-table::
   :header-rows: 1

   * - stage
     - R2
     - T44
     - T45 (clusters)
   * - placement
     - +0.1 / 0.0 / -7.7
     - -6.3 / -6.3 / -7.7
     - (T44's)
   * - clock tree
     - -124.8 / -5,860.3 / -54.3
     - -116.6 / -4,556.4 / -25.0
     - -64.3 / -5,851.9 / -31.4
   * - global route (overflow 0)
     - -91.3 / -3,046.9 / -58.3
     - -80.9 / -2,036.4 / -33.4
     - -82.0 / -2,097.4 / -46.0
   * - final (flow's extraction)
     - -101.4 / -371.7 / -44.3
     - -42.7 / -372.0 / -37.3
     - not routed

* Placement: the pin registers stand at their pins; T44's worst path is now u_pwr/part_rst_n[1] into carrier 1's
  IRC req_ready (-6.3 ps), a register-to-register path of about 600 um from the south pins to the east strip.
  test_mode's net is buffered: input411 beside the pin, then a tree of seven BUFx16f across the spine to the
  eight partitions, with both clock muxes beside the pin.
* Port registers, from a probe (openroad, one corner a session, the flow's port_register_pins, clock wires on
  M5 at the clock tree as the flow estimates them, global-route parasitics at global route): at the clock tree,
  R2 had 41 of 1,826 outside 40.7 ps of their mean at SS and at FF (worst u_core_side/wdata[30], 71.6 ps late),
  T44 none (FF: -21.3 to +26.9 ps), T45 32 (the pin registers 45 to 48 ps late). At global route T44 had none at
  either corner (SS -15.3 to +31.8 ps, FF -33.8 to +26.1 ps).
* Trunk leaves at global route, mean arrival of each leaf's registers at SS: T44 749.6 to 783.9 ps, T45 746.8 to
  819.7 ps. The clusters shorten the quarter nets but leave the leaves further apart once routed, so
  clock_trunk_split stays off.
* Global route's remaining setup misses (T44, 39 endpoints) are the guard bus's inputs into the ingress's head
  and spare registers, which stand in the spine 255 um from the west pins: the wire from the pin takes two
  BUFx12f stages of about 105 ps each. Routed again at SS alone from T44's global-routed database and timed on
  its estimates, setup read -105.3 ps (TNS -7,224.3 ps) and, with global_route -resistance_aware, -40.0 ps (TNS
  -938.5 ps), whose worst paths are then the south pins' hold-buffered paths. That option is in the top's
  settings from commit 2471a8c.
* Hold at global route stays at -33.4 ps because its window is closed: on T44's global-routed database,
  scan_in[28] into scan_in_stage[28] had +11.6 ps of setup at SS and -20.3 ps of hold at FF, and repair_timing
  -hold, run again on it, added 17 buffers and left -21.5 ps (RSZ-0064). The capture clock of that register is
  89.5 ps after the budget's reference at FF, behind three wire stages of 42, 63 and 68 ps on quarter 2's net.

* T44's detailed route took 52.9 minutes at six threads and ended without a marker. On the flow's extraction
  after it, setup read 38 ps better than at global route (-42.7 against -80.9 ps), hold 4 ps worse, and the
  flow's ECO check counted 21 pins over a limit (the ECO is off).

T44's sign-off, slack, clocks and electrical only
-------------------------------------------------

``signoff run signoff/clie_top.toml --only parasitics,slack,clocks,electrical -j 3`` on T44's final database,
with R2's partition views (so the figures are T44's, on the partition of release 1.0):

.. list-table::
   :header-rows: 1

   * - check
     - R2
     - T44
   * - setup, func SS
     - -100.7 ps, 18 endpoints (pwr_rst_n[4] into u_pwr/part_rst_n[4])
     - -42.7 ps, 24 endpoints (u_pwr/part_rst_n[1] into carrier[1].u_irc/req_ready, from the south pins to the
       east strip); TT and FF met
   * - hold, func FF
     - -44.5 ps, 282 endpoints (scan_in[24])
     - -36.9 ps, 140 endpoints (pwr_rst_n[7] into u_pwr/part_rst_n[7], the scan_in stage registers); SS -13.2 ps
       (one lockup latch into a scan input), TT -1.6 ps
   * - hold, shift SS / FF
     - -10.1 / -47.5 ps
     - -77.5 ps (u_core_side/ack_level into u_reg_side/u_ack_sync/meta, 77 endpoints) / -39.7 ps
   * - port-register skew (1,826), SS / TT / FF
     - 25 / 41 / 77 outside, worst 69.1 ps
     - 9 / 0 / 7 outside, worst 46.2 ps (scan_in_stage[21] early at SS)
   * - slew over 320 ps, SS / TT / FF
     - 51 / 22 / 19 pins, worst 2.59 ns (test_mode)
     - 21 / 12 / 8 pins, worst 405.7 ps (place15958/A); test_mode's pins are not among them

The flow's extraction gave T44's setup to the tenth of a ps (-42.7 ps). The shift hold miss grew: the clock
tree builder had moved the clk_reg mux's output gate from beside its pin (x = 323.8 um, where placement held
it) to the clk_reg tree's root buffer at x = 180.4 um, so the scan_clk branch again crossed 143 um on the mux's
AND2 and two repair buffers ahead of the mux (a probe of the tree stage printed the gate's place before and after
each step). Commit 0d5d110 holds the gates LOCKED for the whole flow; a second probe with them LOCKED left them in
place through the tree and its balancing. Not yet through a layout.

Run T46: leaves padded again at global route
--------------------------------------------

T46 is T44's stitched database through the clock tree and global route from commit 2471a8c (so with the
resistance-aware global route) and clock_rebalance_routed set, at three threads. Its clock tree stage gave
T44's figures to the digit (six threads there, three here). At global route, the trunk's leaves read 644.4 to
719.6 ps at SS on the new estimates, and two rounds of pads brought them to 673.0 to 690.7 and 675.3 to
693.0 ps. The stage then stopped in its next repair_design with EST-0104 (inconsistent parasitics state): the
rebalance adds its pads by database edits, which the estimator does not follow, as pad_port_registers found
before it moved to insert_buffer.

Commit 8e2c7df opens the incremental router ahead of the rebalance's pads and makes the placement estimate
before the global-route one, as the port registers' pads do. T46 was run again from its clock tree database with
that change (T46b, two threads): two rounds of pads took the leaves from 644.4 to 719.6 ps to 674.4 to 690.7 and
676.1 to 693.0 ps, and the stage ended with setup -9.2 ps (TNS -62.0 ps) and hold -15.7 ps (TNS -251.7 ps), worst
scan_in_stage[20]. On R2's partition and T44's placement, so not directly comparable with run R3's global route
(-23.2 ps, hold -4.3 ps) on the new partition: the pads gain setup and cost hold there. clock_rebalance_routed
stays off in the top's settings.

Run T47: the clock muxes LOCKED, through the flow
-------------------------------------------------

T47 is commit 0a41682's top (the clock mux gates LOCKED by commit 0d5d110) on run R3's partition, from synthesis
to global route at six threads. Placement gave R3's figures (-5.2 / -5.8 / -7.7 ps), the clock tree stage
-100.0 / -4,801.4 / -28.1 ps (R3 -100.0 / -4,801.6 / -27.3) and global route -23.5 / -136.4 / -2.0 ps (R3 -23.2
/ -132.0 / -4.3). The clk_reg mux's output gate stands at x = 323.8 um beside its pin after the clock tree, where
T44 and R3 had it at 179.6 and 180.4 um; the clk_reg tree's root buffer is at 182.9 um, so the long wire now
follows the mux and is shared by func and shift.

A probe in sign-off's shift mode at SS on each global-routed database (openroad, one corner, the flow's SDC with
SIGNOFF_MODE shift, global-route estimates; not sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - database
     - scan_clk at the clk_core / clk_reg mux outputs
     - hold into u_ack_sync/meta
     - worst other hold (reg_req into u_reg_side/req_level)
   * - T44 (gate moved)
     - 62.3 / 164.2 ps
     - -3.4 ps
     - -15.4 ps
   * - R3 (gate moved)
     - 62.0 / 141.4 ps
     - +2.2 ps
     - -38.9 ps
   * - T47 (gate LOCKED)
     - 62.0 / 106.5 ps
     - -0.7 ps
     - -40.2 ps

With the gate held, scan_clk reaches the clk_reg mux's output 35 ps earlier than in R3, but the shift hold on
these estimates does not improve: the clk_reg tree is padded to the same target in func, and the register port's
input paths (reg_* into u_reg_side, -40.2 ps here, -7.6 ps in R3's sign-off) miss by the clk_reg registers'
arrival against the mean of all registers, not by the mux. So the lock removes the cause that run T43 found but
is not shown to close shift hold; R3's sign-off figure stands until a routed run with the lock.

Not run or not done
-------------------

* T45 was not routed, and neither T45 nor T46 was signed off. T47 was not routed.
