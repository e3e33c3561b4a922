B1: surviving mutants and the bench's run time
==============================================

The mutant runs of the bench (``signoff run --only lock,design,bench,mutants``) at commit fe09ee6 left six
survivors. Three now fail on new checks in tb/clie_tb.sv (commit b277381), and three remain.

.. list-table::
   :header-rows: 1

   * - level
     - all mutants killed (bar 85%)
     - control mutants killed (bar 70%)
   * - clie_top, before and after
     - 28/30, 29/30
     - 19/20, 20/20
   * - clie_part, before and after
     - 29/30, 29/30
     - 18/20, 19/20

Killed
------

* clie_top.v:242 (scan_out_stage[23]): the scan_out bits of partition k must read 0 once pwr_iso[k] or rst_core_n
  has been sampled for four edges, because every partition output passes its clamp. The mutant fails at edge 5 of
  the workload run.
* decay_fit.v:312 (start): each carrier's second setting is followed by a blind one-PRB edge-1 slot, which arrives
  while the long edge-1 fit still holds the bank. The mutant computes a pair with the next slot's PRB count and
  fails in r13_r14_edges.
* interp_lanes.v:333 (group_rev[4]): a blind 96-beat, 48-group slot now comes before the one-group slot of the
  edges2 case on carrier 4, so its fits are ready early and the lanes stall for five cycles between quads. The
  mutant fails on the first quad.

Still surviving
---------------

* clie_top: decay_fit.v:308, the reset value of reads_last in u_part7. Every start reloads reads_last, and before
  the first start after a reset nothing reads it: active and reading are 0, and the free-running rd_addr reaches a
  bank only with rd_en, which needs an issue and so a start. The mutant is taken as equivalent by this argument.
* clie_part: sram_256x64.v:35, read_q stuck at 1 in u_bank1. rdata then loads every cycle, but every consumer
  (the flush, the fitter's read pipe and the reference registers) samples bank 1 exactly two cycles after a read
  with we at 0, where the original's read_q is also 1. The mutant is taken as equivalent by this argument.
* clie_part: cov_flush.v:123, the term fit_hold[begin_edge] stuck at 0. A PRB flush may then begin while the
  fitter still streams that edge's bank, which is the read that fit_hold protects. The fitter's reads win every
  bank cycle, and once the closing flush of its own slot has ended the stream reads without a gap. It could only
  stop for a quad buffer that the lanes still hold from the table before, and a slot's first beat is held while
  that table is unfinished, so no flush of the next slot is due then. The early flush therefore takes up to four
  words into its queue and writes them once the stream has issued its last read, a few cycles sooner than the
  design as written, which changes when the guard bus is held but no table. Only a cycle-exact hold on the guard
  bus could catch it, and the specification gives none, so it stands as a survivor without a test. Run B2 checked
  this in simulation with the mutant applied by hand to a copy of the RTL: the 23 flushes that began while
  fit_hold was set (in r2_fullscale, r13_r14_edges, r3_partition and iso_release, up to 162 edges early in
  r3_partition) wrote nothing until the stream had issued its last read, and every run gave the same verdict as
  without the mutant.

Neither equivalence was proved by a formal tool. Both rest on the reasoning above.

Run time
--------

core_reset skips a setup write that an earlier sweep write already provides, and r4_reset and r4_iso place each
burst offset 0 to 15 exactly once with two events per carrier. Simulated edges fell from about 419k to 393k. With
four runs in parallel on an idle machine the twelve runs took 37.4 to 40.4 s (37.6 to 42.6 s before), and under
load sign-off reported 44 s for the top and 46 s for the partition, against the 40 s aim. The new slow-side cases
depend on timing: the decay_fit.v:312 case has about 15 cycles of margin, and the five-cycle lane stall depends
on the order of the writes.
