Global route probe: why the west trunk leaves M6 and M7, and its guides
=======================================================================

The global route stage gives every clock net that drives no register the layers M6 and M7
(``set_routing_layers -clock M6-M7``), and the west trunk's vertical segments still ran on
M3 and M5 in top-route-17 and on the branch ``tree`` (runs/top_route_19.rst). This
probe reran ``global_route -verbose`` alone (40 s at two threads) on top-route-17's global
route database (``5_1_grt.odb``), with the same layer settings, and read the guides of the
trunk's nets. Nothing here changed the flow.

What the nets are
-----------------

The trunk nets carry the CLOCK signal type, have no non-default rule and drive only
buffers, so the router's own test (a clock net with no register or pad pin) counts them as
clock nets above the leaves, and the M6 to M7 range applies to them.

The M7 straps of the grid are 0.544 um wide every 2.7 um, and the router's cells are
0.57 um wide, so about one column in five has no M7 track left. The trunk's buffers stand
at x = 62.96 um, with their inputs at x = 62.98 um and their outputs at 63.27 to 64.57 um,
under the VDD strap at 63.37 to 63.91 um.

Runs
----

Length of the vertical run by layer (um) for the two upper west segments:

======================================  ========================  ========================
run                                     clk_trunk_west0           clk_trunk_west1
======================================  ========================  ========================
tree stage's own global route           M7 136                    M3 92, M5 47
rerun on the database after repair      M5 133                    M5 139
rerun, M7 straps at x 55 to 75 removed  M7 136                    M5 123, M7 15
rerun, M3 and M5 derated by 0.95 in     M7 136                    M3 135, in the column
the column x 62.5 to 66.5                                         at x 68.97 um
======================================  ========================  ========================

The column that the two-dimensional route picks decides the layer. In the derated run the
segment moved one strap east and ran on M3 there, under the VDD strap at 68.77 to
69.31 um. The rerun of the stage's own settings gave a different answer from the stage, so
the result also depends on the repairs made between the two. With the straps removed,
clk_trunk_west1 still ran on M5 in a column that then had M7 tracks, so the straps are not
the whole cause.

A trunk buffer that drives nothing
----------------------------------

The same reading of the trunk's loads found that ``clk_trunk_south3``, the last BUFx24 of
the south branch (x = 440 um), drives no pin in the tree stage's database nor in
top-route-21's final one: every tap is nearer to another trunk node, so the tree stage
hangs none on it. It still loads ``clk_trunk_south2``'s net with its input and the wire to
it. The tree stage should leave out a trunk buffer that gets no tap, together with the
guides above.

Conclusion
----------

The clock layer range does not bind the global route: the router chooses a column without
it, and lower layers take the segment where the range has no room. A region derate moves
the segment elsewhere instead of up.

Trunk guides (top-route-22 trial)
---------------------------------

``flow/zae_top/trunk_guides.tcl``, run ahead of the detailed route (PRE_DETAIL_ROUTE_TCL),
replaces each trunk segment longer than ten gcells that the global route left below M6 with
a guide on M7 (upright) or M6 (across) in the nearest gcell column or row clear of that
layer's straps, with a jog on the other clock layer and via stacks at both ends. On
top-grt-17's database it moved four segments::

  zae_top: clk_trunk_west0 segment of 6.3 um from M4 to M6 at 267.900 um
  zae_top: clk_trunk_west1 segment of 9.1 um from M2 to M6 at 399.000 um
  zae_top: clk_trunk_west1 segment of 45.6 um from M5 to M7 at 62.700 um
  zae_top: clk_trunk_west1 segment of 86.1 um from M3 to M7 at 62.700 um

The route stage's first detailed route alone (``do-5_2_route``, four threads, in a separate
work folder) then ended with 0 violations, and every trunk net ran on M6 and M7
(clk_trunk_west1: M7 132 um, where top-route-21's final database has M3 88 and M5 45 um).
Flat timing on its extraction, against top-route-17 at the same point (the route stage's
first extraction, before the ECO rounds, runs/top_route_19.rst):

==================================  =============  ======================
figure (SS unless named)            top-route-17   trial with the guides
==================================  =============  ======================
func setup WNS                      -50.3 ps       -44.3 ps
clk_core insertion                  599.1 ps       578.4 ps
clk_core skew, SS / FF              104.2 / 85.2   83.4 / 60.9 ps
clk_lane7 insertion                 not recorded   594.2 ps
==================================  =============  ======================

The hold misses at this point (-4.8 ps in func and -39.5 ps in shift) are those that the
route stage's ECO rounds repair. The guides went into the route stage after this trial.
The ECO rounds, the threshold and slew steps and the clock balance swaps have not run on
such a route, so the swaps, chosen on top-route-18's arrivals, are not known to still
help there.
