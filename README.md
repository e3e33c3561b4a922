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

Main is not signed off. Run R13 (`runs/R13-main-signoff.rst`) laid out the top of commit 2dd9b34, in which a beat
of another carrier passes a beat that waits for a credit in the guard ingress (commit 540ec79, below), and ran
`make signoff` on it with the partition of run R12. The partition signs off (SIGNOFF PASS clie_part: setup +4.0 ps
at SS, hold +1.8 ps at FF, 42.68 mW). The top does not: setup -131.5 ps at SS on 245 endpoints, worst
u_pwr/part_rst_n[4] into carrier 4's IRC beat registers, where detailed routing left a long wire that the ECO's
master swaps cannot shorten (global routing had read -29.5 ps); hold -17.2 ps at FF in func and -20.7 ps in shift
on input-port paths (pwr_rst_n[6]); four pins over the slew limit (up to 371.2 ps); and port-register skew over
40.69 ps at TT and FF (up to 53.4 ps). The top's drop is within 1.8% on every rail (VDD 1.57%), where R12 missed
it. Every other design check of the top passes, DRC, routing, LVS and parasitics among them (its levels and record
checks failed on a stale partition report in the build and on R12's recorded figures, as the run record explains),
and every miss stands in `signoff/pending` with its figure and cause. The top's sign-off figures come from the same
`signoff run` command on the same layout with an --out of its own, started beside the partition's run so that it
ended within the session; the release's own run of the top was stopped (the run record, section What ran). The
top's ECO scripts are part of the flow, and no ECO or metal-change script outside it is kept.

Release 1.1 is commit 5d8d9b4 (branch `release-1.1`, tag `v1.1`), signed off at both levels in run R7
(`runs/R7-main-signoff.rst`), in the build folder of runs R4 to R6 rather than from a fresh clone. It has the
three faults that main mends: a core reset cuts the IRC bursts in flight, a guard beat that waits in the skid
buffer is judged by the state at which it leaves it, and credits lost behind a clamp hold the shared guard bus
for up to 4,096 edges. Its drop check counts the SRAMs at their models' power alone (VSS 1.78% against 1.8%).
Release 1.0 (commit c291c11, run R2: `clie_part` SIGNOFF PASS, `clie_top` SIGNOFF FAIL) stays on its branch and
tag.

Still open or listed: the top's misses above; sign-off's DRC judges a sample of the top's
windows (R7: 702 of 3,510); the top's own Liberty views keep nominal scalar checks (the integration notes,
section Hand-off views); three mutants survive without a test, with their reasons (runs B1 and B2; run R9: decay_fit.v:308 at the top, sram_256x64.v:35 and cov_flush.v:123 in the partition); the
SRAMs' timing rests on typical-only models (the plan, section SRAM power in sign-off); and at three lanes the
bench's workload, registers and r3_partition cases fail on checks written for one lane (run B4).

What closed the top since R4: the flow's constraints hold the register port's pins from clk_core's mean as well,
so that the flow's hold repair sees the shift-mode check (R4: -9.6 ps at SS from reg_req); the ECO takes hold
buffers that outlasted the arrivals that called for them off paths that miss setup (run T51); it routes every net
again from its guide, since routing only the new cells' neighbours met DRT-1231 and its retries in one session
started from the failed attempt's wires (run R5, fixed in R6); and it swaps masters on the worst paths below
10 ps at SS after the hold buffers (run R6 left u_pwr/part_rst_n[1] into carrier[1].u_irc/req_ready at -13.2 ps,
a path without a hold buffer; R7's swaps of a BUFx16f and the endpoint flop to SLVT took it to +2.6 ps on the
flow's reading before routing). Since R10 the ECO first corrects the clock of the port registers that the tree's
estimates left late: a padded register that launches a failing path or holds too little moves ahead of its pad,
a pad whose registers then stand nearer the mean comes out, and clock buffers leave the rows' east end, where the
rails are fed from one side (R9's worst path, u_part4/rst_n at -15.2 ps, and its VDD drop of 2.01% closed so; the
plan, section Clock tree and port budgets). Flat timing counts the top's port budgets from the reference
registers that the top's own run chooses, and `make flat-timing` fails on a negative slack.

The RTL was frozen at commit 824a843. Seven changes have gone in since, each for a report line. Release 1.0
holds the first, release 1.1 the first three:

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
  the partition's FIFO still holds beats of the slot before". From it only a reset restored the count, and a
  count left short by credits lost behind the clamp was restored after 4,096 edges without a beat sent (run B3).
- Commit 70bca3f, three mends in the top. An IRC port let a core reset clear its burst registers two edges after
  the pin, so bursts in flight and requests accepted at edges x to x+2 returned fewer than nine beats; the port
  now finishes them with status 2 and clears its burst state 19 edges into the reset. The guard ingress decided
  a beat's fate and took a first beat's configuration when the beat left the skid buffer, so a beat that waited
  there for a credit was lost to an isolation that began after its acceptance, or framed with a configuration
  written after it; each beat is now decided at the edge after its acceptance and keeps that decision. Credits
  lost behind a closed clamp held the shared bus until 4,096 edges without a beat sent (4,081 edges in the
  bench's isolation sweep); the count was restored after 512 edges instead (run B4).
- Commits 0a69220 and 82ab850, credits across an isolation alone, for the line "iso_lost_credits on commit
  2f15307: carrier 2 shows its table 2298 edges after its slot's last beat, beyond the table latency of 1864".
  A beat that waited for a credit lost behind a clamp held the shared skid buffer, and every carrier behind it,
  until the 512-edge restore. The partition now returns a three-bit count of the beats that it takes in place of
  a pulse a beat, so the ingress counts the credits returned behind a closed clamp once the clamp opens, and the
  restore is gone. A beat that finds no credit while its carrier is isolated moves to one of two held entries
  beside the skid buffer, so it holds no other carrier. The interface, sections Guard bus, Resets and Isolation,
  states the behaviour.
- Commit 64c40df, for the line "setup -3.1 ps at SS, gb_tag[1] to u_ingress/head_align" of run R10: the skid
  buffer takes a beat's align flag by an indexed select of the pending flags, three mux levels from the pins in
  place of eight levels.
- Commit 540ec79, a beat of another carrier passes a beat that waits for a credit, for the lines "carrier 2's
  table 2,089 to 2,091 edges after its last beat at one lane (limit 1,864)" with both held entries taken and
  "1,990 edges ... 838 edges" behind a slot boundary at fewer than 10 groups a lane. A forwarded beat without a
  credit stalled the head of the shared two-beat skid buffer, so a beat of another carrier accepted behind it
  waited for the first carrier's credits. The spare entry now leaves ahead of a stalled head once it is decided,
  its carrier differs from the head's and from the held beats', and its carrier has a credit. Beats of one carrier
  stay in order. The interface, sections Guard bus and Isolation, and the plan, sections Credits across an
  isolation and Slot boundaries, state the behaviour. The top gains 360 cells in synthesis.

![clie_top after routing](doc/img/clie_top_routed_R13.png)

The routed top of run R13, main at 2dd9b34 (cells shown): eight partitions in two rows about the spine, the guard
ingress in the west strip and the IRC ports in the east strip. The pictures of run R9 and of release 1.1's top
(run R7) are doc/img/clie_top_routed_R9.png and doc/img/clie_top_routed_R7.png.

| target | specification | measured | run |
|---|---|---|---|
| guard beats per 1,000 cycles | at least 800 | 876 (slot ends spread over the carriers; 877 before the passing spare beat) | bench workload run in R13's sign-off, commit 2dd9b34 |
| read latency (cycles) | at most 7 | 7 (a spine register on each request leg) | bench workload run in R13's sign-off |
| refresh cycles x lanes | at most 1,728 | 1,728 x 1 = 1,728 | bench workload run in R13's sign-off |
| table latency less 1,728 / lanes (cycles) | at most 136 | 1,850 - 1,728 = 122 | bench workload run in R13's sign-off |
| interpolation lanes | 1 to 3, nearest 27,000 cells | 1 | first synthesis, runs S1 and S2 |
| `clie_part` cells after synthesis | at most 81,000 (1.5 x the 54,000 ceiling) | 72,096 with 12,238 flops (with the credit count) | R11 (the synthesis of R12 and R13) |
| `clie_top` cells after synthesis | at most 39,000 (1.5 x the 26,000 ceiling) | 33,041 with 7,944 flops (R12 32,681; 28,617 and 7,276 in release 1.1, run R7) | R13 |
| line and branch coverage | at least 90% each | 99.42% and 98.27% (part), 99.59% and 98.49% (top) | R13 |
| `clie_part` setup slack at SS, sign-off | met | +4.0 ps (R11 -9.5 ps, before the ECO timed scan_in ports in one cycle) | R13 (the layout of R12) |
| `clie_part` hold slack, sign-off | met | +1.8 ps at FF | R13 (the layout of R12) |
| `clie_part` static IR drop | at most 0.6% | VDD_CLI 0.34% (2.39 mV), VSS 0.26% (1.84 mV), every SRAM with the specification's figure added to its model's power (`doc/img/clie_part_ir_*_2dd9b34.png`) | R13 |
| `clie_part` power in the workload's peak window | | 42.68 mW, of it 17.37 mW in the SRAMs (R9 42.58 mW) | R13 |
| `clie_part` port-register skew | within 40 ps of the mean | 25.1 ps | R13 |
| `clie_part` utilization, aspect | 56% +/- 2, 1.6 | 57.8%, 1.600 at placement; 62.3% final | R13 (`make slvt-share`) |
| SLVT share | at most 35% of cells | 22.7% of cells, 22.1% of cell area (chip: eight partitions and the top, final netlists); 25.1% of the top's cells | R13 (`make slvt-share`) |
| `clie_top` placed setup slack at SS | no worse than -41 ps | -87.6 ps (missed; R12 -96.8 ps, R9 -85.6 ps) | R13 |
| `clie_top` setup and hold slack, sign-off | met | setup -131.5 ps at SS on 245 endpoints (u_pwr/part_rst_n[4] into carrier 4's IRC beat registers, a long wire left by detailed routing), hold -17.2 ps at FF in func and -20.7 ps in shift (input ports, pwr_rst_n[6]); missed, listed in `signoff/pending` (R12: -17.1 ps, -8.2 ps, -11.2 ps; R10: -3.1 ps, +0.3 ps) | R13 |
| `clie_top` port-register skew | within 40.7 ps of the mean | within at SS; 42.5 ps at TT (1 of 1,814 registers) and 53.4 ps at FF (30), u_pwr/iso_hold_reg[5] (missed, listed in `signoff/pending`; R10 27.2, 29.5 and 37.5 ps) | R13 |
| `clie_top` static IR drop | at most 1.8% | VDD 1.57% (11.0 mV), VDD_CLI 1.60% (11.2 mV), VSS 1.71% (11.9 mV), each partition at the 42.68 mW of its own run (met; R12 VDD 2.00% at a clock buffer on the south edge; `doc/img/clie_top_ir_*_2dd9b34.png`) | R13 |
| `clie_top` power in the workload's peak window | | 400.3 mW, each partition at the 42.68 mW of its own run (R12 399.3 mW, R10 396.5 mW) | R13 |
| `clie_top` routing and DRC | clean | every net wired, routing, LVS and parasitics pass; DRC passes (the deck on 702 of the die's 3,510 windows; 394,426 markers in the stock rules that stock blocks break too are not judged) | R13 |
| scan shift, four-state power-up, clamp trace | see the requirements | partition: 4 of 4 chains pass, power-up passes; top: 36 of 36 chains pass, power-up passes (650 edges, none unknown), clamp trace 1,296 of 1,296 clamp inputs; each check's bad case fails | R13 |
| flat timing (both netlists, each copy's parasitics, flow extraction) | see the requirements | SS func setup -131.5 ps (TNS -12,243.1 ps), hold +12.2 ps; SS shift hold +7.8 ps; FF func setup +117.3 ps, hold -17.9 ps; FF shift hold -20.9 ps (missed on the paths that the top's sign-off names; R12: -16.4, -9.2 and -11.6 ps) | `make flat-timing` in R13 |
| slew, sign-off | at most 320 ps | top: 4 pins over at SS, 3 at TT, 1 at FF, worst 371.2 ps at SS (place17254/A; missed, listed in `signoff/pending`); partition: within at every corner | R13 |
| die area | `clie_part` at most 32,100 um2, `clie_top` at most 360,000 um2 | 31,216.8 um2 (139.680 x 223.488 um) and 344,866.8 um2 (644.688 x 534.936 um) (met; the goals check passes at both levels) | R13 (as R2) |
| partition views against flat timing, rd_req pins | within a few ps on every copy | setup at SS within 2.7 ps, hold at FF within 1.0 ps (R1's views: up to 111.3 ps optimistic) | `make boundary-check` on R1's netlists, run V1 |
| boundary cells (clamp gates) | | 1,296 (162 a partition), 150.79 um2, 2.14% of the top's logic cell area | `make upf-check` in R13 |
| four-state power cycle of VDD_CLI, then the workload | clamps hold while off; the workload passes after power-up | clamps hold on 184 of 184 cycles, 98,648 of 98,648 state cells unknown at power-up, then the workload passes with 876 beats per 1,000 cycles, read latency 7, table latency 1,850 (met); the open-clamp and broken-output cases fail as they should | `make power-cycle-top` in R13, 73 minutes |
| four-state workload of the partition netlist alone | no output unknown or unlike the RTL, no state cell unknown again once known | 0 unknown and 0 wrong on 11,593 edges, no state cell unknown again after edge 45 (met) | `make four-state-part` in R13 |
| isolation alone just before a slot boundary, a beat waiting for a credit across an isolation, and other carriers' tables behind a waiting beat | no beat lost; every table within the table latency | none lost: the 16 isolations of run B2 and 48 more of 1 to 400 edges, released with 1 to 24 beats of their slot to come, each followed by a slot that gives its table, the bus held at most 106 edges (at a blind slot's boundary); with carrier 0's beat waiting for a credit when its 60-edge isolation begins, carrier 2's table 1,783 edges after its last beat at one lane (limit 1,864) and 631 at three (limit 712); with both held entries taken by carrier 1 (held_entries_taken), behind carrier 0's slot boundary at four groups (boundary_hold), and at the source's rate with carrier 0 at four groups (boundary_rate), every other carrier's table at most 1,805 edges after its last beat at one lane and 653 at three, gb_ready low for 2 edges behind a waiting beat (commit 559ad81: carrier 2 at 2,089 to 2,091 and 937 to 939 edges, 1,991 and 839; carrier 1 at 1,959 and 807) | `make bench-iso-release`, `make bench-bad` and `make bench-lanes1`, `make bench-lanes3` (11 tests each) at commit 2dd9b34 |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its asap7 platform at `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog (the netlist simulations), KLayout (GDS and pictures) and Python 3 with its standard
library.

## Use

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks (what `.ci/run` calls): model self-check, vectors regenerated and compared, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the bench's bad cases (`make bench-bad`), isolation sweep (`make bench-iso-release`) and reset, skid-buffer, credit, held-beat and passing-beat tests at one and three lanes (`make bench-lanes1`, `make bench-lanes3`), the flow through placement and scan stitching of `clie_part` and synthesis of `clie_top`, the floorplan and chain check (and its failure on a bad outline and on a bad chain report), and `signoff run --early` at both levels |
| `make cases` | regenerates the test vectors in `tests/cases` from the reference model |
| `make -f flow/flow.mk place-part` | synthesis, floorplan, scan flop swap, power grid and placement of `clie_part` |
| `make -f flow/flow.mk views-part` | the partition on to scan stitching, clock tree, global and detailed routing, the ECO on the routed database, GDS and its timing views |
| `make layout` | both levels to GDS, the top on the routed partition's views |
| `make signoff` | the partition to its views (`make layout-part`), then `scripts/release.py`: the top's layout with the partition's whole sign-off run and its own checks beside it, then the top's whole sign-off run and the project's own checks, side by side within `RELEASE_CORES` (default: the machine's cores less one), one sign-off run at a time; `SIGNOFF_JOBS` sets the flow's threads and the top's `-j`, `SIGNOFF_PART_JOBS` (default 4) the partition's |
| `make scan-shift-part`, `make scan-shift-top` | scan shift simulation through every chain of the final netlists, with its failure on a broken chain (`scan-shift-part-bad`) |
| `make power-up-part`, `make power-up-top` | four-state power-up and power-cycle simulation of the final netlists (Icarus), with its failure on an open clamp (`power-up-bad`) |
| `make clamp-trace` | every partition output of the routed top reaches only its clamp, with its failure on a bypass (`clamp-trace-bad`) |
| `make bump-sources`, `make bump-sources-check` | writes the top's bump feed points into its sign-off configuration from its power grid, or fails when they no longer match |
| `make flat-timing`, `make flat-timing-bad` | both levels' final netlists with each copy's parasitics, setup and hold at SS and FF in both modes, the port budgets counted from the reference registers that a session with the partition's timing views chooses, as the top's own run does; fails on a negative worst slack or an unreadable report (`scripts/check_flat.py`), and its bad case on a report whose setup is set to -0.1 ps |
| `make boundary-check`, `make boundary-check-bad` | the rd_req paths of every partition copy, flat and against the partition's views (setup at SS, hold at FF), on the final netlists of `make layout`; fails on any pin more than 5 ps apart, and its bad case on a moved slack |
| `make upf-check`, `make upf-check-bad` | the power intent `constraints/clie.upf` against the routed top (domain members, supply pins, power states, each partition's clamp enable and polarity after the clamp trace), with the boundary-cell count; the bad case fails on a partition left out and on a wrong domain supply |
| `make power-cycle-top`, `power-cycle-bad-clamp`, `power-cycle-bad-output` | four-state power cycle of VDD_CLI on the final netlists (Icarus): traffic, isolation, the rail off with every partition output and state unknown, every top output checked at its clamp value, power-up under isolation and reset, then the workload; bad cases with an open clamp and a partition netlist with one broken output |
| `make four-state-part`, `four-state-part-bad` | the RTL workload in Icarus with partition 0's ports recorded at every edge, then the partition netlist alone (`GATE_PART_NETLIST`, flat or hierarchical) driven with them in four states; fails on any output bit unknown or unlike the RTL and on any state cell that turns unknown after it was known; the bad case holds sts_slot[0] at X |
| `make slvt-share`, `make slvt-share-bad` | SLVT share of the chip's final netlists (eight partitions and the top) against the specification's 35%, by count and area, with the partition's final utilization beside the placed one; the bad case swaps buffers to SLVT |
| `make ir-maps`, `make ir-maps-bad` | pictures of the static drop of each net of both levels from their sign-off runs (`IR_SIGNOFF`, default `build/signoff`) into `doc/img`, named after `IR_RUN`; the bad case fails on a missing, unreadable, empty or cut voltage file |
| `make views` | the hand-off of both levels from their final databases into `build/views/LEVEL/`: GDS, LEF, Liberty at SS, TT and FF, netlists with and without power pins, SPEF, the written func and shift SDCs read back against the source (`handoff-sdc-bad` shows the read-back failing), and the UPF |
| `make bench-bad`, `make bench-iso-release` | the bench's eight bad cases, each of which must fail with its own check's message (`restore_wait` sends a slot in runs of eight beats a carrier, as credits lost behind a clamp would); isolations alone that end just before a slot boundary, then a sweep of 48 isolations alone of 1 to 400 edges released with 1 to 24 beats of their slot to come, the slot after each of which must give its table, then four credits on every carrier right after isolations alone that ended while the partitions' FIFOs held beats, after a partition reset in mid-slot, and right after a reset that follows such an isolation (in CI since run B3) |
| `make eco-checks-bad` | the top ECO's placement checks on a buffer 10 um inside a partition's edge: off the rows before legalization, moved more than the settings' 10 um by it (both fail, as they should, on run R4's routed top with the settings of commit 543712e) |

Each flow stage saves a database under `build/flow/LEVEL/` and is redone only when the content of its inputs
changes. `build/` is a scratch folder (a link to a cache folder is fine) and is never committed.

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers (clock gate, clock multiplexer, synchronizer, SRAMs), `part/` the partition, `top/` the top level |
| `tb/` | the top-level testbench, a probe that the bench's own builds add to see the broadcast register and the partitions' sample pins, and the project's write-replace models of the two SRAM macros |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | one SDC per level for the func and shift modes |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `designs/` | the design description that sign-off reads for each level |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks |
