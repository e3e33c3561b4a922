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
that holds X, so the X comes from state in the fitter's pipeline and not from the SRAMs. Sign-off's two-state
simulation of the same netlists passes from random starts (gatesim in run R1), so X pessimism of the netlist is the
likelier cause, but that has not been shown. The RTL passes the same power_cycle test in Icarus with the figures
of the workload run (877 beats per 1,000 cycles, read latency 7, table latency 1,850).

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
