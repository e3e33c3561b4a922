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
5. Power up the partitions as "Power sequences" describes.

Power domains
-------------

The power intent of the macro is in ``constraints/clie.upf``. It gives the supply ports and nets VDD, VDD_CLI and
VSS, each port on the net of its name, and two domains.

.. list-table::
   :header-rows: 1

   * - domain
     - elements
     - primary supplies
     - states of the power supply
   * - PD_TOP
     - the top scope, ``clie_top``
     - VDD and VSS
     - on at 0.7 V
   * - PD_CLI
     - the partitions ``u_part0`` to ``u_part7``
     - VDD_CLI and VSS
     - on at 0.7 V, or off

The power state table has two states: ``run`` (both rails on) and ``partitions_off`` (VDD_CLI off, VDD on). VDD is
never off. The design holds no power switch, because the board regulator switches VDD_CLI.

Every partition output is isolated in the parent, clamped to 0 and supplied from VDD and VSS. The kit has no
isolation cells, so the eight strategies ``iso_part0`` to ``iso_part7`` describe the AND clamps that the top's RTL
already holds (``iso_clamp``, instance ``carrier[k].u_clamp``, 160 gates each), and nothing is inserted for them.
The isolation signal of partition k is the clk_core register ``u_pwr/iso_hold_reg_local[k]`` with sense high. It
follows pwr_iso[k] through the pin register ``u_pwr/iso_hold_reg[k]``, and rst_core_n sets it. Both rails are
0.7 V, so no signal is level shifted, and the file says so with a ``-no_shift`` strategy.

The switched logic is kept to whole partitions. Each is a hard block with its own VDD_CLI and VSS rails, and no
switched cell stands in the top's rows, because the top's grid is split between the rails by region (VDD_CLI straps
over the partitions only, see the plan, section Grid). The references on supply islands treat two supply voltages
rather than a switched rail, but the layout cost that they describe applies in the same way. Mixing two supplies
among the rows of one block needs supply nets kept apart and well gaps between rows of different supplies, and
the placement must then conform to the rail pattern, at a cost in area and wire length (*Floorplanning with
Aggressive Power Optimization*, sections Background and Objective and Survey on existing literatures; *Power
Optimization Issues in Dual Voltage Design*, section Introduction). The cells at a supply boundary are an overhead
of their own that has to be kept small (*Power Optimization of Delay Constrained Circuits*, section Introduction;
*Floorplanning with Aggressive Power Optimization*, section Background and Objective), so the boundary is held to the partition pins and its cells are counted (see "Boundary cells").

``make upf-check`` holds the file against a routed top (``UPF_DB``, by default ``build/flow/clie_top/final.odb``).
It runs the clamp trace first and then checks that every ``clie_part`` instance is in the switched domain, that
the supply ports and nets of the file are the routed top's, that every supply pin is on its domain's primary net
(partition power pins on VDD_CLI, every other cell on VDD), that the states keep VDD on and let VDD_CLI go off,
and that each partition's strategy names the register that the trace found gating its clamps, with the polarity,
clamp value and supply that the gates have. ``make upf-check-bad`` passes only when the check fails on a copy of
the file without ``u_part5`` in PD_CLI and on a copy with PD_CLI on VDD.

OpenROAD's ``read_upf`` sources the file as Tcl and stops at its first line, because OpenROAD has no
``upf_version``, ``set_design_top``, supply or state commands. Of the file's other commands it knows
``create_power_domain``, ``set_isolation`` (without ``-elements``, ``-isolation_power_net`` and
``-isolation_ground_net``) and ``set_level_shifter``. It keeps domains and strategies in the database, and only a
later floorplan initialization acts on them: each domain other than the top's becomes an exclusive region, and the
isolation strategies are applied to the domain's connections. The check therefore reads the file itself and gives
OpenROAD only the commands that it knows, and the flow never reads the file.

Power sequences
---------------

The power controller drives pwr_iso[k] and pwr_rst_n[k] on clk_core, and clk_core must run through every step.
The clamp enable is registered twice in the top, so the clamps of partition k close on the second clk_core edge
after pwr_iso[k] rises. VDD_CLI is shared by all eight partitions, so the rail is switched only when every
partition has been taken down. A partition can be held isolated and in reset with its rail on.

Power-down:

1. Assert pwr_iso[k].
2. At least two cycles later, assert pwr_rst_n[k] = 0.
3. Switch VDD_CLI off, in the same cycle as pwr_rst_n[k] or later.

While the rail is off, pwr_iso[k] stays 1 and pwr_rst_n[k] 0. The carrier's beats are accepted and discarded,
and irc_req_ready[k] is 0.

Power-up:

1. Switch VDD_CLI on with pwr_iso[k] = 1 and pwr_rst_n[k] = 0.
2. Hold pwr_rst_n[k] = 0 for at least 32 cycles after the rail is stable, then release it.
3. Release pwr_iso[k] in the same cycle as pwr_rst_n[k] or later.

.. list-table::
   :header-rows: 1

   * - interval, in clk_core cycles
     - minimum
   * - pwr_iso[k] rising to pwr_rst_n[k] falling
     - 2
   * - pwr_iso[k] rising to VDD_CLI switched off
     - 2
   * - VDD_CLI stable to pwr_rst_n[k] rising
     - 32
   * - pwr_rst_n[k] rising to pwr_iso[k] falling
     - 0

The partition needs no reprogramming after power-up, because its configuration is kept in the top. Its carrier
starts again at the next slot, and irc_req_ready[k] rises when its first new table is complete. The power cycle of
``make power-up-top`` runs these steps on the final netlists with the partition's outputs unknown while its rail is
off: pwr_rst_n[k] and the rail fall two cycles after pwr_iso[k], pwr_rst_n[k] rises 32 cycles after the rail
returns, and pwr_iso[k] falls one cycle later. It passed in run R1.

Boundary cells
--------------

The cells at the domain boundary are the clamp gates, one AND gate for each partition output, all on VDD. The
counts below were printed by ``make upf-check`` on the routed top of run R1 (``UPF_DB`` set to a copy of that
run's ``build/flow/clie_top/final.odb``). Repeaters are the buffers on each clamp enable between its register and
its gates.

.. list-table::
   :header-rows: 1

   * - partition
     - outputs
     - clamp gates
     - clamp area (um2)
     - enable repeaters
   * - ``u_part0``
     - 160
     - 160
     - 19.89
     - 15
   * - ``u_part1``
     - 160
     - 160
     - 19.83
     - 3
   * - ``u_part2``
     - 160
     - 160
     - 19.83
     - 6
   * - ``u_part3``
     - 160
     - 160
     - 19.83
     - 3
   * - ``u_part4``
     - 160
     - 160
     - 19.83
     - 5
   * - ``u_part5``
     - 160
     - 160
     - 19.83
     - 3
   * - ``u_part6``
     - 160
     - 160
     - 19.89
     - 3
   * - ``u_part7``
     - 160
     - 160
     - 19.83
     - 5
   * - total
     - 1,280
     - 1,280
     - 158.75
     - 43

The 1,280 clamp gates take 2.56% of the area of the top's own logic cells in run R1 (40,639 cells, 6,202.94 um2,
without the partitions, fill, decap and tap cells), and 0.06% of the top's design area of 256,552 um2 with its
eight partitions.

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
