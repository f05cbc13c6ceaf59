Global route probe: why the west trunk leaves M6 and M7
=======================================================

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

Conclusion and next step
------------------------

The clock layer range does not bind the global route: the router chooses a column without
it, and lower layers take the segment where the range has no room. A region derate moves
the segment elsewhere instead of up. The next tree stage should therefore write the
trunk's guides itself after the global route (M7 for the vertical runs in a column clear of
the straps, M6 for the horizontal ones and the jogs to the pins), so that the detailed
route follows them, and read the trunk's delay from those layers. This changes cell names
in the tree, so the route stage's clock balance swaps must be found again after that run.
