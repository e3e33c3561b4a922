Run R6: make signoff of main at commit 2c4d44f, the top's layout complete, one setup miss (no release)
=====================================================================================================

What ran
--------

* The clone of runs R4 and R5 (/var/cache/clie-rel4), cleaned of generated pictures, fast-forwarded to 2c4d44f,
  and ``make signoff`` (SIGNOFF_JOBS 8) from 19:51 to 21:46. Commit 2c4d44f changes flow/scripts/eco_route.tcl
  alone, an input of the top's ECO stage and of no earlier stage, so every stage up to the top's detailed route
  was skipped by its content key (R5's databases), and the top's layout ran from the ECO on.
* The commits after 2c4d44f on main that touch eco_route.tcl (3ef85bf, comments only; 5d8d9b4, the setup swaps of
  run R7) change the ECO stage's key: a ``make signoff`` of those commits runs the ECO again.

The top's ECO
-------------

The ECO of 2c4d44f routes every signal and clock net again from its guide (R5's ECO routed only the nets beside
its new cells and met DRT-1231 twice; doc/plan.rst, section Clock tree and port budgets). Its decisions before
routing equal R5's, as the inputs are the same:

.. code-block:: text

   [INFO FLW-0602] before: setup -15.2 ps, hold -13.8 ps, 4 pins over a limit, 0 nets with markers
   [INFO FLW-0609] 4 buffers along the routes of 4 nets over a limit
   [INFO FLW-0620] 15 hold buffers removed on paths below 20 ps of setup slack
   [INFO FLW-0610] 63 new cells legalized, largest move 5.68 um
   [INFO FLW-0618] every net is routed again from its guide: 44214 nets with wires, 1774 of them clock nets
   [INFO FLW-0616] 44170 untouched nets beside or over the new cells are routed again as well
   [INFO FLW-0604] 63 new, resized or moved cells, 15 removed, 44277 nets to route

(FLW-0616's wording is eco.tcl's, which the partition's ECO shares; every net is counted there now.)

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - minutes
   * - 1
     - 14,332
     - 16.2
   * - 2
     - 996
     - 19.4
   * - 3
     - 398
     - 4.5
   * - 4
     - 6
     - 2.1
   * - 5
     - 0
     - 0.1

Detailed routing took 42.4 minutes at eight threads with no DRT-1231, and the ECO 45 minutes in all. On the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after
   * - setup WNS at SS (ps)
     - -15.2
     - -13.2
   * - hold WNS at FF (ps)
     - -13.8
     - +4.6
   * - pins over a limit
     - 4
     - 0
   * - nets with markers
     - 0
     - 0

The one setup miss left is u_pwr/part_rst_n[1] into carrier[1].u_irc/req_ready, a path that carries no hold
buffer, so the hold-buffer trim cannot mend it. Its data path takes 696 ps at SS (the ECO's report): the launching
flop's clock-to-output (77 ps, SDFHx1 in LVT), twelve buffers, and five gates from u_pwr's NOR2 to two AND4x1 at
its end (100 ps between them).

Checks
------

release.py: 24 passed, 2 failed (signoff_clie_top, flat_timing).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clie_part sign-off
     - SIGNOFF PASS, 27 checks, 2,655 s (setup, hold, ir and power as R4 and R5)
   * - clie_top sign-off
     - SIGNOFF FAIL, 27 passed, failed: slack (3,940 s; record N/A: the figures were written)
   * - power cycle of VDD_CLI with the workload
     - PASS, 2,975 s: 184 edges at the clamp values, 98,632 of 98,632 state cells unknown at power-up, 877 beats
       per 1,000 cycles, read latency 7, table latency 1,850
   * - scan shift of the top
     - PASS, 36 of 36 chains
   * - flat timing
     - FAIL: SS func setup -13.2 ps (TNS -13.2 ps, the same one endpoint), hold +8.3 ps; SS shift hold +24.4 ps;
       FF func setup +159.0 ps, hold +1.8 ps; FF shift hold +1.6 ps
   * - SLVT share
     - PASS, chip 22.0%, top 25.0% of cells (22.3% of area)
   * - power-up, clamp trace, UPF, IR maps, floorplans, the partition's gate-level checks
     - PASS, and each bad case fails as it should

The top's sign-off figures (build/signoff/clie_top/report.json of the run):

.. code-block:: text

   fail setup/func/SS   -0.013162 ns (at least 0), u_pwr/part_rst_n[1]$_SDFF_PN0_/QN to
                        carrier[1].u_irc/req_ready$_SDFF_PN0_/D; 1 of 16984 endpoints miss, by 0.01316 ns in all
   pass setup/func/TT   0.11022 ns      pass setup/func/FF   0.15796 ns
   pass hold/func/SS    0.008339 ns     pass hold/func/TT    0.01504 ns    pass hold/func/FF    0.004785 ns
   pass hold/shift/SS   0.024422 ns     pass hold/shift/TT   0.01504 ns    pass hold/shift/FF   0.001676 ns
        (pwr_rst_n[5] to u_pwr/part_rst_n[5]$_SDFF_PN0_/D)
   pass port_skew/func/SS/clk_core 0.022745 ns, TT 0.030309 ns, FF 0.037828 ns (at most 0.04069)
   pass slew/func/SS    0 pins over; worst carrier[2].u_irc/_0663_/A 0.3199 ns (at most 0.32)
   pass drop/VDD 1.5871 %, drop/VDD_CLI 1.1289 %, drop/VSS 1.7836 % (at most 1.8)
   pass total 297 mW on the run test=workload, mode func, corner TT
   pass drc: 397340 markers lie in 20 rules that stock blocks break too, and are not judged

What R6 shows
-------------

* The ECO's detailed route now completes on R5's layout: every net routed from its guide, five passes, no marker,
  no DRT-1231, in about the time of R5's stopped attempts' first two passes.
* The whole build comes within one endpoint of sign-off: the top misses setup at SS by 13.2 ps on one path that the
  ECO had no means to mend, and everything else passes, with thin margins (hold +1.7 ps at FF in shift, the worst
  slew 319.9 ps against 320 ps, the VSS drop 1.78% against 1.8%).
* R6's figures were written to runs/signoff.csv of the clone (``--record``); they are not main's record, since the
  next run (R7) follows at once.
