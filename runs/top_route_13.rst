top-route-13: the top rebuilt on the new lane, with guarded hold repair
=====================================================================

The top was rebuilt from synthesis on the views of lane-route-9, with the flow of da93119
and 31c7b7c. It takes in the fixes that top-route-12 and its sign-off called for: the
notch row cut (bd6ce55), the zone-table SRAM on a free leaf (8d9dca0), trunk repeaters for
the clock wrappers' mode selects, a split clk_cfg tree, a feed buffer for the clk_cfg
divider, smaller clock gate groups, a third buffer in the matching delay, and hold repair
in single-corner sessions with a setup guard.

Clock tree
----------

The lane's slow view now gives its own clk_core insertion (181.4 ps), which the tap
equalization reads in place of a fixed figure. The clk_cfg registers split into 170 at the
middle and 17 at the east edge, with two BUFx12f links to the far tap. With three buffers
in the matching delay, clk_lane reaches the lane pins about 48 ps after clk_core at SS,
against 77 to 80 ps in top-cts-11.

::

   clock_gates: 500 gates sized to their loads, 1781 clones added
   zae_top: clk_cfg split, 170 registers at 295.3 171.0 and 17 at 465.5 40.9, 2 links
   zae_top: lane clk_core insertion 181.4 ps from .../zae_lane_slow.lib
   zae_top: round 1 clk_tap_lane2       614.0 ps, 1 pads clk_lane 48.0 ps after clk_core
   zae_top: round 1 clk_tap_lane7       629.4 ps, 0 pads clk_lane 46.6 ps after clk_core

After the second round every tap stood at 603.6 to 636.5 ps at SS (estimate).

Hold repair
-----------

Each hold session loads one corner. The fast sessions scale the data cells' late delays by
1.8, so that repair keeps about the slow corner's setup slack. The first session after the
tree stopped on a crash in the chain step, where a path object was used after the next
path search had freed it. The step now keeps pins and slacks only (31c7b7c), and the
sessions were run again on the tree's database. The report session at global route
stopped on a ``return`` outside a procedure, after the repair sessions had written their
database. It was fixed and the stage marked done.

=========================  ======  ===============  ============  ===============
Session                    Corner  Repair buffers   Chain buffers  Worst after
=========================  ======  ===============  ============  ===============
after the tree, func       FF      2,805 (cap)      2,262          hold +8.1 ps
after the tree, func       SS      25               0              hold +15.7 ps
global route, setup        SS      ..               ..             setup -1.4 ps
global route, func         FF      858 (cap)        2,033
global route, func         SS      2                0              hold +17.5 ps
global route, shift        FF      887 (cap)        1,210          hold +14.3 ps
global route, shift        SS      0                0              hold +18.2 ps
global route, report       SS                                      setup -20.2 ps
=========================  ======  ===============  ============  ===============

The guard held the slow corner's setup only in part. After the fast session following the
tree, setup read -52.9 ps at SS, and after the fast session at global route -20.3 ps.

Global route had no overflow (6.43% usage, 902,691 um). Detailed routing took 41.5 minutes
and ended clean, and the final report found both supplies connected, the notch row
included:

::

   [INFO DRT-0199]   Number of violations = 32021.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO PSM-0040] All shapes on net VSS are connected.

Sign-off and flat timing
------------------------

Sign-off run top-2 (``signoff run signoff/zae_top.toml -j 8 --record``) on this database
passes equivalence and the grid. Electrical and slack keep the misses below. Flat timing reads the sign-off netlists of both levels and the flow's
extractions.

=======================================  ==================  ==================
Figure                                   top-route-12        top-route-13
=======================================  ==================  ==================
setup, func, SS (sign-off)               -367.3 ps           -60.1 ps, 95 endpoints
hold, func, FF (sign-off)                -49.6 ps            -16.3 ps, 14 endpoints
hold, func, SS (sign-off)                -65.2 ps            -4.0 ps, 1 endpoint
hold, shift, FF (sign-off)               -60.0 ps            -16.3 ps
hold, shift, SS (sign-off)               -133.7 ps           -4.0 ps
slew over 320 ps, SS (sign-off)          44 pins, 2.593 ns   41 pins, 0.844 ns
hold, shift, SS and FF (flat)            -99.4, -73.7 ps     -53.1, -39.2 ps
clk_core insertion, SS (flat)            727.5 ps            682.5 ps
clk_lane insertion, SS (flat)            662 to 766 ps       640 to 716 ps
crossing skew, SS (flat)                 up to 150.0 ps      78.6 to 82.8 ps
crossing skew, FF (flat)                 up to 67.8 ps       45.1 to 89.5 ps
=======================================  ==================  ==================

The worst setup paths run from the scoreboard's cancel and retire flags into clock gate
enables, whose clock comes about 120 ps ahead of the flops' (-60.1 ps at
``_95634__clone1/ENA``). They read -20.2 ps at global route. Of the 41 slew misses, three
are the ``scan_mode`` input net (843.7 ps): it stays under case analysis in the flow's
SDC, so repair leaves it alone, and the port drives the trunk repeaters' root, the inverter
for the inverse and the lanes' pins across the die. Two are input buffers on the scan
enable tree (394 and 352 ps), and the other 36 are scan enable pins of clock gate clones at
320 to 336 ps, which the repair ahead of global route (margins of 30% and 20%, no fanout
cap) did not quite clear. The lane's repair with a fanout cap of 32 cleared the same case.

A threshold-voltage swap on the routed database was tried in the final report's hook. Each
round's swaps left OpenSTA with a worst slack of -1.7 ns that no path report showed, and
swapping the cells back did not restore it, so the timing that the hook read after a swap
could not be trusted. The hook took every swap back, the database is cell for cell the one
that top-2 signed off, and the hook was removed again.

Top-2 ended after 2 hours at eight cores:

::

   SIGNOFF FAIL zae_top (not signed off): 21 passed; failed: equiv, grid, ir, lvs; open: slack, clocks, electrical, levels

Equiv, grid, IR drop and LVS pass their own items and fail only on the pending rows of
top-route-12, which the run read at its start; those rows are gone now. Levels is open
because the run began before lane-6 had judged the lane's GDS. DRC passed on the 548
windows that the command drew (of 2,736), and IR drop reads 0.77%.

Next
----

- Scan enable nets at the top: the lane's fanout cap of 32 and 40% slew margin in the
  top's repair ahead of global route, and a buffer tree on the ``scan_mode`` port.
- Setup into clock gate enables: a setup margin for those endpoints in the repair at global
  route, or a later clock at the gates' leaves.
- Hold: the last 14 endpoints at FF by an ECO on the routed database.
