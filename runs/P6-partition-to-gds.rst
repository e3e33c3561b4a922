P6: the partition of the changed RTL to GDS
===========================================

The partition RTL of commit 16bb214 (unchanged since) went through the whole flow of commit 3343bff at eight
threads (the ECO stage again with the script of commit b16b4b5), from synthesis to GDS and its three timing views. Against run P5 the flow has three changes:

* the two banks of each table stack stand 0.96 um apart. Runs P4 and P5 each left two M4 spacing markers where the
  wire at the upper bank's lowest pin (rd_out[0], 0.048 um above its south edge) came within spacing of the lower
  bank's obstruction. P6's detailed route left no marker.
* the constraints are read again once the tree's wires are estimated (clock tree), routed (global route) and
  extracted (ECO, final report, views), so the port budgets count from the mean arrival of the tree as built. The
  final report of P5 had read them before extraction and showed -62.9 ps on the spine inputs, where the same
  layout timed per corner read -3.0 to -9.7 ps.
* an ECO stage on the routed database repairs what misses on the extracted layout and routes again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - note
   * - synthesis
     -
     -
     - 71,525 cells, 9,683.3 um2, 12,236 flops, SLVT 29.1%
   * - placement
     - +71.3 / 0
     - -12.3
     - utilization 58%; 22 of 22 floorplan checks
   * - clock tree and repair
     - +0.7 / 0
     - +6.4
     - 10,234 hold buffers (4.1% of area), nearly all on scan inputs between flops of different clock branches
   * - global route and repair
     - -23.7 / -32.1
     - +4.4
     - no overflow (M2 39.8%, M3 43.6%, M4 21.1%); two paths in the MAC ring miss
   * - detailed route (extracted)
     - -3.0
     - -11.8
     - no marker; 53 minutes
   * - ECO
     - +7.2 / 0
     - +3.1
     - 35 cells new or resized; every signal net routed again from its guide (the first trial, which routed only
       the changed nets, met a million markers in its first pass); no marker; 74 minutes in all
   * - final (extracted, per corner)
     - +7.2 / 0
     - +3.1
     - utilization 62%; 408,040 um of wire, 742,899 vias

Views: insertion (max_clock_tree_path) of 280 to 412 ps at SS, 207 to 304 ps at FF, and 19.7 fF at clk_core.

The first whole sign-off run of this layout passed every check but three. Routing failed in 16 rule classes (21,440
M2 min-area and 4,460 corner-spacing markers among them), drc had 20,161 V1 enclosure and 1,066 corner-spacing
markers, and lvs found 11 M2 shapes of the database missing from the GDS. The ECO had saved its database after
extraction, which drops the router's patches. It now saves ahead of the extraction (commit b16b4b5), and the ECO
stage ran again from the same routed database with the same result (+7.2 / +3.1 ps, 35 cells, no marker).

The second whole sign-off run, on that layout with `--record` (commit 616d30d), ended SIGNOFF PASS: 27 checks passed, and frozen, antenna (the kit has no rules), rebuilt, levels, goals, faults and record had nothing to judge. Its row is in runs/signoff.csv. Figures of the first
run, which the second did not change where it passed: setup slack +1.9 ps and hold slack +3.1 ps, static drop
0.33% (2.3 mV, limit 0.6%), 30.1 mW in the workload's peak window (8.5 mW of it clock), clock latency 338 ps at
SS, port-register skew 11 ps, 50,578 timed endpoints.

Scan shift on the final netlist: four chains of 3,059 flops, each inverting, 128 of 128 bits through each
(`make scan-shift-part`). With one flop of chain 1 skipping five others the shift fails on chain 1 alone
(`make scan-shift-part-bad`). The four-state power-up run checked 200 edges with every output known from edge 3
(`make power-up-part`).

Left as found: the clock tree's 10,234 hold buffers on scan paths. The chains are stitched by location, not by
clock branch, so neighbouring flops on gated and free branches are up to 60 ps apart.
