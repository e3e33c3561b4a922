Run V1: the partition's views on the read request paths
=======================================================

Why
---

In run R1, flat timing (``make flat-timing``) missed setup by -104.6 ps at SS on the read request from
carrier[1].u_irc into u_part1/u_table_ctrl/u_reader/request_group[4], and hold by -17.1 ps at FF on the same
request into u_part4. The top's sign-off run, which times the partitions from their Liberty views, saw neither
(+5.6 ps at SS on u_part1/rd_req_group[3], in its sta.tsv). The T34 record left open why the view reads less on
this hop.

What ran
--------

Every run used R1's final netlists and SPEF of both levels, copied into a build folder of this work tree, and
the top's constraints in func, as sign-off reads them.

* The rd_req paths of all eight copies, setup at SS and hold at FF, three ways: flat (both netlists, each copy
  with the partition's SPEF), the top against the views (the top's netlist and SPEF with the views), and the
  partition alone from its pins (its netlist, SPEF and constraints/clie_part.sdc, in flow mode with and without
  TIMING_VIEW). The first two are scripts/boundary_timing.tcl. A flat session takes about 7 minutes and 8 GB, a
  session against the views 26 s.
* The partition's views, written again by ``make -f flow/flow.mk do-views-part`` on R1's final.odb and
  final.spef with the new flow/scripts/abstract.tcl (commit beb510a), three threads, 4.6 minutes for the three
  corners.
* ``make boundary-check`` on those views (14.7 minutes) and ``make boundary-check-bad`` (commit 6173081).

Cause
-----

write_timing_model sets the constraints' derates aside while it times each input, and it drives each input
with an ideal edge, so a view's setup and hold values are nominal and hold only for no slew at the pins. The top
derates the views' clock-to-output arcs like any cell delay (u_part1's rd_req_ready at SS: 445.74 ps in the
table, 468.03 ps in the path, a factor of 1.05), but no check arc. So the views lost the 5% derate of the
partition's own clock tree and input buffers on every check, 26.8 ps at SS and 15.8 ps at FF on the two hops
below. The top's nets reach u_part1's rd_req_group[3] and [4] with 528 and 566 ps of slew, and a scalar check
cannot follow the slower first buffer that this gives inside the partition.

The other suspects were ruled out. The clock latency to the partition's pin is counted once, and the internal
tree is folded into the check once (u_part1 at SS: 317.7 ps to the pin, then 302.1 ps to the capturing register
at nominal). With TIMING_VIEW set, clk_core has no driving cell (slew 0.0 ps and no delay at the port, against
90.5 ps and 35.7 ps with the BUFx4 of the flow). Each view's session reads only its own corner's libraries. The
partition's 540 ps input budget does not enter the views, and it is met from the pin (+14.1 ps at SS on
rd_req_group[3], partition alone).

The two hops, split up in the partition alone (a check value that rises costs the same in slack):

.. list-table::
   :header-rows: 1

   * - step
     - u_part1 rd_req_group[4], setup at SS (ps)
     - u_part4 rd_req_group[4], hold at FF (ps)
   * - R1's view: nominal, no slew
     - -147.3
     - 174.2
   * - clock pin slew as at the top (79.0 and 88.1 ps)
     - -157.9
     - 180.6
   * - input pin slew as at the top (565.6 and 10.4 ps)
     - -65.4
     - 177.2
   * - with the derates
     - -38.6
     - 193.0
   * - change, against flat minus R1's view
     - +108.7, against 111.3
     - +18.8, against 18.8

Fix
---

flow/scripts/abstract.tcl now writes each routed view's setup and hold checks as tables over the slew at clk_core
(5, 40, 80 and 160 ps) and at the input (5, 40, 80, 160, 320 and 640 ps). After write_timing_model, the same
session sets the pin slews of each grid point and reads every input's required times with the constraints'
derates, uncertainty set to zero and no output load. Hold is the latest required time at the pin, and setup the
period less the earliest. The session then times the grid's nominal point again, without derates or slew, and
stops unless that gives write_timing_model's values back. It did so at every corner within 0.0005 ps::

  [INFO FLW-0136] 315 pins: nominal checks within 0.0004 ps of write_timing_model

The early views from the placed database keep their scalar checks. The fix is in the views alone, and the
partition's layout does not change. The views are inputs of the top's floorplan stage, and abstract.tcl is an
input of the early views, so the next build lays the top out again from synthesis.

Results
-------

Worst slack over the seven rd_req pins of each copy (ps), and the largest difference between flat timing and the
views on any one pin:

.. list-table::
   :header-rows: 1

   * - copy
     - setup SS, flat
     - setup SS, R1's views
     - setup SS, new views
     - hold FF, flat
     - hold FF, R1's views
     - hold FF, new views
     - largest difference, R1's / new views
   * - u_part0
     - 229.8
     - 262.2
     - 232.1
     - 111.9
     - 106.5
     - 111.8
     - 76.5 / 2.5
   * - u_part1
     - -104.6
     - 5.6
     - -102.0
     - 117.7
     - 108.2
     - 117.4
     - 111.3 / 2.7
   * - u_part2
     - 153.4
     - 210.3
     - 156.0
     - 144.2
     - 157.7
     - 144.7
     - 73.0 / 2.6
   * - u_part3
     - 285.9
     - 323.0
     - 288.5
     - 68.9
     - 77.0
     - 68.6
     - 56.5 / 2.6
   * - u_part4
     - 304.5
     - 341.4
     - 306.9
     - -17.1
     - 1.7
     - -17.1
     - 36.9 / 2.4
   * - u_part5
     - 341.7
     - 392.4
     - 344.4
     - 18.1
     - 36.0
     - 17.8
     - 50.7 / 2.7
   * - u_part6
     - 147.6
     - 182.3
     - 150.1
     - 160.2
     - 167.1
     - 160.1
     - 54.3 / 2.7
   * - u_part7
     - 249.7
     - 327.7
     - 252.4
     - 66.8
     - 74.1
     - 66.5
     - 78.0 / 2.7

scripts/check_boundary.py holds every pin to 5 ps. It passes on the new views and fails on R1's, on 104 of the
112 pin checks. The hop into u_part1 at SS, in the top against the new views and then flat::

         79.0   21.0 1131.5 ^ u_part1/clk_core (clie_part)
                38.5 1171.9   library setup time
                     -102.0   slack (VIOLATED)

        565.7  187.5 1274.0 ^ u_part1/hold19844/A (BUFx2_ASAP7_75t_R)
   0.6   32.0  109.3 1383.3 ^ u_part1/hold19844/Y (BUFx2_ASAP7_75t_R)
                     -104.6   slack (VIOLATED)

and R1's view on the same copy gave ``142.2 1275.6 library setup time`` and +5.6 ps on rd_req_group[3]. At FF
into u_part4, the hold check reads 193.1 ps in the new view against 174.2 ps in R1's, which gives -17.1 ps as flat
timing does.

Open points
-----------

* At SS the new views give 2.3 to 2.7 ps more setup slack than flat timing on every pin. The data pin's
  arrival and slew agree within 0.1 ps, so the rest lies on the clock side, where the net is split at the pin and
  the view's clk_core carries its 19.7 fF as a lumped load. Hold at FF agrees within 1.0 ps.
* Only the rd_req pins were compared with flat timing, only in func, and only at SS and FF. The other inputs'
  checks changed in the same way but were not compared, and the typical view was written but not compared.
* The clock-to-output arcs are as before, written for no slew at clk_core, and were not compared.
* The views carry no slew limit on their inputs. The kit's cells behind u_part1's rd_req pins allow 320 ps and
  get up to 566 ps, so the top's repair does not see this. A max_transition on the views' inputs, or a limit in
  the top's flow, would let the top's repair buffer these nets.
* ``signoff run --only slack`` was not run on the new views. The top's run against R1's views in
  scripts/boundary_timing.tcl gave the 5.6 ps that R1's sign-off run recorded for u_part1/rd_req_group[3].
