Run T39: DRC rules that grew with the top's denser grid
=======================================================

The top's power grid (flow/scripts/pdn_top.tcl) joins each M7 strap (0.544 um at a 10.8 um pitch) to the M8
straps of its net at every crossing. Run T37 took M8 from 1.6 um straps at a 21.6 um pitch to 1.8 um straps at
5.4 um. The sign-off run of R1 then counted 605,399 markers in the rules that stock blocks break too and that are
not judged, against 331,838 in T34's sign-off run. Almost all of the growth is one rule, V7.M8.AUX.2, which marks
every V7 cut of the grid. This run read both runs' DRC output and located the markers on the layouts. It then
drew the M7 to M8 vias at a wider cut pitch and the M6 to M7 vias at a closer one, which keeps the static drop
on R1's layout below R1's own figures.

Windows
-------

Both sign-off runs ran the same deck.drc (md5 5a4d9b7bd0310d09afbbe08967561506) on 702 of the die's 3,510
windows. The windows form a grid of 65 by 54, each 9.918 x 9.906 um, and each window's GDS holds the shapes that
come within about 0.6 um of it, so the extent of its V1 to V6 shapes places the window in the grid. 697 windows
ran in both runs. Five ran in T34 alone, at columns and rows (19, 24), (22, 29), (42, 24), (54, 25) and
(56, 28), and five in R1 alone, at (16, 8), (26, 25), (26, 49), (30, 3) and (33, 24), counted from the die's
south-west corner.

The window*.lyrdb files hold every marker that the deck wrote, margins included. A run's violations.txt holds each
marker once, its count is the report's figure, and every one of its markers is also in a lyrdb file. The table
gives the violations.txt count of each of the 20 rules, and the lyrdb count in the 697 windows of both runs, which
compares like with like. The deck writes M1.S.2 under a blank name and LIG.LISD.S.7 together with its description,
so a tally of the lyrdb files must map those two names.

.. list-table::
   :header-rows: 1

   * - rule
     - T34
     - R1
     - change
     - T34, 697 windows (lyrdb)
     - R1, 697 windows (lyrdb)
   * - V7.M8.AUX.2
     - 88,836
     - 362,416
     - +273,580
     - 106,332
     - 446,626
   * - M8.S.8
     - 126
     - 464
     - +338
     - 355
     - 1,347
   * - M1.S.2
     - 19,730
     - 19,774
     - +44
     - 25,170
     - 25,175
   * - LIG.S.4-5
     - 18,916
     - 18,952
     - +36
     - 23,900
     - 23,900
   * - M4.S.4
     - 63
     - 68
     - +5
     - 82
     - 87
   * - M4.S.3
     - 147
     - 150
     - +3
     - 218
     - 219
   * - M9.S.8
     - 101
     - 103
     - +2
     - 437
     - 459
   * - GATE.ACTIVE.S.4
     - 28
     - 28
     - 0
     - 34
     - 34
   * - GATE.S.1
     - 22
     - 22
     - 0
     - 476
     - 472
   * - LIG.LISD.S.7
     - 168
     - 168
     - 0
     - 220
     - 220
   * - M1.S.4-5
     - 1
     - 1
     - 0
     - 1
     - 1
   * - M1.S.6
     - 342
     - 342
     - 0
     - 462
     - 461
   * - V0.S.1
     - 136
     - 136
     - 0
     - 174
     - 174
   * - V1.S.4
     - 3,853
     - 3,848
     - -5
     - 4,853
     - 4,827
   * - M5.S.5
     - 62
     - 52
     - -10
     - 78
     - 64
   * - M4.S.5
     - 2,369
     - 2,353
     - -16
     - 3,164
     - 3,154
   * - V6.M7.AUX.2
     - 15,265
     - 15,221
     - -44
     - 18,675
     - 18,675
   * - V4.M5.AUX.2
     - 110,280
     - 110,196
     - -84
     - 153,592
     - 153,667
   * - V5.M6.AUX.2
     - 19,447
     - 19,305
     - -142
     - 48,578
     - 48,118
   * - V2.M3.AUX.2
     - 51,946
     - 51,800
     - -146
     - 65,459
     - 65,459
   * - all 20 rules
     - 331,838
     - 605,399
     - +273,561
     - 452,260
     - 793,139

Where the markers lie
---------------------

V7.M8.AUX.2 asks that a V7 cut be exactly as wide as the M8 wire above it, measured across the wire. The top
routes no signal above M7, and every V7 cut of both layouts belongs to a grid via. R1's final GDS holds 1,868,244
V7 cuts (T34's 452,403), all 32 nm square and inside M7 and M8, the same as the cut count of the M7 to M8 via
arrays in the grid stage's database. Each V7.M8.AUX.2 marker inside its window is one of those cuts (361,045
of 361,045 in R1 and 88,608 of 88,608 in T34). A 32 nm cut under a strap 1.6 or 1.8 um wide can never meet the
rule, so the count follows the cuts. pdngen fills each crossing at the least cut pitch (0.078 um), with 161 cuts
(23 rows of 7) under a 1.8 um strap where T34 had 147 (21 rows of 7) under 1.6 um. The crossings that take vias
went from 3,201 to 11,640 with the M8 pitch at a quarter: 1,572 on VDD, 5,752 on VSS and 4,316 on VDD_CLI in R1,
the VSS and VDD_CLI ones mostly in the partition grid over the partitions.

M8.S.8 asks for 1.0 um between M8 shapes when one of the edges is 1 um or longer. The technology LEF's spacing
table asks the same for M8 wider than 1 um on a parallel run of 1.8 um. Every M8.S.8 marker is the 0.4 um gap
between the VDD and VSS straps of one M8 pair (each marker is 0.4 um high and lies off the metal). T34's 1.6 um
straps broke the rule in the same way, and R1 has four times the pairs. M9.S.8 marks the 0.4 um gaps between the
M9 straps of a group, a spacing that T37 kept, and its count stayed at about 100.

The other 17 rules lie in cells, rows, signal routing and the grid's layers below M7, which T37 did not change.
In the common windows seven of them are unchanged and the rest moved by at most 460 markers (V5.M6.AUX.2),
which follows R1's new global route of the top's signals.

Fix
---

Two connections of the core and partition grids change, and no strap changes.

* M7 to M8 vias take a cut pitch of 0.156 um in both directions, twice the least. A full crossing holds 48 cuts
  (12 rows of 4) instead of 161, and the 84 VSS crossings that overlap only 0.336 um of an M7 strap hold 24
  instead of 92.
* M6 to M7 vias take a cut pitch of 0.08 um across the M7 strap (was 0.34 um), with the row pitch as before. A
  full crossing holds 21 cuts (3 rows of 7) instead of 6. The reason for the old 0.34 um pitch is not recorded.

The V7 change alone raised the drop (table below), because each V7 array's resistance rises 3.35 times. The M6 to
M7 arrays were already the grid's largest via drop. From the segment currents of R1's sign-off ir check
(ir/NET.current.csv) and the kit's 8.2 ohm a cut (the platform's setRC.tcl), a six-cut V6 array drops up to
0.66 mV on VDD and 0.91 mV on VSS, and a 161-cut V7 array at most 42 uV. The extra V6 cuts win back more than
the V7 change costs.

The via outlines keep their size, so every strap, via outline and M9 pin of the supply nets (305,442 shapes) is
as in R1's grid. On a copy of R1's scan database the grid script before the change gives a database byte for byte
equal to R1's pdn.odb. After the change the grid holds 556,704 V7 cuts (R1 1,868,244, T34 452,403) and 254,709
V6 cuts (R1 73,338). `make bump-sources-check` passes, because M9 is unchanged. None of the 421 V6 cuts of R1's
signal routing comes within 45 nm of a new V6 cut of the grid. On R1's routed layout with the new via
definitions, `signoff run signoff/clie_top.toml --only grid -j 1` passes 9 of 9 items (every supply fed, no pin
or shape cut off, 279 s).

Scaled by the cuts, R1's sign-off counts would become about 108,000 for V7.M8.AUX.2 and 52,900 for V6.M7.AUX.2,
and the unjudged total about 389,000 (T34 331,838, R1 605,399). These are estimates until a sign-off run reads a
layout with the new grid.

Static drop
-----------

The drop was read by the sign-off ir check on R1's routed layout with each trial grid, in the way of run T37's
trials. An OpenROAD Python script set the via definitions of R1's final database to those of the trial grid,
which leaves every shape outline as it was. `signoff run signoff/clie_top.toml --only ir -j 2` (signoff 1.6d)
then ran with its own --out folder, on a build folder whose other inputs are links to R1's build, with a copy of
the partition's sign-off report and the committed feed points. With R1's final database unchanged, the same
set-up reads R1's sign-off figures to the last digit. Each run took 923 to 943 s of the check and at most
5.7 GB.

.. list-table::
   :header-rows: 1

   * - grid on R1's routed layout
     - VDD
     - VDD_CLI
     - VSS
   * - R1 (T37's grid), R1's sign-off run
     - 1.7629% (12.3 mV)
     - 1.1636% (8.14 mV)
     - 1.2666% (8.87 mV)
   * - R1 (T37's grid), this set-up
     - 1.7629% (12.3 mV)
     - 1.1636% (8.14 mV)
     - 1.2666% (8.87 mV)
   * - V7 at 48 cuts
     - 1.7759% (12.4 mV)
     - 1.1770% (8.24 mV)
     - 1.3124% (9.19 mV)
   * - V7 at 48 cuts, V6 at 12 cuts (0.16 um pitch)
     - 1.7631% (12.3 mV)
     - 1.1407% (7.98 mV)
     - 1.2771% (8.94 mV)
   * - V7 at 48 cuts, V6 at 21 cuts (committed)
     - 1.7574% (12.3 mV)
     - 1.1244% (7.87 mV)
     - 1.2616% (8.83 mV)

The worst VDD point stays at clkbuf_4_0__f_clk_trunk_q3_14_net (642.654, 501.39) and the worst VDD_CLI point at
u_part7. The worst VSS point moves to clk_trunk_q2_13 (631.584, 225.18) once V7 is thinned. The currents of R1's
run had put the V7 change's cost at no more than about 90 uV, which held for VDD (+0.09 mV) and not for VSS
(+0.32 mV).

Diagnostic DRC on two windows
-----------------------------

This is a diagnostic run, not a sign-off check. It used two of R1's sign-off windows, one in the spine at
(46, 27), x 456.2 to 466.2 um and y 267.5 to 277.4 um, and one over u_part5 at (30, 6), x 297.5 to 307.5 um and
y 59.4 to 69.3 um. The deck.drc of the sign-off runs ran on each window alone with KLayout in one thread.

The first test runs on the full layout. R1's own sign-off GDS of each window was copied, and its V6 and V7 grid
cuts were replaced by those of the new grid within the span of the old ones. Unchanged, both windows give R1's
sign-off lyrdb counts rule for rule (38 s and 4 s a window).

.. list-table::
   :header-rows: 1

   * - rule
     - spine, before
     - spine, after
     - u_part5, before
     - u_part5, after
   * - V7.M8.AUX.2
     - 872
     - 252
     - 883
     - 258
   * - V6.M7.AUX.2
     - 30
     - 84
     - 30
     - 84
   * - M8.S.8
     - 2
     - 2
     - 2
     - 2
   * - M9.S.8
     - 0
     - 0
     - 1
     - 1
   * - V5.M6.AUX.2
     - 56
     - 56
     - 58
     - 58
   * - V4.M5.AUX.2
     - 328
     - 328
     - 116
     - 116
   * - V2.M3.AUX.2
     - 82
     - 82
     - 0
     - 0

The second test builds the grid itself. The grid script ran in OpenROAD (`make -f flow/flow.mk do-pdn-top
NUM_CORES=2`, 9 s) on a copy of R1's scan.odb, before and after the change. Every instance was then removed and
the supply wiring written as DEF, which KLayout read with the flow's layer map, and each window was streamed to
GDS with every shape that comes within 0.594 um of it kept whole (17 s and 4 s a window). The partition draws
nothing above M6, and the top carries no signal on V7 or M8. V7.M8.AUX.2 fell from 872 to 252 in both windows,
V6.M7.AUX.2 rose from 30 to 108 in both, and M8.S.8 (2 and 2), M9.S.8 (0 and 1) and the markers of the grid's
own V2 to V5 stacks were unchanged.

No other rule has a marker in any of these windows, before or after.

M8 spacing
----------

M8.S.8 cannot be met at a 1.8 um width and a 5.4 um pitch, because the two gaps of a pair add up to 1.8 um and
each must be 1.0 um. A trial grid with 1.7 um M8 straps at a 1.0 um spacing was built on the same scan database.
pdngen built it at offsets of 0.5, 0.7, 3.0 and 3.5 um and left an unrepaired M7 channel at 1.0, 1.2, 1.5, 2.0 and
2.5 um. At 0.5 um, M8.S.8 fell from 2 to 0 in both grid-only windows. The trial takes 5.6% of the M8 metal away,
and its drop was not read, so it is not committed. M9 would need narrower straps for M9.S.8, because a group of
three 2.4 um straps at 1.0 um spacing is 9.2 um wide, the width of the 2.8 um group that T37 found crossing the
east partition column's edge.

Not done
--------

* No sign-off drc run on a layout with the new grid, and no flow run past the grid stage with it. The counts
  after the change come from the two diagnostic windows and from scaling by the cuts, and the drop from R1's
  routed layout with the via definitions replaced.
* The sign-off routing check on that layout was not run to its end. Alone and with -j 1 it held more than
  8 GB within 90 s, above this run's memory budget, and was stopped, so the rule check of the signal routing
  against the new V6 cuts rests on the 45 nm distance above and the two windows.
* The analysis scripts (lyrdb tally, window location, marker and GDS comparison, via currents, via replacement)
  ran from the build folder with KLayout's Python module and OpenROAD, and are not committed.
* The M8 and M9 spacing, above, is left as it is.
* The deck's M9.W.5 is described as a 2.0 um maximum width, but as written it marks only shapes wider than
  4 um, so the 2.4 um M9 straps pass it. The technology LEF gives M8 a maximum width of 2.0 um and M9 none. This
  was not taken further.
