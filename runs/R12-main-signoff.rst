Run R12: make signoff of main with the credit count and the held entries
=========================================================================

What ran
--------

* The clone of run R11 at /var/cache/clie-r11/main, fast-forwarded to each commit below, with build/ a link to
  R11's cache folder. Stage keys hold the inputs' paths and contents, so a stage ran again only where its inputs
  changed; the partition's stages up to detailed routing are R11's, built from an empty build at 0a69220
  (runs/R11-main-layout.rst).
* At 88ffe85 (06:37 to 08:00): ``make -f flow/flow.mk views-part NUM_CORES=9``, which ran the partition's ECO,
  final, GDS and views again (the ECO's script changed).
* At b34c2c1, from 08:04: ``RELEASE_CORES=15 make signoff SIGNOFF_JOBS=10``: the top's layout from synthesis
  (its settings changed) at ten threads beside the partition's checks, then the top's checks. A first start at
  88ffe85 (08:00) was stopped in the top's placement when the probe below showed the top's global-route repair to
  be at fault.
* At 559ad81 (the partition's pending row removed, below): ``signoff run signoff/clie_part.toml -j 4 --record``
  on the same partition, with an --out of its own, beside the top's layout.
* A probe of the top's layout in a second clone (/var/cache/topprobe, its partition build copied from R11's
  second ECO), up to global routing at 6 and 5 threads, niced.

What changed against runs R10 and R11
-------------------------------------

* The partition's RTL and layout are R11's (the credit count), with a new ECO: slew and capacitance are repaired
  at the partition's margin before the ECO routes every net again (88ffe85).
* The top's RTL is main's (the count, the held entries, the indexed align select). Its global-route stage does no
  repair_design after the full global route (b34c2c1), its ECO times scan_in ports into chain heads in one cycle
  (dab89de) and gives guides to nets that incremental routing leaves without one (33b484d).

Partition
---------

.. list-table::
   :header-rows: 1

   * - partition ECO (flow extraction, 9 threads, 5,285 s)
     - R11's second (dab89de)
     - R12 (88ffe85)
   * - setup at SS before, after
     - -9.5, +4.3 ps
     - -9.5, +5.5 ps
   * - hold at FF before, after
     - -1.0, +3.5 ps
     - -1.0, +1.8 ps
   * - repairs
     - 15 cells resized, 50 hold buffers
     - 10 buffers on 9 slew nets, 15 cells resized, 51 hold buffers
   * - pins over the slew or capacitance limit at SS after
     - 42 (u_cov_mac/net6648)
     - 0

Final 192 s, GDS 14 s, views 335 s. The partition's sign-off run inside ``make signoff`` (3,920 s at -j 4) ended
"SIGNOFF FAIL clie_part (not signed off): 26 passed; failed: slack". Slack failed only on "nothing fails under the
pending row clie_part:slack: remove the row": setup +4.0 ps at SS, hold +1.8 ps at FF, 50,590 endpoints timed.
The rest passed: power 42.68 mW, ir, drc (65 of 322 windows), routing, gatesim, equiv, bench, coverage and
mutants (survivors sram_256x64.v:35 and cov_flush.v:123, as before). Commit 559ad81 removes the row, and the
second sign-off run of the partition, on the same layout, ended "SIGNOFF PASS clie_part: 27 passed" after 5,269 s
at -j 4, with the same figures.

Top layout
----------

A probe of the top at 88ffe85, with commit 0db015e's repair on placement parasitics after the global route,
read setup -146.9 ps after the clock tree and -316.9 ps at SS after global routing and repair_timing (-416.0 ps
before it; TNS -112,594 ps): repair_design had put wire28163 in the channel at x = 470 um to drive wire22138 at
x = 325 um in the same partition row, where no wire runs east-west over the partitions (only M7, which runs
north-south, is free there), and the incremental route took that net 350 um round through the spine on M2 and
M3 (a 494 ps stage on u_pwr/part_rst_n[4] into carrier 4's IRC). The same probe's stage without that
repair_design (b34c2c1) read -72.1 ps (TNS -2,504 ps), so the release run took b34c2c1.

.. list-table::
   :header-rows: 1

   * - stage (10 threads)
     - time
     - flow's figures (R9's in parentheses)
   * - synthesis, floorplan, scan, grid
     - 47 s, 12 s, 11 s, 9 s
     - 32,681 cells, 7,944 flops
   * - placement
     - 1,119 s
     - setup -96.8 ps (-85.6), TNS -5,810.6 ps, hold -7.7 ps
   * - stitch, clock tree
     - 61 s, 445 s
     - setup -152.6 ps (-144.5), TNS -8,430.8 ps, hold -41.4 ps
   * - global route
     - 2,420 s
     - setup -21.1 ps (-50.5), TNS -740.1 ps, hold -6.8 ps after legalization; worst paths
       u_pwr/part_rst_n[6] into carrier 6's IRC beat registers, pwr_rst_n[0] into u_pwr/part_rst_n[0], and
       u_pwr/part_rst_n[0] into u_part0
   * - detailed route
     - 3,879 s
     - 0 violations, 1,020,800 um of wire
   * - ECO (flow extraction)
     - 5,239 s
     - setup -38.2 to -18.0 ps (TNS -484.3 ps), hold -11.5 to -8.8 ps at FF, pins over a limit 155 to 14,
       0 nets with markers; 235 buffers along 93 nets over a limit, 1 pad removed from a port register, 9 hold
       buffers removed below 20 ps of setup slack, 1,060 new cells (806 in the spine)
   * - final, GDS
     - 131 s, 29 s
     - 352,202 instances, 75% utilization

The ECO's last hold and setup misses are on input-port paths whose clocks arrive through the trunk's balancing
chains of BUFx2 pads (up to 14 in a row), which scale differently at SS and FF. scan_in[32] into
u_core_side/wdata[31] (SI) carries twelve hold buffers (270 ps at SS) and still misses setup at SS, and
pwr_iso[2] into u_pwr/iso_hold_reg[2] misses hold at FF.

Sign-off
--------

The top's sign-off run inside ``make signoff`` (5,170 s at -j 10) ended "SIGNOFF FAIL clie_top (not signed off):
22 passed; failed: routing, ir, lvs, parasitics, electrical; open: slack". The release's summary also failed
flat_timing; every other check of the release passed (floorplan, scan shift, power-up, power cycle, clamp trace,
SLVT share, UPF, IR maps, and each check's bad case).

.. list-table::
   :header-rows: 1

   * - item
     - R10 (8c3d567, older RTL)
     - R12 (b34c2c1)
   * - setup at SS, func
     - -3.1 ps, 5 endpoints
     - -17.1 ps, 66 endpoints (TNS -466.9 ps), scan_in[32] into u_core_side/wdata[31] (SI)
   * - hold at FF, func and shift
     - +0.3 ps
     - -8.2 ps (18 endpoints) and -11.2 ps (31), pwr_iso[2] into u_pwr/iso_hold_reg[2]
   * - slew at SS, FF (limit 320 ps)
     - met
     - 14 pins (carrier[2].u_irc, up to 328.9 ps), 16 pins (u_ingress, up to 329.3 ps)
   * - IR drop, VDD (limit 1.8%)
     - 1.78%
     - 2.00% (14 mV) at clkbuf_2_0__f_clk_trunk_q2_6_net, (534.1, 4.1) um, on the die's south edge
   * - routing, LVS, parasitics
     - one ECO net without a wire
     - pass; the three pending rows for that net now fail as "nothing fails under the pending row"
   * - flat timing (partitions' netlists read in)
     - not run
     - setup -16.4 ps at SS func, hold -9.2 ps at FF func and -11.6 ps at FF shift
   * - power
     - 396.5 mW
     - 399.3 mW
   * - DRC, gatesim, equiv, bench, coverage, mutants, power, grid, clocks, SDC
     - pass
     - pass (DRC on 702 of 3,510 windows; one mutant survivor, decay_fit.v:308)

The records in runs/signoff.csv are this run's (--record) for both levels: the partition's second run and the
top's run above.

What was noticed and left
-------------------------

* The top's input-port paths are balanced against clock arrivals that pass through long chains of BUFx2 pads,
  so a path fixed for hold at FF can miss setup at SS. The ECO removes hold buffers only below 20 ps of setup
  slack and cannot move the pads. This was not changed in this run.
* The drop hot spot is a BUFx24 clock buffer on the south edge, where the rails end. The ECO moves clock buffers
  off the rails' east end, but not away from the die's edge.
* Placement results vary with the thread count (a probe read -149.4 ps at 6 threads against -96.8 ps at 10), so
  every layout stage of this run was made at 10 threads.
* Flat timing and the top's own sign-off agree within 1 ps on the worst setup and hold slacks.
