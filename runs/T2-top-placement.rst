T1 and T2: top synthesis and placement
======================================

``clie_top`` synthesized to 26,005 cells, 3,537.7 um2 and 6,572 flops with the partition as a black box (run T1),
within the size check's ceiling of 39,000. Run T2 placed it with the abstract of the placed partition on a die of
two rows of four partitions around the spine.

Setup slack at SS was -943.1 ps. The worst paths all start at scan_en and end on scan-enable pins across the die:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_ingress/bc_data[8]$_DFF_P_
    448.00  448.00 ^ input external delay
   1665.91   data arrival time
   -935.49   slack (VIOLATED)

The flow reads the SDC without a mode, so scan_en is left free and timed against clk_core with the 448 ps budget
that the limits give every other port. In sign-off scan_en is held at 0 in func mode and is timed against the
10 ns scan_clk in shift mode, where the same path has about 9 ns to spare. The figure is therefore a property of
the flow's constraints rather than of the design, and the next run gives scan_en its shift budget in the flow.
The top's functional paths were not separated from these in this run, and hold was not judged.
