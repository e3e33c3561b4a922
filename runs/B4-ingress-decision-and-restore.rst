B4: ingress decision at acceptance, credit restore after 512 edges
===================================================================

Release 1.1 let a guard beat's fate and its slot's configuration follow the carrier's state at the edge at
which the beat left the skid buffer, and restored credits lost behind a closed clamp only after 4,096 edges
without a beat sent. A beat that waited for a credit was then discarded by an isolation that began after its
acceptance, or framed with a configuration written after it, and a carrier whose credits were lost held the
shared bus for up to 4,081 edges in the bench's isolation sweep. Commit 70bca3f decides each beat at the edge
after its acceptance and restores the credits after 512 edges. This run measures how long the partition keeps a
beat in its FIFO, which bounds the restore, and reruns the bench's sign-off cases.

What ran
--------

Three bench builds of the checkout's RTL with Verilator at -O0 (the options of ``make bench``, four build
threads), each with the monitor below bound to every smp_fifo. It records the edge of each push and, at each pop,
the time since that entry's push, and counts beats offered while the FIFO was full. It is not part of the
repository's bench. Each build ran the twelve sign-off cases of designs/clie_top.json and ``+test=iso_release``
with ``+period_ns=0.8138``.

* Q4096, one lane: the new decision with the old 4,096-edge restore.
* Q512, one lane: commit 70bca3f.
* Q512, three lanes: commit 70bca3f with clie_lanes.vh set to 3 in a copy of the RTL.

.. code-block:: systemverilog

   module fifo_age_monitor (
     input wire clk,
     input wire rst_n,
     input wire push,
     input wire pull,
     input wire smp_valid,
     input wire [2:0] count,
     input wire [1:0] write_ptr,
     input wire [1:0] read_ptr
   );
     longint t = 0;
     longint pushed_at [4];
     longint worst = 0;
     longint worst_at = 0;
     int drops = 0;
     always @(posedge clk) begin
       t <= t + 1;
       if (rst_n) begin
         if (push) pushed_at[write_ptr] <= t;
         if (pull && t - pushed_at[read_ptr] > worst) begin worst <= t - pushed_at[read_ptr]; worst_at <= t; end
         if (smp_valid && !push) drops <= drops + 1;
       end
     end
     final $display("FIFOAGE %m worst %0d at edge %0d drops %0d", worst, worst_at, drops);
   endmodule
   bind smp_fifo fifo_age_monitor u_age (.clk(clk), .rst_n(rst_n), .push(push), .pull(pull), .smp_valid(smp_valid), .count(count), .write_ptr(write_ptr), .read_ptr(read_ptr));

Results
-------

Longest time a beat stayed in a partition's FIFO, in edges, the worst of the eight partitions:

.. list-table::
   :header-rows: 1

   * - case
     - Q4096, one lane
     - Q512, one lane
     - Q512, three lanes
   * - workload
     - 64
     - 64
     - fails (below)
   * - iso_release (the isolation sweep)
     - 136
     - 136
     - 120
   * - the other eleven
     - 979 to 1,142
     - 979 to 1,142
     - 170 to 246 (two fail, below)

The long stays of the other cases come from their opening slots (edge 3,776 to 3,783 in every partition), which
are shorter than a refresh, so that a first beat waits for the lanes. Such slots are not supported (the
interface, section Guard bus). No partition FIFO dropped a beat in any run.

The isolation sweep held the bus for at most 4,081 edges with the old restore and 447 with the new one, at one
and at three lanes:

.. code-block:: text

   Q4096: sweep: 48 isolations alone of 1 to 400 edges, released with 1 to 24 beats of the slot to come and 16 to
          4100 edges before the next first beat; bus held at most 4081 edges in the run
   Q512:  sweep: 48 isolations alone of 1 to 400 edges, released with 1 to 24 beats of the slot to come and 16 to
          519 edges before the next first beat; bus held at most 447 edges in the run

Every case passed in both one-lane builds. At three lanes three cases failed, on the bench's expectations of a
one-lane design:

.. code-block:: text

   workload      BENCH FAIL the refreshes of the second slot do not overlap
   registers     BENCH FAIL table of carrier 1 slot 1 lacks a read past its 48 groups
   r3_partition  BENCH FAIL table of carrier 4, case reset slot 0 was replaced before every group was read

What the run shows
------------------

* With slots of the supported length the partition kept no beat in its FIFO for more than 136 edges. The
  plan's bound for that case, about 415 cycles (section Credit restore), is what the restore time covers.
* The restore after 512 quiet edges sends no beat to a full FIFO in any of these cases.
* The three-lane failures are checks that assume one lane. This run did not build release 1.1 at three lanes, so
  it does not show whether they fail there too.
