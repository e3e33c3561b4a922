Run X1: the decay fitter's unknown in four-state netlist runs
=============================================================

Why
---

``make power-cycle-top`` on run R1's final netlists failed at the workload's first read after power-up, with an
unknown in pair 0 of every group of carrier 0's first table, and a plain four-state workload on the same netlists
failed in the same way. The unknown came from the decay fitter's accumulator, u_fit/g_edge[0].acc_s6 in partition
0, first unknown at cycle 3,960. acc_s6 has no reset, and first_pipe[4] zeroes it at the first term of each sum.
Three causes were open: pessimism of the netlist, an unknown term or pipeline bit, or state that the design
really reads before it sets it.

What ran
--------

Every simulation but sign-off's is four-state Icarus on one core, in a build folder of this work tree.

* The RTL workload (``+test=workload``) of the whole bench, with partition 0's ports recorded at every falling
  edge of its clock: BENCH PASS, 11,593 edges, 2 min 6 s. On the fixed RTL (commit 4a5c753) the workload and
  ``+test=power_cycle`` both pass with the figures of before (877 beats per 1,000 cycles, read latency 7, table
  latency 1,850), 2 min 9 s and 2 min 12 s.
* The recorded ports replayed on the partition alone, with every output compared with the RTL's: on the RTL
  before and after the fix (15 s each), on a copy of R1's final netlist, and on two syntheses of the partition by
  ``make -f flow/flow.mk do-synth-part`` (1 min 20 s each), one of commit d89a724 and one of commit 4a5c753. This
  is what ``make four-state-part`` now does, about 7 minutes with the recording.
* A probe outside the project's checks that prints valid_pipe, first_pipe, term_s5 and acc_s6 of edge 0 around
  the first sum, and the fan-in of acc_s6[1]'s D pin, cut out of R1's final netlist and simulated alone over all
  729 four-state values of its inputs.
* ``make power-cycle-top`` on R1's final netlists, and on the top synthesized at commit 4a5c753 (``make -f
  flow/flow.mk do-synth-top``, whose report step stops for want of the partition's early views after writing
  synth.v) with flattened copies of each partition synthesis.
* The function group of sign-off at both levels on commit 4a5c753
  (``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,coverage -j 2``, signoff 1.6d).

Edges are the bench's count in the recording, whose bench is that of commit d89a724. The report's run used an
earlier bench, and its first unknown of acc_s6 at 3,960 is the event at edge 3,948 here.

Cause
-----

The replay of R1's final netlist reproduces the failure with the partition alone: 8,430 output bits unknown over
the run, the first at edge 6,307 in the read data of pair 0, and none wrong. At the stream's first sum every input
of the accumulator is known except its own old value:

.. code-block:: text

   edge  valid_pipe  first_pipe  term_s5            acc_s6, RTL          acc_s6, R1's final netlist
   3946  11111       10000       00111000000110101  xxxxxxxxxxxxxxxxxxx  xxxxxxxxxxxxxxxxxxx
   3947  11111       00000       00100001110100001  0000111000000110101  00001110000001101x1
   3948  11111       00001       00001011000000111  0001011001111010110  000101100111101xxx0
   3952  11111       10000       00110101110010100  0000001000110011001  000000xxxxxxxxxxxx1
   3953  11111       00000       00100000111000111  0000110101110010100  0000110101110010100

No term, valid or first bit is unknown, and the first state cell of the run that turns unknown after it was
known is acc_s6 itself, so no unknown bank word feeds the sum. At edge 3946 first_pipe[4] and valid_pipe[4] are 1,
and the next acc_s6 is the term alone in the RTL. The netlist gets every bit right but bit 1. The fan-in of
acc_s6[1]'s D pin has 16 cells and six inputs (acc_s6[1:0], term_s5[1:0], first_pipe[4], valid_pipe[4]).
Simulated alone, it gives X for 47 of the 729 four-state input values although all their 0 or 1 completions
agree, among them this one:

.. code-block:: text

   PESSIMISTIC valid=1 first=1 acc[1:0]=xx term[1:0]=01: netlist x, every completion 0

Synthesis merged the zeroing into the adder's first bits, and the unknown old sum reaches bit 1 by paths whose
effects cancel, which a four-state simulator cannot see. The X then rises through the carries of the next terms,
about two bits an edge. The next sum begins at edge 3952 with acc_s6[0] known and term_s5[1:0] at 00, which the
logic resolves, and acc_s6 stays known from edge 3953 on. Only the first sum of the stream (quad 0, pair 0) is
lost, which gives the unknown in pair 0 of every group. Edge 1's accumulator does the same at its own first sum
(acc_s6[2] unknown at edge 4,537). The synthesis of commit d89a724 (71,525 cells, as R1) behaves exactly as R1's
final netlist, so layout has no part in it.

It is therefore pessimism of the netlist only. The design never depends on the old sum at a first term, and a
two-state simulation of the netlist from random starts (gatesim in run R1) passes.

Fix
---

acc_s6 is cleared at reset (commit 4a5c753, rtl/part/decay_fit.v), so that it is known before its first sum. The
clear is invisible at the ports. The change was allowed for the report line "make power-cycle-top on run R1's
final netlists ... unknown from the decay fitter's accumulator (u_fit/g_edge[0].acc_s6 unknown at cycle 3,960)".

Other registers
---------------

A search of the partition's RTL for registers without a reset that take their own value back through an adder found
one more, table_reader's burst_addr, which every request loads from first_addr. In the replay of the fixed synthesis
no state cell turns unknown after it was known (watched at every change from edge 45 on) and every output is known,
so within this workload acc_s6 was the only register with the problem. The power cycle of the synthesized top with
eight fixed partitions, below, passes as well. The four-state RTL run shows no unknown at any output of the
partition either, before or after the fix. That run cannot show pessimism, because Icarus takes an unknown condition
of an if statement as false.

Results
-------

.. list-table::
   :header-rows: 1

   * - partition netlist
     - cells
     - output bits unknown (11,593 edges)
     - first unknown output
     - state cells unknown again
   * - R1's final netlist
     - 71,525 at synthesis
     - 8,430
     - edge 6,307, rd_rsp_data of pair 0
     - 792, the first acc_s6[3:2] at edge 3,948
   * - synthesis of commit d89a724
     - 71,525
     - 8,430
     - edge 6,307, as R1
     - 792, the first acc_s6[3:2] at edge 3,948
   * - synthesis of commit 4a5c753
     - 71,747 (u_fit 7,425 to 7,567, the lanes 80 more)
     - 0
     - none
     - 0

``make four-state-part-bad`` on the synthesis of commit 4a5c753 passes: the check fails with 11,591 unknown
output bits, sts_slot[0] at every edge from edge 3, and none wrong.

``make power-cycle-top`` on whole netlists:

.. list-table::
   :header-rows: 1

   * - top, partition
     - result
     - run time
   * - R1's final netlists, in the report's run (an earlier bench)
     - clamps hold on 184 cycles, the workload fails at its first read (edge 6,924), pair 0 unknown
     - 43 min of simulation
   * - R1's final netlists
     - stops at edge 35, ``gb_ready is high while rst_core_n is asserted``, because R1's top predates the reset
       tree that the bench now expects
     - 1 min
   * - synthesized at commit 4a5c753, synthesis of commit d89a724
     - clamps hold on 184 cycles, 98,616 of 98,616 state cells unknown at power-up, then the workload fails at its
       first read (edge 6,912) with ``read f39a03b8056e06ff001205a5XxxxXxxx, expected
       f39a03b8056e06ff001205a500000d93``, as in the report
     - 28 min
   * - synthesized at commit 4a5c753, both
     - PASS: clamps hold on 184 cycles, 98,616 of 98,616 unknown at power-up, 877 beats per 1,000 cycles, read
       latency 7, table latency 1,850 (limit 1,864), 12,171 edges
     - 35 s compile, 46 min 35 s of simulation

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants (all, control)
     - survivors
     - function group
   * - clie_part, before (run B2)
     - 99.421% (1031 of 1037)
     - 98.261% (452 of 460)
     - 29 of 30, 19 of 20
     - sram_256x64.v:35, cov_flush.v:123
     - 11 min 11 s at -j 4
   * - clie_part, after
     - 99.423% (1033 of 1039)
     - 98.265% (453 of 461)
     - 29 of 30, 19 of 20
     - sram_256x64.v:35, cov_flush.v:123
     - 14 min at -j 2
   * - clie_top, before (coverage of the reset tree's bench at commit 15c1e59, mutants of run B2)
     - 99.58%
     - 98.68%
     - 29 of 30, 20 of 20
     - decay_fit.v:308
     - 14 min 37 s at -j 4 (run B2)
   * - clie_top, after
     - 99.580% (1424 of 1430)
     - 98.684% (600 of 608)
     - 29 of 30, 20 of 20
     - decay_fit.v:308
     - 25 min at -j 2

Both levels end SIGNOFF PARTIAL with the five groups passing. The new lines (the reset of acc_s6) are covered,
and no mutant was drawn on them.

The bench
---------

Since run B2 the bench declared iso_first_edge after track_beat, which reads it. Verilator accepts that, Icarus
does not, so ``make power-cycle-top`` and every four-state run of the bench stopped at compile. Commit d89a724
moves the declaration ahead of its first reader.

Not checked
-----------

The partition was not laid out again, so neither the timing of the cleared accumulator (the reset's logic now in
front of acc_s6's D pin, on a path through the fitter's adder) nor a final netlist with the fix was checked. The
power cycle passed on synthesized netlists only, without scan chains, clock trees or the layout's buffers, and
``make power-cycle-top`` on final netlists with the fix awaits the next release build, so the row stays in
signoff/pending. The replays drive the partition as partition 0 of the RTL bench in the workload alone, not in the
other tests. The cone's exhaustive simulation and the trace are probes outside the project's checks.
