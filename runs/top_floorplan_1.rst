top-floorplan-1: the first floorplan of the top
===============================================

This is the first floorplan of ``zae_top``, the run that checks the fix of
review finding R9 (the west column did not fit). The top was synthesized with
``zae_lane`` as a black box and floorplanned with an abstract of the lane's
placed database (``make top-early-lane``), because the lane's own views from
``make lane-views`` do not exist yet.

.. image:: top_floorplan_1.png

Outline
-------

The die is 470.016 by 560.52 um (263,453 um2). The PHY notch starts at
x = 258.498 um and y = 252.18 um (0.55 W and 0.45 H on the site and row grid)
and takes 65,219 um2, so the L holds 198,234 um2. The core sits 0.54 um inside
the die (468.936 by 559.44 um), which keeps the outer supply rails inside the
die. In the notch we delete the rows, put a hard placement blockage and an
obstruction on every routing layer from M1 to M9, so neither cells, signal
wires nor the grid enter it.

::

   zae_top: die 470.016 x 560.520 um, PHY notch from x 258.498 y 252.180
   [INFO IFP-0102] Core area:                       262341.556 um^2

Lanes
-----

The lane came out of its first synthesis at 59.4 by 120 um, not the 80 by
120 um of the plan. The height, which R9 is about, is unchanged, so the west
column fits with room to spare:

=====  ========  ================  ===============
Lane   Channel   Lower left (um)   Upper right (um)
=====  ========  ================  ===============
W0     4         0.576, 12.0       59.976, 132.0
W1     5         0.576, 144.0      59.976, 264.0
W2     6         0.576, 276.0      59.976, 396.0
W3     7         0.576, 408.0      59.976, 528.0
S0     0         71.952, 1.08      131.352, 121.08
S1     1         143.376, 1.08     202.776, 121.08
S2     2         214.752, 1.08     274.152, 121.08
S3     3         286.176, 1.08     345.576, 121.08
=====  ========  ================  ===============

W3 ends 32.5 um below the die's top edge. The plan puts S0 at x = 92 um, one
12 um channel east of an 80 um west column. With the narrower lane we keep
the channel rather than the coordinate, so S0 starts at 71.952 um (the script
derives it from the lane's width) and the south row ends at 345.6 um. That
leaves a 124 um wide east end for ingest, completion and configuration.
Should the lane grow back towards 80 um, the same script gives x = 92 um.
``place_macro`` snaps every lane onto the M5 track and site grid, so the
lane's pins land on the top's tracks.

The zone-table SRAM (``fakeram_256x64``) stands at the inner corner with its
back 1 um from the notch's west wall and its lower edge at the notch's
south wall, in R0, so its pin edge faces the logic to the west.

Soft blockages cover the five channels that carry lane wires: the strip
below W0, the channels between the west lanes, the channel between the
west column and S0, and the three between the south lanes.

Pins
----

Each channel has 168 ports. Below a south lane every port sits straight
under its lane pin on M5, 1.08 um away. A west lane's ports sit on the west
edge in the channel below the lane, on M4 and M6 with two tracks between
pins of one layer, the westmost lane pin on the highest slot. The clocks,
``rst_core_n``, ``div_align``, ``scan_mode`` and ``scan_en`` share the channel
between W0 and W1 with channel 5, at its bottom. Each lane's reset and scan
pins go next to its channel ports. Ingest, completion, AXI4-Lite,
``rst_cfg_n`` and the top's own scan pins take the east edge of the south
arm from 4 to 248 um. No pin stands on an edge that faces the PHY.

Power grid
----------

M1 and M2 follow the rows. M5 and M6 run at 5.4 um per rail as in the stock
grid, M7 at 5.4 um (0.544 um wide), M8 and M9 at 12.5 um (1.6 um wide). The
lanes' M6 straps connect to the M7 straps above them, and the SRAM's M4 pins
to M5. Bumps stand every 50 um per rail, the VSS array diagonally between the
VDD bumps. 75 VDD and 66 VSS bump sites land outside the notch, and the M9
strap pieces under their 16 um pads become the supply pins. Their centre
points (300 for VDD, 264 for VSS) are in ``power_sources.toml`` in the
results directory for the sign-off configuration.

::

   zae_top: 300 VDD source points
   zae_top: 264 VSS source points

Cell count
----------

The first synthesis of the top, with the RTL as it stood then, gave 107,130
cells against the plan's estimate of 18,000. The RTL has changed since, and
the netlist of top-place-4 has 81,303 standard cells in 10,635 um2. Flip-flops
make up 14,865 of them, and the engine's tables hold most of those:

=====================  =====
Unit                   Flops
=====================  =====
scoreboard             3,707
tag table              3,590
packer                 2,685
assign                 1,275
west and south arms    1,626
ingest                   676
configuration            556
lane returns             304
=====================  =====

The standard cells take about 10,600 um2 of the 197,400 um2 L-shaped core,
so the outline is set by the lanes and the PHY, not by the logic.

Not checked
-----------

We checked on a stand-in netlist that no signal pin touches a supply shape
(none did). The grid's via arrays follow the cut pitches that the deck needs
(V6 and V8), but neither DRC nor static IR drop has been run on the top.
