lane-shift-1: hold from clk_lane into clk_core in shift mode
============================================================

After lane-route-3 we timed the routed lane as sign-off does, one session per
mode with both corners and the extracted parasitics, the SDC read with
``SIGNOFF_MODE`` set and the tree built. Func met. Shift missed hold on the
SRAM address at the fast corner:

::

   min_delay/hold group clk_test
   u_bank.u_sram.u_macro/addr_in[3] (fakeram7_256x256)  199.4  180.4  -18.9 (VIOLATED)
   u_bank.u_sram.u_macro/addr_in[2] (fakeram7_256x256)  199.4  181.4  -18.0 (VIOLATED)

Cause
-----

The flow repairs from the func SDC, where clk_lane reaches its pin 55 ps after
clk_core. A path launched on clk_lane and captured on clk_core (the gearbox's
fetch address into the SRAM) therefore looked 55 ps safer for hold than it is
in shift, where the top bypasses the divider and the offset is about 10 ps.
This is the hazard that the design review raised as R11, seen from inside the
lane.

Fix
---

Outside sign-off, the func SDC gives clk_lane an early source latency of
10 ps beside the late 55 ps. Hold from clk_lane into clk_core is then repaired
for the shift offset, hold from clk_core into clk_lane keeps the func one,
and setup into clk_lane becomes 45 ps more pessimistic, which it can afford.
Sign-off's func mode still reads 55 ps, and its shift mode 10 ps.

==========================  ================  ================
Figure                      lane-route-3      lane-route-4
==========================  ================  ================
Shift hold WNS, FF          -18.9 ps          +4.5 ps
Func hold WNS, FF           +7.1 ps           +4.5 ps
Func setup WNS clk_core     +250.0 ps         +252.1 ps
Func setup WNS clk_lane     +359.9 ps         +271.4 ps (SI path)
Hold cells                  1,434             1,458
Utilization                 64.7%             64.8%
==========================  ================  ================

Setup figures here are sign-off's func view, with scan_en held low. Mean
clock arrivals in func at the slow corner are 199 ps (clk_core) and 253 ps
(clk_lane with its 55 ps), and 199 ps for clk_test in shift.

Not checked: the signoff command itself, which needs the lane's sign-off
configuration. The sessions above use its SDC reading rules as 'signoff help
timing' gives them. Hold at FF (+4.5 ps on the SRAM write data) is thinner
than the 4 to 6 ps by which flat timing has read worse inside a block, so the
lane may need a larger HOLD_SLACK_MARGIN before the flat run.
