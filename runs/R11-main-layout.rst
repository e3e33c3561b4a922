Run R11: layout of main with the credit count and the held entries (partition routed, top stopped at global routing)
====================================================================================================================

What ran
--------

* A fresh clone of 0a69220 at /var/cache/clie-r11/main, with build/ a link to an empty cache folder.
  ``make layout-part SIGNOFF_JOBS=11`` from 00:17 to 03:04 built the partition from synthesis to its timing
  views. The partition's stage inputs are the same at 0a69220 and at every later commit of this run.
* The clone was fast-forwarded to 1f0dbb8 and ``make layout SIGNOFF_JOBS=12`` started at 03:05. Every partition
  stage was skipped by its content key. The top ran from synthesis to its global-route stage, where it stopped
  (below).
* Beside it, ``signoff run signoff/clie_part.toml -j 3`` on the routed partition, with an --out of its own and
  without --record.
* Not run: the rest of the top's layout (detailed routing, ECO, final, GDS, views), the top's sign-off, and the
  project's checks of the release (scan shift, power-up, power cycle, clamp trace, UPF, flat timing, IR maps,
  SLVT share). No ``make signoff`` of main has run since R10.

What changed against run R10
----------------------------

The partition returns smp_credit as a three-bit count of the beats that it takes, so that the top counts the
credits returned behind a closed clamp (commit 0a69220). In the top the ingress reads that count, the 512-edge
restore is gone, a beat that finds no credit while its carrier is isolated moves to one of two held entries
(82ab850), and the skid buffer takes a beat's align flag by an indexed select (64c40df). The clamps are 162 bits a
partition. The top's ECO gives guides to nets that incremental global routing leaves without one (33b484d); it did
not run here.

.. list-table::
   :header-rows: 1

   * - synthesis
     - R10 (as R9)
     - R11
   * - clie_part cells, flops
     - 71,747, 12,236
     - 72,096, 12,238
   * - clie_top cells, flops
     - 28,929, 7,364
     - 32,681, 7,944 (guard ingress 8,954 cells and 1,821 flops, against 5,218 and 1,241)

Partition layout
----------------

.. list-table::
   :header-rows: 1

   * - stage (11 threads)
     - time
     - flow's figures
   * - synthesis, floorplan, scan swap, grid
     - 111 s, 13 s, 15 s, 4 s
     -
   * - placement, stitch, clock tree
     - 391 s, 27 s, 263 s
     - placement setup +38.4 ps, hold -18.4 ps; clock tree setup +1.5 ps, hold +7.2 ps
   * - global route
     - 1,546 s
     - setup -23.7 ps (R9 -16.7 ps), hold +4.8 ps; worst path rd_req_valid into the reader's request register
   * - detailed route
     - 3,530 s
     - no marker
   * - ECO
     - 3,657 s
     - setup -6.7 -> +4.5 ps, hold -1.0 -> +3.1 ps at FF (8 cells resized, 49 hold buffers), every net routed
       again, no marker
   * - final, GDS, views
     - 167 s, 13 s, 271 s and the corners' sessions
     -

The partition's sign-off run ended "SIGNOFF FAIL clie_part (not signed off): 26 passed; failed: slack, record".
Slack: setup -9.5 ps at SS in func, from scan_in[2] into u_smp_fifo/smp_credit[1]$_SDFF_PN0_/SI, one endpoint of
25,133; hold +3.1 ps. The new count's first bit heads scan chain 2, beside the south-edge pins, and the path passes
seven hold buffers (212 ps at SS) after the 540 ps input budget, the flop's clock leaf 32 ps before the budgets'
reference register. Record: the setup figure against R10's recorded +8.6 ps. The rest passed, among them power
(42.67 mW), ir (0.34%), port skew (25.1 ps), drc, routing, gatesim, equiv, bench, coverage and mutants (survivor
cov_flush.v:123 as before).

The flow read the path as met because its constraints give setup checks into scan inputs twelve clk_core cycles
(the chains move with scan_clk), where sign-off's func mode gives the path from a scan_in port one cycle. With one
cycle on those paths the flow reads -10.3 ps there, hold +18.1 ps at FF, and every other chain head met. Commit
dab89de makes the ECO time them so, and the clone, fast-forwarded to it, ran ``make layout-part SIGNOFF_JOBS=11``
again at 04:20: the stages up to detailed routing were skipped by their keys, and the ECO (04:20 to 05:21), final,
GDS and views ran again.

.. list-table::
   :header-rows: 1

   * - partition ECO (flow extraction)
     - first (0a69220's eco.tcl)
     - second (dab89de's)
   * - setup at SS before, after
     - -6.7, +4.5 ps
     - -9.5 (the chain head), +4.3 ps
   * - hold at FF before, after
     - -1.0, +3.1 ps
     - -1.0, +3.5 ps
   * - repairs
     - 8 cells resized, 49 hold buffers
     - 15 cells resized, 50 hold buffers
   * - pins over the slew or capacitance limit at SS after
     - 0
     - 42, all on u_cov_mac/net6648 (BUFx10_ASAP7_75t_L driving 145 loads), up to 340.5 ps against 320 ps

The second ECO routed every net again, and that net's new route leaves its far loads over the slew limit; the
ECO has no slew repair after routing on the partition. No sign-off run has read the second ECO's partition. The
first ECO's build was kept aside, so its layout can be taken up again with 0a69220's eco.tcl.

Top layout
----------

.. list-table::
   :header-rows: 1

   * - stage (12 threads)
     - time
     - flow's figures (R9's in parentheses)
   * - synthesis, floorplan, scan, grid
     - 41 s, 12 s, 11 s, 10 s
     -
   * - placement
     - 1,817 s
     - setup -91.9 ps (-85.6), TNS -2,784.9 ps (-4,196.1), hold -7.7 ps
   * - stitch, clock tree
     - 74 s, 676 s
     - setup -307.7 ps (-144.5), TNS -20,617.9 ps, hold -10.2 ps; worst path u_pwr/part_rst_n[2] into carrier
       2's IRC beat registers, its launch leaf at 771 ps against 515 ps at the capture
   * - global route
     - stopped
     - global_route ended without overflow (12 min 51 s, 47,593 nets). The repair_design that follows it, on
       global-route parasitics, stopped in its first iteration with GRT-0183, heap underflow during 3D maze
       routing, on net29246, a net that the repair had made. The stage saved no database.

Global-route stage of the top, probed
--------------------------------------

net29246 ran from wire29246 (BUFx12f_ASAP7_75t_R at 555.228, 304.830 um, at the spine's north edge under the
rightmost partition of the north row) to place19753/A (BUFx3_ASAP7_75t_L at 622.404, 312.930 um, in the east
strip). Three probe sessions ran the stage's script on R11's clock-tree database:

.. list-table::
   :header-rows: 1

   * - repair after the full global route
     - result
   * - as the stage runs it: repair_design on global-route parasitics
     - GRT-0183 on net29246 again
   * - repair_design on placement parasitics, then the router opened for the legalizer
     - segmentation fault in addDirtyNet during legalization
   * - the router opened first, then repair_design on placement parasitics, legalization and the incremental
       route
     - no error, every net with two pins or more guided; setup -406.6 ps and hold -78.6 ps at that point, before
       the port-register pads and timing repair

Commit 0db015e makes the top's stage do the third, in the level's settings.

What follows
------------

* The top's layout from synthesis again (its settings changed), with the repair of commit 0db015e at global
  route, then detailed routing, the ECO with commit 33b484d's guides, and the checks.
* The partition: the second ECO's slew misses on u_cov_mac/net6648 need a mend, or the first ECO's layout stands
  with its listed setup miss at scan_in[2]; either way a sign-off run.
* The clock tree's worst setup path is twice R9's; whether global routing and the ECO bring it back as far as
  they did in R9 is not known.
