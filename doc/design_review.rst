Rosewood-CLIE design review
===========================

The plan was reviewed before design work by readers who had no part in it and were given only the requirements
and the plan. Each finding below was shown with a failing case. Entries named ``+test=...`` are tests of the
top-level testbench. Sign-off's bench check runs every one of them on the RTL, and its gatesim check on the
synthesized and final netlists, at both levels. All of them passed in run R1. The other entries are make
targets, sign-off checks and run records.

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
     - ``+test=workload``: every port holds irc_req_valid high for whole tables, and the bench fails when
       irc_req_ready is high within nine edges of an accepted request or low when a request is due, and when a
       beat misses its edge (read_latency_cycles 7 in run R1)
   * - R2
     - A conjugate product reaches 2^31 and 168 of them need 40 bits. At -12 dBFS a diagonal sum wraps the 32-bit
       bank word by the third symbol.
     - serious
     - Products are rounded to 24 bits, the PRB ring holds 28 bits, the bank add saturates and a slot has at most
       14 symbols (15 still fits).
     - ``+test=r2_fullscale`` (full-scale data, the largest product, shift 0) and ``+test=r13_r14_edges`` (15
       symbols at -12 dBFS on carrier 3), both against the reference model bit for bit. Not covered: the
       saturating branch of the bank add, which no legal input reaches (uncovered in the coverage report of run
       R1)
   * - R3
     - The bus has no framing bit. Partition 3 released from reset at beat 700 of its slot takes that beat as
       symbol 0, and every later table mixes two slots.
     - serious
     - The always-on ingress keeps each carrier's beat position, cleared only by rst_core_n, and sends smp_first
       with each slot's first beat. A partition leaving reset and a newly enabled carrier discard beats until
       then.
     - ``+test=r3_partition``: a power cycle, a partition reset alone, a disable and enable on five carriers and an
       isolation without reset, each in mid-slot while the others run, with every later table read and compared
   * - R4
     - pwr_rst_n[5] falls in beat 2 of a burst, four beats return and five never do, and the combiner takes the
       next burst's beats as the rest of the old one.
     - serious
     - Burst accounting lives in the always-on east strip. Every accepted request gets nine beats at the fixed
       latency, beats that the partition cannot supply are zero with status 2, and ready falls while the
       carrier is in reset, isolated or has no table.
     - ``+test=r4_reset`` and ``+test=r4_iso``: the event lands at each of the 16 edges from the acceptance to
       the burst's last beat, and the bench fails on an offset not reached or a beat of status 2 with data.
       ``+test=core_reset_bursts``: rst_core_n lands 20 to 40 edges into back-to-back bursts on four ports, and
       every request, those accepted at the reset's first three edges included, must return nine beats (a core
       reset cut them short up to release 1.1)
   * - R5
     - The kit's SRAM models OR each write into the old word, so slot 2's values are ORed into slot 1's.
     - serious
     - The project has a write-replace model of each macro with the same ports and unknown outputs, used in
       every simulation and named in the sign-off configuration.
     - ``+test=workload`` (the second slot, with new data, rewrites both accumulation banks of every carrier)
       and ``+test=r9_swap`` (six slots a carrier, so each table bank is written three times), with the
       project's models named in the sign-off configuration of both levels
   * - R6
     - With every SRAM output registered before logic, the four-bank select after the wrapper adds a cycle and
       the read path counts seven hops.
     - serious
     - The partition output register is the one capture register of the four table banks, with one select in
       front of it, as a stated exception. The spare edge that this kept went to a spine register on the request
       leg, which missed setup by 60 ps in one hop at the top's placement (run T13).
     - ``+test=workload`` (read_latency_cycles 7, and the bench fails on any other latency), and sign-off's
       slack check of ``clie_part`` in run R1 (setup +1.9 ps at SS, an estimate on the SRAM's typical-only view
       with the 10% derate)
   * - R7
     - The plan set no bound for the port registers, which stand on three edges of the top.
     - serious
     - The plan's clock budget keeps every port register within 40 ps of its level's mean arrival and the
       partition's insertion near 200 ps. The other claim, that insertion delay is charged to a port path, does
       not hold against budgets counted from the mean.
     - sign-off's clocks check in run R1. ``clie_part`` passes (10.6 ps at SS, 0 of 1,248 port registers over).
       ``clie_top`` misses (32 of 1,827 port registers more than 40.7 ps from the mean at SS, none at TT and FF)
       and is on the pending list. Not covered: the insertion near 200 ps, which no check bounds (run P6's views
       read 280 to 412 ps at SS)
   * - R8
     - The last flush and the fitter's first reads share one bank, which puts the table about four cycles late.
     - minor
     - The last PRB is flushed in quad order, and after the first quad the fitter's reads take the bank first.
     - sign-off's goals check of ``clie_top`` on ``+test=workload`` (six guard PRBs, 48 groups): table latency
       1,850 cycles, an overhead of 122 of at most 136, in run R1
   * - R9
     - A burst that straddles a table swap can report the wrong table.
     - minor
     - The reader latches the served table and its slot count with the burst's first address.
     - ``+test=r9_swap``: requests aimed at every edge from six before to one after a swap, and the bench fails
       on an offset not reached or a burst whose beats name two slot counts
   * - R10
     - The named registers alone come to over 5,600 flops, so the flop count and outline were low.
     - minor
     - The outline is fixed from the first synthesis.
     - runs S1 and S2 (11,635 and 11,084 flops), the outline of run P3, and
       ``make -f flow/flow.mk check-floorplan-part`` (utilization 57.6% in run R1), which fails on a wrong
       outline in ``make check-floorplan-part-bad``
   * - R11
     - Clamp-enable registers in a scan chain clamp the partitions' scan outputs during shift.
     - minor
     - The eight clamp-enable registers stay out of the chains, and pwr_iso is held low in test.
     - ``make scan-shift-part`` and ``make scan-shift-top`` with pwr_iso low: 4 of 4 chains of 3,059 and 36 of 36
       chains pass on the final netlists of run R1. ``make -f flow/flow.mk check-floorplan-top`` counts the 81
       flops left out of the chains, the clamp-enable registers among them (run R1)
   * - R12
     - A synchronous reset does not reach flops behind a closed clock gate.
     - minor
     - The clock-gate wrapper is open while its reset is asserted.
     - ``make power-up-part`` and ``make power-up-top`` (Icarus, every flop from X) on the final netlists of run
       R1: 200 edges with every output known from edge 3, and 650 edges with nothing unknown. Sign-off's gatesim
       check runs every bench test on the synthesized and final netlists from three random start states and from
       all ones (run R1). Both show only what reaches an output
   * - R13
     - A request for a group at or above the configured count reads unwritten or foreign words.
     - minor
     - It returns nine zero beats with status 1.
     - ``+test=r13_r14_edges``: every table is read in full and past its count (group 47 of 48, groups 48 and 63,
       the first group past a smaller count), with status 1 and zero data checked
   * - R14
     - One guard PRB gives the least-squares fit no slope.
     - minor
     - The slope is the configured default decay of that edge, and an edge with no guard PRB is left out of the
       sum.
     - ``+test=r13_r14_edges`` (one guard PRB on an edge of six carrier settings, none on four) and
       ``+test=registers`` (one guard PRB on both edges with a default decay for each carrier), against the
       reference model
   * - R15
     - The clamp is registered, so it is not set before the first clock edge.
     - minor
     - Not adopted as proposed (driving the clamp from the pin as well), because that path through 138 clamps
       and across the spine cannot be timed in one cycle. Integration rules instead: pwr_iso[k] at least two
       cycles before the rail falls, and rst_core_n low with clk_core running before any partition is powered.
     - the power cycle of ``make power-up-top`` (pwr_iso two cycles before the rail falls, 32 cycles of
       pwr_rst_n after it returns, rst_core_n held for the first 40 cycles of clk_core), and its failure on a
       clamp opened while the rail is off (``make power-up-bad``, 96 unknown), both on the final netlists of run R1,
       and the clamp values of ``make power-cycle-top`` with all eight partitions off under traffic, on the final
       netlists of run R1 (see the integration notes, section Power-cycle simulation)
   * - R16
     - The unit estimates summed to 26,500 cells, not 27,000.
     - minor
     - The rest of the partition is counted at 5,500 cells. The first synthesis then measured each lane at about
       17,000 cells, so LANES is 1, the value nearest the planned size.
     - runs S1 and S2 (86,457 cells at two lanes, 69,749 at one), sign-off's size check in run R1 (66,947 cells,
       buffers and ties aside, of at most 81,000), and the workload's lanes figure (1 in run R1)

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
     - ``+test=core_reset +seed=1`` (a site slot of 840 beats sent before the configuration and then aligned,
       one carrier realigned mid-slot and one never aligned, against the model's misaligned table), and
       ``+test=registers`` (CARRIER_ALIGN reads 0)
   * - R18
     - The fitter kept one quad ahead of the lanes and held the accumulation banks for most of a refresh (about
       1,350 cycles at one lane). A carrier whose next slot began meanwhile ran out of credits, and its next beat
       stalled the shared bus for every carrier: with slot ends spread over the carriers the bus fell to 230
       beats per 1,000 cycles.
     - serious
     - The fitter fits all nine quads at once and frees each bank within about 300 cycles, the references stay
       in the banks' spare words and only the slopes in registers, and the next slot accumulates meanwhile.
     - ``+test=workload`` (slot ends spread over the carriers): the bench fails below 800 beats per 1,000 cycles
       or when its rate window misses a slot boundary, and sign-off's goals check reads 877 in run R1
   * - R19
     - The output shift of a table was not reported, so after a run-time change of the shift the combiner could
       not tell which scale a table had. (The case as raised assumed no scale factor at all; the configured
       output shift, 0 to 15, already keeps weak interference at shift 0.)
     - minor
     - TABLE[k] returns the served table's output shift in bits 11 to 8, switched with the table.
     - ``+test=r2_fullscale`` (the weak case, samples of about 200 of 32,768 at shift 0, and a shift change while
       TABLE[k] is read all along), and the TABLE[k] checks of every run that reads it
   * - C1
     - The north half of the east edge put port 0, whose partition is farthest west, at the north-east corner, so
       carrier 0's IRC leg ran 530 um along the spine and 200 um up the strip (run R1: setup -179.0 ps, 704 ps of
       slew).
     - serious
     - Each half puts the westmost carrier's port nearest the spine.
     - run T41: carrier 0's leg 542.8 um and its IRC data +82.2 ps on the flow's extraction of the routed top
   * - C2
     - The top's post-route ECO was off: buffers put over the partitions were legalized into the channels (run
       T34: setup -147.4 to -268.1 ps), and later its detailed route met DRT-1231 on nets that kept their wires,
       with retries in one session that started from the failed attempt's wires (run R5).
     - serious
     - Every ECO buffer stands on a free row along its net's route and none is legalized off a partition; surplus
       hold buffers come off setup misses; every net is routed again from its guide; the worst setup paths get
       master swaps after the hold buffers; a second detailed route in one session stops the stage.
     - run R6: the ECO's route completes in five passes without a marker; run R7: the ECO takes the top from
       -15.2 ps setup and -13.8 ps hold to sign-off's +1.8 ps and +2.3 ps, SIGNOFF PASS
   * - C3
     - The flow timed the scan inputs in twelve cycles and sign-off's func mode in one, and the column walk of the
       top's chains left a step of about 1 ns into the flop kept beside scan_out[34] (run R1: -201.2 ps).
     - serious
     - The flow times chain inputs in one cycle, and each chain walks its band as a short tour between a first
       flop beside scan_in and a last flop beside scan_out.
     - run T41: no scan path among the sign-off misses; longest chain steps 230 to 346 um. Run R2: sign-off's
       crossings check finds no synchronizer's first stage ahead of a lockup latch, since the stitch trades
       such a flop with the one before it; run R3: crossings passes again. Shift-mode hold is not covered (-49.3 ps
       at SS in T41; R2 -10.1 ps at SS and -47.5 ps at FF; R3 -7.6 ps at SS and -20.5 ps at FF; the clock tree
       builder moves the clk_reg mux's output gate, runs T43 and T44; run R4, with the gates LOCKED: -9.6 ps at SS
       from reg_req and -13.3 ps at FF from pwr_rst_n[1]). Run T51, the ECO of commit 8b4007c on R4's routed top,
       with the register port's pins held from clk_core's mean in the flow's constraints: shift hold met in
       sign-off, +6.0 ps at SS and +1.1 ps at FF, and the chain input scan_in[34] meets setup at SS with one of
       its eleven hold buffers taken off; run R5's global route stage met reg_req's shift hold without the ECO
       (R5's ECO did not complete). Run R7, release 1.1's whole build: the top signs off with shift hold
       +23.7 ps at SS and +2.3 ps at FF, and the chain inputs meet setup at SS
   * - C4
     - One register, u_pwr/core_reset_n, drove every synchronous reset of the top (run R1: setup -134.9 ps into
       carrier 0's IRC registers, hold -35.4 ps from rst_core_n).
     - serious
     - A reset register in each unit, the pin register held at its pin; rst_core_n takes one more edge, as the
       interface states.
     - run T41: the -134.9 ps path and the pin's hold miss are gone, but carrier 5's IRC reset register misses by
       45.7 ps into east_valid, because the IRC unit spans the spine and the east strip (still open; run R3:
       carrier 0's IRC reset register into rsp_slot[2], -41.6 ps, the worst setup path of the top; run R4, with setup
       repair to 40 ps of slack at the clock tree and global route: no IRC reset path among the worst setup paths,
       worst -14.6 ps from carrier 3's IRC tbl_valid into the configuration block; run R7: the top signs off, setup
       +1.8 ps at SS); the bench's reset tests at the minimum length (function run of commit 15c1e59)
   * - C5
     - 32 of 1,827 port registers stood outside 40.7 ps of the level's mean clock arrival at SS (run R1, the scan_in
       stage registers at the south edge up to 51.4 ps early).
     - serious
     - The port registers' leaves are padded to the level's mean arrival after the tree.
     - run R7: 22.3 ps at SS, 30.0 ps at TT and 37.5 ps at FF, no port register outside
   * - C6
     - The partition's views were optimistic on rd_req: check values without derate and at no slew (run R1:
       flat setup -104.6 ps into u_part1, hold -17.1 ps into u_part4, unseen by the top's run).
     - serious
     - The views give derated check tables over clock and data slew, and a 320 ps input slew limit.
     - ``make boundary-check`` on R1's netlists, run V1 (within 2.7 ps of flat on every rd_req pin)
   * - C7
     - The denser M8 grid nearly doubled the DRC markers in the stock rules that sign-off does not judge (run R1:
       605,399 against T34's 331,838), one V7.M8.AUX.2 marker for each grid V7 cut.
     - minor
     - The grid's M7 to M8 vias stand at a 0.156 um cut pitch and its M6 to M7 vias at 0.08 um (run T39).
     - run R2: 388,016 unjudged markers, DRC passes on 702 windows, and ir stays within its limit (VDD 1.58%);
       run R3: 397,368 markers, DRC and ir (VDD 1.51%) pass; run R4: 397,869 markers, DRC and ir pass (VDD 1.59%,
       VSS 1.78% against 1.8%); run R7: 397,310 markers, DRC and ir pass (VSS 1.78%)
