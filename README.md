# Rosewood-CLIE

Rosewood-CLIE is the cross-link interference estimator of a sub-band full-duplex base-station baseband chip, in
ASAP7 at 1.2288 GHz. For each of eight 100 MHz uplink carriers it accumulates the 8 x 8 antenna covariance over the
guard PRBs next to each downlink edge, fits an exponential decay of log magnitude against PRB distance, and keeps a
table of interpolated covariances for every two-PRB uplink group, which the interference-rejection combiner reads
over one port per carrier. Eight copies of the hardened partition `clie_part` sit on the switched rail VDD_CLI
around the shared logic of `clie_top` on the always-on rail VDD.

![clie_part after placement](doc/img/clie_part_placed.png)

The placed partition (run P3): four 256x128 table banks in two stacks on the west and east edges, the two
256x64 accumulation banks at the north end of the centre column, and every pin on the south edge.

## Status

The design is not signed off. RTL, testbench, constraints and the flow through placement exist for both levels;
clock trees, scan stitching, routing, GDS and the whole sign-off run are the next stage, and the RTL is not frozen.
The partition meets setup at placement. The top misses by 197.6 ps at placement (run T3), on request pins whose
registers were placed far from the east edge, because the flow has no timing repair or region for the east strip
yet. Coverage has not been measured against its bar. The partition's outline follows the one-lane synthesis, so
the top's die is 644.7 x 534.9 um, not the 550 x 456 um that the architecture estimated.

| target | specification | measured | run |
|---|---|---|---|
| guard beats per 1,000 cycles | at least 800 | 899 | bench workload run, CI trial on this commit |
| read latency (cycles) | at most 7 | 6 | bench workload run, CI trial on this commit |
| refresh cycles x lanes | at most 1,728 | 1,728 x 1 = 1,728 | bench workload run, CI trial on this commit |
| table latency less 1,728 / lanes (cycles) | at most 136 | 1,831 - 1,728 = 103 | bench workload run, CI trial on this commit |
| interpolation lanes | 1 to 3, nearest 27,000 cells | 1 | first synthesis, runs S1 and S2 |
| `clie_part` cells after synthesis | at most 81,000 (1.5 x the 54,000 ceiling) | 69,863 | P3 |
| `clie_top` cells after synthesis | at most 39,000 (1.5 x the 26,000 ceiling) | 25,990 | T3 |
| `clie_part` placed setup slack at SS | no worse than -41 ps (issue target before the clock tree) | +51.4 ps | P3 |
| `clie_part` utilization, aspect | 56% +/- 2, 1.6 | 56%, 1.600 | P3 |
| SLVT share | at most 35% | 25.6% (part), 30.0% (top, synthesis) | P3 |
| `clie_top` placed setup slack at SS | met at sign-off | -197.6 ps (missed) | T3PLACE |
| static IR drop, clamp trace, power-cycle simulation, sign-off | see the requirements | not run yet | |

Open items stand in `signoff/pending` with their figures. The run records are in `runs/`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its asap7 platform at `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5,
KLayout (pictures) and Python 3 with its standard library.

## Use

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks (what `.ci/run` calls): model self-check, vectors regenerated and compared, `signoff run --only lock,design,bench,mutants` at both levels, the flow through placement of `clie_part` and synthesis of `clie_top`, the floorplan check (and its failure on a bad outline), and `signoff run --early` at both levels |
| `make cases` | regenerates the test vectors in `tests/cases` from the reference model |
| `make -f flow/flow.mk place-part` | synthesis, floorplan, scan flop swap, power grid and placement of `clie_part` |
| `make -f flow/flow.mk place-top` | the same for `clie_top`, with the placed partition's abstract |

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
