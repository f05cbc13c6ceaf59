top-route-14: inner clock nets on M6 and M7, and the top's electrical fixes
=========================================================================

The top was rebuilt from synthesis on the lane-route-9 views with the flow of b61ed39 and
2c3b179. The trigger was top-route-13, where clk_core reached lane 7's flops at 682.5 ps
(limit 600). A trace of that path showed where the time went:

::

   arrival (ps, SS)  slew
      117.1          127.0  clk_trunk_west0/A
      229.7          189.6  clk_trunk_west1/A
      350.7          191.3  clk_trunk_west2/A
      534.4                 u_lane7/clk_core (after tap and matching delay)

Each 130 um trunk segment took about 60 ps of wire, and the DEF showed the segments on M3
and M5 (``NEW M3 ( 63801 401535 ) ( * 526653 )``). The flow had estimated clock wires on
M5, where lane 7's pin stood at 448.4 ps at the tree stage, 86 ps earlier than routed, so the taps that had
been padded to it arrived early and the clock gates' enables lost the difference.

Changes
-------

- Every clock net that drives no register pin is global-routed on M6 and M7
  (``set_routing_layers -clock M6-M7``), and the estimate uses M6 for clock wires. A global
  route of top-route-13's tree database with this setting put lane 7's pin at 457.6 ps
  against 534.4 ps routed before.
- The lanes' ``scan_mode`` pins take the mode-select repeaters along the trunk, and the
  inverter that makes func_mode stands beside the root mux. In top-2 the port's net ran
  around the die at 843.7 ps of slew.
- The zone-table SRAM's clock pin hangs on a copy of its leaf buffer, placed at the pin. On
  the leaf itself it took six flops to 61.9 ps of clock slew at TT (limit 60).
- Ahead of global route, repair uses the lane's fanout cap of 32 and a slew margin of 40%.
  The setup session at global route also repairs slew on the global routes.
- Setup is repaired at global route with a 20 ps margin, and hold at FF with 25 ps.
- A last setup session follows the hold sessions (2c3b179). The fast hold session's 887
  repair buffers and 3,986 chain buffers took setup at SS from +18.5 ps to -39.9 ps at
  global route despite the setup guard, and the last session brought it back to +20.0 ps.
  The run was stopped as detailed routing began, that session and the report were run by
  hand with the same command, and routing went on from there.

Clock tree
----------

The tap equalization now aims at 581 ps (lane 7's tap with the lane's 181.4 ps), against
630 ps in top-route-13:

::

   zae_top: round 0 clk_tap_lane7       580.9 ps, 0 pads clk_lane 192.7 ps after clk_core
   zae_top: round 1 clk_tap_lane0       577.5 ps, 0 pads clk_lane 48.6 ps after clk_core
   zae_top: round 1 clk_tap_region8     580.1 ps, 0 pads
   zae_top: u_engine.u_zone_table.u_sram.u_ram/clk on a copy of clkbuf_leaf_3_clk_tap_region6_regs, 31.8 um from its centre

Repair sessions
---------------

=========================  ======  ===============  ============  ===========================
Session                    Corner  Repair buffers   Chain buffers  Worst after
=========================  ======  ===============  ============  ===========================
after the tree, func       FF      2,805 (cap)      2,192          hold +3.6 ps
after the tree, func       SS      11               0              hold +16.1 ps, setup -15.9 ps
global route, setup        SS      196              ..             setup +18.5 ps
global route, func         FF      887 (cap)        3,986          hold +13.1 ps
global route, func         SS      0                0              setup -39.9 ps, hold +17.5 ps
global route, shift        FF      935 (cap)        2,000          hold +15.3 ps
global route, shift        SS      0                0              hold +17.5 ps
global route, last setup   SS      ..               ..             setup +20.0 ps, TNS 0
=========================  ======  ===============  ============  ===========================

The shift-mode session at FF leaves scan_en free, as the flow SDC does, and put its hold
buffers on the scan enable tree too. The flow's shift report then reads -1,826.6 ps of setup
at the clock gates' SE pins at SS. Sign-off holds scan_en by case analysis in both modes,
so these pins are not timed there, but the buffers stay in the layout.

Global route had no overflow (6.52% usage, 917,434 um). Detailed routing ended clean, and
both supplies are connected:

::

   [INFO DRT-0199]   Number of violations = 33522.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The top places 79,508 cells (73,820 in top-route-13), 163,676 with the eight lanes.

Flat timing
-----------

Flat timing on the flow's netlist and extraction, before sign-off (``make flat-timing``):

=======================================  ==================  ==================
Figure                                   top-route-13        top-route-14
=======================================  ==================  ==================
func SS setup WNS                        -60.1 ps            -32.7 ps
func SS setup TNS                        -1,763.3 ps         -331.1 ps
func hold, SS and FF                     -4.0, -28.2 ps      -8.9, -19.6 ps
shift hold, SS and FF                    -53.1, -39.2 ps     -65.6, -50.3 ps
clk_core insertion at SS                 682.5 ps            614.1 ps
clk_core skew at SS, FF                  439.8, 295.3 ps     125.7, 87.2 ps
clk_lane insertion at SS                 640.2 to 715.9 ps   582.8 to 642.6 ps
clk_cfg insertion at SS                  688.6 ps            657.5 ps
crossing skew at SS                      78.6 to 82.8 ps     77.7 to 84.7 ps
=======================================  ==================  ==================

The skew figures of top-route-14 leave out the 17 dividers' registers, which the script
now reports on a line of their own (333.4 ps at SS). Without them, top-route-13's registers
spread from 538.3 to 682.5 ps at SS (144.2 ps), read by a probe on its sign-off netlist.

Tried and stopped: a hold ECO on the routed database
----------------------------------------------------

A scripted ECO (flow/zae_top/eco.tcl in 2c3b179) was tried on top-route-13's database while
this run routed. It read hold -16.3 ps at FF on the flow's extraction, as sign-off top-2 did,
and its repair added 20 buffers for 24 endpoints, with the old cells locked. Its detailed
route then set out to route the whole top again:

::

   Completing 30% with 1283292 violations.      (every net's guides in the database)
   Completing 20% with 1194065 violations.      (guides of all but the 40 changed nets cleared)

Both attempts were stopped, and the stage was taken out again (c35caad). An ECO route that
leaves the routed nets alone is still open.

Sign-off
--------

Sign-off run top-3 (``signoff run signoff/zae_top.toml -j 8 --record --out build/signoff/top-3``)
on this database:

::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst input827/Y 0.3408 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.032699 ns (at least 0), u_engine.u_scoreboard.e_retired[41]$_SDFFE_PP0P_/QN to _95634__clone1/ENA; 35 of 33596 endpoints miss, by 0.3311 ns in all
           fail hold/func/FF: -0.013859 ns (at least 0), u_west_arm.bk_data[150]$_DFFE_PP_/QN to u_engine.u_scoreboard.e_rank[163]$_DFFE_PP_/SI; 9 of 33584 endpoints miss, by 0.0409 ns in all
           fail hold/shift/FF: -0.013859 ns ...; 14 of 33584 endpoints miss, by 0.05177 ns in all
           fail hold/func/TT: -0.003507 ns ...; 1 of 33584 endpoints miss
   PASS  clocks       13 of 13 items passed

=======================================  ==================  ==================
Figure                                   top-2               top-3
=======================================  ==================  ==================
setup, func, SS                          -60.1 ps, 95 ep     -32.7 ps, 35 ep
setup TNS, func, SS                      -1,763.3 ps         -331.1 ps
hold, func, FF                           -16.3 ps, 14 ep     -13.9 ps, 9 ep
hold, func, SS                           -4.0 ps, 1 ep       met
hold, func, TT                           met                 -3.5 ps, 1 ep
slew over 320 ps at SS                   41 pins, 843.7 ps   1 pin, 340.8 ps
clock-pin slew at TT                     61.9 ps, 6 pins     met
=======================================  ==================  ==================

The scan_mode net, the clone scan enable pins and the SRAM's leaf are closed. The last slew
pin is the input buffer of scan_in[29] (a BUFx2), which drives the scan input of lane 7 at
the north end of the west arm. The setup misses are the
clock gate enables of the scoreboard again: the gates' clock arrives about 120 ps before
the launching flops', and the flow's estimate at global route (+20.0 ps) did not hold.

Next
----

- Clock gate enables: pads ahead of the gates, so that their flops arrive with the free
  ones and the gates' own clock comes later by as much.
- Hold at FF: an ECO route that leaves the routed nets alone, or more margin at global
  route on the scan links into the scoreboard.
- The scan_in[29] input: a buffer tree of its own, or a port beside lane 7.
- clk_core insertion (614.1 ps) and skew (125.7 ps): the lane's own tree on upper layers
  would lower the target that every tap is padded to.
