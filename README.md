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

The design is not signed off. The RTL is frozen at commit 824a843 (its RTL is that of commit 25e0322,
unchanged since); from here an RTL change needs a reason from a report, a review or a failing test.

`make signoff` has been run from a clean checkout (run R1, `runs/R1-release.rst`): both levels rebuilt from
synthesis to GDS, then the whole sign-off run of each level and the project's own checks. The partition's run
ended SIGNOFF PASS (26 checks passed; its layout repeats run P6 stage for stage). The top's run ended
SIGNOFF OPEN (25 checks passed, every miss on the pending list): slack, clocks and electrical stay open (setup -201.2 ps at SS on a scan step into
u_core_side/settle/SI, carrier 0's IRC data -179.0 ps, the core reset -134.9 ps; hold -35.4 ps at SS and -70.8 ps
in shift; 32 of 1,827 port registers off the mean at SS; 72 slew pins), and ir passes on the wider grid of run
T37 (VDD 1.76%, VDD_CLI 1.16%, VSS 1.27% against 1.8%). The top's first sign-off run inside `make signoff` was killed by the kernel for want of memory
after 22 minutes, while its DRC windows ran beside the partition's run, and was run again alone on the same build
(run R1's record). The project's own checks passed: floorplan checks at both levels, flat timing, scan shift
through every chain, four-state power-up, the clamp trace, and the failure of each on its bad case. Open items
stand in `signoff/pending` with their figures.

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
| `clie_part` cells after synthesis | at most 81,000 (1.5 x the 54,000 ceiling) | 71,525 | P6 |
| `clie_top` cells after synthesis | at most 39,000 (1.5 x the 26,000 ceiling) | 27,830 | T25 |
| line and branch coverage | at least 90% each | 99.4% and 98.3% (part), 99.6% and 98.7% (top) | sign-off runs of R1 |
| `clie_part` setup slack at SS, sign-off | met | +1.9 ps | sign-off run of R1 (as P6) |
| `clie_part` hold slack, sign-off | met | +3.1 ps | sign-off run of R1 (as P6) |
| `clie_part` static IR drop | at most 0.6% | 0.33% (2.3 mV) | sign-off run of R1 |
| `clie_part` power in the workload's peak window | | 30.1 mW | sign-off run of R1 |
| `clie_part` port-register skew | within 40 ps of the mean | 11 ps | sign-off run of R1 |
| `clie_part` utilization, aspect | 56% +/- 2, 1.6 | 57.6%, 1.600 at placement; 62.4% routed | P6 |
| SLVT share | at most 35% | 25.3% (part, placed), 19.5% (top, placed) | P6, T18 |
| `clie_top` placed setup slack at SS | no worse than -41 ps | -31.5 ps (met); worst carrier 0's IRC data from beat_data into rsp_data | T34, commit 0e1ae05 |
| `clie_top` setup and hold slack, sign-off | met | setup -201.2 ps at SS (missed; a scan step into u_core_side/settle/SI; carrier 0's IRC data -179.0 ps, the core reset into synchronous resets -134.9 ps), hold -35.4 ps at SS (rst_core_n), -28.0 ps at FF, -70.8 ps in shift at SS (missed) | sign-off run of R1 |
| `clie_top` port-register skew | within 40.7 ps of the mean | 32 of 1,827 outside at SS (missed; the scan_in stage registers, up to 51.4 ps), none at TT and FF | sign-off run of R1 |
| `clie_top` static IR drop | at most 1.8% | VDD 1.76% (12.3 mV), VDD_CLI 1.16%, VSS 1.27% (met; the grid of run T37; T34 read 2.50%, 2.75%, 2.24%) | sign-off run of R1 |
| `clie_top` power in the workload's peak window | | 294.3 mW (each partition at the 30.06 mW of its own run) | sign-off run of R1 |
| `clie_top` routing and DRC | clean | detailed route without a marker; routing, LVS (traced to the pins) and DRC on 702 of 3,510 windows pass (605,399 markers in the 20 rules that stock blocks break too are not judged; T34 had 331,838) | R1 and its sign-off run |
| scan shift, four-state power-up, clamp trace | see the requirements | partition: 4 chains of 3,059 pass, power-up passes (200 edges); top: 36 of 36 chains pass, power-up passes (650 edges, nothing unknown), clamp trace 1,280 of 1,280 clamp inputs; each check's bad case fails | `make signoff`, run R1 |
| flat timing (both netlists, each copy's parasitics, flow extraction) | see the requirements | SS func setup -201.2 ps, hold -34.0 ps; SS shift hold -70.8 ps; FF func setup -17.9 ps, hold -25.5 ps; FF shift hold -34.8 ps; beyond the levels' own runs: the read request hops into u_part1 (setup -104.6 ps at SS) and u_part4 (hold -17.1 ps at FF) | `make flat-timing` in run R1, 26 minutes |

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
| `make signoff` | `make layout`, then the whole sign-off run of each level and the project's own checks (`scripts/release.py`), side by side within `RELEASE_CORES` (default: the machine's cores less one), one sign-off run at a time; `SIGNOFF_JOBS` sets the flow's threads and the top's `-j`, `SIGNOFF_PART_JOBS` (default 4) the partition's |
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
