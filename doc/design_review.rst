Rosewood-CLIE design review
===========================

The plan was reviewed before design work by readers who had no part in it and were given only the requirements
and the plan. Each finding below was shown with a failing case. Runs named ``+test=...`` are runs of the top-level
testbench; the other entries are flow or sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The combiner holds irc_req_valid[k] high. The partition's ready returns four registers late, so two more
       requests are accepted during the first burst and the second one's first beat arrives 14 cycles after it
       was sent.
     - serious
     - irc_req_ready is made in the east strip and falls for the eight edges after each accepted request, so a
       port accepts one request every nine edges and bursts follow each other without a gap.
     - ``+test=workload`` (every port with valid held high for whole tables; prints read_latency_cycles)
   * - R2
     - A conjugate product reaches 2^31 and 168 of them need 40 bits. At -12 dBFS a diagonal sum wraps the 32-bit
       bank word by the third symbol.
     - serious
     - Products are rounded to 24 bits, the PRB ring holds 28 bits, the bank add saturates and a slot has at most
       14 symbols (15 still fits).
     - ``+test=r2_fullscale`` (full-scale data, the largest product, shift 0), ``+test=workload`` (-12 dBFS),
       both against the reference model bit for bit
   * - R3
     - The bus has no framing bit. Partition 3 released from reset at beat 700 of its slot takes that beat as
       symbol 0, and every later table mixes two slots.
     - serious
     - The always-on ingress keeps each carrier's beat position, cleared only by rst_core_n, and sends smp_first
       with each slot's first beat. A partition leaving reset and a newly enabled carrier discard beats until
       then.
     - ``+test=r3_partition`` (power cycle, reset alone, disable and enable, each in mid-slot while the others
       run; the next full table is checked)
   * - R4
     - pwr_rst_n[5] falls in beat 2 of a burst, four beats return and five never do, and the combiner takes the
       next burst's beats as the rest of the old one.
     - serious
     - Burst accounting lives in the always-on east strip. Every accepted request gets nine beats at the fixed
       latency, beats that the partition cannot supply are zero with status 2, and ready falls while the
       carrier is in reset, isolated or has no table.
     - ``+test=r4_reset`` and ``+test=r4_iso`` (the event at every edge of a burst and while a request sits in
       the east register)
   * - R5
     - The kit's SRAM models OR each write into the old word, so slot 2's values are ORed into slot 1's.
     - serious
     - The project has a write-replace model of each macro with the same ports and unknown outputs, used in
       every simulation and named in the sign-off configuration.
     - ``+test=workload`` (two slots with different data on every carrier)
   * - R6
     - With every SRAM output registered before logic, the four-bank select after the wrapper adds a cycle and
       the read path counts seven hops.
     - serious
     - The partition output register is the one capture register of the four table banks, with one select in
       front of it, as a stated exception. The spare edge that this kept went to a spine register on the request
       leg, which missed setup by 60 ps in one hop at the top's placement (run T13).
     - ``+test=workload`` (read_latency_cycles of 7, the limit); the partition's sign-off timing (run P6, +1.9 ps
       at SS)
   * - R7
     - The plan set no bound for the port registers, which stand on three edges of the top.
     - serious
     - The plan's clock budget keeps every port register within 40 ps of its level's mean arrival and the
       partition's insertion near 200 ps. The other claim, that insertion delay is charged to a port path, does
       not hold against budgets counted from the mean.
     - sign-off's clocks check: the partition passed in run P4 (port-register skew 13 ps, mean arrival 303 ps at
       SS) and again in run P6 (11 ps); the top misses it in run T34 (32 of 1,827 port registers outside 40.7 ps
       at SS, none at TT and FF), listed as pending
   * - R8
     - The last flush and the fitter's first reads share one bank, which puts the table about four cycles late.
     - minor
     - The last PRB is flushed in quad order, and after the first quad the fitter's reads take the bank first.
     - ``+test=workload`` (six guard PRBs, 48 groups; prints table_latency_cycles)
   * - R9
     - A burst that straddles a table swap can report the wrong table.
     - minor
     - The reader latches the served table and its slot count with the burst's first address.
     - ``+test=r9_swap`` (requests one edge before, at and after a swap)
   * - R10
     - The named registers alone come to over 5,600 flops, so the flop count and outline were low.
     - minor
     - The outline is fixed from the first synthesis.
     - first synthesis of the partition (flop count and area in the run records)
   * - R11
     - Clamp-enable registers in a scan chain clamp the partitions' scan outputs during shift.
     - minor
     - The eight clamp-enable registers stay out of the chains, and pwr_iso is held low in test.
     - ``make scan-shift-part`` and ``make scan-shift-top``: the partition's four chains pass on the netlist of run
       P6, and all 36 chains of the top on the final netlists of run T34
   * - R12
     - A synchronous reset does not reach flops behind a closed clock gate.
     - minor
     - The clock-gate wrapper is open while its reset is asserted.
     - ``make power-up-part`` and ``make power-up-top`` (Icarus, every flop from X): the partition passes on the
       netlist of run P6, and the top on the final netlists of run T34 (650 edges, no control output unknown)
   * - R13
     - A request for a group at or above the configured count reads unwritten or foreign words.
     - minor
     - It returns nine zero beats with status 1.
     - ``+test=r13_r14_edges`` (group 47 of 48, groups 48 and 63, the first group past a smaller count)
   * - R14
     - One guard PRB gives the least-squares fit no slope.
     - minor
     - The slope is the configured default decay of that edge, and an edge with no guard PRB is left out of the
       sum.
     - ``+test=r13_r14_edges`` against the reference model
   * - R15
     - The clamp is registered, so it is not set before the first clock edge.
     - minor
     - Not adopted as proposed (driving the clamp from the pin as well), because that path through 138 clamps
       and across the spine cannot be timed in one cycle. Integration rules instead: pwr_iso[k] at least two
       cycles before the rail falls, and rst_core_n low with clk_core running before any partition is powered.
     - the power cycle of ``make power-up-top``, and its failure on a clamp opened while the rail is off
       (``make power-up-bad``), both on the final netlists of run T34, and the clamp values of ``make
       power-cycle-top`` with all eight partitions off under traffic, on the final netlists of run R1 (see the
       integration notes, section Power-cycle simulation)
   * - R16
     - The unit estimates summed to 26,500 cells, not 27,000.
     - minor
     - The rest of the partition is counted at 5,500 cells. The first synthesis then measured each lane at about
       17,000 cells, so LANES is 1, the value nearest the planned size.
     - first synthesis of the partition

Second reading of the plan
--------------------------

A second reading of the plan and the requirements, after the RTL existed, raised five cases. Each was then
tested on the design as it stood. Three held and are listed here. The other two, a request checked against the
configured rather than the served table's group count, and a configuration change reaching a refresh of the
previous slot, did not hold: the partition keeps the served table's group count and copies each slot's
configuration for its fit and refresh. Both are tested by ``+test=registers``: a table of 24 groups served while
48 are configured and the other way round, with requests for group 30, and a slot whose guard PRBs, decays, group
count and shift all change, with the next slot's first beat 9 cycles after the last.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R17
     - Beats are counted into slots from rst_core_n's release with the reset configuration. A site whose slot
       length differs keeps every later slot misaligned, since only rst_core_n clears the count.
     - serious
     - The CARRIER_ALIGN register restarts a carrier's count at its next accepted beat. The source holds the
       carrier's beats back around the write and resumes with a slot's first beat.
     - ``+test=core_reset +seed=1`` (a site slot of 840 beats sent before the configuration, then aligned;
       one carrier realigned mid-slot; one never aligned, against the model's misaligned table), and
       ``+test=registers`` (CARRIER_ALIGN reads 0)
   * - R18
     - The fitter kept one quad ahead of the lanes and held the accumulation banks for most of a refresh (about
       1,350 cycles at one lane). A carrier whose next slot began meanwhile ran out of credits, and its next beat
       stalled the shared bus for every carrier: with slot ends spread over the carriers the bus fell to 230
       beats per 1,000 cycles.
     - serious
     - The fitter fits all nine quads at once and frees each bank within about 300 cycles, the references stay
       in the banks' spare words and only the slopes in registers, and the next slot accumulates meanwhile.
     - ``+test=workload`` (slot ends spread over the carriers; prints guard_beats_per_kcycle)
   * - R19
     - The output shift of a table was not reported, so after a run-time change of the shift the combiner could
       not tell which scale a table had. (The case as raised assumed no scale factor at all; the configured
       output shift, 0 to 15, already keeps weak interference at shift 0.)
     - minor
     - TABLE[k] returns the served table's output shift in bits 11 to 8, switched with the table.
     - ``+test=r2_fullscale`` (the weak case, samples of about 200 of 32,768 at shift 0, and a shift change while
       TABLE[k] is read all along), and the TABLE[k] checks of every run that reads it
