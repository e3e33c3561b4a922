Run R9: make signoff of main from a fresh clone, with the IRC, ingress and credit mends
========================================================================================

What ran
--------

* A fresh clone of 9e71295, with build/ a link to an empty cache folder, on a machine with nothing built.
  ``make layout-part SIGNOFF_JOBS=12`` from 10:33 to 13:16 built the partition from synthesis to its timing
  views. The partition's stage inputs (rtl/part, rtl/common, its constraints, flow scripts and settings) are the
  same at 9e71295 and at every later commit named here, so this is the partition that those commits build.
* The clone was fast-forwarded to 2084b6a and ``RELEASE_CORES=15 make signoff SIGNOFF_JOBS=10`` started at 13:16.
  Every partition stage was skipped by its content key, and scripts/release.py laid out the top at ten threads
  beside the partition's checks, then ran the top's checks. At 13:42, during the top's placement, the clone was
  fast-forwarded to 8a83997, which takes the three new bench tests out of sign-off's bench list (a CI trial had
  failed the design check on 15 runs, at most 12) and changes no stage input. The top's sign-off run read 8a83997.
* Thread counts: 12 for the partition's layout, 10 for the top's layout and its sign-off run, 4 for the
  partition's sign-off run. The stage keys do not hold the thread count.
* The commits after 8a83997 change documents, the pending list and run records only.

What changed against release 1.1
--------------------------------

The top's RTL (commit 70bca3f): an IRC port finishes its bursts through a core reset and clears them 19 edges
into it; the guard ingress decides each beat, and takes a first beat's configuration, at the edge after its
acceptance; credits lost behind a clamp are restored after 512 quiet edges instead of 4,096. The partition's RTL
is unchanged. The partition's sign-off adds the specification's power for an active bank to every SRAM (commit
fd54f0b). The top's synthesis gave 28,929 cells and 7,364 flops (28,617 and 7,276 in release 1.1).

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - clie_part (12 threads)
     - clie_top (10 threads)
   * - synthesis, floorplan, scan swap, grid
     - 131 s, 17 s, 17 s, 4 s
     - 42 s, 9 s, 9 s, 10 s
   * - placement
     - 411 s
     - 1,345 s: setup -85.6 ps, TNS -4,196.1 ps, hold -7.7 ps
   * - stitch, clock tree
     - 30 s, 267 s
     - 54 s, 489 s: setup -144.5 ps, hold -62.7 ps
   * - global route (overflow 0)
     - 1,499 s
     - 2,566 s: setup -50.5 ps, TNS -428.6 ps, hold -11.2 ps
   * - detailed route
     - 3,388 s, no marker
     - 2,451 s, no marker
   * - ECO
     - 3,554 s: setup +6.4 -> +8.6 ps, hold -5.7 -> +3.7 ps (FF), every net routed again, no marker
     - 46 min: setup -22.4 -> -15.2 ps, hold -13.3 -> -1.1 ps (FF), 7 pins over a limit -> 0; 60 master swaps,
       231 new cells, every net routed again, no marker
   * - final, GDS, views
     - 163 s, 16 s, 292 s and the corners' sessions
     - done

The partition's flow figures equal run R4's (placement +58.3 / hold -18.4 ps there; ECO +8.6 / +3.7 ps here and
there).

The top's placement missed by 85.6 ps on carrier 6's IRC capture mask, whose port_up comes from u_pwr's pin
registers on the south edge and fans out to 128 data bits beside the partition (R5's placement met +0.3 ps with
the same logic). A placement of the same top with port_down reduced to ~port_up, at four threads outside the run,
missed by 97.8 ps on carrier 2's copy of the path, so the reset term of the mend is not its cause. After the tree
the input paths from gb_tag to the skid buffer (head_align -50.5 ps, head_sel -42.2 ps at global route) came
first: their capture clocks arrive up to 71 ps before the reference register's, and head_align took eight logic
levels from the pin (the decision's carrier mask was reduced there; in release 1.1 it was kept for each carrier).
The ECO's swaps brought them to within 5 ps, and the route left:

.. code-block:: text

   fail setup/func/SS: -0.01519 ns (at least 0), u_pwr/part_rst_n[4]$_SDFF_PN0_/QN to u_part4/rst_n; 60 of 17160
        endpoints miss, by 0.4521 ns in all
   fail hold/func/FF: -0.000987 ns (at least 0), pwr_rst_n[1] to u_pwr/part_rst_n[1]$_SDFF_PN0_/D; 2 of 17160
        endpoints miss, by 0.001312 ns in all
   fail hold/shift/FF: -0.004536 ns (at least 0), pwr_rst_n[1] to u_pwr/part_rst_n[1]$_SDFF_PN0_/D; 7 of 17160
        endpoints miss, by 0.0177 ns in all

Checks
------

scripts/release.py: 24 passed, 2 failed (the top's sign-off run and flat timing).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - floorplan, clie_part and clie_top
     - pass
     - 10 s, 5 s
   * - sign-off, clie_part (-j 4)
     - SIGNOFF PASS, 27 checks (lock, frozen, antenna, rebuilt, levels, faults and record not applicable). Setup
       +8.6 ps at SS, hold +2.7 ps at FF; worst slew 294.1 ps at FF; port-register skew 20.4 ps; power 42.58 mW in
       the peak window, 17.36 mW of it in the six SRAMs (12.4 mW added by power.macro_mw); ir VDD_CLI 0.355%
       (2.49 mV at clkload8), VSS 0.331% (2.31 mV at clkbuf_4_12_0_clk_core_regs); lines 99.42%, branches 98.27%;
       mutants 96.7% (control 95%; survivors sram_256x64.v:35 and cov_flush.v:123, runs B1 and B2); DRC without
       a judged marker (35,474 stock markers not judged). Every figure but the power equals run R7's
     - 4,085 s
   * - sign-off, clie_top (-j 10)
     - SIGNOFF FAIL. Failed: slack (setup -15.2 ps at SS, 60 of 17,160 endpoints, u_pwr/part_rst_n[4] into
       u_part4/rst_n; hold -1.0 ps at FF, 2 endpoints, and -4.5 ps at FF in shift, 7 endpoints, pwr_rst_n[1] into
       u_pwr/part_rst_n[1]) and ir (VDD 2.006%, 14.0 mV at clkbuf_4_7_0_clk_trunk_q2_13_net (642.654, 224.37),
       against 1.8%; VDD_CLI 1.59% at the pins of u_part7 and VSS 1.70% at those of u_part4 pass). Passed among
       others: size, structure, crossings, placement, design, equiv, parasitics, electrical, corners, grid, rtl,
       exceptions, clocks, constrained, sdc, power (each partition at the 42.58 mW of its own run; the top's own
       cells 55.9 mW), bench, macros, coverage, gatesim, lvs, routing, mutants (survivor decay_fit.v:308, runs
       B1 and B2) and drc (the deck on 702 of the die's 3,510 windows; 395,393 markers in 20 stock rules not judged)
     - 3,465 s (DRC 3,459 s)
   * - scan shift, clie_top and clie_part
     - 36 of 36 chains; 4 of 4 chains of 3,059
     - 2,335 s; 340 s
   * - scan shift on a broken chain
     - fails, as it should
     - 305 s
   * - power-up, clie_top and clie_part
     - top: 650 edges, 0 unknown, the IRC responses read from edge 21 and every other output from edge 4;
       partition: 200 edges, every output known from edge 3
     - 155 s; 15 s
   * - power-up with an open clamp
     - fails (96 unknown), as it should
     - 155 s
   * - four-state workload of the partition, and with an unknown output
     - 11,593 edges, 0 output bits unknown, 0 wrong, no state cell unknown again after edge 45; the bad case fails
     - 700 s; 755 s
   * - power cycle of VDD_CLI, then the workload
     - PASS: 184 edges at the clamp values, 98,632 of 98,632 state cells unknown at power-up, then the workload
       with 877 beats per 1,000 cycles, read latency 7, table latency 1,850 (limit 1,864)
     - 3,905 s
   * - power cycle with an open clamp, and with a broken partition output
     - the open clamp fails as it should (scan_out unknown with VDD_CLI off); the broken output fails as it should (carrier 0 shows slot count 0, expected 1)
     - 330 s; 2,620 s
   * - flat timing (both netlists, each copy's parasitics, flow extraction)
     - fails: SS func setup -18.2 ps (TNS -452.3 ps), hold +23.6 ps; SS shift hold +23.6 ps; FF func setup
       +126.5 ps, hold -1.7 ps; FF shift hold -4.5 ps; the bad case fails as it should
     - 1,170 s
   * - clamp trace, and on a bypass
     - 1,280 clamp inputs traced, no failure; the bypass fails, as it should
     - 5 s; 10 s
   * - UPF check, and on bad intent
     - passes: 1,280 clamp gates, 158.66 um2, 2.45% of the top's 43,410 logic cells' area; the bad files fail
     - 15 s; 35 s
   * - SLVT share, and on SLVT buffers
     - 22.0% of the chip's cells (limit 35%), 25.2% of the top's; the partition's core 57.7% placed, 62.4% final;
       the bad case fails
     - 10 s; 5 s
   * - IR maps, and on a bad input
     - maps named after 8a83997 (doc/img/\*_8a83997.png); the bad inputs fail
     - 5 s; 5 s

What R9 shows
-------------

* A fresh clone with an empty build gives the partition that runs R4 to R7 signed off, figure for figure, in
  one session at twelve threads (2 h 43 min to its views).
* The three mends hold at gate level as far as the project's checks reach: the power-up, scan and clamp checks
  pass on the new netlists.
* Counting every SRAM at the specification's power leaves the partition's drop where it was, since its worst
  points are clock buffers away from the SRAMs, and raises the top's partition pins to 1.59% (VDD_CLI) and 1.70%
  (VSS), within the level's 1.8%.
* The top's new layout does not close. The port_up fan-out to the IRC capture masks met by 0.3 ps at release
  1.1's placement (run R5) and missed by 85.6 ps at this one, and the mend's reduction of the align mark at the
  pin added logic levels to the gb_tag inputs. The ECO's swaps took setup from -22.4 to -15.2 ps, short of zero. Its VDD drop rose from 1.59% to 2.01%
  at an east-edge clock buffer with the same power, so the grid there has no margin against the tree's placement.
* Both misses stand in signoff/pending. The next layout needs the ingress's carrier masks kept per carrier at the
  pin, the skid-buffer registers' capture clocks brought to the reference, and VDD nearer the east strip's clock
  buffers.
