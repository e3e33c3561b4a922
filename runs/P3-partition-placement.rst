P2 and P3: partition placement at one lane
==========================================

Run P2 placed the one-lane partition on the outline that had been drawn for two lanes. Three RTL changes had
closed the long paths that S1 showed: the lane's reference product was split over one more stage, the fitter's
slope and log paths were shortened, and the partition's reset is now captured by a register at its pin (the
partition's inputs that cross the spine have a 600 ps budget, so nothing but a register may follow them).
Setup slack at SS came to -20.6 ps, on the flow-only scan_en path, but the floorplan check failed:

.. code-block:: text

   FAIL  utilization of core (%)          50.0       target 56.0 +/- 2.0
   21 passed, 1 failed

The outline was therefore drawn again for one lane. The placed cells and SRAMs took 17,050 um2 of the core, and
56% of the core gives 30,450 um2, so at aspect 1.6 the die is 139.680 x 223.488 um (the width on the 0.144 um
track period). Run P3 placed the partition on it:

.. list-table::
   :header-rows: 1

   * - figure
     - P2
     - P3
   * - die (um)
     - 147.744 x 236.390
     - 139.680 x 223.488
   * - utilization (%)
     - 50.0
     - 56
   * - setup WNS / TNS at SS (ps)
     - -20.6 / -441.2
     - +51.4 / 0.0
   * - hold WNS at FF (ps), before the clock tree
     - -16.6
     - -19.6
   * - floorplan check
     - 21 of 22
     - 22 of 22

Placement reports ideal clocks, 25 ps setup uncertainty and 5% derates, with every flop already swapped for its
scan twin. Hold is repaired after the clock tree and was not judged here. The SLVT share was 25.6% of placed
cells.
