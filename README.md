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

The design is not signed off, and the RTL is not frozen. RTL, testbench, constraints and the flow to GDS exist for
both levels, and both levels have been through it. The partition of this RTL went through the whole flow (run P6:
setup +7.2 ps and hold +3.1 ps after the ECO stage, no routing marker), and its whole sign-off run ended SIGNOFF
PASS again at commit c6bf691 (27 checks, `runs/P6-partition-to-gds.rst`). The top's second pass, run T34
(`runs/T34-top-second-pass.rst`), met the placed target (-31.5 ps against -41 ps) and went to GDS with a detailed
route without a marker. Its whole sign-off run ended SIGNOFF FAIL with 23 checks passed: crossings failed only on a
pending row that it no longer needed, exceptions on one SDC line that matched nothing and has been removed (run
alone on the same layout, exceptions then passes), and slack, clocks, electrical and ir stay open (setup -216.9 ps
at SS, 32 of 1,827 port registers off the mean, 69 slew pins, 2.75% drop). Open items stand in `signoff/pending`
with their figures. `make signoff` has not yet been run from a clean checkout: the runs above reused cached stages
whose inputs changed only in ways that the run records name.

![clie_top after routing](doc/img/clie_top_routed.png)

The routed top (run T34, cells shown): eight partitions in two rows about the spine, the guard ingress in the west
strip and the IRC ports in the east strip.

| target | specification | measured | run |
|---|---|---|---|
| guard beats per 1,000 cycles | at least 800 | 877 (slot ends spread over the carriers) | bench workload run, commit b16b4b5 |
| read latency (cycles) | at most 7 | 7 (a spine register on each request leg) | bench workload run, commit b16b4b5 |
| refresh cycles x lanes | at most 1,728 | 1,728 x 1 = 1,728 | bench workload run, commit b16b4b5 |
| table latency less 1,728 / lanes (cycles) | at most 136 | 1,850 - 1,728 = 122 | bench workload run, commit b16b4b5 |
| interpolation lanes | 1 to 3, nearest 27,000 cells | 1 | first synthesis, runs S1 and S2 |
| `clie_part` cells after synthesis | at most 81,000 (1.5 x the 54,000 ceiling) | 71,525 | P6 |
| `clie_top` cells after synthesis | at most 39,000 (1.5 x the 26,000 ceiling) | 27,830 | T25 |
| line and branch coverage | at least 90% each | 99.6% and 97.3% (part), 99.7% and 98.1% (top) | `--only coverage`, commits 29b0cfa and 3c8b6e8 |
| `clie_part` setup slack at SS, sign-off | met | +1.9 ps | sign-off run of P6 |
| `clie_part` hold slack, sign-off | met | +3.1 ps | sign-off run of P6 |
| `clie_part` static IR drop | at most 0.6% | 0.33% (2.3 mV) | sign-off run of P6 |
| `clie_part` power in the workload's peak window | | 30.1 mW | sign-off run of P6 |
| `clie_part` port-register skew | within 40 ps of the mean | 11 ps | sign-off run of P6 |
| `clie_part` utilization, aspect | 56% +/- 2, 1.6 | 57.6%, 1.600 at placement; 62.4% routed | P6 |
| SLVT share | at most 35% | 25.3% (part, placed), 19.5% (top, placed) | P6, T18 |
| `clie_top` placed setup slack at SS | no worse than -41 ps | -31.5 ps (met); worst carrier 0's IRC data from beat_data into rsp_data | T34, commit 0e1ae05 |
| `clie_top` setup and hold slack, sign-off | met | setup -216.9 ps at SS (missed; a scan step into u_core_side/settle/SI; carrier 0's IRC data -147.4 ps, the core reset into synchronous resets -102.1 ps), hold -27.4 ps at SS (rst_core_n), -21.3 ps at FF, -72.2 ps in shift at SS (missed) | sign-off run of T34 |
| `clie_top` port-register skew | within 40.7 ps of the mean | 32 of 1,827 outside at SS (missed; the scan_in stage registers, up to 57.1 ps), none at TT and FF | sign-off run of T34 |
| `clie_top` static IR drop | at most 1.8% | VDD 2.50%, VDD_CLI 2.75%, VSS 2.24% (missed) | sign-off run of T34 |
| `clie_top` power in the workload's peak window | | 294.2 mW (each partition at the 30.06 mW of its own run) | sign-off run of T34 |
| `clie_top` routing and DRC | clean | detailed route without a marker; routing, LVS (traced to the pins) and sampled DRC pass | T34 and its sign-off run |
| scan shift, four-state power-up, clamp trace | see the requirements | partition: 4 chains of 3,059 and power-up pass (P6); top: 36 of 36 chains pass, power-up passes (650 edges, nothing unknown), clamp trace 1,280 of 1,280 clamp inputs | T34, commit 54a9c7b |
| flat timing (both netlists, each copy's parasitics, flow extraction) | see the requirements | SS func setup -234.4 ps, hold -28.9 ps; SS shift hold -72.2 ps; FF func setup -5.1 ps, hold -21.3 ps; FF shift hold -33.1 ps; beyond the levels' own runs: the read request hops into u_part1 (setup) and u_part4 (hold) | T34: scripts/flat_timing.tcl in the four sessions that `make flat-timing` runs, 6 to 8 minutes each |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its asap7 platform at `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog (the netlist simulations), KLayout (GDS and pictures) and Python 3 with its standard
library.

## Use

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks (what `.ci/run` calls): model self-check, vectors regenerated and compared, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the flow through placement and scan stitching of `clie_part` and synthesis of `clie_top`, the floorplan and chain check (and its failure on a bad outline and on a bad chain report), and `signoff run --early` at both levels |
| `make cases` | regenerates the test vectors in `tests/cases` from the reference model |
| `make -f flow/flow.mk place-part` | synthesis, floorplan, scan flop swap, power grid and placement of `clie_part` |
| `make -f flow/flow.mk views-part` | the partition on to scan stitching, clock tree, global and detailed routing, the ECO on the routed database, GDS and its timing views |
| `make layout` | both levels to GDS, the top on the routed partition's views |
| `make signoff` | `make layout`, then the whole sign-off run of each level and the project's own checks (`scripts/release.py`), side by side within `RELEASE_CORES` (default: the machine's cores less one); `SIGNOFF_JOBS` sets the flow's threads and the top's `-j`, `SIGNOFF_PART_JOBS` (default 4) the partition's |
| `make scan-shift-part`, `make scan-shift-top` | scan shift simulation through every chain of the final netlists, with its failure on a broken chain (`scan-shift-part-bad`) |
| `make power-up-part`, `make power-up-top` | four-state power-up and power-cycle simulation of the final netlists (Icarus), with its failure on an open clamp (`power-up-bad`) |
| `make clamp-trace` | every partition output of the routed top reaches only its clamp, with its failure on a bypass (`clamp-trace-bad`) |
| `make bump-sources`, `make bump-sources-check` | writes the top's bump feed points into its sign-off configuration from its power grid, or fails when they no longer match |
| `make flat-timing` | both levels' final netlists with each copy's parasitics, setup and hold at SS and FF in both modes |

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
