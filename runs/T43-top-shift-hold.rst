Run T43: why shift hold misses where func hold nearly meets
===========================================================

T43 is an analysis of run T41's routed top, not a layout. scripts/cross_hold.tcl was run with sta at SS on
T41's final netlist and extraction, with the partition's views (run V1), once with the flow's func SDC and once in
sign-off's shift mode. The cell positions are read from T41's final database.

Cause
-----

The same path, u_core_side/ack_level into u_reg_side/u_ack_sync/meta, reads -20.7 ps in the flow's func mode
and -49.3 ps in shift (sign-off's figure for T41 as well). The data side is identical. The clocks differ ahead of
the two trees:

.. list-table::
   :header-rows: 1

   * - arrival at the mux output (ps, SS)
     - func
     - shift
     - shift less func
   * - u_core_clk_mux/_4_ (launch, clk_core tree)
     - 20.4
     - 50.9
     - 30.6
   * - u_reg_clk_mux/_4_ (capture, clk_reg tree)
     - 57.1
     - 119.4
     - 62.3

Everything after the muxes is shared. The clock pins (clk_reg at x = 321.4 um, clk_core 322.2, test_mode 322.0,
scan_clk 322.8, all on the south edge) and both AND2 gates of the muxes stand together, but global placement put
u_reg_clk_mux/_4_ at x = 189.2 um, next to the clk_reg trunk's pads and root, 132 um from its inputs. In func the
clk_reg pin's driver carries that distance, in shift the mux's AND2x2 does, and the scan_clk branch then arrives
32 ps later on the capture tree than on the launch tree. The flow's func hold repair cannot see that difference.

Fix
---

flow/scripts/port_registers.tcl (hold_clock_muxes, setting clock_mux_cells of the top) holds the gates of each
clock mux in the rows just above its own clock pin, FIRM through global placement. On T41's placement the six
cells legalize where they are put (no displacement), at x = 322.2 to 323.8 um. With the mux outputs beside the
pins, func and shift share every wire after the muxes, so func hold repair also covers these shift paths, and
the 30.6 ps that scan_clk adds ahead of both trees cancels.

Not done
--------

* The fix has not been through a layout. The next top run decides it.
* The other shift miss of T41 at FF (-49.8 ps, pwr_iso[6] into u_pwr/iso_hold_reg[6]) has another cause. In func
  at FF the same path misses by 47.6 ps: the register's leaf (under clk_trunk_q2_7) arrives 128.5 ps after the
  reference register at FF. At SS the leaves are padded to one arrival, but the trunk wire ahead of that leaf
  (wire22042, 101 ps at FF) does not scale with the corner as the pad cells do, so the leaves part again at FF.
  Not fixed.
