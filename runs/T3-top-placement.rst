T3: top placement with registered control pins
==============================================

Run T2 showed two causes besides the scan controls. With scan_en and test_mode set aside, its worst setup slack
was -365.6 ps, from pwr_iso[1] through gates in the power control to the east strip's ready register:

.. code-block:: text

   448.00  448.00 v input external delay
           pwr_iso[1] (in)
   ...     u_pwr/_142_/Y (AND3x1_ASAP7_75t_R)
  1125.28         data arrival time at carrier[1].u_irc/req_ready
  -365.63  slack (VIOLATED)

and the partitions' scan outputs reached the south pins through the clamps in one cycle (-330 ps). The RTL was
changed so that each reset and isolation pin feeds exactly one register in the power control, every other use
takes the registered value, the clamp enable has a second copy beside each partition, the request valid feeds only
the east input register and one gate in front of the ready register, and every partition chain gains a stage
register at each end in the top. The ready outputs now fall two edges after a reset or isolation is first sampled,
which the interface document states. The flow's reading of the top SDC now holds test_mode at 0, so the clk_core
trees are built, and gives scan_en a twelve-cycle setup check, since it only changes with the 10 ns scan_clk.

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
   * - die (um)
     - 644.688 x 534.936
     - 644.688 x 534.936
   * - setup WNS / TNS at SS (ps)
     - -943.1 / -3,417,710 (scan controls), -365.6 without them
     - -197.6 / -8,116.8
   * - floorplan check
     - 30 of 30
     - 30 of 30

The worst path of T3 runs from the irc_req_valid[0] pin through 190 ps of repeated wire to carrier[0]'s ready
register, which global placement put far from its pin. The flow has no timing repair at placement and no region
that holds the east strip's registers beside their pins; both are the next fixes. The hold figure of T3
(-100.9 ns) came from the scan_en multicycle applied to clk_reg registers, a flow constraint error since
corrected (scan_en is not timed against clk_reg in the flow); hold was not judged otherwise.
