T29 sign-off and runs T30 to T33: the top's first pass to GDS
=============================================================

Every run below uses the routed partition of run P6 through its per-corner views and eight threads, unless a
line says otherwise.

Sign-off on run T29's layout (commit 04f2e88)
---------------------------------------------

Run T29's detailed route, ECO pass (repair off), final stage and GDS had ended (routing 54 minutes, no marker), so
the whole sign-off run went on that layout: ``signoff run signoff/clie_top.toml -j 8``, 81 minutes. Result:
SIGNOFF FAIL, 8 checks passed. What it showed:

.. list-table::
   :header-rows: 1

   * - check
     - result on T29
     - cause, and what changed
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final netlist)
     - not run: yosys could not read the written netlist
     - the trunk named each net as the buffer that drives it, and Verilog gives cells and nets one namespace.
       Trunk nets now end in ``_net`` (flow/scripts/clock_trunk.tcl).
   * - parasitics
     - 706 of 43,275 loaded nets without parasitics
     - the same trunk nets (SPEF names).
   * - size, antenna, placement, grid, macros, routing, lvs, corners, goals
     - passed their items; each failed only on its own pending row
     - rows removed after the run on T33 (below).
   * - drc
     - passed: the deck ran on 702 of the die's 3,510 windows; 330,855 markers lie in 20 rules that stock
       blocks break too, and are not judged
     - none.
   * - slack, func, SS
     - setup -795.5 ps (scan_in[35] to an IRC register's SI), 558 endpoints; hold -579.5 ps
     - see the rows below.
   * - setup through scan inputs
     - the top's four chains had their pins at the south-west corner; chain 35 began in the north-east corner
       (-795.5 ps with the port's 448 ps budget)
     - the top's chain pins stand at four points of the south edge, each chain starts at the end of its band
       nearer its scan_in pin, and clk_reg registers go last (flow/scripts/stitch.tcl).
   * - hold between clk_reg and clk_core (func and shift), output hold of reg_rdata in shift
     - -579.5 ps (func, SI), -566 ps (shift), -331.6 ps (reg_rdata, shift)
     - the clk_reg tree ended about 120 ps deep and the clk_core registers about 600 ps later; in shift both
       trees carry scan_clk. The clk_reg root is now padded to the trunk's target.
   * - clocks, port_skew
     - 1,607 of 1,822 port registers more than 40.7 ps from the mean (0.615 ns at SS)
     - the routed leaves spread from 540 to 710 ps at SS (estimated 717 to 739 at the tree stage). The leaves
       and the clk_reg root are now balanced again on global-route parasitics (flow/scripts/grt.tcl).
   * - clocks, slew at TT
     - 77.3 ps at scan_out_stage[26]/CLK against 60, 10 pins
     - not addressed; see the run on T33.
   * - electrical, slew
     - 95 pins over at SS, worst 925 ps on carrier[0].u_irc
     - long IRC data wires; see the run on T33.
   * - port paths, setup at SS
     - gb_data into u_ingress/head_data -115.7 ps (253 endpoints), irc_req_valid -100.9 ps, scan_in into
       scan_in_stage -184.1 ps, pwr_rst_n -102.4 ps
     - part clock (the ingress leaves 48 ps before the mean), part placement; scan pins moved.
   * - levels
     - clie_part's sign-off report predates the top's RTL change
     - the partition's whole run repeated on the same layout at the new commit.

Placement fixes (commits 25e0322, da9867a, 97579d5)
---------------------------------------------------

* u_cfg's read word is selected in two steps (first the word of each group by the carrier bits, beside the
  group; then the group into rdata), and the register port's acknowledge waits one more clk_core edge. T29's worst
  placed path, -177.5 ps from addr_q to rdata, went out to the east strip and back in one edge. The bench passes
  (17 of 17 runs); a transfer still takes about 6 clk_reg cycles.
* The partitions' scan pins stand on the south edge below their columns; the top's own four chains at the
  south-west corner, a third and two thirds along the edge, and the south-east corner.
* A second timing repair follows the top's detailed placement, then a second legalization (setting
  place_repair_legalized).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what differed
     - placed setup WNS / TNS at SS (ps)
     - worst
   * - T30
     - 25e0322
     - power-control pin registers held beside their south ports
     - stopped in global placement, replaced by T31
     -
   * - T31
     - da9867a
     - as T30, with the balance after global routing and the chain order
     - -105.8 / -1,887.4
     - u_pwr/iso_hold_reg into carrier[0].u_irc/tbl_valid: the pin registers held 500 um from the IRC
       registers that they gate. The tree stage then read -693.7 ps on a chain that began on a clk_reg register
       (scan_in[33] into u_reg_side/hold_addr[1]/SI), and the run was stopped.
   * - T32
     - 97579d5 settings in a second work tree, four threads
     - power-control registers free
     - stopped in global placement when T33 started the same settings on eight threads
     -
   * - T33
     - 97579d5
     - power-control registers free, clk_reg registers last in each chain
     - -98.0 / -426.0 (hold -1.1)
     - two endpoints below -22.6 ps: u_pwr/iso_hold_reg[0] into carrier[0].u_irc/tbl_valid and req_ready

T33's repair before the first legalization ended at -32.7 ps, the second repair at -13.7 ps with one endpoint, and
each legalization moved repair buffers out of the partitions (up to 72 and 60 um) onto longer wires. The target
of -41 ps is missed by two endpoints of one register.

T33 clock tree
--------------

Trunk balance (placement estimates, M5 clock wires): leaves 715.5 to 729.9 ps, partition pins 397.1 ps, target
722.4 ps (the view's insertion 325.3 ps); clk_reg registers from 173.1 ps to 716.0 ps with BUFx2 pads at the root.
After the tree stage's repair: setup -118.2 ps (TNS -2,319.7; the IRC gating registers of carrier 0 and the
pwr_rst_n[0] port path), hold +3.6 ps.

A second balance on global-route parasitics (commit da9867a, its first use in T33) was stopped: on those
estimates the leaves stood at 806 to 1,017 ps (partition pins 502 ps, target 827 ps), 784 to 890 ps after one
round of pads with an incremental route, and 704 to 1,033 ps after the second. The global route estimate reads
about 100 to 280 ps above the placement estimate, where T29's sign-off extraction read 10 to 180 ps below it, and
the changed pads were rerouted differently each round. The step is now off unless a level's settings ask for it
(commit c6bf691), and T33's global route was run again from its tree stage without it.

T33 global route (commit c6bf691)
---------------------------------

No overflow after 20 extra iterations. Repair on global-route parasitics: setup -137.9 ps after timing repair
(scan_in_stage[7], 68 endpoints), then hold repair put 1,708 buffers on 1,230 endpoints (worst -121.2 ps, IRC
input ports of carrier 7, whose leaves the global-route estimate puts late) and ended at hold -6.1 ps and setup
-248.6 ps, TNS -128,425 ps: u_pwr/core_reset_n into the IRC registers' synchronous resets (about a thousand
endpoints) carries the hold buffers' delay.

T33 detailed route, final stage and GDS
---------------------------------------

Detailed route: 50.6 minutes on eight threads, no violation after the last iteration. The ECO stage passes the
routed database through (eco_repair 0 in the top's settings). The flow's own final report (extracted, SS and FF):
setup -262.4 ps, TNS -135,488 ps, hold -35.0 ps; 344,623 instances with fill, utilization 75% of the free area.
The layout picture is doc/img/clie_top_routed.png.

Sign-off on T33 (commit c6bf691)
--------------------------------

``signoff run signoff/clie_top.toml -j 10 --record`` on T33's layout (65 minutes, SIGNOFF FAIL: every failed
check failed only on its pending row, and five checks stayed open), after the partition's whole run passed
again at the same RTL (SIGNOFF PASS, 27 checks, figures equal to the committed ones). The trunk's net names let
every netlist check run. Checks that failed only on their pending rows in this run had those rows removed.

.. list-table::
   :header-rows: 1

   * - check
     - T33
   * - rtl, structure, equiv, gatesim, power, size, placement, macros, grid, routing, lvs, antenna, corners,
       parasitics, bench, coverage, mutants, design, sdc, constrained, exceptions
     - passed (their items), each beside a pending row that the run asked to remove
   * - slack
     - setup -262.4 ps at SS func (core_reset_n into the IRC registers, 1,056 endpoints), -55.8 ps at TT (scan
       port into scan_in_stage[10]), -28.6 ps at FF; hold -36.0 ps at SS (rst_core_n into u_pwr/core_reset_n),
       -125.1 ps at FF (u_reg_side/hold_wdata[23] into u_core_side/settle_2/SI: the clk_reg root pads match the
       trunk at SS, not at FF), -124.3 ps in shift at FF; output setup -110.3 ps at scan_out[26]
   * - clocks
     - port skew: 509 of 1,826 port registers outside 40.7 ps of the mean (T29: 1,607 of 1,822); clock slew passes
   * - electrical
     - 193 pins over the 320 ps slew limit at SS, worst 662 ps (IRC data into rsp_data, scan_in_stage)
   * - drc
     - passed: 702 of the die's 3,510 windows; 329,161 markers in the 20 rules that stock blocks break too are
       not judged
   * - power
     - 293.9 mW in the workload's peak window, each partition counted at the 30.06 mW of its own run
   * - ir
     - VDD 2.40%, VDD_CLI 3.22% (over u_part3), VSS 2.33%, against 1.8%
   * - crossings
     - one unlisted crossing: chain 32 ends on u_reg_side/reg_rdata[2] (clk_reg) beside scan_out[32]. The
       stitcher reserves the end flop before it puts the clk_reg registers last; the fix is to reserve a clk_core
       flop, not made in this pass.

Checks on the final netlists and layout (same commit):

* make scan-shift-top: 36 of 36 chains pass (32 partition chains of 3,061 flops, inverting; the top's four of
  1,759 and 1,760), 3,189 shift cycles at 10 ns, 33 minutes.
* make clamp-trace: 1,280 clamp inputs traced, no failure; clamp-trace-bad fails as it should.
* make power-up-top: FAIL, scan_out[35:32] unknown at 7 edges (edges 3 to 9, one bit): chain 32's end flop is a
  clk_reg register, which resets at the first clk_reg edge. The same miss showed on T29's netlist.
* Flat timing (scripts/flat_timing.tcl, flow extraction of each level): SS func setup -262.4 ps and hold -47.2 ps
  (scan_in[5] into scan_in_stage[5]), SS shift hold -52.0 ps, FF func setup -46.7 ps and hold -125.1 ps
  (scan_in[32] into u_core_side/settle), FF shift hold -124.3 ps. Its worst paths are top paths; against the top's
  own run it reads 11 ps more hold at SS on the flow's parasitics. No path inside a partition was found among the
  worst, but the listings were not read beyond the first paths: ``make flat-timing`` stopped in slow.func's path
  listing after 27 minutes, once the figures were written, and the four sessions were then run side by side with
  a 15-minute limit, in which slow.shift and fast.func again ended in their listings (time-outs).

T33's placement and tree stage ran at commit 97579d5. Commit c6bf691 changed only the global-route script (the
second balance made optional) and the flat timing script, so the cached stages up to the tree were kept and
their keys recomputed, as were the partition's (its layout is P6's throughout).
