# Rosewood-CLIE

Rosewood-CLIE is the cross-link interference estimator of a sub-band full-duplex base-station baseband chip, in
ASAP7 at 1.2288 GHz. For each of eight 100 MHz uplink carriers it accumulates the 8 x 8 antenna covariance over the
guard PRBs next to each downlink edge, fits an exponential decay of log magnitude against PRB distance, and keeps a
table of interpolated covariances for every two-PRB uplink group, which the interference-rejection combiner reads
over one port per carrier. Eight copies of the hardened partition `clie_part` sit on the switched rail VDD_CLI
around the shared logic of `clie_top` on the always-on rail VDD.

![clie_part after routing](doc/img/clie_part_routed.png)

The routed partition (run P6, cells and macros shown): four 256x128 table banks in two stacks on the west and east
edges, the two 256x64 accumulation banks at the north end of the centre column, and every pin on the south edge.

## Status

The design is not signed off, and no release has been named.

The RTL was frozen at commit 824a843. Three changes have gone in since, each for a report line:

- Commit a8a1af6, a reset tree. The top's sign-off run of R1 gave setup -134.9 ps at SS from u_pwr/core_reset_n,
  the one register that drove every synchronous reset of the top, into carrier 0's IRC registers (and hold
  -35.4 ps on its pin), so the resets now pass one register in each unit. The clk_core domain therefore sees
  rst_core_n one edge later, as the interface states, and the bench follows it.
- Commit 4a5c753, the decay fitter's accumulator cleared at reset, for the line "make power-cycle-top on run R1's
  final netlists ... unknown from the decay fitter's accumulator (u_fit/g_edge[0].acc_s6 unknown at cycle
  3,960)". Run X1 (`runs/X1-fitter-unknown.rst`) found four-state pessimism of the netlist, not a register that
  the design reads before setting it: at the first term of a sum the synthesized logic of acc_s6[1] gives X for
  an unknown acc_s6[1:0], although every 0 or 1 value of those bits gives 0, as the RTL does. No port of the RTL
  sees the change, and the synthesized partition gains 222 cells.
- Commit 6757c8c, the ingress credit restore, for the line "make bench-iso-release on commit 38346e8: an
  isolation alone of 2 edges that ends just before a slot boundary restores the ingress credits to four while
  the partition's FIFO still holds beats of the slot before". Only a reset now restores the count. Across an
  isolation alone the count keeps the beats sent, and a count left short by credits lost behind the clamp is
  restored after 4,096 edges without a beat sent (the interface, section Isolation; run B3). The cost is a guard
  bus held for up to about 4,000 edges when the carrier's next slot starts before the restore (4,081 edges in
  the bench's iso_release test).

The last `make signoff` from a clean checkout is run R1 (`runs/R1-release.rst`, commit 824a843): the partition
ended SIGNOFF PASS (26 checks), the top SIGNOFF OPEN. Since then the top has been laid out again with the changes
of run T41 (`runs/T41-top-closure.rst`): the IRC ports of each half ordered from the spine westmost first, scan
chains walked as short tours and timed in one cycle in the flow, the reset tree, and pads for early port
registers. Its whole sign-off run (on R1's partition layout with run V1's views) ended SIGNOFF FAIL on
crossings and on levels (no partition run has judged V1's views, so the partitions' power was not counted
either), with slack, clocks and electrical open: setup -60.4 ps at SS (R1 -201.2 ps, 655 endpoints down to
24), carrier 0's IRC data +82.2 ps on the flow's extraction (R1 -179.0 ps), hold -51.8 ps at SS and -49.3 ps in
shift, 20 port registers late by up to 71.9 ps, 42 slew pins up to 513 ps. The crossings miss, a synchronizer's
first stage ahead of a scan lockup latch, is mended in the stitch since (not yet through a layout), as is the
scan exemption of the reset tree's register, which T41's scan stage did not yet have. Flat timing, scan shift,
power-up and the clamp trace were not run on T41 (flat timing at SS: func -60.4 / -51.8 ps, shift hold -49.3 ps).

Since R1 the flow and checks have also gained: the power intent (`constraints/clie.upf`) with its check; the
partition views' check tables derated and over pin slew, with a 320 ps input slew limit (run V1: R1's views
were up to 111 ps optimistic on rd_req), held to flat timing by `make boundary-check`; the top grid's via
arrays thinned (run T39: the unjudged DRC growth of R1 was one marker per grid V7 cut); a post-route ECO that
buffers along each net's route on rows only (run T40), left off for the top because its detailed route has not
yet completed (run T42 removes the wires beside the new cells as well, which took the first pass from 5,883
markers to 2,468, but both of its attempts were ended by the out-of-memory killer in the second pass); the
chip-wide SLVT share; IR maps; the hand-off views; a four-state power cycle of the final netlists with the
workload after power-up; a four-state workload of the partition netlist alone, driven with the port values of
partition 0 in the RTL bench; and bench cases for isolation near slot boundaries. The power cycle's workload
meets the decay fitter's unknown on R1's netlists, which predate the accumulator's reset, and stays listed in
`signoff/pending`; it passes on the top and partition synthesized with the reset (run X1). An isolation alone
that ends just before a slot boundary overflowed the partition's FIFO (run B2), and passes since the credit
restore changed (run B3). The next release build reruns both levels from synthesis, since their RTL changed.

![clie_top after routing](doc/img/clie_top_routed.png)

The routed top (run R1, cells shown): eight partitions in two rows about the spine, the guard ingress in the west
strip and the IRC ports in the east strip.

| target | specification | measured | run |
|---|---|---|---|
| guard beats per 1,000 cycles | at least 800 | 877 (slot ends spread over the carriers) | bench workload run, commit b16b4b5 |
| read latency (cycles) | at most 7 | 7 (a spine register on each request leg) | bench workload run, commit b16b4b5 |
| refresh cycles x lanes | at most 1,728 | 1,728 x 1 = 1,728 | bench workload run, commit b16b4b5 |
| table latency less 1,728 / lanes (cycles) | at most 136 | 1,850 - 1,728 = 122 | bench workload run, commit b16b4b5 |
| interpolation lanes | 1 to 3, nearest 27,000 cells | 1 | first synthesis, runs S1 and S2 |
| `clie_part` cells after synthesis | at most 81,000 (1.5 x the 54,000 ceiling) | 71,525; 71,747 with the accumulator's reset | P6; X1 |
| `clie_top` cells after synthesis | at most 39,000 (1.5 x the 26,000 ceiling) | 28,109 at the frozen RTL, 28,131 with the reset tree; the credit restore adds 136 flops, not yet synthesized | R1, T41; run B3 |
| line and branch coverage | at least 90% each | 99.4% and 98.3% (part), 99.6% and 98.7% (top; 99.58% and 98.68% with the reset tree); with the accumulator's reset 99.42% and 98.27% (part); with the credit restore 99.58% and 98.69% (top) | sign-off runs of R1; function run of the reset tree's bench (commit 15c1e59); function runs of X1 and B3 |
| `clie_part` setup slack at SS, sign-off | met | +1.9 ps | sign-off run of R1 (as P6) |
| `clie_part` hold slack, sign-off | met | +3.1 ps | sign-off run of R1 (as P6) |
| `clie_part` static IR drop | at most 0.6% | 0.33% (2.3 mV) | sign-off run of R1 |
| `clie_part` power in the workload's peak window | | 30.1 mW | sign-off run of R1 |
| `clie_part` port-register skew | within 40 ps of the mean | 11 ps | sign-off run of R1 |
| `clie_part` utilization, aspect | 56% +/- 2, 1.6 | 57.6%, 1.600 at placement; 62.4% routed | P6 |
| SLVT share | at most 35% of cells | 22.3% of cells, 21.8% of area (chip: eight partitions and the top, final netlists); 25.3% (part, placed), 19.5% (top, placed) | `make slvt-share` on R1's netlists; P6, T18 |
| `clie_top` placed setup slack at SS | no worse than -41 ps | +0.4 ps (met; R1 -31.5 ps on carrier 0's IRC data) | T41 |
| `clie_top` setup and hold slack, sign-off | met | setup -60.4 ps at SS, 24 endpoints (missed; the clamp enable of carrier 1 through the clamps into scan_out_stage[5]; R1 -201.2 ps, 655 endpoints); hold -51.8 ps at SS, -47.6 ps at FF, -49.3 ps in shift at SS (missed; R1 -35.4, -28.0, -70.8 ps) | sign-off run of T41 (R1) |
| `clie_top` port-register skew | within 40.7 ps of the mean | 20 of 1,826 outside at every corner, late by up to 71.9 ps at SS (missed; a leaf 70 um from scan_out_stage[28]); R1: 32 early by up to 51.4 ps at SS | sign-off run of T41 (R1) |
| `clie_top` static IR drop | at most 1.8% | VDD 1.76% (12.3 mV), VDD_CLI 1.16%, VSS 1.27% (met; the grid of run T37; T34 read 2.50%, 2.75%, 2.24%) | sign-off run of R1 |
| `clie_top` power in the workload's peak window | | 294.3 mW (each partition at the 30.06 mW of its own run) | sign-off run of R1 |
| `clie_top` routing and DRC | clean | detailed route without a marker; routing, LVS (traced to the pins) and DRC on 702 of 3,510 windows pass (605,399 markers in the 20 rules that stock blocks break too are not judged; T34 had 331,838) | R1 and its sign-off run |
| scan shift, four-state power-up, clamp trace | see the requirements | partition: 4 chains of 3,059 pass, power-up passes (200 edges); top: 36 of 36 chains pass, power-up passes (650 edges, nothing unknown), clamp trace 1,280 of 1,280 clamp inputs; each check's bad case fails | `make signoff`, run R1 |
| flat timing (both netlists, each copy's parasitics, flow extraction) | see the requirements | SS func setup -201.2 ps, hold -34.0 ps; SS shift hold -70.8 ps; FF func setup -17.9 ps, hold -25.5 ps; FF shift hold -34.8 ps; beyond the levels' own runs: the read request hops into u_part1 (setup -104.6 ps at SS) and u_part4 (hold -17.1 ps at FF) | `make flat-timing` in run R1, 26 minutes |
| `clie_top` slew, sign-off | at most 320 ps | 42 pins over at SS, worst 513 ps at u_cfg/tbl_valid_q[3]/D (missed; R1 72 pins, worst 704 ps on carrier 0's IRC data) | sign-off run of T41 (R1) |
| die area | `clie_part` at most 32,100 um2, `clie_top` at most 360,000 um2 | 31,216.8 um2 (139.680 x 223.488 um) and 344,866.8 um2 (644.688 x 534.936 um) | R1 and T41 (same outlines); not judged by a whole sign-off run of the partition since the goals joined the limits |
| partition views against flat timing, rd_req pins | within a few ps on every copy | setup at SS within 2.7 ps, hold at FF within 1.0 ps (R1's views: up to 111.3 ps optimistic) | `make boundary-check` on R1's netlists, run V1 |
| boundary cells (clamp gates) | | 1,280 (160 a partition), 158.75 um2, 2.56% of the top's logic cell area | `make upf-check` on R1's routed top |
| four-state power cycle of VDD_CLI, then the workload | clamps hold while off; the workload passes after power-up | clamps hold on 184 of 184 cycles, 98,632 of 98,632 state cells unknown at power-up; the workload fails at its first read (missed; the decay fitter's unknown, as in a plain four-state workload). With the bench since the reset tree, R1's top, which predates the tree, stops at edge 35. Top and partition synthesized at commit 4a5c753: clamps hold on 184 cycles, 98,616 of 98,616 unknown at power-up, then the workload passes with 877 beats per 1,000 cycles, read latency 7, table latency 1,850 (met at synthesis) | `make power-cycle-top` on R1's netlists; on the synthesized netlists, run X1 |
| four-state workload of the partition netlist alone | no output unknown or unlike the RTL, no state cell unknown again once known | R1's final netlist: 8,430 output bits unknown from edge 6,307 (read data of pair 0), 0 wrong; synthesized at commit 4a5c753: 0 unknown and 0 wrong on 11,593 edges, no state cell unknown again (met) | `make four-state-part`, run X1 |
| isolation alone just before a slot boundary | no beat lost | none lost: the 16 isolations of run B2 and 48 more of 1 to 400 edges, released with 1 to 24 beats of their slot to come, each followed by a slot that gives its table; the bus waits at most 4,081 edges for lost credits (the interface allows 4,096) | `make bench-iso-release`, run B3 (B2 missed) |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its asap7 platform at `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog (the netlist simulations), KLayout (GDS and pictures) and Python 3 with its standard
library.

## Use

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks (what `.ci/run` calls): model self-check, vectors regenerated and compared, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the bench's bad cases (`make bench-bad`) and isolation sweep (`make bench-iso-release`), the flow through placement and scan stitching of `clie_part` and synthesis of `clie_top`, the floorplan and chain check (and its failure on a bad outline and on a bad chain report), and `signoff run --early` at both levels |
| `make cases` | regenerates the test vectors in `tests/cases` from the reference model |
| `make -f flow/flow.mk place-part` | synthesis, floorplan, scan flop swap, power grid and placement of `clie_part` |
| `make -f flow/flow.mk views-part` | the partition on to scan stitching, clock tree, global and detailed routing, the ECO on the routed database, GDS and its timing views |
| `make layout` | both levels to GDS, the top on the routed partition's views |
| `make signoff` | the partition to its views (`make layout-part`), then `scripts/release.py`: the top's layout with the partition's whole sign-off run and its own checks beside it, then the top's whole sign-off run and the project's own checks, side by side within `RELEASE_CORES` (default: the machine's cores less one), one sign-off run at a time; `SIGNOFF_JOBS` sets the flow's threads and the top's `-j`, `SIGNOFF_PART_JOBS` (default 4) the partition's |
| `make scan-shift-part`, `make scan-shift-top` | scan shift simulation through every chain of the final netlists, with its failure on a broken chain (`scan-shift-part-bad`) |
| `make power-up-part`, `make power-up-top` | four-state power-up and power-cycle simulation of the final netlists (Icarus), with its failure on an open clamp (`power-up-bad`) |
| `make clamp-trace` | every partition output of the routed top reaches only its clamp, with its failure on a bypass (`clamp-trace-bad`) |
| `make bump-sources`, `make bump-sources-check` | writes the top's bump feed points into its sign-off configuration from its power grid, or fails when they no longer match |
| `make flat-timing` | both levels' final netlists with each copy's parasitics, setup and hold at SS and FF in both modes |
| `make boundary-check`, `make boundary-check-bad` | the rd_req paths of every partition copy, flat and against the partition's views (setup at SS, hold at FF), on the final netlists of `make layout`; fails on any pin more than 5 ps apart, and its bad case on a moved slack |
| `make upf-check`, `make upf-check-bad` | the power intent `constraints/clie.upf` against the routed top (domain members, supply pins, power states, each partition's clamp enable and polarity after the clamp trace), with the boundary-cell count; the bad case fails on a partition left out and on a wrong domain supply |
| `make power-cycle-top`, `power-cycle-bad-clamp`, `power-cycle-bad-output` | four-state power cycle of VDD_CLI on the final netlists (Icarus): traffic, isolation, the rail off with every partition output and state unknown, every top output checked at its clamp value, power-up under isolation and reset, then the workload; bad cases with an open clamp and a partition netlist with one broken output |
| `make four-state-part`, `four-state-part-bad` | the RTL workload in Icarus with partition 0's ports recorded at every edge, then the partition netlist alone (`GATE_PART_NETLIST`, flat or hierarchical) driven with them in four states; fails on any output bit unknown or unlike the RTL and on any state cell that turns unknown after it was known; the bad case holds sts_slot[0] at X |
| `make slvt-share`, `make slvt-share-bad` | SLVT share of the chip's final netlists (eight partitions and the top) against the specification's 35%, by count and area, with the partition's final utilization beside the placed one; the bad case swaps buffers to SLVT |
| `make ir-maps`, `make ir-maps-bad` | pictures of the static drop of each net of both levels from their sign-off runs (`IR_SIGNOFF`, default `build/signoff`) into `doc/img`, named after `IR_RUN`; the bad case fails on a missing, unreadable, empty or cut voltage file |
| `make views` | the hand-off of both levels from their final databases into `build/views/LEVEL/`: GDS, LEF, Liberty at SS, TT and FF, netlists with and without power pins, SPEF, the written func and shift SDCs read back against the source (`handoff-sdc-bad` shows the read-back failing), and the UPF |
| `make bench-bad`, `make bench-iso-release` | the bench's six bad cases, each of which must fail with its own check's message (`bus_wait` and `restore_wait` since run B3); isolations alone that end just before a slot boundary, then a sweep of 48 isolations alone of 1 to 400 edges released with 1 to 24 beats of their slot to come, the slot after each of which must give its table, then four credits on every carrier after 4,096 idle edges and after a partition reset (in CI since run B3) |
| `make eco-checks-bad` | the top ECO's placement checks on a buffer 10 um inside a partition's edge: off the rows before legalization, moved more than 5 um by it |

Each flow stage saves a database under `build/flow/LEVEL/` and is redone only when the content of its inputs
changes. `build/` is a scratch folder (a link to a cache folder is fine) and is never committed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers (clock gate, clock multiplexer, synchronizer, SRAMs), `part/` the partition, `top/` the top level |
| `tb/` | the top-level testbench and the project's write-replace models of the two SRAM macros |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | one SDC per level for the func and shift modes |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `designs/` | the design description that sign-off reads for each level |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
