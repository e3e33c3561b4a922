T4 to T9: the top's combiner ports at placement
===============================================

Run T3 missed setup by 197.6 ps at placement, on paths between the combiner pins on the east edge and registers
that global placement had pulled toward the partitions. These runs, all on the RTL of commit 29b0cfa, tried to
hold those registers by their pins. Each is a placement of the top with the placed partition's views.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS / TNS at SS (ps)
     - what the reports showed
   * - T4
     - repair_timing at placement
     - -106.4 / -4,279.9
     - rsp_data registers to irc_rsp_data pins through 300 ps of wire, irc_req_valid to the ready register
   * - T5
     - one exclusive fence for each port, over its pins, set after global placement; repair buffers joined to
       the fence before legalization
     - -1,977.0 / -368,145.3
     - repair names its repeaters after the module, so they joined the fence, and legalization pulled whole
       repeater chains back into it: one segment of 1,097 ps
   * - T6
     - fences joined once; members fixed through repair, fences then removed
     - none
     - legalization failed (DPL-0033): repair resized fixed members, which then overlapped
   * - T7
     - the pin registers held at their pins through global placement
     - none
     - global placement did not converge (overflow 0.12, then rising to 0.59 with more cells held); stopped
   * - T8
     - the pin registers moved to their pins after global placement, with the registers that feed them through
       one gate
     - -171.6 / -14,442.2
     - the walk from a pin stopped after three buffers, and timing-driven placement had put up to six on
       each pin's net, so most output registers stayed where they were
   * - T9
     - the walk across up to 16 buffers, and the cone two gates deep behind each output register moved too
     - -701.0 before repair
     - 9,044 instances moved; repair had not finished after 15 minutes, stopped

Global placement (RePlAce in this OpenROAD) did not keep instances of an inclusive region inside it, so the
first try with regions (before T5) placed exactly as T4. The worst path of T4 and of the runs after it, other
than the ports, was the register read select, from u_core_side/addr to u_cfg/rdata (-245.6 ps in the fence runs):
the select gathered the table status of the east strip. The RTL now registers a copy of that status beside the
select (cfg_regs, commit 16bb214).

The runs on the changed RTL (commits 16bb214 to 06f31f5, with the status copies beside the read select) tried
the last approach again, with the walk across up to 16 buffers:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS / TNS at SS (ps)
     - what the reports showed
   * - T10
     - pin registers, port buffers and the cone two gates deep behind each output register moved to the pins
       (8,761 instances)
     - -454.0 / -9,336.5 after repair
     - the moved cones stretched the nets of the power control: the worst endpoint is u_pwr/iso_hold_reg[5]
   * - T11
     - pin registers and the registers that feed the output registers through one gate, without the gates
       (7,546 instances)
     - -1,059.2 before repair
     - the gates left behind sat between the old and the new places of their registers; stopped
   * - T12
     - none of these moves: repair at placement only, as T4
     - -103.6 / -21,116.2
     - the register port's paths into u_cfg lead: the read select into u_cfg/rdata (-103.6 ps) and the write
       decode into the configuration registers (-91.7 ps at carrier[0].framed), which stand toward the west strip
       that reads them; no combiner port path is among the 15 worst

None of the moves beat T4, so the flow places the top as in T4, and the code for the moves is removed. The top's
placed timing stays open, at -103.6 ps (T12). Placement alone did not close it, so the next step is in the RTL: a
register stage on the register port's write decode and read select inside cfg_regs, which the four-phase
handshake can absorb, and then the combiner ports' ready decision and output select in the east strip.

T12 also missed hold by 2.4 ns at the partitions' scan_en pins. Its partition views came from the placed
partition with the flow's scan multicycles in force, and write_timing_model had folded them into a hold check of
10.4 ns at scan_en. The views are now written without those exceptions.
