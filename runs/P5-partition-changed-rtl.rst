P5: the partition of the changed RTL, to global route
=====================================================

The partition of commit 06f31f5 (the fitter that frees the banks early, references in the banks' spare words, the
sts_shift pin) went through the flow of the same commit with the spine input budget at 540 ps, the scan_out port
buffers and chains that end on reset flops. Detailed routing was in its second iteration (18,326 markers after the
first) when this record was written, so the run has no GDS and no sign-off run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS (ps)
     - note
   * - synthesis
     -
     -
     - 71,525 cells, 9,683.3 um2, 12,236 flops, SLVT 29.1%
   * - placement
     - +55.9 / 0
     - -11.7
     - utilization 58%; 30 of 30 floorplan and chain checks (four chains of 3,059 flops, each ending within
       4.8 um of its pin on a reset flop)
   * - clock tree and repair
     - +4.3 / 0
     - +8.0
     -
   * - global route and repair
     - -21.0 / -63.3
     - +8.7
     - no overflow (M2 40%, M3 45%); the worst paths are still the spine inputs rst_n and rd_req_group

Against P4 at the same stage (-68.6 ps) the worst slack is 47.6 ps better, of the 60 ps taken from the top's share
of the spine input hop. The rest is open.
