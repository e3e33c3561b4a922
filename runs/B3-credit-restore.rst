B3: ingress credits across an isolation alone
=============================================

Run B2 left ``make bench-iso-release`` failing: an isolation alone of 2 edges that ends just before a slot
boundary restored carrier k's ingress credits to four while the partition's FIFO still held beats of the slot
before, and the next slot lost beats at the full FIFO. This run changes the credit restore in the top's RTL
(commit 6757c8c), extends iso_release to a sweep of isolation lengths and release points, and reruns the
function group of sign-off before and after. The bench runs used the project's bench build (``make bench``,
Verilator at -O0, ``BENCH_JOBS=2``), and the function group ran as ``signoff run signoff/clie_top.toml --only
lock,design,bench,mutants,coverage -j 2`` (signoff 1.6d) on an export of commit 0610e75 before, on commit ed5dd46
after the change, and on commit 11b7143 after the bench had answered that run's two new survivors.

Cause
-----

smp_fifo holds four beats and returns one credit for each beat popped. The MAC pops at most one beat every
9 edges, because it issues each beat over nine quad cycles, while a carrier on a saturated bus is offered a beat
every 8 edges. The FIFO therefore holds three or four beats for most of a slot, and the count runs at zero or
one. The mid-slot hold of the one-edge setting keeps the FIFO full for about 105 cycles more.

An isolation alone resets nothing in the partition. Its FIFO keeps every beat sent before the isolation,
including the one accepted at the isolation's first edge, and the MAC goes on popping them behind the closed
clamp, whose credits are lost. The old ingress forced the count to four for the whole of carrier_hold (the
isolation and three edges more). Beats are still in the FIFO at the end of the hold whenever the isolation is
shorter than the time the partition needs for the beats outstanding at its start, about 9 edges a beat plus any
hold, and their credits then returned against a count already at four and were dropped at the cap. The next
slot's first beat was sent in step with four credits, and smp_fifo drops a beat that arrives at a full FIFO. The
partition takes the old beats as the rest of the slot that the isolation cut, and the new first beat then cuts
that slot (no table, as the interface says). The new slot misses the dropped beats and never completes either.
Run B2's probe shows the case on carrier 0 (three beats in the FIFO, two credits dropped at the cap).

Fix
---

pwr_ctl gains carrier_reset, the hold of a reset alone (rst_core_n or pwr_rst_n[k], with the same three edges
past the release as carrier_hold). Only carrier_reset now restores the count to four, because a reset empties
the FIFO. Across an isolation alone the ingress goes on counting every beat sent and every credit returned. The
count is then exact except for the credits lost behind the clamp, so it can only be low, and no beat is sent to a
full FIFO.

A lost credit would leave the count short for good, and a carrier that lost all four would stall the bus for
ever. Each carrier therefore has a flag, set while the carrier is held with its count below four and cleared once
the count is four again, and a 12-bit counter of edges without a beat sent while the flag is set. At 4,095 the
count is restored to four. The bound must exceed the longest time for which the partition keeps a beat in its
FIFO once the top stops sending. A slot's first beat waits at most for one table to complete (1,864 edges at one
lane, the specification's table latency limit), and a probe outside the bench (a counter bound to smp_fifo, in
the build folder only) saw a FIFO head wait at most 1,119 edges over the twelve sign-off bench tests. 4,096 edges
covers two of the longest waits in a row. The change adds 136 flops to the top (13 per carrier and 32 in
pwr_ctl) and was not synthesized.

Bench
-----

iso_release keeps its 16 isolations of run B2 and then plays twelve more blind slots of the one-edge setting.
At the end of every other slot each carrier is isolated alone for 1, 2, 3, 6, 12, 40, 150 or 400 edges, started
so that it ends about 1, 2, 3, 5, 9 or 17 beats before the slot's last, and over six rounds every length meets
every lead once (48 isolations). The slot after each isolation is undisturbed and must give its table, which
the bench's usual checks hold it to. The sweep also checks that each isolation ended before its boundary, and
that the bus never waits more than 4,096 edges in the whole run. Its bad case ``bus_wait`` (in ``make
bench-bad``) allows 1,000 edges and fails.

Both iso_release and r3_partition now end with credits_back. After 4,096 idle edges a blind slot is sent in runs
of four beats a carrier, as r2_fullscale starts, so its first 32 beats must pass without gb_ready falling, which
needs four credits on every carrier. Every partition is reset in the middle of that slot, and the next blind slot
in runs of four checks the same right after the resets. r3_partition's isolations leave five carriers short of
credits at its end, so the first check tests the counter's restore. Its bad case ``restore_wait`` waits 100
edges instead of 4,096 and fails.

::

   sweep: 48 isolations alone of 1 to 400 edges, released with 1 to 24 beats of the slot to come and 16 to 4100
   edges before the next first beat; bus held at most 4081 edges in the run
   edges 78945, beats 31104, bursts 10719 (12 with status 2), tables 74, register transfers 33
   BENCH PASS

A copy of the bench in the build folder, with the first part's isolations taken out so that only the sweep
disturbs the carriers, fails on the old credit restore in its first round with ``carrier 0 shows no table 4000
edges after a complete slot``, after an isolation of 1 edge released with 2 beats of its slot to come.

The new restore costs bus time. A probe on the ingress found the count below four at 41 of the run's 64
isolations. 18 counts came back to four through returns, 20 were restored by the counter (8 of them from zero),
and 3 were still short at the end. Where a carrier lost all four credits and its next slot began before the
restore, its first beat waited and held the bus for every carrier, up to 4,081 edges in the first part and 4,028
in the sweep.
The largest distances to the next first beat (up to 4,100 edges) are those waits, not placements. Partial
losses stay until a carrier pauses for 4,096 edges, so a carrier can run on fewer credits for many slots.

Survivors
---------

The function run on ed5dd46 left two new survivors in the new logic, because no sign-off bench test needed the
restore of carrier 6 or the reset hold of carrier 2, where the counter made up for the reset 4,096 edges later.

* guard_ingress.v:250, carrier[6].uncertain stuck at 0 in restore.
* pwr_ctl.v:90, bit 2 of carrier_reset stuck at 0.

credits_back answers both. Each mutant applied by hand to a copy of the RTL (in the build folder) fails
r3_partition with ``gb_ready falls while every carrier still holds a credit``, at edge 35425 (the slot after the
idle wait) and 37306 (the slot after the resets). iso_release stays out of sign-off's bench, which already has its
twelve runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - lines
     - branches
     - mutants (all, control)
     - survivors
     - bench runs in all
     - function group
   * - clie_top, before (0610e75)
     - 99.580% (1422 of 1428)
     - 98.682% (599 of 607)
     - 29 of 30, 20 of 20
     - decay_fit.v:308
     - 33.4 s
     - 24 min 18 s
   * - clie_top, after the change (ed5dd46)
     - 99.584% (1437 of 1443)
     - 98.693% (604 of 612)
     - 27 of 30, 20 of 20
     - decay_fit.v:308, guard_ingress.v:250, pwr_ctl.v:90
     - 33.0 s
     - 29 min 13 s
   * - clie_top, after credits_back (11b7143)
     - 99.584% (1437 of 1443)
     - 98.693% (604 of 612)
     - 29 of 30, 20 of 20
     - decay_fit.v:308
     - 34.3 s
     - 24 min 12 s

All three runs end SIGNOFF PARTIAL with their five groups passing (lock not applicable before). The bench times
are sign-off's rtl_simulation_s on a shared machine, against its guide of 40 s for all runs together. The 15 new
lines and 5 new branches are all covered, and the uncovered list is the same as before. The mutant draw moved
with the new RTL. On ed5dd46 the mutants check took 1,751 s against 1,450 s, since a survivor runs every test to
its end.

On commit 11b7143 ``make bench-iso-release`` passes (27 s of simulation, 78,945 edges; B2: fails), and ``make
bench-bad`` passes all six bad cases, each with its own message, in 70 s.

Not checked
-----------

The top was not synthesized or laid out with the change, so its cell count, timing and the layout checks
(clamp trace, power intent, scan) still stand on run T41's netlist, which predates it. Neither the netlist
simulations nor the four-state power cycle ran. The lock check compared nothing in the before run, which ran
from an export without the shared lock beside it. iso_release is not among sign-off's bench tests, so its
coverage is not in the figures above. The partition's function group was not rerun, since rtl/part did not
change. The 4,096-edge bound rests on the table latency limit and the probe, not on a proof.

A credit clamp that opens with pwr_rst_n[k] rather than pwr_iso[k] would keep every credit across an isolation
alone, since power sequencing switches VDD_CLI only while the partition is in reset. It would need no timer and
would not hold the bus for lost credits, but it changes the power intent, the clamp trace and the scan exemptions, and was not
tried.
