Run R10: make signoff of main with the top's ECO correcting its port registers' clock
====================================================================================

What ran
--------

* A fresh clone of 8c3d567 at the path of run R9's clone, with build/ a link to a cache folder that held a copy
  of R9's build/flow (both levels' stage outputs and keys). Stage keys hold the inputs' paths and contents, and
  8c3d567 changes only flow/scripts/eco_route.tcl, which only the top's ECO stage reads, so every stage of the
  partition and every top stage up to detailed routing was skipped by its key ("inputs unchanged"). The routed
  top is therefore run R9's, built from an empty build at 2084b6a and 8a83997 (runs/R9-main-signoff.rst).
* ``RELEASE_CORES=15 make signoff SIGNOFF_JOBS=10`` from 19:54: the top's ECO, final, GDS and views at ten
  threads, beside the partition's checks, then the top's checks.
* A CI trial of 8c3d567 (clean clone, empty HOME, niced beside the ECO) passed 15 of 15 in 31.8 minutes.

What changed against R9
-----------------------

The top's ECO (flow/scripts/eco_route.tcl, commit 8c3d567), on R9's routed top:

* 14 port registers behind a clock pad moved to the pad's input, 25.8 ps earlier at SS and 14.8 ps at FF
  (u_pwr/part_rst_n[1], [2], [4], [5], [6], u_pwr/iso_hold_reg[2], [5], [6], [7], scan_in_stage[8], [9], [26],
  [27] and carrier[7].u_irc/rsp_data[126]); four of them gave one hold buffer off their data path for it.
* 2 pads came out whose registers then stood nearer the mean (32.9 to 20.6 ps and 34.1 to 22.8 ps).
* 111 clock buffers of drive 12 or more that lay wholly east of the last VDD M5 strap (638.83 um) moved west
  over it.
* Hold buffers refused at an endpoint for setup were tried at load pins further back on the hold path (four
  placed so), and hold paths from input ports were repaired to 9 ps where setup allowed.

Layout
------

Only the top's ECO ran: 60 minutes, 196 new cells, every net routed again, no marker. On the flow's extraction
the worst setup went from -22.4 to -3.9 ps at SS (gb_tag[1] into u_ingress/head_align; R9's ECO: -15.2 ps) and
hold from -13.3 to +0.3 ps at FF (R9: -1.1 ps). u_part4/rst_n, R9's worst path (-19.3 ps before the ECO), read
+6.1 ps before routing and is no longer among the misses.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - clie_part
     - SIGNOFF PASS, 27 checks (the partition's layout is R9's)
     - setup +8.6 ps SS, hold +2.7 ps FF, power 42.58 mW, IR VDD_CLI 0.355%, VSS 0.331%, port skew 20.4 ps
   * - clie_top
     - SIGNOFF FAIL, 23 passed; failed: routing, ir, lvs, parasitics; open (on the pending list): slack
     - slack: setup -3.1 ps at SS on 5 endpoints (gb_tag[1] into u_ingress/head_align, scan_in[18], [3], [4] and
       [0] into their stage registers); hold +0.3 ps at FF in func and in shift (R9: -1.0 and -4.5 ps).
       routing, lvs, parasitics: one open net, u_pwr/eco_hold_net29039: the ECO put the hold buffer
       u_pwr/eco_hold29039 for u_pwr/_306_/B on the row above that gate, its output pin 54 nm from the input,
       and detailed routing left the net without a wire and without a marker.
       ir: VDD 1.78% (12.4 mV, at carrier 6's IRC registers in the south edge row under u_part7; R9: 2.01% at
       the east edge), VDD_CLI 1.59%, VSS 1.70%, all within 1.8%; the check fails only on the pending row of
       R9's VDD miss, which it asks to remove.

       Passed: clocks (port skew 27.2, 29.5 and 37.5 ps at SS, TT and FF against 40.7 ps), electrical (worst slew
       307.8 ps at SS), power (396.5 mW), DRC (702 windows), bench, coverage, mutants (survivor decay_fit.v:308
       as in R9), gatesim, equiv and the rest.

scripts/release.py: 24 of 26 checks passed, in 2 hours 25 minutes from the start. Failed: the top's sign-off run
(above) and flat timing, on SS func setup -3.3 ps (TNS -13.6 ps); its SS shift hold +23.7 ps, FF func hold
+0.3 ps and FF shift hold +0.4 ps passed. Passed: the partition's sign-off run (3,460 s), scan shift (36 of 36
chains, 4 of 4 in the partition), power-up (650 edges, none unknown), the power cycle (877 beats per 1,000
cycles, read latency 7, table latency 1,850; 4,486 s), clamp trace (1,280 inputs), UPF, SLVT share (22.0%), IR
maps, and every bad case.

What was noticed and left
-------------------------

* The remaining setup misses are input-port paths: gb_tag into the skid buffer's align bit (eight logic levels
  from the pin), and scan_in pins whose stage registers' hold buffers leave their window at a few ps. Neither
  moves with the clock steps above.
* The open net is a fault of the ECO or of the router: the hold buffer stood on the row above its load gate,
  its output 54 nm from the gate's input, and the net got no wire and no marker. Run T52 tried placing such
  buffers two widths east of the pin, with a stop on any signal net left without a wire; the stop fired on
  another hold buffer's net, so the cause is not found and that commit was reverted.
