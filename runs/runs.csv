run,level,stage,source,lanes,synth_cells,synth_cell_area_um2,flops,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,note
S1,clie_part,synthesis and placement,work tree before 0f6573e,2,86457,11130.5,11635,58,-166.2,-29794.5,-18.9,,,first synthesis; die 147.744 x 236.390; worst path in the lane's product stage
S2,clie_part,synthesis,work tree before 0f6573e,1,69749,9270.1,11084,,,,,,,one lane; nearest the planned 27000 cells
P2,clie_part,placement,work tree between 0f6573e and 957c2cf,1,69817,9283.8,11129,50.0,-20.6,-441.2,-16.6,,,old outline too large for one lane; floorplan check failed on utilization
P3,clie_part,placement,957c2cf,1,69863,9287.0,11131,56,51.4,0.0,-19.6,,,outline 139.680 x 223.488; 22 of 22 floorplan checks pass
T1,clie_top,synthesis,work tree before d787318,1,26005,3537.7,6572,,,,,,,partition as a black box
T2,clie_top,placement,work tree before 957c2cf,1,,,,76,-943.1,-3417710.5,19.6,,,worst paths are scan_en to scan-enable pins with the flow's 448 ps budget
T3,clie_top,placement,work tree after 12bb595,1,25990,3542.4,6652,75,-197.6,-8116.8,,,,registered reset and isolation pins; scan stage registers; flow SDC with test_mode at 0 and scan_en on a 12-cycle setup; 30 of 30 floorplan checks pass
P4,clie_part,clock tree,29b0cfa with the flow of 0afad30,1,69863,9287.0,11131,59,-35.4,-257.1,0.5,,,SLVT tree buffers and ICGx3 SLVT gates (swapped in the database); insertion about 336 ps at SS; 6079 hold buffers
P4,clie_part,global route,29b0cfa with the flow of 0afad30,1,69863,9287.0,11131,59,-68.6,-471.9,9.4,0,,after repair on routed parasitics; worst paths are spine inputs (rst_n and rd_req_group) with hold buffers
P4,clie_part,detailed route and extraction,29b0cfa with the flow of 0afad30,1,69863,9287.0,11131,59,-62.9,-409.1,-3.0,0,2,two M4 spacing markers at table bank rdata pins; GDS written; 76169 cells in the final netlist; SLVT 23.5%
T4,clie_top,placement,29b0cfa with the flow of 0afad30,1,25990,3542.4,6652,75,-106.4,-4279.9,-6.8,,,repair_timing at placement; worst paths between combiner pins and their registers
T5,clie_top,placement,29b0cfa with fences,1,25990,3542.4,6652,75,-1977.0,-368145.3,,,,exclusive fences with repair buffers joined: repeater chains pulled into the fences
T8,clie_top,placement,29b0cfa with pin registers moved,1,25990,3542.4,6652,75,-171.6,-14442.2,-4.5,,,the walk from each pin stopped after three buffers
T10,clie_top,placement,06f31f5,1,,,,,-454.0,-9336.5,,,,pin registers and their two-gate cones moved (8761 instances); after repair; power control nets stretched
P5,clie_part,placement,06f31f5,1,71525,9683.3,12236,58,55.9,0.0,-11.7,,,changed RTL; 30 of 30 floorplan and chain checks pass
P5,clie_part,clock tree,06f31f5,1,71525,9683.3,12236,62,4.3,0.0,8.0,,,spine input budget 540 ps
T12,clie_top,placement,06f31f5 placed as T4,1,,,,75,-103.6,-21116.2,-2422.5,,,worst paths into u_cfg from the register port; hold miss from the early partition view's folded scan multicycle
P5,clie_part,global route,06f31f5,1,71525,9683.3,12236,62,-21.0,-63.3,8.7,0,,spine inputs at 540 ps; detailed routing still in its second iteration when recorded
P5,clie_part,detailed route,06f31f5,1,71525,9683.3,12236,62,-9.7,,1.5,,2,extracted and timed per corner in the ECO trial; the flow's own final report read -62.9 with the SDC read before extraction; two M4 spacing markers between stacked table banks
T13,clie_top,placement,b90e7d0,1,26646,3683.9,6959,75,-71.6,-2185.1,,,,address copy and write strobes in cfg_regs; worst paths on the IRC legs; hold from stale early views not read
T14,clie_top,placement,b90e7d0 with stronger timing-driven weights,1,26646,3683.9,6959,75,-71.6,-2185.1,,,,same placement as T13
T16,clie_top,placement,b90e7d0 with net weights on the east port nets,1,26646,3683.9,6959,75,-71.6,-2185.1,,,,same placement as T13; global placement does not read net weights
T15,clie_top,placement,3c8b6e8,1,26798,3705.9,7023,75,-130.9,-3804.8,,,,spine register on the IRC request legs; partition inputs met; carrier 0 response leg worse
T17,clie_top,placement,3c8b6e8 with repair_design -max_wire_length 100,1,26798,3705.9,7023,75,-192.4,-19550.1,,,,more repeaters and every long leg slower; dropped
P6,clie_part,placement,3343bff,1,71525,9683.3,12236,58,71.3,0.0,-12.3,,,table stacks 0.96 um apart; 22 of 22 floorplan checks
P6,clie_part,clock tree,3343bff,1,71525,9683.3,12236,62,0.7,0.0,6.4,,,10234 hold buffers on scan paths
P6,clie_part,global route,3343bff,1,71525,9683.3,12236,62,-23.7,-32.1,4.4,0,,two MAC ring paths
P6,clie_part,detailed route,3343bff,1,71525,9683.3,12236,62,-3.0,,-11.8,,0,extracted per corner
P6,clie_part,final,3343bff,1,71525,9683.3,12236,62,7.2,0.0,3.1,,0,after the ECO stage (35 cells; all signal nets routed again)
T18,clie_top,placement,6d9d6ad on the views of P6,1,26806,3705.9,7023,75,-175.9,-6455.7,-7.7,,,30 of 30 floorplan checks; worst beat_keep to rsp_data of carrier 0
T18,clie_top,clock tree,6d9d6ad on the views of P6,1,26806,3705.9,7023,,-384.4,-12865.8,-217.9,,,stopped: RSZ-0060; register tree 951 ps at SS against 242 ps at the partition pins
T19,clie_top,placement,b16b4b5,1,,,,75,-80.7,-1723.4,-8.0,,,response mask at the capture register; worst are the irc_ output ports
T20,clie_top,placement,b16b4b5 with output registers moved to their ports,1,,,,75,-445.9,-5609.5,-18.7,,,1080 registers moved and 1039 buffers removed; table status ports left unbuffered; not kept
P6,clie_part,sign-off,616d30d,1,71525,9683.3,12236,62,1.9,,3.1,,0,whole run with --record: SIGNOFF PASS (27 checks)
T22,clie_top,placement,b252d85 on the views of P6,1,27830,3782.9,7015,75,-90.9,-2926.4,-7.0,,,irc_rsp_data registers half-way to the partitions; register port strobes into u_cfg -85.2
T23,clie_top,clock tree,715932a on the placement of T22,1,27830,3782.9,7015,75,-551.5,-7021.5,-17.5,,,own trunk with median-split leaves; 3840 hold buffers; 22 on a clk_reg chain tail to scan_out[32]
T25,clie_top,placement,7dfca96,1,27830,3782.9,7015,75,-53.2,-359.3,-7.1,,,1184 IRC port registers held beside the east edge; every IRC leg met
T25,clie_top,clock tree,7dfca96,1,27830,3782.9,7015,75,-192.1,-19965.8,-36.6,,,clustered leaves; LVT pads early at FF; 2693 hold buffers on the south scan inputs
T25,clie_top,global route,7dfca96,1,27830,3782.9,7015,75,,,,206046,,stopped after 22 extra iterations; 850 nets across partitions where the top has no horizontal layer
T26,clie_top,placement,5dc8071,1,27830,3782.9,7015,,,,,,,channels blocked; detailed placement left 77 repair buffers over the partitions unplaced
T27,clie_top,placement,40ca913,1,27830,3782.9,7015,,-174.2,,,,,wider displacement; 8832 end caps off the rows under the blockages; u_cfg/rdata -174.2 after repair
T29,clie_top,placement,e0f100d,1,27830,3782.9,7015,75,-177.5,-2867.0,-7.0,,,soft channel blockages; buffers moved out of the partitions drive long wires (u_cfg read word)
T29,clie_top,clock tree,e0f100d,1,27830,3782.9,7015,75,-100.3,-3767.5,-22.5,,,64 clustered leaves with SLVT pads; leaves 717 to 739 ps
T29,clie_top,global route,e0f100d,1,27830,3782.9,7015,75,-195.3,-67411.7,-43.5,0,,converged after 19 extra iterations; hold repair on the south scan inputs again
T31,clie_top,placement,da9867a,1,,,,75,-105.8,-1887.4,,,,power-control pin registers held at their south ports; iso_hold_reg into carrier 0's IRC registers
T31,clie_top,clock tree,da9867a,1,,,,75,-693.7,-8767.2,-15.1,,,a chain that began on a clk_reg register (scan_in[33] to hold_addr[1]/SI); stopped
T33,clie_top,placement,97579d5,1,,,,75,-98.0,-426.0,-1.1,,,two endpoints below -22.6 ps (iso_hold_reg[0] into carrier 0's IRC registers)
T33,clie_top,clock tree,97579d5,1,,,,75,-118.2,-2319.7,3.6,,,clk_reg root padded to the trunk's target (716.0 ps)
T33,clie_top,global route,c6bf691,1,,,,75,-248.6,-128425.3,-6.1,0,,hold repair put 1708 buffers; core_reset_n into the IRC registers
T33,clie_top,final,c6bf691,1,,,,75,-262.4,-135488.0,-35.0,,0,detailed route 50.6 min without a marker; flow's extraction
T33,clie_top,sign-off,c6bf691,1,,,,75,-262.4,,-125.1,,,SIGNOFF FAIL; see runs/T30-top-first-pass.rst
T34,clie_top,placement,0e1ae05,1,,,,75,-31.5,-133.3,-7.7,,,scan stage registers held at their pins; repair at 80% of the slew limit; beat_data into rsp_data of carrier 0 worst
T34,clie_top,clock tree,744caba,1,,,,75,-90.1,-8618.6,1.8,,,2963 hold buffers for input-register hold at FF; lockup latches in chains 32 and 33
T34,clie_top,global route,744caba,1,,,,75,-209.0,-6227.9,-20.2,0,,clock nets on M4-M7; hold repair keeps setup (371 buffers); carrier 0's IRC data wire after the last incremental route
T34,clie_top,ECO,0f9f90b,1,,,,75,-268.1,-7935.8,-9.4,,0,repair_design and timing repair on extraction made carrier 0's IRC wires longer; discarded
T34,clie_top,final,54a9c7b,1,,,,75,-147.4,-7932.4,-26.9,,0,detailed route 44.8 min without a marker; ECO off; flow's extraction
T34,clie_top,sign-off,54a9c7b,1,,,,75,-216.9,,-72.2,,,SIGNOFF FAIL; see runs/T34-top-second-pass.rst
T37,clie_top,power grid on the routed layout of T34,work tree before this commit,1,,,,75,,,,,,"M9 2.4 um, M8 1.8 um at 5.4 um: sign-off ir 1.76% / 1.16% / 1.26% (VDD / VDD_CLI / VSS) against 2.50 / 2.75 / 2.24; see runs/T37-top-grid.rst"
T38,clie_top,global route from the clock tree of T34,a874bf9 with the chain inputs timed in one cycle in the flow,1,,,,75,-344.8,-9975.5,-20.2,,,"experiment: repair moved the scan step carrier[2].u_irc/beat_data[44] to u_core_side/settle/SI only from -353.3 to -344.8 ps (a 1 ns hop across the spine) and carrier 0 IRC data fell to -315.3 (T34 -209.0); the hop needs another stitch order, not repair; SDC not changed"
R1,clie_part,final,824a843 (make signoff from a clean clone),1,71525,,12236,62,7.2,0.0,3.1,,0,"release build, twelve threads a stage; synthesis, placement, clock tree and views byte for byte P6's"
R1,clie_part,sign-off,824a843,1,71525,,12236,62,1.9,,3.1,,0,"SIGNOFF PASS, 26 checks; see runs/R1-release.rst"
R1,clie_top,global route,824a843,1,,,,75,-104.4,-12939.2,-21.9,0,,"grid of run T37: 3,741 fewer M7 tracks than T34, routed differently"
R1,clie_top,final,824a843,1,,,,75,-179.0,-19102.3,-35.9,,0,"detailed route 40.6 min without a marker; carrier 0's IRC data worst"
R1,clie_top,sign-off,824a843,1,,,,75,-201.2,,-70.8,,,"SIGNOFF OPEN, 25 checks; open slack, clocks, electrical; ir passes (1.76 / 1.16 / 1.27%); see runs/R1-release.rst"
T41,clie_top,placement,work tree of d6b6648 less its scan exemption (see runs/T41-top-closure.rst),1,28131,3806.4,7140,75,0.4,0.0,-7.7,,,"IRC ports in each half from the spine westmost first: carrier 0's placed leg 543 um (R1 710), its IRC data +175.7 ps (R1 -31.5); core reset tree; rst_core_n register held at its pin"
T41,clie_top,clock tree,work tree of d6b6648 less its scan exemption,1,,,,75,-90.1,-4000.6,-28.7,,,"chains as tours (longest steps 230 to 346 um, straight over a partition or through a channel); pads on two leaf nets; scan_in to scan_in_stage hold buffers"
T41,clie_top,global route,work tree of d6b6648 less its scan exemption,1,,,,75,-17.6,-112.6,-46.2,0,,"chain inputs timed in one cycle; port-register pads: earliest 25.4 to 10.0 ps before the mean; hold worst pwr_iso into u_pwr/iso_hold_reg at FF (repair may not cost setup)"
T41,clie_top,final,work tree of d6b6648 less its scan exemption,1,,,,75,-60.4,-290.0,-51.8,,0,"detailed route 36.8 min without a marker (12 threads); ECO off; flow's extraction; carrier 0's IRC data +82.2 ps (R1 -179.0)"
T41,clie_top,sign-off,work tree of d6b6648 less its scan exemption,1,,,,75,-60.4,,-51.8,,0,"SIGNOFF FAIL (crossings, levels on run V1's views, record); open slack, clocks, electrical; 24 of 16,715 setup endpoints miss (R1 655); see runs/T41-top-closure.rst"
V1,clie_part,views,beb510a on R1's final database,1,,,,,,,,,,"check tables derated and over pin slew; on the rd_req pins of R1's top against flat: SS setup within 2.7 ps (R1's views 111.3), FF hold within 1.0 ps; see runs/V1-partition-views.rst"
T39,clie_top,grid,cde4c6f,1,,,,,,,,,,"M7-M8 vias at 0.156 um cut pitch (V7 cuts 1,868,244 to 556,704), M6-M7 at 0.08 um; sign-off ir on R1's layout 1.7574 / 1.1244 / 1.2616%; V7.M8.AUX.2 872 to 252 in a sign-off window (diagnostic); see runs/T39-top-drc-rules.rst"
T40,clie_top,ECO placement side on R1's and T34's routed layouts,b1eb613,1,,,,75,,,,,,"176 and 180 new cells on rows, none over a partition, largest move 1.02 um; global-route estimate 61 and 60 pins over a limit to 0; R1's detailed route stopped on DRT-1231 in pass 3; nothing after routing measured; see runs/T40-top-eco.rst"
B2,clie_top,function,e0e6e3a,1,,,,,,,,,,"bench bad cases fail as required (make bench-bad); peak window asserted; isolation alone just before a slot boundary overflows the partition FIFO (make bench-iso-release fails); see runs/B2-bench-checks.rst"
T42,clie_top,ECO detailed route on T41's routed layout,ce98d1f with eco_repair 1,1,,,,75,,,,,,"97 new cells (41 route, 56 hold buffers); 420 nets routed again, 240 of them untouched neighbours of the new cells; first pass 2,468 markers in 32 min at 4 threads (T40 on R1 5,883); both attempts ended by the out-of-memory killer in the second pass; nothing after routing measured; see runs/T42-top-eco-route.rst"
X1,clie_part,synthesis and four-state replay,4a5c753,1,71747,9709.9,12236,,,,,,,"acc_s6 cleared at reset; make four-state-part on the synthesis: no output or state cell unknown on 11,593 edges (synthesis of d89a724 and R1's final netlist: 8,430 unknown output bits from edge 6,307, pessimism of acc_s6[1] at the first sum); see runs/X1-fitter-unknown.rst"
B3,clie_top,function,ed5dd46,1,,,,,,,,,,"ingress credit count kept across an isolation alone and restored after 4,096 edges without a beat sent (commit 6757c8c); make bench-iso-release passes with a sweep of 48 isolations alone of 1 to 400 edges, bus held at most 4,081 edges; see runs/B3-credit-restore.rst"
R2,clie_part,final,c291c11 (release 1.0: make signoff from a clean clone),1,71525,,12236,62,7.2,0.0,3.1,,0,"ten threads a stage; figures as R1; the first detailed route was killed by the out-of-memory handler and the stage was run again"
R2,clie_part,sign-off,c291c11,1,71525,,12236,62,1.9,,3.1,,0,"SIGNOFF PASS, 27 checks; see runs/R2-release.rst"
R2,clie_top,global route,c291c11,1,28131,,7140,75,-91.3,-3046.9,-58.3,0,,"clock tree -124.8 / -5,860.3 / -54.3"
R2,clie_top,final,c291c11,1,28131,,7140,75,-101.4,-371.7,-44.3,,0,"detailed route 36.1 min without a marker; pwr_rst_n[4] into u_pwr/part_rst_n[4] worst"
R2,clie_top,sign-off,c291c11,1,28131,,7140,75,-100.7,,-47.5,,,"SIGNOFF FAIL, 24 checks; crossings on a stale pending row; open slack, clocks, electrical (test_mode pins 2.26 to 2.59 ns); ir 1.58 / 1.13 / 1.58%; stock DRC markers 388,016; see runs/R2-release.rst"
T44,clie_top,placement,b8484e8 on R2's partition,1,28617,3879.2,7276,75,-6.3,-6.3,-7.7,,,"power-control pin registers held at their pins; test_mode buffered (input buffer and seven BUFx16f to the partitions); worst u_pwr/part_rst_n[1] into carrier 1's IRC req_ready"
T44,clie_top,clock tree,b8484e8 on R2's partition,1,,,,75,-116.6,-4556.4,-25.0,,,"port registers at the clock tree estimate: 0 of 1,826 outside 40.7 ps at SS and FF (R2: 41)"
T44,clie_top,global route,b8484e8 on R2's partition,1,,,,75,-80.9,-2036.4,-33.4,0,,"guard bus into the ingress's head registers worst (two 105 ps wire stages); hold window closed on the south pins' registers; leaves 749.6 to 783.9 ps at SS"
T44,clie_top,final,b8484e8 on R2's partition,1,,,,75,-42.7,-372.0,-37.3,,0,"detailed route 52.9 min without a marker (6 threads); ECO off; 21 pins over a limit"
T44,clie_top,"sign-off: slack, clocks, electrical",b8484e8 on R2's partition,1,,,,75,-42.7,,-36.9,,,"setup 24 endpoints (part_rst_n[1] into carrier 1's IRC); shift hold -77.5 ps at SS (the tree builder moved the clk_reg mux's output gate); port skew 9 / 0 / 7 outside; slew 21 / 12 / 8 pins, test_mode fixed; see runs/T44-top-pin-registers-and-layers.rst"
T45,clie_top,clock tree,229c25c from T44's stitched database,1,,,,75,-64.3,-5851.9,-31.4,,,"clock_trunk_split 4; 32 port registers outside at the clock tree estimate"
T45,clie_top,global route,229c25c from T44's stitched database,1,,,,75,-82.0,-2097.4,-46.0,0,,"leaves 746.8 to 819.7 ps at SS (T44 749.6 to 783.9); clusters left off"
T46,clie_top,global route,2471a8c with clock_rebalance_routed from T44's stitched database,1,,,,75,,,,,,"resistance-aware global route: leaves 644.4 to 719.6 ps, 675.3 to 693.0 after two rounds of pads; then EST-0104 in repair_design (the pads are database edits); stopped"
T46b,clie_top,global route,8e2c7df's global route with clock_rebalance_routed from T46's clock tree,1,,,,75,-9.2,-62.0,-15.7,0,,"rebalance without EST-0104: leaves 676.1 to 693.0 ps after two rounds; on R2's partition; rebalance left off"
R3,clie_part,final,2471a8c (make signoff of main from a clean clone; partition stages from f92c35d with the same inputs),1,71747,,12236,63,7.1,0.0,3.1,,0,"eight threads a stage; global route -16.9 / -24.4 / +8.0; detailed route 53.1 min without a marker; ECO changed nothing"
R3,clie_part,sign-off,2471a8c,1,71747,,12236,63,7.1,,3.1,,0,"SIGNOFF FAIL, 26 checks passed; electrical: 8 pins over 320 ps at TT and 49 at FF (up to 342.6 ps), one 138-load net; ir 0.36%; 30.19 mW; see runs/R3-main-signoff.rst"
R3,clie_top,global route,2471a8c,1,28617,3879.2,7276,75,-23.2,-132.0,-4.3,0,,"resistance-aware global route; placement -5.2 / -5.8 / -7.7; clock tree -100.0 / -4,801.6 / -27.3"
R3,clie_top,final,2471a8c,1,28617,3879.2,7276,75,-41.6,-308.2,-16.9,,0,"detailed route 47.2 min without a marker (8 threads); carrier 0's IRC reset register into rsp_slot[2] worst; 6 pins over a limit"
R3,clie_top,sign-off,2471a8c,1,28617,3879.2,7276,75,-41.6,,-20.5,,,"SIGNOFF FAIL, 24 checks passed; levels on the partition's fail; open slack (hold -17.0 ps FF func, -20.5 ps FF shift), clocks (8 at SS), electrical (6 pins); power cycle with the workload passes; see runs/R3-main-signoff.rst"
T47,clie_top,global route,0a41682 on R3's partition,1,28617,3879.2,7276,75,-23.5,-136.4,-2.0,0,,"clock mux gates LOCKED: the clk_reg mux's output gate stays beside its pin through the clock tree (R3: moved 141 um); placement and clock tree as R3; shift hold on global-route estimates not better (reg_req into req_level -40.2 ps, R3 -38.9)"
R4,clie_part,final,fa10063 (make signoff of main from a clean clone; partition stages from ed68b42 with the same inputs),1,71747,,12236,63,8.6,0.0,3.7,,0,"repair to 70% of the slew limit; eight threads a stage; global route -16.7 / -24.0 / +7.4; detailed route 55.2 min without a marker; ECO: 7 cells, every signal net routed again (56.3 min)"
R4,clie_part,sign-off,25f2f94 (same build; the stale pending row removed),1,71747,,12236,63,8.6,,2.7,,0,"SIGNOFF PASS, 27 checks; worst slew 294.1 ps at FF; ir 0.36%; 30.18 mW; release.py's run at fa10063 failed only on the stale pending row; see runs/R4-main-signoff.rst"
R4,clie_top,global route,fa10063,1,28617,,7276,75,-5.0,-7.3,-1.3,0,,"setup margin 40 ps at the clock tree and global route; placement +0.3 / 0.0 / -7.7; clock tree -120.2 / -3,839.3 / -47.0"
R4,clie_top,final,fa10063,1,28617,,7276,75,-14.6,-142.8,-10.0,,0,"detailed route 46.9 min without a marker (8 threads); carrier 3's IRC tbl_valid into u_cfg worst; 6 pins over a limit"
R4,clie_top,sign-off,25f2f94 (same build),1,28617,,7276,75,-14.6,,-13.3,,,"SIGNOFF FAIL, 25 checks passed; clocks on the stale pending row (every port register within); open slack (hold -10.1 ps FF func, -13.3 ps FF shift, -9.6 ps SS shift), electrical (6 pins); ir VSS 1.78%; power cycle with the workload passes; see runs/R4-main-signoff.rst"
T50,clie_top,ECO,25f2f94 on R4's routed top (eco_repair 1 and eco_max_displacement 10 in a copy of the settings),1,28617,,7276,75,-12.4,,3.5,,0,"ECO along the routes and hold buffers: 54 cells, 227 nets routed again in five passes (854, 436, 435, 3, 0 markers), 53 min at six threads, 14.3 GB; before -14.6 / -10.0 ps and 6 pins over a limit, after 0 pins; see runs/T50-top-eco-on-R4.rst"
T51,clie_top,ECO,8b4007c on R4's routed top,1,28617,,7276,75,3.6,,3.5,,0,"ECO with the hold-buffer trim (20 removed) and the register port's shift hold in the flow's constraints: 55 new cells, 234 nets routed again in five passes (870, 429, 435, 3, 0), 56 min at six threads; sign-off's slack, electrical and clocks alone: setup +2.6 ps SS, hold +1.1 ps FF shift, no pin over a limit, each failing only on its stale pending row; see runs/T51-top-eco-trim-on-R4.rst"
R5,clie_part,sign-off,988ab48 (partition stages skipped as in R4),1,71747,,12236,63,8.6,,2.7,,0,"SIGNOFF PASS, 27 checks, as R4's repeated run; see runs/R5-main-signoff.rst"
R5,clie_top,global route,988ab48,1,28617,,7276,75,-4.0,-6.8,-7.2,0,,"the register port's shift hold in the flow's constraints; placement +0.3 / 0.0 / -7.7, clock tree -120.2 / -3,828.4 / -47.0; detailed route 50.2 min, no marker; flow extraction -15.2 / hold -13.8 ps, 4 pins over a limit"
R5,clie_top,ECO,8b4007c (fast-forwarded before the stage),1,28617,,7276,75,,,,,,"15 hold buffers removed, 63 new cells, 273 nets; detailed route met DRT-1231 twice (730, 419; 1,150, 838; 1,561 markers), each retry on the previous attempt's wires; stopped after 95 min, no top check ran"
T51,clie_top,sign-off,b7c1b9a on T51's final database (R5's partition run),1,28617,,7276,75,2.6,,1.1,,0,"SIGNOFF FAIL, 29 checks passed; only record failed (setup +2.6 ps against R4's recorded -14.6 ps); ir VSS 1.78%; worst slew 317.3 ps; power cycle, scan shift, power-up, clamp trace, UPF, SLVT pass on its netlists; flat timing met; see runs/T51-top-eco-trim-on-R4.rst"
R6,clie_part,sign-off,2c4d44f (partition stages skipped as in R4),1,71747,,12236,63,8.6,,2.7,,0,"SIGNOFF PASS, 27 checks, as R4 and R5; see runs/R6-main-signoff.rst"
R6,clie_top,ECO,2c4d44f (stages up to detailed route skipped: R5's),1,28617,,7276,75,-13.2,,4.6,,0,"every net routed again from its guide: 63 new cells, 15 hold buffers removed, 44277 nets, passes 14332/996/398/6/0 markers, 42.4 min at eight threads, no DRT-1231; one setup miss left (u_pwr/part_rst_n[1] into carrier[1].u_irc/req_ready)"
R6,clie_top,sign-off,2c4d44f,1,28617,,7276,75,-13.2,,1.7,,0,"SIGNOFF FAIL, 27 passed, failed: slack (setup -13.2 ps SS, 1 of 16984 endpoints); hold +4.8 ps FF func, +1.7 ps FF shift; slew 319.9 ps; ir VSS 1.78%; power cycle, scan shift 36/36, power-up, clamp trace, UPF, SLVT 22.0% pass; flat timing fails on the same endpoint; see runs/R6-main-signoff.rst"
R7,clie_part,sign-off,5d8d9b4 (partition stages skipped: R4's),1,71747,,12236,63,8.6,,2.7,,0,"SIGNOFF PASS, 27 checks; see runs/R7-main-signoff.rst"
R7,clie_top,ECO,5d8d9b4 (stages up to detailed route skipped: R5's),1,28617,,7276,75,1.7,,4.4,,0,"setup by master swaps after the hold buffers (5 swaps: req_ready -15.2 to +2.6 ps predicted); every net routed again, passes 14413/1074/465/2/0 markers, 47.9 min at eight threads; ECO 52 min"
R7,clie_top,sign-off,5d8d9b4,1,28617,,7276,75,1.8,,2.3,,0,"SIGNOFF PASS, 28 checks: setup +1.8 ps SS, hold +5.1 ps FF func, +2.3 ps FF shift; port skew 37.5 ps FF; slew 319.9 ps; ir VSS 1.78%; 297.0 mW; release.py 26 of 26 (power cycle, scan shift 36/36, flat timing, power-up, clamp trace, UPF, SLVT 22.0%); make views with the SDC read-back; see runs/R7-main-signoff.rst"
B4,clie_top,function,70bca3f,1 and 3,,,,,,,,,,"guard beats decided at acceptance and credits restored after 512 quiet edges: every sign-off bench case and iso_release pass at one lane, bus held at most 447 edges (4,081 with the 4,096-edge restore); a beat stays at most 136 edges in a partition FIFO with supported slots, no FIFO drop; at three lanes workload, registers and r3_partition fail on one-lane expectations; see runs/B4-ingress-decision-and-restore.rst"
R9,clie_part,layout,9e71295 (fresh clone; stage inputs as at 8a83997),1,71747,,12236,63,8.6,0.0,3.7,0,0,"make layout-part at 12 threads from an empty build: placement 411 s, global route 1,499 s, detailed route 3,388 s, ECO 3,554 s (setup +6.4 to +8.6 ps, hold -5.7 to +3.7 ps FF); figures as run R4's"
R9,clie_part,sign-off,8a83997 (partition built at 9e71295),1,71747,,12236,63,8.6,,2.7,,0,"SIGNOFF PASS, 27 checks; power 42.58 mW with every SRAM at the specification's figure added (17.36 mW in the SRAMs); ir VDD_CLI 0.36%, VSS 0.33%; see runs/R9-main-signoff.rst"
R9,clie_top,layout,2084b6a and 8a83997 (same stage inputs),1,28929,,7364,75,-15.2,-453.3,-1.1,0,0,"placement -85.6 ps (carrier 6's IRC capture mask), clock tree -144.5 ps, global route -50.5 ps (gb_tag into the skid buffer), detailed route -22.4 ps; ECO 46 min with 60 master swaps, every net routed again, no marker"
R9,clie_top,sign-off,8a83997,1,28929,,7364,75,-15.2,,-4.5,,0,"SIGNOFF FAIL: slack (setup -15.2 ps SS, hold -1.0 ps FF, shift hold -4.5 ps FF) and ir (VDD 2.01% against 1.8%; VDD_CLI 1.59%, VSS 1.70%); flat timing fails on the same paths; scan 36/36, power-up, clamp trace, UPF, SLVT 22.0% pass; see runs/R9-main-signoff.rst"
R10,clie_part,sign-off,8c3d567 (layout of run R9 by its stage keys),1,71747,,12236,63,8.6,,2.7,,0,"SIGNOFF PASS, 27 checks; the figures of R9; see runs/R10-main-signoff.rst"
R10,clie_top,layout,8c3d567 (run R9's routed top by its stage keys; ECO new),1,28929,,7364,75,-3.9,,0.3,0,0,"ECO 60 min on R9's routed top: 14 port registers ahead of their pads, 2 pads out, 111 clock buffers off the rows' east end, 196 new cells, every net routed again, no marker; flow extraction setup -22.4 to -3.9 ps SS, hold -13.3 to +0.3 ps FF"
R10,clie_top,sign-off,8c3d567,1,28929,,7364,75,-3.1,,0.3,,0,"SIGNOFF FAIL: routing, lvs, parasitics (one ECO net without a wire), ir (only R9's stale pending row; VDD 1.78%, VDD_CLI 1.59%, VSS 1.70%); slack open (setup -3.1 ps SS on 5 input-port endpoints; hold +0.3 ps FF func and shift); flat timing SS setup -3.3 ps; see runs/R10-main-signoff.rst"
T52,clie_top,ECO trial,9363f05 (on a copy of run R9's build),1,28929,,7364,,,,,,,"hold buffers for pins further back placed two widths from the pin, with a stop on nets without a wire: the stop fired on eco_hold_net29118 after detailed routing; commit reverted; see runs/T52-top-eco-hold-offset.rst"
R11,clie_part,layout,0a69220 (fresh clone; empty build),1,72096,,12238,63,4.5,,3.1,0,0,"make layout-part, 2 h 47 min at 11 threads; global route setup -23.7 ps; ECO -6.7 -> +4.5 ps setup, -1.0 -> +3.1 ps hold (flow extraction); see runs/R11-main-layout.rst"
R11,clie_part,sign-off,0a69220,1,72096,,12238,63,-9.5,,,,,"slack fails: setup -9.5 ps SS func, scan_in[2] into u_smp_fifo/smp_credit[1]/SI through seven hold buffers; not --record"
R11,clie_top,layout,1f0dbb8 (partition of 0a69220 by its stage keys),1,32681,,7944,75,-307.7,-20617.9,-10.2,,,"placement -91.9 ps; clock tree -307.7 ps (u_pwr/part_rst_n[2] into carrier 2's IRC); global-route stage stopped in repair_design with GRT-0183 on net29246"
R11,clie_part,ECO again,dab89de (R11's routed partition by its stage keys),1,72096,,12238,63,4.3,,3.5,0,0,"the ECO times scan_in ports into chain heads in one cycle: setup -9.5 -> +4.3 ps, hold -1.0 -> +3.5 ps (flow extraction); 42 pins of u_cov_mac/net6648 over the slew limit at SS after routing again (up to 340.5 ps); no sign-off run"
R12,clie_part,ECO again,88ffe85 (R11's routed partition by its stage keys),1,72096,,12238,63,5.5,,1.8,0,0,"slew and capacitance repaired at the level's margins before the full reroute: setup -9.5 -> +5.5 ps, hold -1.0 -> +1.8 ps (flow extraction); 0 pins over a limit; see runs/R12-main-signoff.rst"
R12,clie_part,sign-off,559ad81 (R12's partition),1,72096,,12238,63,4.0,,1.8,,,"SIGNOFF PASS clie_part: 27 passed; setup +4.0 ps SS, hold +1.8 ps FF, 42.68 mW; --record"
R12,clie_top,layout,b34c2c1 (make signoff),1,32681,,7944,75,-18.0,-484.3,-8.8,,0,"placement -96.8 ps, clock tree -152.6 ps, global route -21.1 ps, ECO -38.2 -> -18.0 ps setup and -11.5 -> -8.8 ps hold (flow extraction); 3 h 44 min at 10 threads"
R12,clie_top,sign-off,b34c2c1,1,32681,,7944,75,-17.1,-466.9,-11.2,,,"SIGNOFF FAIL clie_top: slack (input-port paths), electrical (30 slew pins up to 329.3 ps), ir (VDD 2.00%); routing, LVS and parasitics pass; flat timing fails (-16.4 ps setup, -11.6 ps hold); --record"
R13,clie_top,layout,540ec79 and a5af5fd (partition of R12 by its stage keys),1,33041,,7944,75,-131.5,-12586.9,-17.3,,0,"placement -87.6 ps, clock tree -164.8 ps, global route -29.5 ps, detailed route -132.0 ps (u_pwr/part_rst_n[4] into carrier 4's IRC), ECO -132.0 -> -131.5 ps setup and -28.4 -> -17.3 ps hold, 125 -> 4 pins over a limit (flow extraction); see runs/R13-main-signoff.rst"
R13,clie_part,sign-off,2dd9b34 (make signoff; the layout of R12),1,72096,,12238,63,4.0,,1.8,,,"SIGNOFF PASS clie_part: 27 passed; 42.68 mW; --record"
R13,clie_top,sign-off,2dd9b34 (signoff run beside make signoff; not --record),1,33041,,7944,75,-131.5,-12590,-20.7,,,"SIGNOFF FAIL clie_top: slack, electrical (4 slew pins up to 371.2 ps), clocks (port skew at TT and FF), plus ir, levels and record on stale rows and reports; drop VDD 1.57%; 400.3 mW; DRC, routing, LVS pass"
