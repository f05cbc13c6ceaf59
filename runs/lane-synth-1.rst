lane-synth-1: first synthesis and the lane outline
==================================================

The first synthesis of ``zae_lane`` (Yosys with the slang frontend, WC
libraries, LVT first and RVT) gave far fewer cells than the estimate of
20,000 in the plan, so the outline could not stay at 80 by 120 um and still
give the 58% utilization that the specification asks for.

::

   8927 cells
   1 fakeram7_256x256
   1727 DFFHQNx1_ASAP7_75t_L
   Chip area for module '\zae_lane': 3995.134180

We size the core from the synthesized cell area, the tap cells and the SRAM,
as the plan's floorplan section describes. The height stays at 120 um for the
SRAM, its keep-outs and the top's west column, and the width follows.

==============================  =============
Item                            Value
==============================  =============
Cell area (synthesis)           1,243 um2
Tap and end cells               29 um2 (979 cells)
SRAM                            2,793 um2
Core for 58%                    7,008 um2
Core                            58.968 x 119.34 um (1,092 sites, 442 rows)
Outline                         59.4 x 120 um (1,100 sites)
==============================  =============

The core stands one row and four sites inside the outline. With the core on
the outline, pdngen also made the M1 and M2 rails into supply pins at the
edges. Inset, only the M6 straps are pins, which is what the top connects to.

The RTL was still changing while we ran. By the first placement the cell area
had grown to 1,262 um2 (58.0% from synthesis), and by the first route to
about 1,360 um2 (59.4%), so the outline still holds the target within the 2%
that ``make check-floorplan`` allows. The top's floorplan must take the lane width of 59.4 um in place
of 80 um.

Not checked here: the width needed by a later RTL, which
``make check-floorplan`` holds to 58 +- 2% at every placement.
