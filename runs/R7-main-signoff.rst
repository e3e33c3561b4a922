Run R7: make signoff of main at commit 5d8d9b4, SIGNOFF PASS at both levels
============================================================================

What ran
--------

* The clone of runs R4 to R6 (/var/cache/clie-rel4), cleaned of generated pictures and of R6's renewed
  runs/signoff.csv, fast-forwarded to 5d8d9b4, and ``make signoff`` (SIGNOFF_JOBS 8) from 21:50 to 23:57.
  Commit 5d8d9b4 changes flow/scripts/eco_route.tcl, an input of the top's ECO stage alone, so every stage up to
  the top's detailed route was skipped by its content key: the partition's stages are run R4's (a clean clone of
  ed68b42, whose stage inputs the later commits leave unchanged), and the top's through detailed routing are run
  R5's (inputs of 988ab48 and 8b4007c, unchanged since). The top's ECO, final database, GDS and every check ran in
  R7. A ``make signoff`` of a fresh clone of 5d8d9b4, with nothing built, has not been run: the partition alone
  took two sessions in R4.
* A ``make signoff`` of a fresh clone of v1.1 with an empty build folder (run R8, /var/cache/clie-rel8, from
  00:00) had reached the partition's detailed route when this record was last written, and ends with the
  session. Its partition databases equal run R4's byte for byte through the clock tree (SHA-256 of synth.v,
  scan.odb, pdn.odb, placed.odb, stitched.odb and cts.odb, and of the placement, clock tree and global route
  reports); its grouted.odb differs from R4's in its bytes, with the same global route figures (setup -16.7 ps,
  TNS -24.0 ps, hold +7.4 ps, 88,689 instances).
* ``make views NUM_CORES=2`` ran on the same build while the checks ran (22:53 to 23:06): every layout stage was
  skipped, and views-top, the hand-off copies, the netlists and the SDC read-back ran.
* The commits after 5d8d9b4 on main change records and documents only, none of them a stage input.

The top's ECO
-------------

The ECO of 5d8d9b4 adds setup by master swaps after the hold buffers (doc/plan.rst, section Clock tree and port
budgets). Its decisions up to the swaps equal R5's and R6's:

.. code-block:: text

   [INFO FLW-0602] before: setup -15.2 ps, hold -13.8 ps, 4 pins over a limit, 0 nets with markers
   [INFO FLW-0620] 15 hold buffers removed on paths below 20 ps of setup slack
   [INFO FLW-0622] setup at carrier[1].u_irc/req_ready$_SDFF_PN0_/D: wire27983 from BUFx16f_ASAP7_75t_R to
                   BUFx16f_ASAP7_75t_SL, -15.2 to -2.0 ps
   [INFO FLW-0622] setup at carrier[1].u_irc/req_ready$_SDFF_PN0_/D: carrier\[1\].u_irc/req_ready$_SDFF_PN0_
                   from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, -2.0 to 2.6 ps
   [INFO FLW-0622] setup at scan_in_stage[21]$_DFF_P_/D: input392 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL,
                   3.8 to 8.9 ps
   [INFO FLW-0622] setup at scan_in_stage[5]$_DFF_P_/D: input406 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL,
                   5.6 to 10.8 ps
   [INFO FLW-0622] setup at scan_in_stage[22]$_DFF_P_/D: input393 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL,
                   5.9 to 10.9 ps
   [INFO FLW-0623] 5 cells swapped for setup, 29.2 ps below 10.0 ps in sum at SS after them
   [INFO FLW-0610] 63 new cells legalized, largest move 5.68 um
   [INFO FLW-0604] 68 new, resized or moved cells, 15 removed, 44277 nets to route

Every net was routed again from its guide in five passes (14,413, 1,074, 465, 2 and 0 markers; 21.0, 19.8, 4.8, 2.2
and 0.0 minutes, 47.9 in all at eight threads, beside the partition's sign-off run and a CI trial), and the ECO
took 52 minutes. On the flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after, R6
     - after, R7
   * - setup WNS at SS (ps)
     - -15.2
     - -13.2
     - +1.7 (pwr_rst_n[0] into u_pwr/part_rst_n[0])
   * - hold WNS at FF (ps)
     - -13.8
     - +4.6
     - +4.4
   * - pins over a limit
     - 4
     - 0
     - 0
   * - nets with markers
     - 0
     - 0
     - 0

Checks
------

release.py: 26 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clie_part sign-off
     - SIGNOFF PASS, 27 checks, 2,710 s: setup +8.6 ps SS, hold +2.7 ps FF, port skew 20.4 ps, ir VDD_CLI 0.36%,
       VSS 0.33%, 30.18 mW, worst slew 294.1 ps (as R4 to R6)
   * - clie_top sign-off
     - SIGNOFF PASS, 28 checks, 4,160 s (record N/A: the figures were written to runs/signoff.csv; lock N/A at
       both levels, since the clone's folder has no specification lock beside it: ``signoff lock`` in the
       repository's own checkout gave LOCK PASS, 0 of 2 locked files missing or changed)
   * - power cycle of VDD_CLI with the workload
     - PASS, 3,215 s: 184 edges at the clamp values, 98,632 of 98,632 state cells unknown at power-up, 877 beats
       per 1,000 cycles, read latency 7, table latency 1,850 (limit 1,864); its open-clamp and broken-output cases
       fail as they should
   * - scan shift
     - top: 36 of 36 chains (1,990 s); partition: 4 chains, and its broken-chain case fails
   * - flat timing
     - PASS: SS func setup +1.8 ps, hold +10.0 ps; SS shift hold +23.7 ps; FF func setup +158.3 ps, hold
       +1.8 ps; FF shift hold +1.4 ps; its bad case fails
   * - power-up, clamp trace, UPF check
     - PASS (top power-up 650 edges, 0 unknown; 1,280 clamp inputs traced, 0 failures), each bad case fails
   * - SLVT share
     - PASS, chip 22.0% of cells (21.5% of cell area), top 25.1%, partition 21.8%; partition utilization 57.7%
       placed, 62.4% final
   * - IR maps
     - PASS: doc/img/clie_part_ir_*_5d8d9b4.png, doc/img/clie_top_ir_*_5d8d9b4.png
   * - floorplans, four-state partition workload
     - PASS, and the bad cases fail

The top's sign-off figures (build/signoff/clie_top/report.json of the run):

.. code-block:: text

   pass setup/func/SS    0.001845 ns, pwr_iso[1] to u_pwr/iso_hold_reg[1]$_SDFF_PN1_/D
   pass setup/func/TT    0.11016 ns     pass setup/func/FF    0.15855 ns
   pass hold/func/SS     0.010025 ns    pass hold/func/TT     0.014415 ns   pass hold/func/FF     0.005051 ns
   pass hold/shift/SS    0.023702 ns    pass hold/shift/TT    0.014415 ns   pass hold/shift/FF    0.00233 ns
        (pwr_rst_n[5] to u_pwr/part_rst_n[5]$_SDFF_PN0_/D)
   pass port_skew/func/SS/clk_core 0.022286 ns, TT 0.029989 ns, FF 0.037506 ns (at most 0.04069)
   pass slew/func/SS     0 pins over; worst carrier[2].u_irc/_0663_/A 0.3199 ns (at most 0.32)
   pass drop/VDD 1.5873 %, drop/VDD_CLI 1.1289 %, drop/VSS 1.7839 % (at most 1.8)
   pass total 297 mW on the run test=workload, mode func, corner TT
   pass drc: the deck ran on 702 of the die's 3510 windows; 397310 markers lie in 20 rules that stock blocks
        break too, and are not judged
   pass routing: 0 of 44291 signal nets open, 0 shorts, 0 violations

The hand-off views (``make views``): each written SDC, read back in a session of its own, gave the source
constraints' 18 figures ("18 figures as from the source constraints"), which are:

.. list-table::
   :header-rows: 1

   * - level
     - worst setup / hold at SS, TT, FF (ps), func
     - shift
   * - clie_part
     - +8.58 / +27.42, +71.85 / +13.85, +96.78 / +3.74
     - +5,563.70 / +29.98, +5,680.66 / +13.91, +5,739.91 / +5.10
   * - clie_top
     - +1.66 / +10.02, +109.96 / +14.42, +158.17 / +4.40
     - +4,385.32 / +23.70, +4,626.63 / +14.42, +4,760.87 / +1.56

What R7 shows
-------------

* Both levels sign off, and every check of the project passes, on one build of 5d8d9b4 whose earlier stages
  were skipped by their content keys.
* The margins are thin: setup +1.8 ps at SS, hold +2.3 ps at FF in shift and +5.1 ps in func, the worst slew
  319.9 ps against 320 ps, the VSS drop 1.78% against 1.8%, and the FF port skew 37.5 ps against 40.7 ps.
* The DRC check judges a sample of the top's windows (702 of 3,510), as in every earlier run.
