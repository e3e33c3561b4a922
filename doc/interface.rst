Rosewood-CLIE interface
=======================

Rosewood-CLIE estimates cross-link interference for eight 100 MHz uplink carriers. The top level ``clie_top``
takes guard-PRB samples from the uplink FFT, holds all configuration and serves eight read ports to the
interference-rejection combiner (IRC). Each carrier has one ``clie_part`` partition on the switched rail VDD_CLI.
This document defines what is seen at the ports and registers of both levels. The arithmetic that produces the
table values is defined in the plan, section "Datapath arithmetic".

All timing below is counted in rising edges of clk_core. "Edge n" is the edge at which a register loads, and a
value loaded at edge n is sampled by the environment at edge n+1.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk_core
     - in
     - 1
     -
     - 1.2288 GHz datapath clock
   * - clk_reg
     - in
     - 1
     -
     - 100 MHz register-port clock, asynchronous to clk_core
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz scan shift clock, used when test_mode is 1
   * - rst_core_n
     - in
     - 1
     - clk_core
     - synchronous reset of the clk_core domain and of every partition, active low
   * - rst_reg_n
     - in
     - 1
     - clk_reg
     - synchronous reset of the register port's clk_reg side, active low
   * - test_mode
     - in
     - 1
     -
     - 1 selects scan_clk for both clock trees, 0 in functional mode
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 36
     - scan_clk
     - chain inputs; bits 4k+3 to 4k enter partition k, bits 35 to 32 are the top's own chains
   * - scan_out
     - out
     - 36
     - scan_clk
     - chain outputs, same numbering
   * - gb_valid
     - in
     - 1
     - clk_core
     - guard beat valid
   * - gb_ready
     - out
     - 1
     - clk_core
     - guard beat accepted at every edge with gb_valid and gb_ready both 1
   * - gb_data
     - in
     - 256
     - clk_core
     - eight receive ports; port a has I in bits 32a+15 to 32a and Q in bits 32a+31 to 32a+16, signed
   * - gb_tag
     - in
     - 3
     - clk_core
     - carrier of the beat
   * - irc_req_valid
     - in
     - 8
     - clk_core
     - read request of port k
   * - irc_req_group
     - in
     - 48
     - clk_core
     - bits 6k+5 to 6k: uplink group (0 to 63) of port k's request
   * - irc_req_ready
     - out
     - 8
     - clk_core
     - request of port k accepted at every edge with valid and ready both 1
   * - irc_rsp_valid
     - out
     - 8
     - clk_core
     - response beat of port k
   * - irc_rsp_data
     - out
     - 1024
     - clk_core
     - bits 128k+127 to 128k: port k's beat, four covariances of 32 bits (see "Table format")
   * - irc_rsp_status
     - out
     - 16
     - clk_core
     - bits 2k+1 to 2k: 0 data, 1 group at or above the table's group count, 2 partition reset or isolated
   * - irc_rsp_slot
     - out
     - 32
     - clk_core
     - bits 4k+3 to 4k: slot count of the table that the beat was read from
   * - irc_tbl_valid
     - out
     - 8
     - clk_core
     - carrier k has a complete table
   * - irc_tbl_slot
     - out
     - 32
     - clk_core
     - bits 4k+3 to 4k: slot count of the table that a request accepted now would read
   * - reg_req
     - in
     - 1
     - clk_reg
     - four-phase register request
   * - reg_ack
     - out
     - 1
     - clk_reg
     - four-phase acknowledge
   * - reg_write
     - in
     - 1
     - clk_reg
     - 1 for a write, held with reg_req
   * - reg_addr
     - in
     - 8
     - clk_reg
     - word address, held with reg_req
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - write data, held with reg_req
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - read data, valid while reg_ack is 1 after a read, 0 otherwise
   * - pwr_iso
     - in
     - 8
     - clk_core
     - 1 clamps every output of partition k to 0
   * - pwr_rst_n
     - in
     - 8
     - clk_core
     - synchronous reset of partition k and of the top's state for carrier k, active low

Every input except the clocks is sampled synchronously. rst_core_n, pwr_iso and pwr_rst_n are timed against
clk_core, rst_reg_n and the reg_ signals against clk_reg.

The guard bus pins stand on the west edge beside the spine and the IRC ports on the east edge, ports 0 to 3 in
the north half and 4 to 7 in the south half. In each half the port of the westmost carrier (0 or 4) is nearest the
spine and that of the eastmost (3 or 7) farthest from it, and each port's 148 pins form one group. Clocks,
resets, test and scan, the register port and power control stand on the south edge. The integration notes, section
Pins, give the positions.

Guard bus
---------

A beat is transferred at each edge with gb_valid and gb_ready both 1. A beat that is not yet accepted may be
withdrawn or changed. gb_ready is 0 while rst_core_n is asserted and while both entries of the two-beat skid
buffer are taken. It is otherwise 1.

The bus has no framing signal. For each carrier the top counts beats into slots from the carrier's configuration.
A slot holds S symbols; in each symbol edge 0's P0 guard PRBs come first and then edge 1's P1, and each PRB has 12
subcarriers, so a slot is 12 x S x (P0 + P1) beats:

.. code-block:: text

   for symbol in 0 .. S-1
     for edge in 0, 1
       for prb in 0 .. P(edge)-1      (prb 0 is next to the downlink edge)
         for subcarrier in 0 .. 11
           one beat

Each slot of a carrier lasts at least 136 + 1,728 / LANES cycles from its first beat to the next slot's first
beat, and the first beat of its last symbol comes at least that long after the previous slot's last beat, where
LANES is the lane count in ID[3:0]. Other slots are not supported, because their beats can hold the guard bus for
every carrier and their tables can come late. Each table is complete at its IRC port within 136 + 1,728 / LANES
cycles of the acceptance of its slot's last beat.

A carrier's slot boundary can still hold the bus while its partition empties the flush buffer (see "Partition
ports"). With six guard PRBs on each edge, 48 groups and one beat per carrier in 10 cycles, no boundary holds the
bus at one or two lanes, and a boundary holds it for up to 16 edges at three lanes. With six guard PRBs on each
edge, 48 groups, gb_valid held high and tags in rotation over eight enabled carriers, the bus accepts at least 800
beats per 1,000 cycles. With fewer than 10 groups a lane, or with guard PRBs on one edge only, a boundary holds
the bus longer, and the bus can accept fewer than 800 beats per 1,000 cycles. A hold delays only beats that are not
yet accepted, because a beat of another carrier in the skid buffer passes the waiting one.

The count of carrier k advances on every beat tagged k, including beats that are discarded. rst_core_n
clears it, and a write of CARRIER_ALIGN with bit k set restarts it. The configuration of a slot (S, P0, P1, group
count, decays and output shift) is taken from the registers when the slot's first beat is accepted and holds for
the whole slot and its table, so a write of these fields during a slot takes effect at the next slot unless it
sets S or P0 + P1 to 0.

Carrier k is in step once a slot's first beat is accepted while the carrier is enabled, not isolated and not in
reset. It leaves step when it is disabled, isolated or reset. Beats of a carrier that is out of step are
accepted and discarded, so they never stall the bus. A partition that leaves reset, or a carrier that is
enabled, therefore starts at the next slot. Whether a beat is forwarded or discarded, and a first beat's
configuration, are settled from the carrier's state when the beat is accepted, and a beat that waits in the skid
buffer keeps them. A forwarded beat goes to its partition when the carrier has a credit, and otherwise waits in
the skid buffer. A beat of another carrier accepted behind it at edge a passes it once that carrier has a credit,
at edge a+2 at the earliest, and gb_ready is then sampled high again from edge a+3. A held beat that goes at the
same edge goes first. A beat therefore waits only for the credits and earlier beats of its own carrier. The bus is
held while the second entry also waits, for example when it holds the next beat of the same carrier.

The enable bit acts at once. The slot in progress when a carrier is disabled gives no table, even if the carrier
is enabled again before the slot ends. A slot whose last beat was accepted before the write gives its table.

A carrier whose configuration has S = 0 or P0 + P1 = 0 is treated as disabled. A write that sets either to 0
takes the carrier out of step at once, as clearing the enable bit does. Its beat count runs to the end of the slot
in progress, and while S or P0 + P1 stays 0 every beat of the carrier counts as a slot's first beat.

The count starts at rst_core_n's release with the reset configuration, before software can write the site's
own. Software therefore aligns each carrier once it is configured: the source holds back carrier k's beats,
software writes CARRIER_ALIGN with bit k set, and the source resumes with a slot's first beat once reg_ack has
risen. The next beat of carrier k that the bus accepts after the write is performed in the clk_core domain is
then the first beat of a slot, taken with the configuration then in the registers, and the count starts again
from it. A beat accepted before the write keeps its old position, even while it still waits in the skid buffer. A slot that the command cuts short gives no table. The same sequence realigns a carrier after any
change of S, P0 or P1 that the source does not make at the same slot boundary.

IRC read ports
--------------

Each carrier has its own port. A request names an uplink group and returns nine beats, the nine table words of
that group in quad order (beat i holds pairs 4i to 4i+3). A request that is not yet accepted may be withdrawn or
changed.

* irc_req_ready[k] is 1 when carrier k has a complete table, is not isolated, is not in reset, and no request
  was accepted in the previous eight edges. A port therefore accepts at most one request every
  nine edges, and bursts of back-to-back requests follow each other without a gap.
* The first beat of a request accepted at edge A is loaded into the port's output register at edge A+6 and sampled
  at edge A+7. Beat i is sampled at edge A+7+i. The read latency is 7 edges, the specification's limit.
* Every accepted request returns exactly nine beats at that latency.
* A request for a group at or above the group count of the table that serves it returns nine zero beats with
  status 1.
* If carrier k is isolated (pwr_iso[k] = 1) or reset (pwr_rst_n[k] = 0) at any edge from the request's
  acceptance to its last beat, the beats from some point of the burst to its end are zero with status 2. Beats
  before that point are correct data with status 0. A request that was accepted before the event still gets all
  nine beats.
* irc_rsp_slot gives the slot count of the table that served the burst. A burst reads one table from its first
  beat to its last, even when a new table completes during the burst.
* irc_tbl_valid[k] and irc_tbl_slot[k] show the newest complete table. A request accepted at or after the first
  edge that samples a new slot count on irc_tbl_slot[k] reads that table or a newer one. A request accepted in the
  five edges before may read the new table or the old one, and irc_rsp_slot says which.
* A request before any table is complete is not accepted, because irc_req_ready[k] is 0. At a carrier's first
  table, irc_req_ready[k] rises one edge after irc_tbl_valid[k].

irc_req_ready[k] does not depend on the carrier's enable bit: a disabled carrier keeps serving its last table.

Table format
------------

A table holds, for each uplink group g (0 to N-1, N the group count) and each quad q (0 to 8), one 128-bit word.
Bits 32j+15 to 32j hold the I part and bits 32j+31 to 32j+16 the Q part of pair 4q+j, as signed 16-bit values.
Pairs are the upper triangle of the 8 x 8 antenna covariance, diagonal included, in row order:

.. code-block:: text

   pair  0 .. 7   : (0,0) (0,1) ... (0,7)
   pair  8 .. 14  : (1,1) (1,2) ... (1,7)
   ...
   pair 35        : (7,7)

Pair (a, b) is the sum of x_a times the conjugate of x_b.

Slot count
----------

Each partition counts the tables that it completes since its last reset, modulo 16; the first table has slot
count 1. A partition reset clears its tables, so irc_tbl_valid[k] falls until a new table completes.

Register port
-------------

The register port is a four-phase handshake on clk_reg. The master sets reg_write, reg_addr and reg_wdata and
raises reg_req; they are held until reg_ack rises. The top raises reg_ack when the access has been performed in
the clk_core domain, with reg_rdata valid for a read. The master then lowers reg_req, and the top lowers reg_ack
and sets reg_rdata to 0. A new request may be raised once reg_ack is 0. A transfer takes about 6 clk_reg cycles.
Writes to read-only or unused addresses are ignored, and reads of unused addresses return 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00 + k
     - CARRIER_CFG0[k]
     - rw
     - [0] enable, [7:4] symbols S, [10:8] edge-0 guard PRBs P0, [14:12] edge-1 guard PRBs P1, [21:16] group count N, [27:24] output shift
     - 0x0C30_66E0 (disabled, S = 14, P0 = P1 = 6, N = 48, shift 12)
   * - 0x08 + k
     - CARRIER_CFG1[k]
     - rw
     - [11:0] edge-0 default decay, [27:16] edge-1 default decay, both in log2 units per PRB with 8 fraction bits
     - 0x0100_0100
   * - 0x10
     - STATUS
     - ro
     - [7:0] table valid, [15:8] isolated, [23:16] partition in reset, [31:24] carrier in step
     - follows the inputs
   * - 0x12
     - CARRIER_ALIGN
     - wo
     - [7:0] one bit per carrier. Writing 1 restarts that carrier's beat count at its next beat (see "Guard
       bus"). Reads return 0.
     - 0
   * - 0x18 + k
     - TABLE[k]
     - ro
     - [0] table valid, [7:4] slot count, [11:8] output shift of the served table, [26:16] cycles of the last
       refresh. The refresh field changes one edge before the slot and shift fields, and one edge before the
       valid field rises.
     - 0
   * - 0x20
     - ID
     - ro
     - [31:8] 0x434C49, [7:4] version 1, [3:0] interpolation lanes
     - 0x434C_4911 (one lane)

Unused bits read 0. A field written outside its range is limited when a slot takes it: S of 15 is used as
written, P0 or P1 of 7 is used as 6, and N of 0 or above 48 is used as 48. Even at S = 15 an accumulated sum
stays below 2^31. The refresh cycle count is the number of cycles from a refresh's first interpolated value to
its last, inclusive. It is 1,728 / LANES at N = 48. With fewer groups it is 36 N / LANES or more, because the lanes
can wait between quads for the fitter or for a reference fetch.

Partition ports
---------------

All pins of ``clie_part`` are on its south edge, facing the spine. The top clamps every output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - clk_core
     - in
     - 1
     - clock; scan_clk in shift mode
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, from the top (rst_core_n and pwr_rst_n[k], registered)
   * - test_mode, scan_en
     - in
     - 1 each
     - test controls
   * - scan_in, scan_out
     - in, out
     - 4 each
     - scan chains
   * - smp_valid
     - in
     - 1
     - one beat, for one cycle
   * - smp_first
     - in
     - 1
     - the beat is a slot's first
   * - smp_data
     - in
     - 256
     - the beat, as gb_data
   * - smp_credit
     - out
     - 3
     - count of the beats popped from the input FIFO, modulo eight, cleared by rst_n
   * - cfg_symbols
     - in
     - 4
     - S of the slot whose first beat is being sent
   * - cfg_prbs0, cfg_prbs1
     - in
     - 3 each
     - P0 and P1, already limited to 6
   * - cfg_groups
     - in
     - 6
     - N, already limited to 1 to 48
   * - cfg_decay0, cfg_decay1
     - in
     - 12 each
     - default decays
   * - cfg_shift
     - in
     - 4
     - output shift
   * - rd_req_valid
     - in
     - 1
     - read request, at most one every nine cycles
   * - rd_req_group
     - in
     - 6
     - its group
   * - rd_req_ready
     - out
     - 1
     - the partition has a complete table and is out of reset
   * - rd_rsp_valid
     - out
     - 1
     - response beat
   * - rd_rsp_data
     - out
     - 128
     - response beat data, zero with rd_rsp_miss
   * - rd_rsp_miss
     - out
     - 1
     - the group is at or above the served table's group count
   * - rd_rsp_slot
     - out
     - 4
     - slot count of the served table
   * - sts_valid
     - out
     - 1
     - a complete table exists
   * - sts_slot
     - out
     - 4
     - slot count of the newest complete table
   * - sts_refresh
     - out
     - 11
     - cycles of the last refresh
   * - sts_shift
     - out
     - 4
     - output shift of the served table, 0 while no table is complete

The cfg_ inputs carry the configuration that the top took with the slot's first beat; they are stable from the
cycle in which smp_first is sent until the next slot's first beat is sent. The partition takes them when it pops
that first beat from its FIFO. The FIFO holds four beats, and the top starts each carrier with four credits.

A request enters the partition's input register at edge A+2 (A is its acceptance at the top, which adds the east
input register and a spine register), the bank address at edge A+3, and beat i leaves the partition's output
register at edge A+4+i. The partition is at a fixed distance in cycles from the east strip, which adds one capture
register and the port's output register.

A smp_first beat always starts a new slot. A partition that leaves reset discards beats until it sees smp_first,
and a slot cut short by a new first beat is dropped without a table.

After a slot's last beat the decay fitter reads the accumulation banks once for all nine quads and then lets
them go, before the interpolation lanes have used its results. The next slot's beats are popped and
accumulated meanwhile. Only a PRB flush waits for the banks, in the flush buffer, and a beat is held in the FIFO
only when it would end a PRB while the previous PRB's sums are still waiting there. At a slot boundary the
closing flush shares its bank with the fitter. With six guard PRBs on each edge, 48 groups and the source's rate
of one beat per carrier in 10 cycles, the next slot's first PRB in the ring and four beats in the FIFO cover the
first 140 cycles or so of that flush, which empties the buffer in about 130 cycles at one or two lanes and about
160 at three. The hold that results at three lanes is given in "Guard bus" and derived in the plan, section "Slot
boundaries". Each table keeps the group count and output shift of its own slot, and each fit the PRB counts and
decays of its own slot, whatever the configuration pins carry by then.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - effect on the other side of each crossing
   * - rst_core_n
     - 32 clk_core cycles, clk_core running
     - every clk_core register of the top, every partition, the beat counts, the configuration (to its reset
       values), all credits, all IRC ports once their bursts in flight have ended; clamps are set
     - the register port's clk_reg side is not reset. A transfer in progress completes its handshake; a write in
       progress may take effect or be lost, and a read returns either the old or the reset value. Transfers
       that start while rst_core_n is asserted are not acknowledged until it is released.
   * - rst_reg_n
     - 4 clk_reg cycles
     - the register port's clk_reg side; reg_ack and reg_rdata fall to 0
     - the clk_core side sees the request fall and ends the transfer. A write whose request had reached the
       clk_core side is performed, otherwise it is not; configuration is otherwise unchanged. The first request
       after release waits until the clk_core side has finished the old transfer.
   * - pwr_rst_n[k]
     - 32 clk_core cycles, clk_core running
     - partition k (its FIFO, accumulation, fitter, tables and slot count), the top's credits for carrier k
       (restored to four), carrier k's step state, IRC port k's request state
     - carrier k's beat count and configuration are kept. Beats of carrier k are discarded until its next
       slot. A burst in flight on port k completes with zero beats and status 2, and irc_req_ready[k] stays 0
       until a new table completes.

No port accepts a transfer while the logic behind it is in reset: gb_ready is 0 during rst_core_n,
irc_req_ready[k] is 0 during rst_core_n and pwr_rst_n[k], and reg_ack does not rise for a request until
rst_core_n is released. The reset and isolation pins are registered at the south edge, and the ready registers
take only the registered values, so a pwr_rst_n[k] or pwr_iso[k] first sampled at edge n turns the ready outputs
to 0 from edge n+2 on. A transfer accepted at edge n or n+1 belongs to the reset: a guard beat is dropped (for an
isolation alone, see below), and a request returns nine zero beats with status 2. A transfer in the second cycle
after a reset ends is accepted normally, two edges after the first sample with the reset released. Two figures
of carrier k are later, counted from that sample r. For the guard bus, a beat of carrier k accepted up to r+3
after its isolation or partition reset is released is still discarded, so the carrier starts at a slot whose first
beat is accepted from r+4 on. After an isolation alone, irc_req_ready[k] returns at edge r+4, or r+2 after an
isolation of one edge, when the carrier has a table.

rst_core_n passes one more register in each unit of the top (a reset tree), so the whole clk_core domain sees it
one edge later than pwr_rst_n and pwr_iso. Every figure above is one edge later for rst_core_n: the ready outputs
are 0 from edge n+3 on, a transfer accepted at edge n, n+1 or n+2 belongs to the reset, and a transfer in the
third cycle after rst_core_n ends is accepted normally. Its minimum length stays 32 clk_core cycles.

An isolation or pwr_rst_n[k] first sampled at edge x turns every beat sampled from edge x+3 on into a zero beat
with status 2, and an rst_core_n first sampled at edge x from edge x+4 on. Each burst still returns its nine beats.
After an rst_core_n first sampled at x, the IRC ports clear their burst state once the last burst has ended, and
irc_rsp_valid, irc_rsp_status, irc_rsp_slot and irc_rsp_data are 0 from edge x+20 until the reset ends. At
power-up they are unknown until that edge.

After pwr_iso[k] is first sampled at x, irc_tbl_valid[k] is 0 from edge x+2 and irc_tbl_slot[k] from edge x+4.
When pwr_rst_n[k] is first sampled low at x, irc_tbl_valid[k] is 0 from edge x+2 and irc_tbl_slot[k] from edge
x+5, and TABLE[k] can meanwhile read valid 0 with the old slot, shift and refresh.

Isolation
---------

An isolation alone (pwr_iso[k] = 1 with pwr_rst_n[k] = 1) clamps the outputs of partition k and takes carrier k
out of step, but does not reset the partition. The partition keeps its tables, its slot count and the beats in
its FIFO, and goes on taking those beats while it is isolated. While carrier k is isolated, irc_tbl_valid[k],
irc_tbl_slot[k], TABLE[k] and bit k of STATUS[7:0] read 0. Its tables show again after the isolation.

A guard beat accepted at the first edge n of the isolation can still reach the partition, because the ingress
takes the registered pin. A beat accepted from edge n+1 on is discarded. A beat accepted up to edge n is
forwarded even if it still waits for a credit when the isolation begins, so a slot whose last beat is accepted
at edge n or earlier gives its table.

The top keeps one credit count for each carrier, which falls by one for every beat sent to the partition. The
partition counts the beats that it takes from its FIFO, modulo eight, on smp_credit, and the top adds the step of
that count since its last read. While an isolation first sampled at n and released at r closes the clamp, which
holds smp_credit at 0, the top does not read the count, from edge n+2 to edge r+4. The credits that the
partition returns while it is isolated are therefore counted at edge r+5.

.. list-table::
   :header-rows: 1

   * - event
     - credit count of carrier k
   * - rst_core_n or pwr_rst_n[k], a power cycle included
     - four while the reset lasts and for three edges after it, because the reset empties the partition's FIFO
       and clears its count of beats taken
   * - isolation alone
     - kept, and every credit returned during the isolation is added at edge r+5

A beat that finds no credit waits in the skid buffer, where beats of other carriers pass it (see "Guard bus").
While its carrier is isolated, and in the three edges after, such a beat at the head of the skid buffer leaves it
for one of two held entries, at edge n+2 if it waits when the isolation begins. Held beats go to their partitions
in order, ahead of the skid buffer, each once its carrier has a credit, which is at edge r+6 if partition k took a
beat while isolated. A beat of the same carrier in the skid buffer waits behind them. A beat that finds both held
entries taken stays at the head of the skid buffer until its carrier has a credit, and beats of other carriers pass
it there. No beat is sent to a full FIFO. A slot whose last beat was held gives its table within
136 + 1,728 / LANES cycles of the edge at which that beat is sent.

Power sequencing
----------------

Partition k is powered down and up as follows. clk_core runs throughout.

1. Assert pwr_iso[k]. The top registers it at the pin and again beside the partition, and all of partition k's
   outputs are 0 from the third edge on. The clamps are therefore closed before a pwr_rst_n[k] asserted two
   cycles later is first sampled.
2. Assert pwr_rst_n[k] = 0 at least two cycles after pwr_iso[k], then switch VDD_CLI off. VDD_CLI is shared by all
   eight partitions, so in practice all carriers are taken down together.
3. Switch VDD_CLI on with pwr_iso[k] = 1 and pwr_rst_n[k] = 0.
4. Hold pwr_rst_n[k] = 0 for at least 32 cycles after the rail is stable, then release it.
5. Release pwr_iso[k] in the same cycle as pwr_rst_n[k] or later.

At chip power-up rst_core_n is held low with clk_core running before any partition is powered; it sets every
clamp. The configuration is in the top, so a partition needs no reprogramming after power-up; its carrier starts
again at the next slot.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a request while a new table completes
     - the burst reads one table, named by irc_rsp_slot (see "IRC read ports")
   * - a request before any table is complete
     - not accepted
   * - a request for a group at or above N
     - nine zero beats with status 1
   * - a new slot's beats while the fitter reads the accumulation banks
     - accumulated; the first PRB's flush waits for the banks (see "Partition ports")
   * - a configuration write while a refresh of the previous slot runs
     - the refresh uses its own slot's configuration
   * - a request for a group between the served table's group count and a newly configured one
     - answered against the served table's count, so nine zero beats with status 1 until the new table is
       served
   * - CARRIER_ALIGN during a slot
     - the slot is dropped without a table, and the next beat of the carrier is a slot's first
   * - a configuration write during a slot
     - S, P0, P1, N, decays and shift take effect at the next slot, the enable bit and S or P0 + P1 of 0 at once
       (see "Guard bus")
   * - beats for a carrier that is disabled, isolated or in reset
     - accepted, counted and discarded
   * - an isolation alone that ends just before a slot boundary
     - the next slot is sent whole, its beats waiting for credits where needed (see "Isolation")
   * - pwr_iso[k] or pwr_rst_n[k] during a burst
     - the burst completes with nine beats, the later ones zero with status 2
   * - register transfers and guard beats
     - independent; no order between them
