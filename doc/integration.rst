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

Power-cycle simulation
----------------------

``make power-cycle-top`` runs the testbench's ``power_cycle`` test in Icarus on the final netlists of the top and
its eight partitions, with every flop unknown at the start. The bench is written for both Verilator and Icarus, so
this run uses the same stimulus, case files and reference tables as the sign-off bench. The test powers up as every
test does, writes the workload case's configuration and starts the workload's guard beats with every read request
held valid. After 300 cycles of traffic it asserts pwr_iso for all eight carriers and pwr_rst_n two cycles later,
and VDD_CLI falls 24 cycles after pwr_iso. The rail stays off for 145 cycles, during which beats and requests are
still offered and STATUS is read over the register port. pwr_rst_n and pwr_iso are held for 40 cycles after the
rail returns and then released together. The beat counts were kept through the reset, so every carrier is aligned
with CARRIER_ALIGN, and the whole workload then runs from its first beat on the configuration written before the
power-down, with every check of the bench against the reference model's tables.

The rail is modelled in a module that tests/gate/power_cycle.py writes beside the bench from the netlists. While
VDD_CLI is off, every output port of the eight partitions, the stored bit of each of their flip-flops and
clock-gate latches and the read port of each SRAM are forced to X, and every SRAM word is written X. At power-up the
notifier of each of those cells is toggled, which leaves the stored bit X in the kit's primitive, the SRAM words are
written X again, and the forces are released.

From the fall of the rail to the release of the isolation, the bench compares every top output with its clamp
value at every cycle:

.. list-table::
   :header-rows: 1

   * - outputs
     - value with VDD_CLI off
   * - irc_req_ready, irc_rsp_valid, irc_rsp_data, irc_rsp_status, irc_rsp_slot, irc_tbl_valid, irc_tbl_slot,
       scan_out[31:0]
     - 0
   * - gb_ready
     - 1, because the beats of isolated carriers are accepted and discarded
   * - scan_out[35:32], reg_ack, reg_rdata
     - known (the top's own chains and the register port)

On run R1's netlists (GATE_FLOW set to the release build's flow folder) the check fails after the power-up, and
the failure is not caused by the power cycle:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - traffic, pwr_iso at edge 2,227, pwr_rst_n at 2,229, VDD_CLI off at 2,251
     - passes, 78 beats accepted before the rail falls
   * - every top output at its clamp value from the fall of the rail to the release at edge 2,436
     - passes on all 184 cycles, STATUS reads 0x00FF_FF00 with the rail off
   * - flip-flops and latches unknown when the rail returns at edge 2,396
     - 98,632 of 98,632 (12,329 in each partition)
   * - workload after the release
     - fails at the first read, edge 6,924: port 0, group 0, quad 0 returns X in pair 0 (bits 31 to 0), the
       other three pairs as the reference model's table. With --keep-going every group read from that table
       (0 to 18 before the bench's limit of 20 failures) has X in pair 0 of quad 0 and nothing else wrong
   * - the same netlists and rail model in ``+test=workload``, four states, no power cycle
     - fails in the same way at its first read (edge 6,322)
   * - run time
     - 45 s to compile and 43 min of simulation to edge 6,924, on one core beside other jobs

The X enters through the decay fitter. In the plain workload, partition 0's fit accumulator of edge 0
(u_cov_interp/u_fit/g_edge[0].acc_s6) turns from known to X at edge 3,960, before the first table, and the slope
register of entry 0 of the interpolation lanes (quad 0, pair 0) follows at edge 3,967. In partition 0 no SRAM
word is written with X during the run, and no read of the accumulation banks up to edge 4,100 returns a word
that holds X, so the X comes from state in the fitter's pipeline and not from the SRAMs. The RTL passes the same
power_cycle test in Icarus with the figures of the workload run (877 beats per 1,000 cycles, read latency 7, table
latency 1,850).

The X is pessimism of the netlist (run X1). acc_s6 has no reset in R1's RTL, and first_pipe[4] zeroes it at the
first term of each sum. Synthesis merges that zero into the adder, and at the stream's first sum, with the term,
valid_pipe[4] and first_pipe[4] all known, the logic of acc_s6[1] gives X for the unknown old sum although every 0
or 1 value of it gives 0. The X rises through the carries until the next sum begins, so only the first sum of the
stream (quad 0, pair 0) is lost. acc_s6 is cleared at reset since commit 4a5c753, and R1's netlists predate that.

On run R3's final netlists, the first layout of both levels with acc_s6 cleared at reset, the check passes in
``make signoff`` (51 min on one core beside other jobs): VDD_CLI off at edge 2,239, 24 edges after pwr_iso, and
back at edge 2,384; 98,632 of 98,632 flops and latches unknown at power-up; every top output at its clamp value on
184 edges; then the whole workload with 877 beats per 1,000 cycles, read latency 7 and table latency 1,850 (limit
1,864). Both bad cases fail on R3's netlists as they should. Run R4's final netlists give the same figures (56 min
on one core beside the top's sign-off run), and both bad cases fail on them too.

The check must fail on two bad inputs, and each target passes only when it fails with the expected message.
``make power-cycle-bad-clamp`` drops pwr_iso[5] at the top's pin eight cycles into the off time, which opens that
partition's clamps on its unknown outputs. On run R1's netlists the bench reports unknown bits in scan_out[23:20]
and irc_tbl_slot[23:20] three cycles later (6 min in all). ``make power-cycle-bad-output`` runs a copy of the
partition netlist in which sts_slot[0] is held at 0. That bit shows only when the first table after the power-up
completes, and the bench reports slot count 0 where 1 is due on carrier 0 at edge 6,916, eight cycles before the
read that fails on the good netlists (43 min). Both targets pass on run R1's netlists.

No read burst is in flight when the isolation is asserted, because the first table needs a whole slot and a
refresh of 1,728 cycles, which the 300 cycles of traffic do not reach. Bursts cut by an isolation are checked at
RTL by ``+test=r4_iso``. The three targets run in ``make signoff``, each with a time limit, and not in CI.

``make four-state-part`` looks for unknowns of this kind in the partition alone, in about 7 minutes on one core. It
runs the RTL workload in Icarus with partition 0's ports recorded at every falling edge of its clock, then drives
the partition netlist (``GATE_PART_NETLIST``, the final netlist by default, flattened first when it keeps its
hierarchy) with those inputs from a start with every flop and SRAM word unknown. It fails on any output bit that is
unknown or differs from the RTL where the RTL is known (scan_out aside, which carries the chains in a stitched
netlist), and on any state cell that turns unknown after it was known, from edge 45 on. ``make four-state-part-bad``
holds sts_slot[0] at X and passes only when the check fails on that bit alone.

.. list-table::
   :header-rows: 1

   * - partition netlist
     - output bits unknown, wrong
     - state cells unknown again
   * - R1's final netlist
     - 8,430 from edge 6,307 (read data of pair 0), 0
     - 792, the first acc_s6[3:2] at edge 3,948
   * - synthesized at commit 4a5c753
     - 0, 0 on 11,593 edges
     - 0

Both targets run in ``make signoff`` too, beside the partition's own checks, and not in CI.

Scan
----

In test, test_mode and scan_en are 1 and scan_clk clocks every flop of both levels. pwr_iso must be held at 0,
rst_core_n at 1, and every partition powered, because the partitions' scan outputs pass through the clamps. The
clamp-enable registers (one for each partition at the south pins and a copy beside each partition) and the
registered core reset with its copy in the reset tree are not in any chain, so they follow pwr_iso and rst_core_n
during shift. The kit's scan flop has only an inverted output, so each chain inverts a value once for
every flop it passes. Each chain's length is in the flow's chains.rpt.

Pins
----

Signal pins stand on the west, east and south edges in pairs on two layers of one direction (M4 and M6 on the west
and east edges, M3 and M5 on the south edge). No pin stands on the north edge.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - position
   * - gb_*
     - west
     - centred on the spine, 0.384 um pairs
   * - irc_* of port k
     - east
     - one group of 148 pins in 0.576 um pairs; ports 0 to 3 in the north half, port 0 nearest the spine and port 3
       at the north-east corner; ports 4 to 7 in the south half, port 4 nearest the spine and port 7 at the
       south-east corner
   * - reg_*, rst_reg_n
     - south
     - in the channel between partition columns 0 and 1, 0.144 um pairs
   * - scan_in and scan_out 32 to 34
     - south
     - just east of that channel, beside the register port's core-side registers
   * - clk_reg, rst_core_n, test_mode, clk_core, scan_en, scan_clk
     - south
     - in the channel between columns 1 and 2, 0.576 um pairs
   * - pwr_iso, pwr_rst_n
     - south
     - in the channel between columns 2 and 3, 0.288 um pairs
   * - scan_in and scan_out 0 to 31
     - south
     - below each partition column's scan pins, the chains of the column's two partitions together, 0.288 um pairs
   * - scan_in and scan_out 35
     - south
     - at the south-east corner

Hand-off views
--------------

``make views`` writes the hand-off of each level into ``build/views/clie_part/`` and ``build/views/clie_top/``. It
depends on the flow's stage targets of both levels, so a stage whose inputs are unchanged is skipped, and it adds
one keyed stage of its own (``views-top``) for the top's Liberty views and LEF abstract. The copies, the netlists
and the SDCs are written again on every call. Apart from the UPF, every file is written from the level's final
database or is a copy of a file that the flow wrote from it. The readers below are those of the flow's own files, of which the hand-off
files are copies or rewrites.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - read here by
   * - GDS
     - ``LEVEL.gds``, a copy of ``final.gds``
     - none
     - sign-off of each level, and the partition's also by the top's GDS step and the top's sign-off
   * - LEF abstract
     - ``LEVEL.lef``
     - none
     - the partition's by the top's flow from floorplan on, the top's GDS step, ``make bump-sources`` and the top's
       sign-off, the top's by nothing
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT and FF
     - the partition's by the top's flow (SS and FF) and the top's sign-off (all three), the top's by nothing
   * - netlist
     - ``LEVEL.v``, identical to ``final.v``
     - none
     - flat timing, the scan shift and power-up simulations and ``make slvt-share``
   * - netlist with power pins
     - ``LEVEL_pg.v``
     - none
     - nothing
   * - SPEF
     - ``LEVEL.spef``, a copy of ``final.spef``
     - the kit's one extraction corner, used at SS, TT and FF
     - flat timing, the partition's Liberty views and the SDC sessions of ``make views``
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - func and shift
     - the read-back in ``make views`` only (the flow and sign-off read the source constraints)
   * - UPF
     - ``clie.upf``, a copy of ``constraints/clie.upf``
     - none
     - nothing

No tool here has read the top's LEF abstract or Liberty views, either netlist with power pins, or the UPF. The
written SDCs have been read only by the read-back described below.

The Liberty views are written one corner per session from the level's constraints in the flow's mode, with
TIMING_VIEW set so that they carry no set_driving_cell. The partition's are the views of the flow's views-part
stage. The top's are written by the same script and read the partition's view of the same corner. The top's
constraints hold test_mode at 0 in the flow, so the top's views time the clk_core and clk_reg paths and contain no
scan_clk arcs. Note that, unlike the partition's, the top's constraints keep the flow's scan_en exceptions when
TIMING_VIEW is set (the twelve-cycle multicycle toward clk_core and the 9 ns bound toward clk_reg). They make no
difference to the views. The top's SS view of run R1, written once with them and once without, is the same file.

The partition's views replace write_timing_model's setup and hold values by tables over clock and data pin slew,
timed with the constraints' derates (run V1). The top's views keep the scalar values, because scan_en is checked
against both clk_core and clk_reg and the tables are written for a pin with one related clock only (message
FLW-138). The top's setup and hold values are therefore nominal, without derate and at no pin slew, and an
integrator should add margin to them. On run R2's top, ``make views`` first stopped at the check tables
(FLW-133, one clock expected); with the change the SS view of R2's top is written, with FLW-138. The TT and FF
views and the rest of ``make views`` were not run on R2.

The kit's OpenRCX rules (``rcx_patterns.rules`` of the asap7 platform) contain a single extraction model, so
OpenRCX gives one corner. Each level therefore has one SPEF, the flow's extraction after the ECO, and it serves
SS, TT and FF alike. There is no RC-best or RC-worst SPEF.

Both netlists leave out the filler, decap and tap cells. The netlist with power pins connects VDD_CLI and VSS at
every cell of the partition, and VDD, VDD_CLI and VSS in the top, where each partition instance takes VDD_CLI and
VSS.

``make views`` copies ``constraints/clie.upf`` into both folders and fails when the file is missing.

Hand-off SDC
~~~~~~~~~~~~

The SDC of each mode is written by write_sdc, in a session that reads the final database, the SPEF at SS, TT and
FF, and the source constraints with SIGNOFF_MODE set to the mode. A written SDC is handed off rather than the
source file with its mode, because the source files are not complete without this project's tools and layout.
They take their mode from SIGNOFF_MODE and source sign-off's sdc.tcl, which is not part of the hand-off.
Their port budgets count from the register nearest the mean clock arrival, which sdc.tcl finds by measuring the
propagated clock tree of the loaded layout. The written SDC contains the result: the mode's case analysis,
propagated clocks, and every port budget against its reference pin (in the partition's func SDC,
``u_smp_fifo/g_entry[3].entry[118]$_DFF_P_/CLK``). It contains none of the flow's own exceptions, which apply
only when no mode is given. A written SDC belongs to one layout, so ``make views`` writes it again from every
final database. The source files remain the statement of intent. Times are in ps and capacitances in fF, the units
of the kit's libraries, because write_sdc writes no set_units.

Each written SDC is read back in a session of its own. It must apply without a warning and give the same figures as
the source constraints within 0.01 ps at SS, TT and FF: the worst and the total negative slack of setup and of
hold, and the worst setup and hold slack at the outputs. ``make handoff-sdc-bad`` removes the reference pins from
the partition's func SDC and passes only when the read-back rejects it.

Test on the release build
~~~~~~~~~~~~~~~~~~~~~~~~~

The recipes were run on a copy of the final databases, netlists, SPEF, GDS and partition views of run R1, with
FLOW_BUILD pointing at the copy and a placeholder file in place of ``constraints/clie.upf``, which is not yet
committed. The stage targets were not run there, because the stage keys of run R1 name another checkout, so
``do-views-top`` and ``do-handoff`` were called directly.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``do-views-top`` (top's Liberty views and LEF abstract)
     - written; a second call through its stage key was skipped
     - 2.0 min, then 0 s
   * - ``do-handoff`` without the UPF
     - stopped at the UPF, nothing written
     - 0 s
   * - ``do-handoff`` (``make -j 2``, one thread a session)
     - both folders written; each of the four SDCs read back with 18 of 18 figures as from the source
     - 8.4 min
   * - ``handoff-sdc-bad``
     - the read-back rejected the SDC without reference pins (18 figures differ)
     - 2.1 min

The read-back of the top's func SDC gave a setup slack of -201.2 ps at SS and the shift SDC a hold slack of
-70.8 ps at SS, the same figures as the top's sign-off run of R1.

On the build of release 1.1 (run R7) ``make views NUM_CORES=2`` ran through its stage targets: every layout stage
was skipped by its key, views-top wrote the top's three Liberty views and its LEF abstract (the LEF step 97 s),
and both folders were written in 13 minutes. Each of the four SDCs read back with 18 figures as from the source;
the top's func SDC gives setup +1.66 ps at SS and hold +4.40 ps at FF, the figures of the flow's extraction of
R7's final top. ``handoff-sdc-bad`` was not run on R7's build.

The partition's views give each input's setup and hold check as a table over the slew at clk_core (5 to 160 ps)
and at the input (5 to 640 ps), timed with the partition constraints' derates of 0.95 and 1.05. The top derates the
views' clock-to-output arcs like any cell delay but leaves check arcs as they are, so the derates must be in the
tables. A slew beyond 640 ps is extrapolated. The views carry no slew limit on their inputs, although the kit's
cells behind them allow 320 ps (run V1 found up to 566 ps at u_part1's rd_req pins). The clock net is split at
the pin, and on the read request paths the views give setup at SS about 2.5 ps more slack than flat timing
(``make boundary-check``, run V1).
