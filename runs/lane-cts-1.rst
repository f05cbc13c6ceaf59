lane-cts-1: hold repair after the clock tree ran out of buffers
===============================================================

The first clock tree step of the lane stopped in our POST_CTS_TCL, in the
hold repair that follows the tree:

::

   [INFO RSZ-0046] Found 2199 endpoints with hold violations.
       final |       0 |    2202 |            0 |    +4.7% | -48.391 | -11755.649 | u_gearbox.holding[132]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

Cause
-----

Three things added up. The tree builder chose BUFx24 for every level and put
two delay buffers ahead of each register tree to balance the gated branches,
so the insertion was about 300 ps at the slow corner. The SDC drove both clock
pins with the BUFx2 that it gives every input, which added 25 to 50 ps on the
clock ports alone. And clk_lane already arrives 55 ps after clk_core, so every
register written on clk_core and read on clk_lane (the 256-bit gearbox holding
register above all) needed 60 to 70 ps of hold at the fast corner. The only
hold cell allowed was BUFx2, because the platform bars the HB delay cells with
the other ``*xp*`` cells, and about 15 ps a buffer ran the repair into its
buffer limit.

About 270 of the endpoints are SRAM inputs, which need 50 ps of hold at every
corner. Most of the rest are scan links (QN to SI) that lie within the 15 ps
hold margin.

Fix
---

- The SDC drives the clock pins with BUFx4, the cell of the top's clock
  buffer wrappers. The other inputs keep BUFx2.
- CTS_ARGS gives the builder BUFx8 and BUFx12f with a BUFx12f root. On the
  same placed database, mean arrivals at the slow corner fell from 244 and
  307 ps (clk_core, clk_lane with its 55 ps) to 215 and 271 ps.
- clock.tcl frees the HB cells for hold repair only. One HB4xp67 covers what
  three or four BUFx2 did.
- HOLD_SLACK_MARGIN went from 15 to 8 ps, which still covers the 4 to 6 ps by
  which flat timing is worse inside a block.

======================  ===============  ===============  ===============
Figure                  lane-cts-1       margin 15        margin 8
======================  ===============  ===============  ===============
Hold cells              2,202 (stopped)  1,937            1,434
Hold WNS, fast          -48.4 ps         +14.8 ps         +8.0 ps (grt)
Setup WNS clk_core, SS  not reached      +126.6 ps        +148.3 ps (grt)
Setup WNS clk_lane, SS  not reached      +114.5 ps        +144.7 ps (grt)
Utilization             not reached      65.6%            64.9%
======================  ===============  ===============  ===============

The RTL changed between these runs (the sequencer grew), so the cell counts
are not strictly comparable. The mean arrivals at the slow corner after the
fix are 215.5 ps for clk_core and 274.5 ps for clk_lane, 55 ps of which is
its source latency, so the two clocks reach the crossing registers about
59 ps apart, within the 100 ps that the specification allows.

Not checked: the 59 ps at the crossings in shift mode, where the source
offset is 10 ps. That is for the flat timing run across both levels.
