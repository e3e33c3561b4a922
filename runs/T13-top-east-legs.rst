T13 to T17: the top's east legs at placement
=============================================

Run T12 left the register port's paths into u_cfg as the worst at placement (-103.6 ps). The RTL now copies the
address beside the configuration registers and decodes writes into registered strobes (commit b90e7d0). Each run
below places the top with the placed partition's views, at four threads, from the same synthesis flow.

.. list-table::
   :header-rows: 1

   * - run
     - RTL or flow change
     - setup WNS / TNS at SS (ps)
     - what the reports showed
   * - T13
     - address copy and write strobes in cfg_regs (b90e7d0)
     - -71.6 / -2,185.1
     - no u_cfg path among the 95 failing endpoints. The rest are the IRC legs: output ports irc_rsp_data,
       irc_tbl_slot, irc_tbl_valid and irc_req_ready (to -71.6), beat_keep to rsp_data in carrier 0 (-61.4), and
       the request from the east input register into u_part0/rd_req_group (-60.1)
   * - T14
     - T13 with global placement's timing-driven net weights raised (at most 5, on 20% of the nets)
     - -71.6 / -2,185.1
     - the same placement to the last digit
   * - T16
     - T13 with net weight 6 on the 3,496 nets between each east port and its register
     - -71.6 / -2,185.1
     - the same placement: this global placement does not read the database's net weights
   * - T15
     - spine register on each IRC request leg (commit 3c8b6e8)
     - -130.9 / -3,804.8
     - no partition input among the 154 failing endpoints; the request legs now fail register to register
       (east_group to rd_req_group, -38.5) and carrier 0's response leg is worse (beat_keep to rsp_data, -130.9)
   * - T17
     - T15 with a repeater at least every 100 um (repair_design -max_wire_length 100)
     - -192.4 / -19,550.1
     - 3,223 more instances, and every long leg slower; the setting was dropped

The legs fail on wire. Carrier 0's request runs about 770 um, from the north-east corner of the east edge to the
north-west partition, and its response comes back the same way. With the placement estimate of 32 ohm and
0.17 fF a um for every signal wire, the segments between repeaters had 100 to 200 ps each (T15, east_group[0] to
rd_req_group[0]):

.. code-block:: text

     Cap    Slew   Delay    Time   Description
    29.00   33.09   39.35  102.40 v carrier[0].u_irc/place21079/Y (BUFx6f_ASAP7_75t_L)
     1.68   17.23  110.02  212.43 v carrier[0].u_irc/place21078/Y (BUFx6f_ASAP7_75t_L)
    38.90   24.32   42.07  286.83 v carrier[0].u_irc/wire21884/Y (BUFx16f_ASAP7_75t_R)
    13.73   31.73  201.20  488.03 v carrier[0].u_irc/wire21883/Y (BUFx16f_ASAP7_75t_R)
    37.96   87.87   58.70  606.79 v carrier[0].u_irc/place21075/Y (BUFx3_ASAP7_75t_L)
     0.79   22.43  174.49  781.28 v carrier[0].u_irc/place21074/Y (BUFx3_ASAP7_75t_L)

The spine register stays: the request leg had two port budgets (326 ps at the IRC input and 540 ps at the
partition's spine input) for the whole distance, and the plan kept the read path's seventh edge for exactly this
register. The response leg already has two registers in the top. What the placement estimate says of these legs
is judged again at global route, where the long nets take M4 to M7 (M6 and M7 have about 12 ohm a um).

Not done: the IRC registers are not held in the east strip. Fences, held registers and moves after global
placement all did worse (runs T5 to T11).

T18: the top of commit 6d9d6ad on the routed partition's views
--------------------------------------------------------------

The top of commit 6d9d6ad (spine register, response mask still at the output register) went through the flow to
the clock tree on the views of run P6. Placement: setup -175.9 ps, TNS -6,455.7 ps, hold -7.7 ps; 30 of 30
floorplan checks (after the check's count of flops outside the chains was corrected from 80 to 81). The worst path
was carrier 0's beat_keep into rsp_data (-175.9 ps), which the response mask at the capture register (commit
b16b4b5) takes out.

The clock tree stage stopped with RSZ-0060 (hold repair reached its buffer limit). The stock tree put the top's
7,008 register sinks, spread over the spine, the strips and the channels, on 12 to 13 levels with an average sink
wire of 496 um: 951 ps of insertion at SS at scan_in_stage[26], against 242 ps at the partitions' clock pins. With
715 ps of setup skew, the paths from the top's scan stage registers to the partitions' scan_in pins missed setup
by 432 ps, and the scan_out ports missed hold by 344 ps.

Not done: a clock tree for the top that meets the plan (the top's registers within 40 ps of their mean, and the
partition pins early by the views' 280 to 412 ps of insertion at SS). The top was not routed in this run.

T19 to T21: the response mask at the capture register
------------------------------------------------------

T19 placed the top of commit b16b4b5 (response mask at the capture register) as T15, with the placed partition's
views: setup -80.7 ps, TNS -1,723.4 ps (T15: -130.9 and -3,804.8 ps), 87 failing endpoints. No beat_keep path is
left among them. The worst are now the output ports themselves, irc_rsp_data (54 endpoints, to -80.7 ps),
irc_tbl_slot, irc_tbl_valid and irc_req_ready, whose registers placement left between the capture register and
the port, and six request legs from the east input register to the spine register (east_group, to about -40 ps).

T20 and T21 moved each output register that drives an irc_ port through buffers and inverters alone beside its
port buffer after global placement (1,080 registers), and removed the 1,039 buffers of their old routes for repair
to redo. Both gave -445.9 ps: the table status ports (tbl_valid, tbl_slot) were left driven by an inverter over
about 500 um of unbuffered wire, so the removal took more than the old routes. The code was not kept.
