Run T52: the top's ECO with hold buffers off their load pin and a stop on nets without a wire
=============================================================================================

What ran
--------

Commit 9363f05's flow/scripts/eco_route.tcl in a clone with a copy of run R9's build/flow, ``make -f flow/flow.mk
do-eco-top NUM_CORES=10`` from 21:52 to 22:50 (beside a CI trial). The routed top is R9's, as in run R10. Against
R10's ECO (8c3d567) two things changed: a hold buffer for a pin further back on the hold path stood two of its
widths east of that pin (R10's open net, u_pwr/eco_hold_net29039, had its buffer on the row above its gate, the
output 54 nm from the gate's input), and after detailed routing the ECO stopped with FLW-0641 on any signal net
with two pins or more and no wire. On R9's ECO database that stop reads 0 such nets, on R10's 1.

What it gave
------------

The steps before routing read as in R10 (2 pads out, 14 registers ahead of their pads, 111 clock buffers moved,
the same hold repairs). Detailed routing ended without a marker, and the stop fired: "1 nets without a wire after
detailed routing: eco_hold_net29118", another hold buffer's net. The ECO stopped there and saved no database.

What follows
------------

The offset did not keep the router from leaving a hold buffer's net without a wire, and why it does was not
found. Commit 9363f05 was reverted, so main's ECO is the one that R10 signed off, whose open net
stands in signoff/pending under routing, LVS and parasitics; sign-off's routing check is what finds such nets.
