S1 and S2: first synthesis and the lane count
=============================================

The first synthesis of ``clie_part`` (ORFS, asap7 at the slow corner, ``-noabc`` with the adder map left empty,
hierarchical, LVT, RVT and SLVT) took the RTL with two interpolation lanes to 86,457 cells, 11,130.5 um2 of cells
and 11,635 flops. The plan had 27,000 cells, with 2,500 for each lane. The per-unit count shows where the plan was
low:

.. code-block:: text

   unit                         cells   area_um2   flops
   u_cov_interp/u_fit            7042      862.4     548
   u_cov_interp/u_lanes         34421     4108.6    3099
   u_cov_mac                    39236     5313.0    6416
   u_smp_fifo                    2811      468.3    1036
   u_table_ctrl                  2478      324.0     471
   total                        86457    11130.5   11635

Each lane holds four 32 x 10 products (I and Q of both edges) with their shifters, about 17,000 cells, and the
MAC's sixteen 16 x 16 products take about 21,600 cells. The plan sets the lane count after the first synthesis to
bring the partition nearest 27,000 cells, so LANES is 1 (run S2: 69,749 cells, 9,270.1 um2, 11,084 flops, SLVT
28.9%). Two lanes would give 86,457 and three about 103,000. One lane keeps the table latency goal (at most
136 + 1,728 cycles) and the refresh goal (1,728 cycles x 1 lane).

The count stays under the size check's ceiling (1.5 x the 54,000 cells that the limits allow for synthesis
settings). The partition's outline was then sized from run S2; see run P3.

S1 was also placed on an outline of 147.744 x 236.390 um (58%). Its worst setup slack at SS was -166.2 ps, on the
lane's product stage:

.. code-block:: text

   Startpoint: u_cov_interp/u_lanes/lane[0].u_lane/mant0_s3[4]$_DFF_P_
   Endpoint: u_cov_interp/u_lanes/lane[0].u_lane/lo0_i_s4[27]$_DFF_P_
        935.08   data arrival time
       -169.05   slack (VIOLATED)

Not checked here: hold (it is repaired after the clock tree), and the top level.
