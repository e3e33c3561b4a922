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

The partition's sign-off run fails on slack alone: setup -9.5 ps at SS in func, from scan_in[2] into
u_smp_fifo/smp_credit[1]$_SDFF_PN0_/SI, one endpoint of 25,133. The new count's first bit heads scan chain 2,
beside the south-edge pins, and the path passes seven hold buffers (212 ps at SS) after the 540 ps input budget;
the flop's clock leaf arrives 32 ps before the budgets' reference register. The flow's ECO read +4.5 ps over the
whole partition. Every other check of the run passed that had ended when this record was written (listed in the
closing lines of its log): structure, crossings, design, equiv, placement, parasitics, electrical, corners,
macros, exceptions, clocks, constrained, sdc, ir (static, VDD_CLI and VSS over the partition's own pins), coverage,
bench.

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

What follows
------------

* The top needs its global-route stage to get past GRT-0183, then detailed routing, the ECO and the checks.
* The partition needs its scan_in[2] path mended (an ECO that takes a hold buffer off it where the FF corner
  allows, or a chain order that does not start at the count's flop) and its sign-off run again.
* The clock tree's worst setup path is twice R9's; whether global routing and the ECO bring it back as far as
  they did in R9 is not known.
