Run T37: the top's power grid, read on T34's routed layout
=========================================================

Why
---

The whole sign-off run of T34 read a static drop of 2.50% on VDD, 2.75% on VDD_CLI and 2.24% on VSS against the
specification's 1.8%. From the check's own segment currents (ir/NET.current.csv) and the kit's sheet resistances,
the M8 and M9 straps, 1.6 um wide with M8 at a 21.6 um pitch, carried 55% (VDD_CLI), 60% (VDD) and 50% (VSS) of
the grid's loss, and the worst VDD and VSS points were clock and output buffers in the east strip, about 20 um
east of the last bump column.

How
---

The top routes no signal above M7, so a grid that changes only M8, M9 and their vias can be judged on a routed
layout without routing it again. For each trial grid, flow/scripts/pdn_top.tcl with the trial's widths and pitch
ran on T34's scan stage database; a short OpenROAD Python script then replaced the supply nets' special wiring
and M9 pins of T34's final database with the trial grid's, leaving every cell and signal wire as it was;
`make bump-sources` wrote the feed points from the trial grid; and `signoff run signoff/clie_top.toml --only ir`
(signoff 1.6d, about 18 minutes each) read the drop. The scripts of the trial lived outside the repository and
are not committed. The committed grid is trial m: the committed pdn_top.tcl, run on T34's scan database, gave
a database byte for byte equal to trial m's, and the committed feed points are the ones that trial m read.

With the grid of T34 put back the same way, the check read 2.50%, 2.75% and 2.24%, as in T34's own sign-off
run, so the substitution itself changes nothing that the check measures.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - M9 width (um)
     - M8 width / pitch / offset (um)
     - VDD
     - VDD_CLI
     - VSS
   * - T34's grid
     - 1.6
     - 1.6 / 21.6 / 2.0
     - 2.50%
     - 2.75%
     - 2.24%
   * - h
     - 1.6
     - 1.6 / 10.8 / 2.0
     - 2.06%
     - not read (see below)
     - 1.84%
   * - g
     - 2.4
     - 1.6 / 10.8 / 2.0
     - 1.93%
     - not read (see below)
     - 1.43%
   * - j
     - 2.4
     - 1.8 / 10.8 / 2.0
     - 1.90%
     - 1.59%
     - 1.93%
   * - k
     - 2.4
     - 1.6 / 7.2 / 2.0
     - 1.86%
     - 1.41%
     - 1.37%
   * - l1
     - 2.4
     - 1.6 / 5.4 / 1.0
     - 1.79%
     - 1.23%
     - 1.29%
   * - m (committed)
     - 2.4
     - 1.8 / 5.4 / 1.0
     - 1.76%
     - 1.16%
     - 1.26%

In trials g and h the check ran without the partition's own sign-off report in its build folder, took the
partitions' power as zero and read 0.00% on VDD_CLI; their VDD_CLI figures are not figures. Their VDD and VSS
figures carry the top's cells alone, as in every other trial, less the partitions' small VSS share.

Grids that pdngen or the grid script would not build: M8 at 2.0 um, the layer's widest (pdngen could not
repair an M7 channel at the die's south edge; the technology asks two cuts from 1.805 um up, which 0.544 um M7
straps do not hold); M8 at a 5.4 um pitch with an offset of 2.0 or 1.5 um (an unrepaired M7 channel at the
north edge); M9 at 2.8 or 3.2 um (a strap over the east partition column crossed the partition's edge, which
the script refuses).

The worst VDD point stays at the two clock trunk buffers in the north-east corner of the east strip
(clkbuf_4_0 and clkbuf_4_1 of clk_trunk_q3_14, at 642.654, 501.39), 1.76% in trial m; the next are the clock
and IRC buffers of the east strip beside the spine (1.8% in trial g). Moving those buffers is a clock-tree
change and was not tried.

Cost
----

The flow's extraction (OpenRCX with the platform's rules) of T34's layout with grid m gave 0.17% more signal
capacitance in all than with T34's grid: 0.07% on the IRC response wires and 0.18% on clock nets, at most 17%
on one short net (u_cfg/_2935_, 17.9 to 20.9 aF). The timing effect was not read here; the release run routes
the top on this grid and reads it.

Not done
--------

* No DRC run on a trial layout. pdngen drew the vias; a scripted count found every one of the 6,648 M8-M9 vias
  of grid m under an M9 strap of its own net after the script's M9 cuts (1,799 in T34's grid). The release run's
  drc check is the first rule check of this grid.
* The feed points still cover 1.6 um of each 2.4 um strap's width (scripts/bump_sources.py), which underrates
  the feed a little.
