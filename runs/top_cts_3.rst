top-cts-3 to top-cts-5: a designed clk_core trunk for the top
=============================================================

These runs replace the stock tree of top-cts-1 and top-cts-2 with the trunk of
the clock plan. All three started from a copy of the top-place-4 database in a
scratch work area, with the lane's routed views, because the stage stamps
would have synthesized the top again from RTL that has changed since that
placement. None of them went through ``make zae_top-cts``. Figures are at SS
with placement parasitics unless a line says otherwise.

The tree
--------

``flow/zae_top/clock.tcl`` builds the tree in the PRE_CTS hook and equalizes
it in the POST_CTS hook.

- The root mux stays at the clock entry (x = 1 um, in the channel between W0
  and W1). It drives two BUFx24 roots, one for each branch.
- The south branch has seven BUFx24 along the north edges of the south lanes
  (y = 124.6 um, x = 62 to 440 um), and the west branch six along the east
  edges of the west lanes (x = 63 um, y = 200 to 532 um). Each lane's clock
  pins have a trunk node within 8 um (south) or 30 um (west).
- Each lane has a BUFx8 tap just north of its clock pins. It drives the two
  divider flops, the bypass mux's scan input and the matching delay. The
  divider's next-state logic and output inverter are moved with the flops.
- The top's 14,603 registers are split into twelve regions by position (389
  to 2,175 registers each). Each region has a BUFx12f tap at its centre, fed
  from a BUFx12f side buffer at its trunk node so that the trunk wires stay
  lightly loaded, and the tree builder makes a tree below each tap
  (``-clk_nets``, 858 buffers, three or four levels).
- The clk_cfg divider sits at the middle of its 262 registers, hangs on its
  trunk node without a tap buffer, and gets its own tree below
  ``u_clocking.u_cfg_clk_buf.u_buf``.
- The zone-table SRAM is taken off the clock before the builder runs and hung
  on the nearest region leaf afterwards (27 um away).
- After the builder, every tap gets BUFx4 pad buffers (24.6 ps each) until the
  mean arrival of its registers matches the latest tap. A lane counts its
  clk_core pin plus 167 ps, the lane's own mean insertion at SS measured on the
  routed lane with an ideal slew at the pin (clk_lane: 164 ps; at FF 104 and
  105 ps). A lane's first pads go between its tap and its matching delay,
  which moves its clk_lane pin towards 55 ps after its clk_core pin. Two
  rounds placed 135 pads, 28 of them on clk_core branches.

The estimate takes every clock wire on M5 (``set_wire_rc -clock -layer M5``).
On M5 a BUFx24 stage of 65 um costs about 45 ps, or 0.68 ps per um, against
the 0.4 ps per um that the plan assumed for wide M6 and M7.

top-cts-3: the first trunk
--------------------------

The first version hung the region taps straight on the trunk and put the
trunk nodes up to 44 um from the lanes' pins. Equalization worked, but the
latest tap was W3 at 602 ps (its clk_core pin at 432 ps plus 170 ps), so every
tap was padded to about 600 ps and some overshot to 645 ps. We stopped the run
in setup repair, which made no progress on a lane's scan input:

::

   [INFO RSZ-0094] Found 794 endpoints with setup violations.
      320* | ... | -203.090 | -30686.3 | -3236.9 | 794 | u_lane0/scan_in[1]

top-cts-4: arrivals and clock paths
-----------------------------------

With BUFx24 on the trunk, the nodes at the lanes' pins and side buffers for the
regions, we built the tree without repair and read the clock paths. Three
faults showed:

::

   clk_trunk_west5/Y (BUFx24)                        43.8   396.3
   clk_tap_lane7/Y (BUFx8)                           29.9   426.2
   u_clocking.u_lane_div7.count[1]/QN  42.6 fF      193.5   620.0
   u_clocking.u_lane_clk_buf7.u_buf/Y                94.5   816.6
   u_lane7/clk_lane                                          819.5

- Lane 7's divider had moved to its lane, but its next-state logic stayed
  where placement had put it, so the QN drove 43 fF of wire (194 ps) and the
  load path failed setup by 274 ps. The same held for the clk_cfg divider.
- Even with short wires the divider path (flop, inverter, AO22x2 and the BUFx4
  into 18 fF) takes about 222 ps at SS, and the matching delay 57 ps, so
  clk_lane reached lane 0's pin about 165 ps after clk_core instead of 55 ps.
- clk_cfg reached its registers at 689 to 764 ps, over the 710 ps target.

The script now moves every cell whose outputs only reach a divider with it,
gives each branch its own root buffer, drops the tap buffer of the clk_cfg
divider and puts pads on the clk_core branch of each lane first. A trial with
these changes gave the same first equalization round as top-cts-5 and was
stopped there.

top-cts-5: the trunk with repair
--------------------------------

This is the full clock tree stage (ORFS ``do-cts`` with the hooks, 20.7 min,
16 of them in repair), then global route without its incremental repair
(``SKIP_INCREMENTAL_REPAIR=1`` on the command line), because the repair after
the tree spent 16 minutes on port-budget endpoints that it cannot mend.

Read after the stage, with one corner loaded in each session and placement
parasitics, the tree gives:

==========================================  ==================  ==================
Figure                                      SS                  FF
==========================================  ==================  ==================
clk_core, top registers (mean, max)         620.8, 662.4 ps     383.1, 418.4 ps
clk_core, earliest top register             256.0 ps            161.4 ps
clk_cfg, registers (min, mean, max)         653, 692, 728 ps    399, 422, 448 ps
lanes' clk_core pins, late path             480 to 501 ps       280 to 316 ps
lanes' clk_core registers, estimated        647 to 668 ps       385 to 420 ps
lanes' clk_lane registers, estimated        663 to 814 ps       385 to 494 ps
setup WNS clk_core                          +0.5 ps
setup WNS clk_cfg                           +112.5 ps
setup WNS clk_lane0 to clk_lane7            -87.7 to +129.4 ps
hold WNS, every clock                                           +14.8 ps
==========================================  ==================  ==================

The lanes' register figures add the lane's own mean insertion to the late
pin arrival (with the 5% derate), so they are estimates until the flat timing
run. The earliest top registers are not part of the balanced tree. We did not
list them, but the divider flops at the lane taps arrive that early by design.

The clk_lane pin arrives after the clk_core pin by these amounts (late path):

=======  ======  ======  ======  ======  ======  ======  ======  ======
Corner   lane 0  lane 1  lane 2  lane 3  lane 4  lane 5  lane 6  lane 7
=======  ======  ======  ======  ======  ======  ======  ======  ======
SS       57.0    32.2    59.2    112.0   54.8    0.1     78.9    157.0
FF       14.9    0.4     15.9    46.4    14.0    -17.6   28.1    73.3
=======  ======  ======  ======  ======  ======  ======  ======  ======

Lanes 0, 2 and 4 are at the planned 55 ps at SS. Lanes 1 and 5 got a pad too
many on the clk_core branch. Lanes 3 and 7 are the latest taps and had nothing
to move. The repair after the tree inserted 5,577 hold buffers (+0.6% area),
resized 178 cells and left setup at -255 ps on ``u_lane5/scan_in[1]`` in its
two-corner session. The setup misses of the lane clocks are all lane scan
inputs (``u_lane5/scan_in[1]`` -87.7 ps with SS alone).

Global route did not converge, and we stopped it in its 30th round of
overflow removal. The summed overflow was 29,670 after round 20 and 35,468
after round 25 (at least 20,000 violations, the report's limit), none of them
on a clock net.
Most are on the south lanes' channel nets (``ch3_data`` alone 2,873 in the
twentieth round) and their port buffers, at the south edge below the lanes,
so they come from the floorplan and the pin placement rather than the tree.
WNS, TNS and hold were therefore not measured at global route. The figures
above are the ones of record.

Compared with the stock tree of top-cts-2 (SS):

==================================  ====================  ====================
Arrival                             top-cts-2             top-cts-5
==================================  ====================  ====================
clk_core, top registers             614 to 719 ps         mean 621, max 662 ps
clk_cfg, registers                  1,056 to 1,120 ps     653 to 728 ps
lanes' clk_core pins                1,180 to 1,266 ps     480 to 501 ps
lanes' clk_lane pins                833 to 1,079 ps       499 to 650 ps
hold repair                         stopped at 20,000     5,577 buffers
==================================  ====================  ====================

The mean arrivals of the twelve regions and eight lanes agree within 598 to
624 ps at SS after the pads, so the clk_core tree is balanced across the
levels, but it sits 20 to 70 ps over the 600 ps target. clk_cfg is 18 ps over
710 ps at its latest register, and the clk_lane registers of lanes 3, 6 and 7
are estimated over 710 ps. The skew within each clock was not measured
register by register across the levels. That is for the flat timing run.

What the next run must change
-----------------------------

- The trunk must be faster than M5 allows. Lane W3 sets the level for every
  tap, and at 0.68 ps per um its registers arrive at about 624 ps, so the
  padded tree sits over the 600 ps target everywhere. The trunk nets need a
  non-default rule of double width on M6 and M7, with the router held to those
  layers for them and the estimate reading the same layers, which is what the
  plan's 0.4 ps per um assumes.
- The matching delay cannot bring clk_lane to 55 ps after clk_core at SS. The
  divider path is about 165 ps slower than the delay cell, and lanes W3 and S3,
  the latest taps, have no pads to move onto their clk_core branch. Either the
  wrapper's matching delay grows to about 170 ps at SS (and the taps of the
  far lanes come earlier by that much, which again needs the faster trunk), or
  the lane's source latency for clk_lane and the crossing budget are set from
  the measured offset. The core-branch pads should also be counted from the
  mean offset rather than the late one, since lanes 1 and 5 got one too many.
- The lanes' scan inputs miss setup once the tree is built, because the
  functional SDC budgets them against the top's mean register arrival while
  the lane's clock pin arrives about 170 ps earlier. The ideal-clock figures
  at placement hid this. They need their own budget, or the mode that times
  them.
- With both corners loaded, hold repair saw clk_cfg at FF with its SS latency
  (the first miss was -333 ps on ``u_config.done_seen``) and spent part of its
  5,577 buffers there. Hold should be repaired with the fast corner alone.
- The stage must run through ``make zae_top-cts`` once the top has been
  synthesized and placed again from the current RTL.
