Rosewood-CLIE plan
==================

Rosewood-CLIE is the cross-link interference estimator of a sub-band full-duplex base-station baseband chip. For
each of eight 100 MHz uplink carriers it accumulates the 8 x 8 antenna covariance over the guard PRBs next to each
downlink edge, fits an exponential decay of log magnitude against PRB distance, and writes a table of interpolated
covariances for every two-PRB uplink group. The interference-rejection combiner reads the table over one port per
carrier. The design is built in ASAP7 for 1.2288 GHz.

The design has two levels. ``clie_part`` is one carrier's estimator, hardened once and placed eight times on the
switched rail VDD_CLI. ``clie_top`` holds the shared logic on the always-on rail VDD: guard-bus ingress and
broadcast, configuration, the register port, the power-control interface with the isolation clamps, and the
eight IRC ports. Ports and registers are defined in the interface document.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - clk_core
     - 0.8138 ns (1.2288 GHz, ten times the 122.88 MHz sample clock)
     - all datapaths, both levels
   * - clk_reg
     - 10 ns, asynchronous to clk_core
     - register port, top only
   * - scan_clk
     - 10 ns, asynchronous to clk_core
     - scan shift, every flop

In functional mode (``func``) test_mode and scan_en are 0. In shift mode (``shift``) both are 1, and a clock
multiplexer at the root of each of the top's two trees selects scan_clk. A partition sees only its clk_core pin,
and its own shift mode defines scan_clk on that pin.

Every reset is synchronous and active low, because no ASAP7 scan flop has an asynchronous reset.

Datapath arithmetic
-------------------

The reference model in model/ implements this section bit for bit. ``>>>`` is an arithmetic shift right
(rounding towards minus infinity), ``sat_n`` limits a value to the signed n-bit range, and all values are two's
complement integers.

Covariance products
~~~~~~~~~~~~~~~~~~~

A beat holds x_a = I_a + j Q_a for receive ports a = 0 to 7, each part a signed 16-bit value. For pair p = (a, b)
the product is x_a times the conjugate of x_b:

.. code-block:: text

   re = I_a * I_b + Q_a * Q_b          (33-bit signed, exact)
   im = Q_a * I_b - I_a * Q_b
   re24 = (re + 256) >>> 9             (fits 24 bits: the largest value is 2^22)
   im24 = (im + 256) >>> 9

The MAC computes the four pairs of one quad (pairs 4c to 4c+3) in cycle c of a beat, so one beat takes nine
cycles.

PRB sums and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~

For each pair a ring of 28-bit sums adds re24 and im24 over the 12 subcarriers of a PRB (at most 12 x 2^22, so
28 bits hold it). At the end of each PRB the 36 sums move to a flush buffer and are added into the accumulation
bank of the PRB's edge. Bank e holds one 64-bit word per pair and guard PRB:

.. code-block:: text

   address = prb * 36 + pair          (0 .. 215)
           = 216 + pair               innermost PRB, in the slot's last symbol
   word    = { Q[31:0], I[31:0] }
   symbol 0:  word = sext32(sum)
   symbol s>0: word = sat_32(word + sext32(sum))    for I and Q separately

With at most 14 symbols a sum is at most 168 x 2^22, which fits 32 bits. Even the largest symbol count that the
register field holds (15) stays below 2^31, so the saturation is a guard that no legal input reaches.

Each flush is a read-modify-write of 36 words (72 bank cycles), done within the next PRB's 108 cycles. The last
symbol's flush of an edge's innermost PRB reads the running sums at their PRB address and writes the slot's sums
to the spare words 216 + pair of the same bank, so they stay readable there after the next slot starts to
accumulate. The last PRB of a slot is flushed in quad order.

Decay fit
~~~~~~~~~

After a slot's last beat the fitter runs once for each pair p and edge e, one quad (four pairs, both edges) at a
time. With n = P_e guard PRBs on the edge and C_r = (I_r, Q_r) the bank word of PRB r:

.. code-block:: text

   m_r  = max(|I_r|, |Q_r|) + (min(|I_r|, |Q_r|) >> 1)          (unsigned, 32 bits)
   L_r  = 0                                       if m_r = 0
        = 256 k + (((m_r << 8) >> k) & 255)        k = position of the leading one of m_r (0 .. 31)

L_r is log2 of the magnitude in unsigned fixed point with 8 fraction bits (13 bits). The slope s_e, in log2
units per PRB with 8 fraction bits, is:

.. code-block:: text

   n = 0:  edge not used
   n = 1:  s_e = - decay_e                          (the configured default decay)
   n >= 2: num = sum over r of (2r - (n-1)) * L_r
           s_e = min(0, (num * R_n) >>> 16)         R_2 = 65536, R_3 = 16384, R_4 = 6554,
                                                    R_5 = 3277,  R_6 = 1872

R_n is 2^16 divided by twice the sum of squared distances from the mean PRB, rounded, so s_e is the
least-squares slope. The slope is limited to no growth. The reference covariance of the edge is the word of its
innermost guard PRB, ref_e = C_(n-1), which lies next to the uplink band, and it is read from the spare word
216 + pair.

Interpolation
~~~~~~~~~~~~~

The uplink band holds 2N PRBs in N groups of two. Group g lies at distance d_0 = 2g + 1 PRBs from edge 0's
innermost guard PRB and d_1 = 2(N - 1 - g) + 1 from edge 1's. For each group g, pair p and used edge e:

.. code-block:: text

   u    = -s_e * d_e                       (unsigned, 8 fraction bits)
   mant = 512 - (u & 255)                  (2^-f on [0, 1) to first order, 9 fraction bits)
   v_e  = (ref_e * mant) >>> (9 + min(u >> 8, 31))        for I and Q separately
   sum  = v_0 + v_1                        (only the edges in use; 0 if none)
   out  = sat_16(sum)                                   if shift = 0
        = sat_16((sum + 2^(shift-1)) >>> shift)          otherwise

The output pair (I, Q) of 16 bits each goes into the table word described in the interface document, section
"Table format".

Each interpolation lane computes one pair and group a cycle. The lanes take the values in table-word order,
quad by quad, and within a quad group by group and pair by pair:

.. code-block:: text

   for q in 0 .. 8
     for g in 0 .. N-1
       for j in 0 .. 3
         pair 4q + j of group g

LANES lanes take LANES consecutive values each cycle, so a refresh of 48 groups takes 1,728 / LANES cycles with no
gap. The fitter fits all nine quads as soon as each bank's last PRB is flushed, and the lanes start on quad 0 as
soon as its fits are ready and its references have been fetched from the banks' spare words.

Tables
~~~~~~

Four 256 x 128 banks hold two tables: table A in banks 0 and 1, table B in banks 2 and 3. Groups 0 to 23 of a
table are in its first bank and groups 24 to 47 in its second, at address (g mod 24) x 9 + q. The first table
after reset is written to table A. When a refresh ends, the table just written becomes the one that the reader
serves, and the next refresh writes the other.

Pipeline and latencies
----------------------

Every register hop that crosses the spine takes one clk_core cycle, with repeaters only in the spine and the
channels. Edges are counted as in the interface document: a value loaded at edge n is sampled by the environment
at edge n+1.

Read path
~~~~~~~~~

A request accepted at edge A of the top port follows these registers:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - A
     - east input register (request accepted)
     - east strip
   * - A+1
     - spine register
     - between the east strip and the partition
   * - A+2
     - partition input register
     - partition k, south edge
   * - A+3
     - bank address, latched by the SRAM
     - table bank
   * - A+4+i
     - partition output register, beat i
     - partition k, south edge
   * - A+5+i
     - east capture register, behind the clamp
     - east strip
   * - A+6+i
     - port output register
     - east strip

The combiner samples beat i at edge A+7+i, so the read latency is 7 edges, the specification's limit. The plan
first kept the seventh edge spare for one spine register, to be added on a spine hop that placed timing could not
close in one cycle. The request hop from the east input register to the partition input register could not: in
run T13 (the top placed with the placed partition's views), carrier 0's request, from the north-east corner of
the east edge to the north-west partition, about 770 um, missed setup by 60 ps, and the whole request leg has
two port budgets (the input's 326 ps and the partition's 540 ps) for that distance. So every port has a spine
register on its request leg, and the latency is 7 at every port. The response leg already has two registers in
the top (the east capture register and the port output register) over the same distance.

The hop from A+2 to A+3 is the one exception to registering an SRAM output before logic. The four table banks
share the partition output register, with one select in front of it. The path is the SRAM's clock-to-output of
218 ps from its typical-only view, 240 ps with the 10% derate, then the select and about 170 um of wire, about
430 ps of the 813.8 ps period (estimate).

Guard path and credits
~~~~~~~~~~~~~~~~~~~~~~

A guard beat accepted at edge G reaches its partition in three hops. The beat is forwarded or discarded by
registered per-carrier flags (beat position, in step, enable, isolation and reset) at the edge after its
acceptance, and a first beat takes its slot's configuration there. A beat that then waits for a credit keeps
both, so an isolation, a disable or a configuration write that comes while it waits does not change its fate.
The decision adds no stage.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - G
     - skid buffer (beat accepted)
     - west strip
   * - G+1
     - broadcast register, after the decision
     - west end of the spine
   * - G+2
     - staging register of the target carrier
     - spine, beside partition k
   * - G+3
     - input FIFO entry
     - partition k
   * - G+4
     - earliest MAC pop
     - partition k

Each pop advances the partition's count of pops (smp_credit), which returns over a registered, clamped signal:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - P
     - MAC pops a beat, and smp_credit counts it
   * - P+1
     - count captured in the west strip
   * - P+2
     - carrier's credit count updated
   * - P+3
     - next beat of the carrier in the broadcast register
   * - P+4
     - staging register
   * - P+5
     - FIFO entry written
   * - P+6
     - earliest pop of that beat

The loop takes 6 cycles, which is shorter than the MAC's 9 cycles a beat. A single credit would therefore keep
a MAC busy on a free bus. The FIFO holds four beats and the top starts each carrier with four credits, which lets
a source send one carrier's beats back to back without stalling the bus at once. With eight carriers in
rotation each MAC takes one beat every 9 cycles, and the bus reaches 8/9 of a beat per cycle (889 per 1,000
cycles) against the goal of 800. The FFT itself sends at most 0.8 beats a cycle.

When the bus is saturated every FIFO stays full. A beat then uses the credit of the pop at P, reaches the FIFO at
P+5 behind three beats and is popped at P+36. In the steady rotation it is accepted at P+1 at the earliest, so
acceptance to pop takes at most 35 edges, against 4 on an idle bus.

Credits across an isolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An isolation alone closes the clamp on smp_credit but leaves the partition running, so the partition goes on
taking beats from its FIFO. smp_credit is therefore a count of pops modulo eight rather than a pulse a pop, and
the ingress adds the count's step since its last read to the carrier's credits. The beats in the FIFO and on their
way to it never exceed the four credits, so the count moves by at most four between two reads, and the step modulo
eight is exact.

The ingress reads the count only outside the carrier's hold, because the closed clamp reads as a count of 0. For
an isolation first sampled at n and released at r, the capture register holds a clamped count for the reads at
edges n+3 to r+2, and the hold stops the reads at edges n+2 to r+4, one edge before and two after. The credits
returned during the isolation are added at edge r+5, and a beat that waited for one is sent at edge r+6.
A reset clears the partition's count and the ingress's last read together, and the carrier's credits are four
from three edges after the reset.

The skid buffer holds two beats, the head and the spare behind it. A beat that has no credit stalls the head, and a
decided spare beat of another carrier goes past it as soon as its own carrier has a credit, taking the broadcast
register after any held beat that goes at the same edge. Beats of one carrier never pass each other, so each
partition receives its beats in order. A waiting beat therefore delays only later beats of its own carrier, and the
bus only once the spare also waits. This costs a fourth input on the broadcast register's data and configuration.

A beat that waits for a credit when its carrier's isolation begins would hold the head until r+6, and the bus
whenever the spare waits too. While the carrier is held it moves instead to one of two held entries beside the skid
buffer, which send ahead of it once their carriers have credits again. Two entries cover the skid buffer's two
beats, the most that an isolation can catch, since beats accepted after its first edge are discarded. A third beat,
which needs overlapping isolations of two carriers, stays at the head while both are taken, and beats of other
carriers pass it there. A beat of the same carrier waits behind the held ones.

A beat still waits for a credit while its partition keeps four beats in the FIFO. With slots of the supported
length the longest stay of a beat in the FIFO is a PRB's last beat that waits for the flush buffer. The buffer
waits for edge 1's bank, which is free 303 to 316 cycles after the closing flush starts, and then takes the 72
bank cycles of its own flush. With three beats ahead at 9 cycles each, a beat leaves the FIFO at most about 415
cycles after it was sent.

The count takes two more outputs and clamp gates a partition (162 of each). The west strip keeps two three-bit
registers a carrier for it, the capture and the last read, and 620 flops for the held entries.

Table latency
~~~~~~~~~~~~~

The specification bounds the time from the acceptance of a slot's last guard beat to the edge at which the new
table shows complete at the IRC port by 136 + 1,728 / LANES cycles. The budget below covers the worst case of six
guard PRBs on each edge, 48 groups and a saturated bus. Only the total is a limit, and the split is the budget
to which each unit is designed. The budget presumes that the lanes are free when the slot's fits are ready. The
interface's slot rule (section Guard bus) gives that: the first beat of a slot's last symbol comes at least
136 + 1,728 / LANES cycles after the previous slot's last beat, when the previous table is complete, so a
supported slot never waits for the lanes.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - edge reached
   * - ingress hops to the FIFO
     - 3
     - G+3
   * - wait in the full FIFO and pop
     - 32
     - G+35
   * - MAC drain: nine quad cycles and four pipeline stages, into the flush buffer
     - 13
     - G+48
   * - last flush of the first quad: four reads, four writes, read latency 2
     - 9
     - G+57
   * - first fits of quad 0: 24 reads a bank, log2, weighted sum, product with R_n, limit
     - 32
     - G+89
   * - fetch of quad 0's references, four reads in both banks, and the lane pipeline
     - 11
     - G+100
   * - refresh, first value to last (1,728 at one lane)
     - 1,728 / LANES
     - G+1,828
   * - last write into the table bank
     - 2
     - G+1,830
   * - swap, partition status register, east capture and port register
     - 4
     - G+1,834

The total is 106 + 1,728 / LANES (1,834 at one lane), which leaves 30 cycles of the 136. On an idle bus the FIFO
wait drops to one cycle and the total is 75 + 1,728 / LANES. The workload of run R1 measured 1,850 cycles, an
overhead of 122 against the limit of 136 (sign-off's goals check), which is 16 cycles more than this budget.

A refresh of N groups takes 36 N / LANES cycles, because each lane computes one pair and group a cycle:

.. list-table::
   :header-rows: 1

   * - LANES
     - refresh at N = 48
     - table latency limit
   * - 1
     - 1,728
     - 1,864
   * - 2
     - 864
     - 1,000
   * - 3
     - 576
     - 712

The fitter must finish each quad before the lanes need it. A quad needs at most 24 reads a bank (six PRBs of four
pairs, both banks read in parallel), and at N = 48 the lanes spend 4 N / LANES cycles on a quad, 192 at one lane
and 64 at three.

Slot boundaries
~~~~~~~~~~~~~~~

The fitter runs one stream for each bank, with its own address, and reads each bank once, in 9 x 24 = 216 cycles
at six guard PRBs an edge. Edge 0's bank is handed to the fitter when the slot's last symbol turns to edge 1, so
it is free again before the slot ends, and edge 1's bank is free about 300 cycles after its closing flush starts.
The slopes of all nine quads (72 of 13 bits) are kept in registers beside the lanes. The references stay in the
banks' spare words, and the lanes fetch each quad's eight references, four words from each bank, into a buffer of
two quads before they need them. A fetch takes the bank ahead of the fitter and of a flush, and at four words a
quad it takes at most about 12 of the 108 cycles in which a flush must end. A closing flush waits until the
previous table's references on its bank have all been fetched. With supported slots it never waits, because the
previous table is complete before the slot's last symbol begins.

The next slot's beats are accumulated in the PRB ring while the fitter reads. A PRB's sums then wait in the flush
buffer for the bank, and the MAC holds a beat only when it would end the next PRB while the flush buffer still
waits. At a slot boundary the closing PRB is already in the flush buffer, so the ring takes the next slot's first
PRB and the FIFO four more beats, and the 16th beat after the slot's last is the first to wait for a credit. At
the source's rate of one beat per carrier in 10 cycles that beat comes 160 cycles after the slot's last. Less the
13 cycles from the last beat to the start of the closing flush and the credit loop, the closing flush must empty
the buffer within about 140 cycles of its start, or the carrier's beat waits at the head of the skid buffer and
the carrier's next beat, accepted behind it, holds the bus. Beats of other carriers in the skid buffer pass the
waiting beat, so the hold delays no accepted beat of another carrier.

The closing flush needs 72 bank cycles, and the fitter reads each quad, 24 words, as soon as the flush has written
it. From 10 groups a lane, the fitter gives way on its bank while the closing flush still runs and the lanes have
two of its quads left to take. The lanes start about 48 cycles after the flush and spend 4 N / LANES cycles on a
quad, so at N = 48 they release quad 0 about 240 cycles after the flush starts at one lane, 146 at two and 114 at
three. At one and two lanes the flush thus runs behind two quads of fitter reads and empties the buffer at about
130 cycles, and the carrier keeps at least one credit. At three lanes the fitter also reads quad 2 before the
flush ends, the buffer empties at about 160 cycles, and the boundary holds the bus for up to 16 edges. The next
slot reaches edge 1's bank only after its P0 PRBs of edge 0, when the fitter has let that bank go.

Below 10 groups a lane the fitter never gives way, so the closing flush runs behind all nine quads of fitter
reads and empties the buffer only about 300 cycles after it starts. With guard PRBs on one edge only, the next
slot's first PRB needs the bank that the fitter is still reading. Both hold the bus at every boundary for far
longer than the 16 edges above.

A slot's first beat is also held while two tables are unfinished, and after a cut slot until the edge 0 results
of the cut slot are dropped. Supported slots never meet the first, because each table is then complete before the next
slot's last symbol begins.

Accumulation flush
~~~~~~~~~~~~~~~~~~

A PRB is 12 beats. Its sums reach the flush buffer at most once every 12 x 9 = 108 cycles at the MAC's full
rate (120 at the FFT's rate). The flush of the previous PRB reads and writes 36 words in 72 bank cycles, which
leaves 36 cycles for the wrapper's read latency, the add and up to about 12 cycles of reference fetches. The first symbol of a slot writes without
reading and takes 36 bank cycles.

Bit widths
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - value
     - largest magnitude
     - width
   * - product re, im
     - 2 x 2^30 = 2^31
     - 33 bits signed, exact
   * - rounded product
     - 2^31 / 2^9 = 2^22
     - 24 bits signed
   * - PRB ring sum, 12 subcarriers
     - 12 x 2^22 = 50,331,648, below 2^26
     - 28 bits signed
   * - bank word, I and Q
     - 15 symbols x 12 x 2^22 = 754,974,720, below 2^31
     - 32 bits signed
   * - m_r
     - 2^31 + 2^30
     - 32 bits unsigned
   * - L_r
     - 256 x 31 + 255 = 8,191
     - 13 bits unsigned
   * - slope numerator at n = 6
     - 9 x 8,191 = 73,719
     - 18 bits signed
   * - slope s_e
     - 8,191 (at n = 2)
     - 16 bits signed
   * - u = -s_e x d_e, with d_e up to 95
     - 8,191 x 95 = 778,145, below 2^20
     - 20 bits unsigned
   * - ref_e x mant, mant up to 512
     - 2^31 x 2^9 = 2^40
     - 42 bits signed (32 by 10 bits)

Size
----

The partition is planned at about 71,500 cells with one interpolation lane. The architecture (section Budgets)
estimated 27,000 cells at two lanes, accepts one to three lanes, and sets LANES after the first synthesis to
bring the partition nearest its estimate. The first synthesis measured each lane at about 17,000 cells against
the 2,500 estimated. The partition came to 86,457 cells at two lanes (run S1) and 69,749 at one (run S2), and
three lanes would give about 103,000 (run S1's record). LANES is therefore 1. The frozen RTL synthesizes to
71,525 cells (runs P6 and R1, the same netlist).

.. list-table::
   :header-rows: 1

   * - unit (cells)
     - architecture's estimate
     - run S1, two lanes
     - runs P6 and R1, one lane
   * - covariance MAC (u_cov_mac)
     - 14,000
     - 39,236
     - 40,646
   * - decay fitter (u_cov_interp/u_fit)
     - 2,500
     - 7,042
     - 7,425
   * - interpolation lanes (u_cov_interp/u_lanes)
     - 2,500 a lane
     - 34,421
     - 17,753
   * - ingress FIFO, table control, slot sequencer and glue
     - 5,500
     - 5,758
     - 5,701
   * - ``clie_part``
     - 27,000
     - 86,457
     - 71,525

The run S1 figures are those of its record. The one-lane figures are from the synthesis report of run R1
(build/flow/clie_part/synth.rpt). Most of the difference lies in the multipliers. Each lane holds four 32 x 10
products with their shifters, and the MAC's sixteen 16 x 16 products take about 21,600 cells (run S1).

The specification's locked limits give each level a cell ceiling of twice its estimate, and sign-off's size
check holds the synthesized netlist, buffers and ties aside, to 1.5 times that ceiling. The chip counts eight
partitions and the top.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - ceiling
     - 1.5 x ceiling
     - synthesized (run R1)
     - size check's count (run R1)
     - left to 1.5 x ceiling
   * - ``clie_part``
     - 27,000
     - 54,000
     - 81,000
     - 71,525
     - 66,947
     - 14,053 (17%)
   * - ``clie_top``
     - 13,000
     - 26,000
     - 39,000
     - 28,109
     - 26,037
     - 12,963 (33%)
   * - chip, 8 x ``clie_part`` and ``clie_top``
     - 229,000
     - 458,000
     - 687,000
     - 600,309
     - 561,613
     - 125,387 (18%)

Both levels pass the size check in run R1, but both counts are above their ceilings before the factor of 1.5,
the top's by 37 cells. The chip comes to 2.6 times the architecture's 229,000 cells. The top synthesized to
27,830 cells in run T25, before the configuration read change of commit 25e0322, and to 28,109 in runs T34 and
R1. The two-lane netlist of run S1 exceeds 81,000 before buffers are set aside, and its size check count was not
recorded.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

``clie_part`` is a rectangle of aspect 1.6 at 56% utilization, where utilization is the SRAM area and the placed
cell area (taps and fill aside) over the core. The core is inset 1.08 um from the die. The die of width W and
height H = 1.6 W then follows from the placed area:

.. code-block:: text

   core area = placed area / 0.56
   (W - 2.16) x (1.6 W - 2.16) = core area

The outline was set in run P3 from the one-lane netlist, and the frozen netlist (runs P6 and R1) is placed on
the same die.

.. list-table::
   :header-rows: 1

   * - item
     - run P3
     - run R1 (as P6)
   * - table banks, 4 x fakeram_256x128 (16.72 x 84 um)
     - 5,617.9 um2
     - 5,617.9 um2
   * - accumulation banks, 2 x fakeram_256x64 (16.72 x 42 um)
     - 1,404.5 um2
     - 1,404.5 um2
   * - cells, placed with scan flops
     - about 10,030 um2
     - 10,479.2 um2
   * - placed area
     - 17,050 um2
     - 17,501.6 um2
   * - core at 56%
     - 30,446 um2
     - 31,253 um2
   * - die at 56%, aspect 1.6
     - 139.70 x 223.52 um
     - 141.52 x 226.43 um (32,043 um2)
   * - die used
     - 139.680 x 223.488 um (31,216.8 um2)
     - 139.680 x 223.488 um (31,216.8 um2)
   * - core on rows and sites
     - 137.484 x 220.860 um (30,364.7 um2)
     - 137.484 x 220.860 um (30,364.7 um2)
   * - utilization at placement
     - 56%
     - 57.6%

The die was kept at RTL freeze, because the frozen netlist still places within the target of 56% +/- 2 (the
floorplan check of run R1). About 110 um2 more of placed cells would reach the 58% bound. Routing and repair
raise the cell area to 11,813.0 um2, 62.4% of the core (sign-off of run R1), which the target does not bound.
The die is 883 um2 (2.8%) below the specification's outline goal of at most 32,100 um2, and the 56% die of the
frozen netlist (32,043 um2) would also meet it. The goal joined the locked limits after run R1, so no sign-off
run has judged it yet. The architecture (section Floorplan) estimated 4,800 um2 of cells and an outline of about
115 x 184 um before the first synthesis.

The width is a multiple of 0.144 um, the common period of the vertical tracks that the partition uses (M1 and M3
at 0.036 um, M5 at 0.048 um), and the height is a multiple of 0.192 um, the common period of M4 (0.048 um) and M6
(0.064 um). Every copy placed on those periods in the top then stays on the top's tracks, in R0 and in MX. Run
P3's die at 56% was rounded down to these periods.

Macro placement
~~~~~~~~~~~~~~~

The kit's SRAMs have every signal pin on M4 along their west long edge, and their supply bars on M4 across their
width.

.. list-table::
   :header-rows: 1

   * - banks
     - place
     - orientation
   * - table A (banks 0 and 1)
     - stack of two against the west edge, flush with the north edge, bank 0 on top
     - MY, pins facing the centre
   * - table B (banks 2 and 3)
     - stack of two against the east edge, flush with the north edge, bank 2 on top
     - R0, pins facing the centre
   * - accumulation bank, edge 0
     - north end of the centre column, west of the centre line
     - R0, pins facing west
   * - accumulation bank, edge 1
     - north end of the centre column, east of the centre line
     - MY, pins facing east

Each macro has a 2 um keep-out, where rows are cut, to leave room for the hold buffers that the SRAM inputs need
(50 ps of hold in the typical-only view). The two banks of a stack stand 0.96 um apart (20 M4 tracks): a bank's
lowest pin, rd_out[0], lies 0.048 um above its south edge, and with the banks abutted the router's wire at that pin
of the upper bank came within M4 spacing of the lower bank's obstruction (two markers in runs P4 and P5). The stacks
are 168.96 um tall, which leaves about 53 um of rows below them along the pin edge. The ingress FIFO, the table reader and the output registers stand along the south pin edge.
The MAC takes the lower centre, about 80 um wide between the stacks and 140 um tall below the accumulation banks.
The fitter and the lanes sit in the two gaps of about 23 um between each accumulation bank and its table stack,
beside the pins of both.

Partition pins and layers
~~~~~~~~~~~~~~~~~~~~~~~~~

All pins are on the south edge, which faces the spine, on M3 and M5. They run in data-flow order from west to
east, with the sample input toward the guard ingress and the read port toward the IRC strip. MX copies in the
south row keep the same order.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
   * - smp_valid, smp_first, smp_data, smp_credit
     - 261
   * - cfg_symbols, cfg_prbs0, cfg_prbs1, cfg_groups, cfg_decay0, cfg_decay1, cfg_shift
     - 44
   * - rst_n, test_mode, scan_en, scan_in, clk_core, scan_out
     - 12
   * - rd_req_valid, rd_req_group, rd_req_ready
     - 8
   * - rd_rsp_valid, rd_rsp_miss, rd_rsp_slot, rd_rsp_data
     - 134
   * - sts_valid, sts_slot, sts_refresh, sts_shift
     - 20
   * - total (317 inputs, 162 outputs)
     - 479

Pins alternate between M3 and M5 in pairs. At the track pitch a pair needs one 0.144 um period (four M3 tracks,
three M5 tracks), and the 240 pairs would fit in 35 um. They are spread at three periods, 0.432 um a pair, and
span 103.7 um of the 139.68 um edge, which gives the partition's routing room to turn each pin toward its logic.

Signals route on M1 to M6. M5 and M6 also carry the partition's straps, and M7 and above are left to the top.

Top level
~~~~~~~~~

``clie_top`` places the eight partitions in two rows of four about a horizontal spine. The north row holds
partitions 0 to 3 from west to east, placed R0. The south row holds partitions 4 to 7, placed MX. Both rows
face the spine with their pin edges.

.. list-table::
   :header-rows: 1

   * - west to east
     - width (um)
   * - west strip (guard ingress), to the first partition
     - 25.056
   * - four partitions
     - 4 x 139.68 = 558.72
   * - three channels
     - 3 x 11.952 = 35.856
   * - east strip (IRC ports)
     - 25.056
   * - die
     - 644.688

.. list-table::
   :header-rows: 1

   * - south to north
     - height (um)
   * - south margin
     - 6.48
   * - south row
     - 223.488
   * - spine
     - 75.0
   * - north row
     - 223.488
   * - north margin
     - 6.48
   * - die
     - 534.936

The channels are 11.952 um, within the 12 um limit, so that the partitions' x origins (25.056, 176.688, 328.32 and
479.952 um) lie on the 0.144 um period of the vertical tracks, which the partitions' pins use. Their y origins
(6.48 and 304.968 um) are off the 0.192 um period of M4 and M6, which no pin uses. Each strip is set at 25 um and
rounded to the same period, which gives 25.056 um on both sides.

The die is 644.688 x 534.936 um, 344,866.8 um2 (run R1), which is 15,133 um2 (4.2%) below the specification's
outline goal of at most 360,000 um2. The goal also holds with each partition at the 56% outline of the frozen
netlist (141.52 x 226.43 um), 12 um channels and strips of 30 um, which would make the die 662.06 x 540.81 um
(358,052 um2). Like the partition's, this goal joined the locked limits after run R1 and has not been judged by
a sign-off run. The architecture (section Floorplan) estimated the die at about 550 x 456 um before the first
synthesis.

The spine carries the long horizontal wires on M4 and M6, which give 1 / 0.048 + 1 / 0.064 = 36.46 tracks per um
of height. Beside the easternmost column it carries the read traffic of the other six partitions (6 x 151 wires:
144 eastward for the response and table status, 7 westward for the request), the broadcast bus (309 wires: 256
data, first, eight selects and 44 of configuration) and that column's 288 clamped outputs, about 1,500 wires. The
spine is sized for the range of 1,300 to 1,700 wires at 62% of its tracks:

.. code-block:: text

   height = 1,700 / (36.46 x 0.62) = 75.2 um, taken as 75.0 um
   tracks = 75.0 x 36.46 = 2,734         1,300 wires use 47.5%, 1,700 use 62%

The other 38% serves the spine's cells (broadcast and staging registers, clamps and repeaters) and its M6
straps.

The west strip holds the skid buffer, the decision, the credit counts and the beat positions. The guard bus pins
(261) stand on the west edge beside the spine, in M4 and M6 pairs at 0.384 um, and span 50.3 um of the spine's 75
um. The east strip holds the IRC input, capture and output registers and the burst accounting, and fans out 148
pins a port along the east edge, ports 0 to 3 in the north half and ports 4 to 7 in the south half. In each half
the port of the westmost carrier stands nearest the spine, so that the farther a carrier's column is from the east
edge, the less of its leg climbs the strip (run R1, with port 0 at the north-east corner: carrier 0's leg was 710
um and missed by 179.0 ps at sign-off). The 592 pins of a half, in M4 and M6 pairs at 0.576 um, span 170.5 um of
its 230 um. About 590 wires turn north and as many
south from the spine into the strip, against about 1,610 vertical tracks on M3, M5 and M7 across its 25 um (37%).

The 170 south pins (clocks, test, scan, register port, power control and resets) stand in M3 and M5 pairs.
The register port (0.144 um pairs) is in the mouth of the channel between columns 0 and 1, the clocks, core
reset and test pins (0.576 um pairs) in the middle channel between columns 1 and 2, and power control (0.288 um)
in the channel between columns 2 and 3; the south margin carries them into their channels. The scan pins of the
two partitions of a column stand on the south edge below that column's scan pins, in 0.288 um pairs, so that
each scan hop runs straight up over the south partition on M7 to the spine. Three of the top's own chains enter
and leave just east of the register port, beside its core-side registers, and the fourth at the south-east
corner. Each chain starts on the flop nearest its scan_in pin and ends on the flop with a reset nearest its
scan_out pin, and walks its band of the top's flops in between as a short tour, which crosses a partition only
straight over it (run R1, with the pins a third and two thirds of the way east: a step of about 1 ns into the flop
kept beside scan_out[34]). With all scan pins at the south-west corner the far partitions' scan inputs ran over 500 um
in one edge (run T29). The scan stage registers, one behind each partition scan pin of the top, are held beside
their south pins through global placement like the IRC port registers at the east edge, since their pin hops
have only the port budget and their hops to the spine a whole cycle (left free in run T33 they missed output
setup by 110.3 ps at scan_out[26]). Signals in the top route on M1 to M7, its clock nets on M4 to M7.

Clock tree and port budgets
---------------------------

Port budgets count from the mean clock arrival at the registers of a level, so insertion delay is not charged
to a port path. The skew of the port registers is bounded instead.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - spread of every port register about its level's mean arrival, every corner
     - 40 ps (5% of 813.8 ps)
   * - partition insertion at SS
     - as short as the tree allows, about 330 ps after the tree (run P4)
   * - top's arrival at partition k's clock pin
     - the top's mean arrival less the partition's insertion from its timing view at that corner
   * - clock-pin slew at typical
     - 60 ps at most

In ``clie_part`` the tree starts at the clk_core pin on the south edge. The port registers stand along that edge,
and their leaves are balanced with the rest of the tree. A spine hop sees 5% OCV on the unshared clock branch at
each end. With about 400 ps on the launching top register's branch and as much on the capturing partition
register's, that costs 40 ps of the cycle (estimate), and more insertion would cost more. The partition's
insertion is therefore kept short: the tree uses SLVT buffers of x12 to x24 with clusters of up to 30 sinks in 60
um, and the clock gates are SLVT ICGx3, like the buffers, so that gated and free branches keep pace at every
corner. With the stock buffers and RVT ICGx1 gates the insertion at SS was 427 ps; with these settings it is 325
ps before repair (tree experiments on the placed partition of run P4), and the registers spread over about +/-20
ps about the mean at SS and FF.

A port path of the top gets no reconvergence credit. Its budget counts from the reference register's late
arrival, and the capturing register's early arrival closes it, so the 5% derates take about a tenth of the whole
insertion from the cycle: at the tree stage of run T34 the budget of scan_in[24] began at 731 ps and its register
captured at 630 ps, both at SS. At FF the same spread turns into a hold requirement on every input register, and
hold buffers then cost setup at SS, since a BUFx2 hold buffer takes 31 ps there against 12 ps at FF, derates
included (run T34: 2,963 hold buffers at the tree stage, ten of them on scan_in[24]). An input register placed some way from its pin gets part of that delay from the wire, which
scales less between the corners.

In ``clie_top`` the clock pins enter the middle channel from the south and the tree root sits at the centre of
the spine, about 260 um from both the west and the east strip. The port registers stand on three edges up to
530 um apart, and their branches are balanced with the spine's registers. The tree arrives early at each
partition's clock pin by the insertion that the partition's timing view gives, which brings the partition's
registers near the top's mean.

A single H-tree over the top, as the tree builder makes it, ends 12 to 13 buffers deep because every path is as
long as the one to the farthest corner (951 ps at SS). The top therefore has its own trunk. A chain of BUFx24
repeaters, one every 90 um, runs from the clock multiplexer up the middle channel to the centre of the registers.
From there a partition branch feeds one buffer between the two clock pins of each column, and a register branch
feeds four quarters and sixteen leaves, clustered by location. The tree builder makes only the local trees under
the leaves. Each leaf is then padded until its mean arrival is within 11 ps of the partition pins' arrival plus
the partition's insertion from its slow view (325 ps, the mean of its shortest and longest clock path). The
trunk puts the partition pins at about 380 ps and the top's registers at about 705 ps at SS. The views are written one corner to a session, and from the routed partition,
because a session with several corners gives the fast view the slow corner's clock-to-output, and the
partition's latency changes with routing.

The balance stands on placement estimates. On the routed top of run T29 those left the leaves between 540 and
710 ps at SS (sign-off's extraction) where the estimate had 717 to 739 ps, and in run T33 509 of 1,826 port
registers stayed more than 40.7 ps from the mean. A second balance on global-route parasitics
(flow/scripts/grt.tcl) did not converge there (run T33: 806 to 1,017 ps, then 784 to 890, then 704 to 1,033 ps on
those estimates) and is off for the top. Part of the gap is the layer: the tree is built and balanced with clock
wires estimated on M5, but global routing on M2 to M7 put 89% of the top's clock wire on M2 and M3 (run T33),
whose resistance is 2.4 and 1.9 times M5's. From run T34 the top routes its clock nets on M4 to M7. A balance on
the routed database's own extraction is the open step.

The clk_reg tree is padded at its root to the same target. The two trees are separate in func, but in shift both
carry scan_clk, and a scan chain that steps from a clk_reg register to a clk_core register, or a clk_reg port
timed against the mean arrival, sees their whole difference: about 600 ps at SS in run T29, where shift-mode hold
missed by 566 ps on such steps and by 332 ps on the reg_rdata outputs.

The flow times func alone. A register-port pin is timed in func from the mean arrival of clk_reg's registers,
and in shift, where every port counts from the mean of all the top's registers, from one that stands mostly on
the clk_core tree. In run R4 the shift check missed hold by 9.6 ps at SS from reg_req into u_reg_side/req_level,
which func met by 40.6 ps. The flow's constraints therefore also give the register port's pins a minimum delay
from clk_core's mean, with no maximum, so that the flow's hold repair sees that check (on R4's routed top it
reads -5.9 ps there).

Hold buffers that the tree and global route stages put on a path can outlast the arrivals that called for them.
On R4's routed top with run T50's ECO the worst setup path, the chain input scan_in[34] into
u_core_side/wdata[15]/SI, missed by 12.6 ps at SS through eleven hold buffers (234 ps at SS) and held by 27.8 ps
at FF. The ECO on the routed database takes such buffers off an endpoint that misses setup by less than 20 ps
of slack, while the buffer feeds that endpoint alone and the endpoint keeps 10 ps of hold at both corners after
the buffer's own delay (flow/scripts/eco_route.tcl).

The top's ECO then routes every signal and clock net again from its guide. Run R5's ECO routed again only the
nets beside or over its new cells, and at the start of the third pass (the first short one: in R5's own detailed
route the passes took 18, 22, 5 and 2 minutes), the router stopped twice on the scan input of a flop whose net had kept its wire (DRT-1231, a pin
without an access point). Why such a pin had no access point there was not traced (the router's source is not on
this machine); with no wire kept, every net is routed from pin access as in the route stage, which met no
DRT-1231. A retry in the same session does not read the database again ("Reading design" is not logged a second
time) and started from the failed attempt's wires, so the ECO now stops at a second detailed route in one session.
The first two passes take about as long either way (17 and 16 minutes in R5's ECO, 18 and 22 in R5's own detailed
route), so routing every net costs about what routing the neighbours did.

A setup miss that carries no hold buffer is mended by master swaps. Run R6 routed the ECO completely and left one
miss, -13.2 ps at SS from u_pwr/part_rst_n[1] into carrier[1].u_irc/req_ready. After the hold buffers the ECO takes
each endpoint below half of eco_setup_target (10 ps) at SS, worst first, and swaps the one cell on its worst path
whose stronger drive or SLVT flavour lowers most the sum of what the endpoints below that target miss it by, while
the hold slack at the cell's pins (a flop's whole clock net, whose leaf arrival its clock pin moves) stays above the
ECO's hold margin or loses nothing. A swap keeps the nets and their extracted wires, so the slack read after it is
the layout's until legalization. On R5's routed top, a session of the ECO's steps up to this point read
req_ready from -15.2 to -2.0 ps after the BUFx16f on the route took SLVT, and to +2.6 ps after the endpoint flop did;
on R6's final layout, the drive steps on the path (AND4x1 to AND4x2, BUFx12f to BUFx16f) lost more than they
gained.

The pads that the tree stage gives early port registers are set on estimated wires, and on the routed layout some
padded leaves arrive after the mean instead. In run R9 the leaf of u_pwr/part_rst_n and the isolation pin
registers, behind two BUFx2 pads, arrived 11.6 ps after the mean at SS and 35.5 ps after it at FF (midway between
early and late, as sign-off measures), and the reference register of the port budgets arrived 97 ps before it at
FF. Those registers launched the worst setup paths (u_part4/rst_n -15.2 ps at SS) and their inputs, behind up to
eleven hold buffers, held too little at FF (pwr_rst_n[1] -1.0 ps in func, -4.5 ps in shift). The ECO therefore
corrects the clock first: a padded port register that launches a path below 20 ps of setup slack at SS, or whose
data pins hold less than 9 ps at FF, moves to its pad's input, 25.8 ps earlier at SS and 14.8 ps at FF, where its
data pins keep 5 ps of setup (one hold buffer off the data path pays for the move where that leaves 5 ps of hold;
the pad trades SS for FF at 1.7 to 1, a BUFx2 hold buffer at 2.2 to 1), its launched paths keep 5 ps of hold and
it stands at most 20 ps before the mean. A pad whose registers would stand 5 ps or more nearer the mean without
it comes out. A hold buffer refused at an endpoint for its setup cost is tried at the load pins further back on
the hold path, where the other paths into the endpoint do not pass, and a hold path from an input port is
repaired to 9 ps where setup allows, since the ECO times func alone (flow/scripts/eco_route.tcl). On R9's routed
database these steps read u_part4/rst_n at +6.1 ps before routing, against -19.3 ps, and run R10's sign-off of
the result read setup -3.1 ps at SS on five input-port paths that the clock steps do not reach, and hold +0.3 ps
at FF in func and in shift. Repeaters halfway along the longest wire of each failing path were tried and dropped:
routed and extracted, they read u_part4/rst_n 6 ps worse and carrier 6's capture mask 12 ps worse than without
them. In R10 one hold buffer stood on the row above its gate, its output 54 nm from the gate's input, and
detailed routing left that net without a wire and without a marker, which sign-off's routing, LVS and parasitics
checks fail. A trial that put such buffers two widths east of the pin (run T52) left another hold buffer's net
without a wire; the cause is open.

Flat timing reads the top's constraints with the partitions' netlists inside the top's, where a port budget's
reference register would be chosen among the partitions' registers as well; sign-off's own run leaves the
partitions out as blocks. A first session with the partition's timing views therefore chooses the reference
registers as the top's run does, and the flat session uses them. With the whole netlist's mean, R4's flat timing
read scan_in[34] into wdata[15] 11.5 ps worse at SS than the top's own run, and the reg_rdata outputs at FF in
shift against a register inside u_part4; with the top's reference it reads the top's own -14.6 ps at SS and
-13.9 ps of shift hold at FF, the top's misses of that run (run T51's record).

Each SRAM is clocked through the clock gate of its wrapper, which is a sink of the register tree, so the SRAMs need
no tree of their own. An SRAM on the main tree without a gate would be taken out of the tree build and hung on
the register tree afterwards, because the tree builder otherwise puts macros on a separate tree with a different
arrival. In shift mode the same trees carry scan_clk through the clock multiplexer at
each root.

Power grid and IR drop
----------------------

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
   * - clie_part
     - M1, M2
     - cell rails, VDD_CLI and VSS
   * - clie_part
     - M5
     - vertical straps 0.12 um wide at a 5.4 um pitch, and straps over each SRAM tied to its M4 supply bars
   * - clie_part
     - M6
     - horizontal straps 0.288 um wide at a 5.4 um pitch, the partition's supply pins
   * - clie_top
     - M1, M2, M5, M6
     - rails and straps of the top's rows in the spine, strips and channels, on VDD
   * - clie_top
     - M7
     - vertical straps 0.544 um wide, VDD_CLI and VSS over the partitions, joining their M6 pins, and VDD and
       VSS elsewhere
   * - clie_top
     - M8
     - horizontal straps 1.8 um wide at a 5.4 um pitch, VDD_CLI and VSS over the partitions, VDD and VSS
       elsewhere
   * - clie_top
     - M9
     - vertical straps 2.4 um wide in groups of three at an eighth of the partition column pitch (18.95 um),
       VDD_CLI over the partitions and VDD over the spine, strips and channels, VSS throughout

The partition's straps take about 7% of the M5 tracks and 14% of the M6 tracks, which the 56% utilization
allows for. Each channel has VDD straps of its own, which feed the repeaters and clamps there from the spine and
from the M9 strap above the channel. M9 is thin (0.4 ohm a square, 0.17 ohm per um of a 2.4 um strap), and
the drop is therefore read with every bump as a source on the straps beneath it. Bumps stand at a 50 um pitch,
VDD_CLI and VSS over the partitions and VDD and VSS over the spine and strips.

The first grid had M8 and M9 straps 1.6 um wide and M8 at a 21.6 um pitch, and the top's sign-off read 2.50%
(VDD), 2.75% (VDD_CLI) and 2.24% (VSS) of drop against 1.8% on run T34. The M8 and M9 straps carried about 55% of
the grid's loss, and the worst points were clock and output buffers in the east strip, 20 um east of the last
bump column. M8 and M9 carry no signal, so the present grid was put in place of the first on T34's routed
layout (every other shape unchanged) and read by the same check: VDD 1.76%, VDD_CLI 1.16%, VSS 1.26% (run
T37). The flow's extraction of that layout gave 0.17% more signal capacitance in all. The other grids read the
same way are in run T37's record.

Drop budget
~~~~~~~~~~~

The specification allows 3% of static drop at 1.25 times peak power on each of VDD, VDD_CLI and VSS
(*Rosewood-CLIE: partition hand-off sheet*, section Targets). Static drop is proportional to current, and at a
fixed supply current is proportional to power, so the limit at peak power is 3% / 1.25 = 2.4%. A cell in a
partition sees the drop of the top's grid at the partition's M6 pins plus the drop of the partition's own grid,
so the 2.4% is shared between the levels. The top takes 1.8%, because its grid carries the current of all eight
partitions from the bumps to their pins, and the partition takes 0.6%. VDD feeds the top alone and is held to the
top's 1.8%. Sign-off holds each level to its share at peak (ir_drop_pct in the locked limits).

.. list-table::
   :header-rows: 1

   * - share
     - at peak
     - at 1.25 x peak
   * - clie_part
     - 0.6% (4.2 mV)
     - 0.75% (5.25 mV)
   * - clie_top
     - 1.8% (12.6 mV)
     - 2.25% (15.75 mV)
   * - total
     - 2.4% (16.8 mV)
     - 3% (21 mV)

Peak power is all partitions refreshing while the IRC reads every port. The specification counts the SRAMs at
2.4 mW for each active 256x128 and 1.4 mW for each active 256x64 (same section). During a refresh one table bank is
written, the reader reads one bank of the other table, and the fitter reads both accumulation banks. The two other
table banks are clock gated.

.. list-table::
   :header-rows: 1

   * - active banks in a partition
     - count
     - power
   * - table bank being written
     - 1
     - 2.4 mW
   * - table bank read by the IRC
     - 1
     - 2.4 mW
   * - accumulation banks read by the fitter
     - 2
     - 2.8 mW
   * - SRAM part, one partition
     - 4
     - 7.6 mW (10.9 mA at 0.7 V)
   * - SRAM part, eight partitions
     - 32
     - 60.8 mW (86.9 mA)
   * - SRAM part at 1.25 x peak
     -
     - 9.5 mW a partition, 76 mW in all

All of it is drawn from VDD_CLI and VSS.

SRAM power in sign-off
~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAM models exist at the typical corner only (0.7 V, 25 C). Both, fakeram_256x64 and fakeram_256x128,
give 1.345 pJ for each clock edge whatever the size, and 0.129 mW of leakage, and the clock gates keep most banks
idle in most cycles of the peak window: in run R1 the six SRAMs of a partition drew 4.96 mW there, less than the
specification's 7.6 mW for the four active banks. The partition's sign-off therefore adds the specification's
figure for an active bank to every SRAM instance (power.macro_mw: 2.4 mW a 256x128 and 1.4 mW a 256x64) on top of
the model's own power. Each active bank is then counted at least at its figure, and the two idle table banks are
counted at it as well. The top counts each partition at the power of the partition's own run.

.. list-table::
   :header-rows: 1

   * - power in the peak window
     - run R7 (models only)
     - run R9 (models and the added figures)
   * - six SRAMs of clie_part
     - about 4.96 mW (run R1's count)
     - 17.36 mW (12.4 mW of it added)
   * - clie_part
     - 30.18 mW
     - 42.58 mW
   * - clie_top, with eight partitions
     - 297.0 mW
     - 396.5 mW (the top's own cells 55.9 mW, 55.6 mW in R7)

Drop of runs R9 and R10
~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off gives one point on each partition's pins for VDD_CLI and for VSS. A cell in a partition sees
the drop at that point plus the partition's own:

.. list-table::
   :header-rows: 1

   * - net
     - clie_part, worst
     - clie_top, worst
     - sum at peak
     - sum at 1.25 x peak
   * - VDD
     - (no VDD in the partition)
     - R9 2.01% (14.0 mV) at clkbuf_4_7_0_clk_trunk_q2_13_net, east edge; R10 1.78% (12.4 mV) at
       carrier[6].u_irc/beat_data[123], south edge row
     - R9 2.01%, R10 1.78%
     - R9 2.51%, R10 2.23%
   * - VDD_CLI
     - 0.36% (2.49 mV) at clkload8
     - 1.59% (11.1 mV) at the pins of u_part7
     - 1.95%
     - 2.43%
   * - VSS
     - 0.33% (2.31 mV) at clkbuf_4_12_0_clk_core_regs
     - 1.70% (11.9 mV) at the pins of u_part4
     - 2.03%
     - 2.54%

Every sum stays within the specification's 3% at 1.25 times peak. The partition meets its 0.6%. In R9 the top
met its 1.8% on VDD_CLI and VSS and missed it on VDD, 2.01% at two BUFx24 clock buffers at the east end of a row,
4 um east of the last VDD M5 strap (638.83 um), where the M1 and M2 rails are fed from one side; in each 50 um of
the east strip's height the cells east of that strap dropped 0.3 to 0.45 points more than those west of it. Run
R10's ECO moved the 111 clock buffers of drive 12 or more that lay wholly east of the strap over it. With the
same grid, placement and power (the top's own cells 55.9 mW), R10 reads VDD 1.78% (12.4 mV) at carrier 6's IRC
registers in the south edge row under u_part7, 60 to 76 um from the nearest channel's VDD straps (R9's second
worst region, 1.80% there), and VDD_CLI 1.59% and VSS 1.70% as in R9: all three within 1.8%, VDD by 0.02
points. The SRAMs' added power does not move the partition's worst points, which are clock buffers away from the
SRAMs.

The maps drawn by ``make ir-maps`` (scripts/ir_map.py) from a pair of sign-off runs show the worst drop of the
pins in each pixel, on a scale from 0 to the level's limit at peak. Grey is where the level has no pin of the net
(the SRAMs, and in the top the partitions), red is above the limit, and the worst point is ringed. The maps in
doc/img are named after the commit of the run that made them.

.. figure:: img/clie_part_ir_VDD_CLI_8a83997.png

   clie_part, VDD_CLI, run R9: 0.36% at clkload8

.. figure:: img/clie_part_ir_VSS_8a83997.png

   clie_part, VSS, run R9: 0.33% at clkbuf_4_12_0_clk_core_regs

.. figure:: img/clie_top_ir_VDD_8a83997.png

   clie_top, VDD, run R9: 2.01% at a clock buffer on the east edge (clkbuf_4_7_0_clk_trunk_q2_13_net)

.. figure:: img/clie_top_ir_VDD_CLI_8a83997.png

   clie_top, VDD_CLI, run R9: 1.59% at the pins of u_part7

.. figure:: img/clie_top_ir_VSS_8a83997.png

   clie_top, VSS, run R9: 1.70% at the pins of u_part4

Design for test
---------------

Both levels are full scan. The flow swaps every flop for an SDFHx1, whose only output is inverted. The data
therefore inverts at every flop of a chain, and a chain's output equals its input when its length is even.

.. list-table::
   :header-rows: 1

   * - chains
     - scan_in, scan_out bits
     - flops a chain
   * - partition k, four chains
     - 4k+3 to 4k
     - 3,059 (run R1)
   * - top, four chains
     - 35 to 32
     - 1,759 or 1,760 (run R1)

The flops are stitched by placement, and each chain ends on a clk_core flop with a reset beside its scan_out
pin, never on the first stage of a synchronizer nor on a clk_reg register: the scan outputs are timed against
clk_core, and a chain that ended on a clk_reg register (chain 32 in run T33) made a crossing and an output that
stayed unknown until the first clk_reg edge. In shift mode test_mode selects scan_clk at the root of both of the
top's trees. The clk_reg registers of a top chain go last, ahead of its end flop, and where a chain passes from
one clock's registers to the other's a lockup latch (DLLx1, open while the launching register's clock is low)
holds the shifted bit for half a period, since the two trees are matched at SS only (run T33: hold -125.1 ps at FF
on such a step without a latch). A latch is not a shift stage, so the chain lengths stay as listed. The clock
gates are opened by scan_en in shift, and open while their domain's reset is asserted.

The eight clamp-enable registers are left out of the chains. Every partition output, scan_out included, passes
its clamp. A clamp-enable register in a chain would take shifted data and clamp the partitions' scan outputs
during shift. Out of the chains they follow pwr_iso, which the test program holds low with every partition
powered. These eight registers and the pwr_iso inputs are therefore not covered by scan.

Partition port budgets
----------------------

``clie_part`` is hardened alone, so its pins carry budgets of their own. They count from the mean clock arrival at
the partition's registers, as the top's do. The top's tree reaches each partition's clock pin early by the
partition's insertion delay, so registers on both sides of a pin see clk_core at the same mean time, and every hop
between a top register and a partition register takes exactly one period. The budget of a pin is the top's share
of that hop, and the partition keeps the rest.

There are two kinds of hop. Samples and slot configuration come from the staging register (``smp_stage``), which
is placed beside the partition that it feeds. That hop is short, so the partition may use these inputs in logic
(the FIFO write and its clock-gate enables, the slot sequencer). Read requests come from the east strip, the
partition reset from the power control in the south strip, and every output goes to the east or the west strip,
across up to about 500 um of spine. Those inputs are captured by a register at the pin, rst_n included, and every
output is driven by a register.

The split is worked out at the slow corner (SS, 0.63 V, 100 C) with the 5% derate, from RVT cells without wire.
Each port register may sit up to 40 ps from its level's mean arrival, and each side keeps that allowance.

.. list-table::
   :header-rows: 1

   * - item (ps)
     - short input hop
     - spine input hop
     - output hop
   * - clk_core period less 25 setup uncertainty
     - 788.8
     - 788.8
     - 788.8
   * - budget (top's share)
     - 300
     - 540
     - 550
   * - top's path
     - 71 clock to Q, 50 route, 40 offset
     - 71 clock to Q, 250 route, 40 offset
     - 63 clamp, 250 route, 40 setup, 40 offset
   * - top's margin
     - 139
     - 179
     - 157
   * - inside share
     - 488.8
     - 248.8
     - 238.8
   * - partition's path
     - logic, 40 offset
     - 33 port buffer, 40 setup, 40 offset, about 95 hold delay
     - 71 clock to QN, 63 BUFx4 into 10 fF, 40 offset
   * - partition's margin
     - 448.8 less the logic
     - 40.8
     - 64.8

The route figures are estimates before placement: about 50 ps for each 100 um of M6 repeated with BUFx12f (RVT),
so 250 ps for the longest spine route and 50 ps from a register beside the partition.

A spine input is captured by a register at the pin, and with a minimum delay of 0 its hold check at FF needs
about 40 ps of delay after the port buffer: the 5% derate on each clock branch (about 24 ps at 240 ps of
insertion), 10 ps of hold uncertainty and the flop's hold time. Hold buffers that give 40 ps at FF take about
95 ps at SS. The first routed partition (run P4) missed setup by 63 ps on these pins with a budget of 600, so the
top's share of the spine input hop is 540.

.. list-table::
   :header-rows: 1

   * - partition ports
     - dir
     - func (ps)
     - shift (ps)
   * - smp_valid, smp_first, smp_data, cfg_*
     - in
     - 300
     - 4000
   * - rst_n, rd_req_valid, rd_req_group, scan_in
     - in
     - 540
     - 4000
   * - test_mode, scan_en
     - in
     - held at 0
     - 4000
   * - smp_credit, rd_req_ready, rd_rsp_*, sts_*, scan_out
     - out
     - 550
     - 4000

Every minimum delay is 0, every input is driven by BUFx4_ASAP7_75t_R and every output carries 10 fF, as at the
top. The shift budgets are those of the top's ports and leave 5,975 ps inside at the 10 ns scan_clk period.
test_mode and scan_en reach every scan flop and clock gate without a register. The flow leaves them free and times
them at clk_core with a 200 ps budget, which leaves 589 ps for the scan-enable tree. Sign-off holds them at 0 in
func, so that value binds nothing there.
