Rosewood-CLIE integration notes
===============================

Rosewood-CLIE is delivered as one hard macro, ``clie_top``, that contains eight copies of the hardened partition
``clie_part``. The chip connects its clocks, resets, power controller, guard bus, register port and the eight IRC
ports, and supplies two rails: the always-on VDD and the switched VDD_CLI. Ports and registers are defined in the
interface document.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - feeds
     - bumps
   * - VDD (0.7 V, always on)
     - the spine, the west strip (guard ingress) and the east strip (IRC ports), the south strip (register port
       and power control), every isolation clamp and every repeater in the channels
     - 50 um pitch over the spine and the strips
   * - VDD_CLI (0.7 V, switched)
     - the eight partitions
     - 50 um pitch over the partitions
   * - VSS
     - everything
     - 50 um pitch throughout, alternating with the supply bumps

The bumps stand on a 50 um grid centred on the die (13 columns by 11 rows, 143 bumps), VSS and supply bumps
alternating in both directions. A supply bump is VDD_CLI where it lies over a partition and VDD elsewhere, which
gives 72 VSS, 40 VDD_CLI and 31 VDD bumps. Each is taken as a 16 um pad on the nearest M9 strap of its net, and the
top's sign-off power run feeds that strap along the pad, at ten points 1.6 um apart (`make bump-sources` writes
them into the top's sign-off configuration from its power grid, and `make bump-sources-check` fails when they no
longer match).

The board regulator switches VDD_CLI for all eight partitions together. The static drop limit is 3% at 1.25 times
peak power, shared as 0.6% inside a partition and 1.8% in the top grid at peak power (2.4% in total). Peak power is
all partitions refreshing while the combiner reads every port.

Reset order at power-up
-----------------------

1. Ramp VDD with clk_core and clk_reg running, rst_core_n = 0 and rst_reg_n = 0. Every clamp is set by rst_core_n,
   so the partitions' outputs are held at 0 whatever VDD_CLI does.
2. Hold rst_core_n low for at least 32 clk_core cycles and rst_reg_n for at least 4 clk_reg cycles, then release
   them in either order. Release rst_core_n before the first guard beat of a slot, because the beat position of
   each carrier is counted from that reset.
3. Program CARRIER_CFG0 and CARRIER_CFG1 for each carrier over the register port. A carrier starts at the first
   slot boundary after it is enabled.
4. Align each carrier whose slot length (S and the guard PRB counts) differs from the reset configuration, or
   whose source started sending before the release of rst_core_n: hold back the carrier's beats, write
   CARRIER_ALIGN with its bit set, wait for reg_ack, and resume with a slot's first beat. The same sequence
   realigns a carrier after any change of its slot length that the source does not make at the same slot
   boundary.
5. Power up the partitions as the next section describes.

Partition power sequence
------------------------

The power controller drives pwr_iso[k] and pwr_rst_n[k] on clk_core. The clamp enable is registered in the top,
so it acts on the second clk_core edge after pwr_iso[k] rises, and clk_core must run through every step.

.. list-table::
   :header-rows: 1

   * - step
     - pwr_iso[k]
     - pwr_rst_n[k]
     - VDD_CLI
     - rule
   * - power-down
     - 1
     - 1, then 0
     - on
     - pwr_iso[k] at least two cycles before the rail falls; pwr_rst_n[k] may fall with it
   * - off
     - 1
     - 0
     - off
     - beats of the carrier are accepted and discarded; irc_req_ready[k] is 0
   * - power-up
     - 1
     - 0
     - on
     - hold pwr_rst_n[k] low for at least 32 cycles after the rail is stable
   * - release
     - 0
     - 1
     - on
     - release pwr_iso[k] in the same cycle as pwr_rst_n[k] or later

The partition needs no reprogramming after power-up, because its configuration is kept in the top. Its carrier
starts again at the next slot, and irc_req_ready[k] rises when its first new table is complete.

Scan
----

In test, test_mode and scan_en are 1 and scan_clk clocks every flop of both levels. pwr_iso must be held at 0,
rst_core_n at 1, and every partition powered, because the partitions' scan outputs pass through the clamps. The
eight clamp-enable registers and the registered core reset are not in any chain, so they follow pwr_iso and
rst_core_n during shift. The kit's scan flop has only an inverted output, so each chain inverts a value once for
every flop it passes. Each chain's length is in the flow's chains.rpt.

Abstracts
---------

The hand-off holds, for each level, the GDS, a LEF abstract, a Liberty timing view for the slow and the fast
corner, the final netlist, SPEF and the SDC for each mode, and the UPF that describes both supply domains. The
Liberty views are written one corner per session from an SDC without a driving cell, so that the fast view carries
the fast clock-to-output.

The partition's views give each input's setup and hold check as a table over the slew at clk_core (5 to 160 ps)
and at the input (5 to 640 ps), timed with the partition constraints' derates of 0.95 and 1.05. The top derates the
views' clock-to-output arcs like any cell delay but leaves check arcs as they are, so the derates must be in the
tables. A slew beyond 640 ps is extrapolated. The views carry no slew limit on their inputs, although the kit's
cells behind them allow 320 ps (run V1 found up to 566 ps at u_part1's rd_req pins). The clock net is split at
the pin, and on the read request paths the views give setup at SS about 2.5 ps more slack than flat timing
(`make boundary-check`, run V1).
