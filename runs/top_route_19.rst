top-cts-18 to top-route-19: west trunk between the M7 straps (stopped, not merged)
===================================================================================

Branch ``tree`` (commits 9048838 and fc9e468, not merged into main) changed the top's tree
stage in two ways, from the diagnosis of top-route-17 (runs/top_route_17.rst):

* The west trunk's buffers stand in the first gap between the grid's upright M7 straps east
  of the west lanes that holds them with 0.2 um to spare (x = 64.180 um, where they stood at
  62.964 um). The reasoning: the straps (0.544 um wide, 2.7 um apart) fill a whole routing
  cell column, so a column under a strap has no M7 capacity, and the segment
  clk_trunk_west1 to clk_trunk_west2 had run up such a column on M3 and M5.
* A clock gate on a branch buffer of a register tree moves onto the nearest leaf of its
  tree. The tree stage moved 10 gates (8 in top-cts-17), among them the two named here::

    zae_top: clock gate _95560__clone8 from clkbuf_1_1__f_clk_tap_region7 (65.0 um) to clkbuf_leaf_0_clk_tap_region7 (54.8 um)
    zae_top: clock gate _95787__clone10 from clkbuf_2_0__f_clk_tap_region10 (11.8 um) to clkbuf_leaf_17_clk_tap_region10 (7.7 um)

Run
---

A separate work tree with its own build folder, holding copies of the lane and of the top's
placement, ran ``make zae_top-cts``, ``zae_top-grt`` and ``zae_top-route`` at fc9e468, eight
threads: tree stage 14:19 to 14:37, global route 14:37 to 15:24 (0 overflow; setup
+20.2 ps and hold +25.9 ps at SS after the sessions, as in top-grt-17), detailed route
15:25 to about 16:10 (0 violations).

The premise was wrong. In the global route's guides (route.guide), the two west segments
now both run on M5, in columns with no strap on M7, where in top-route-17 the lower one had
run on M7 (guide length by layer, um)::

  clk_trunk_root_west: M6 63, M7 135           (top-route-17: M6 62, M7 135)
  clk_trunk_west0:     M5 133, M6 22           (top-route-17: M6 23, M7 136)
  clk_trunk_west1:     M5 133, M6 22, M4 15    (top-route-17: M3 92, M5 47, M6 21)

So the global route leaves the clock layer range (``set_routing_layers -clock M6-M7``) for
these nets whether or not M7 has room in their column. The cause is still not found.

Flat timing on the extraction after the detailed route (``scripts/flat_timing.py`` with the
route stage's first extraction, before the ECO rounds), against top-route-17 at the same
point:

==================================  =============  =============
figure (SS unless named)            top-route-17   top-route-19
==================================  =============  =============
func setup WNS                      -50.3 ps       -41.7 ps
clk_core insertion                  599.1 ps       634.3 ps
clk_core skew, SS / FF              104.2 / 85.2   139.8 / 115.5
clk_lane6 insertion                 not recorded   644.4 ps
clk_lane7 insertion                 not recorded   667.1 ps
==================================  =============  =============

Lanes 6 and 7 came about 35 ps later than in top-route-17 (clk_lane 644.4 and 667.1 ps
against 605.9 and 632.9 ps after its rounds), with both segments on M5. The run was stopped
at 16:30 in its first ECO round, and the branch is left unmerged; main keeps the tree stage
of a5464b1.

Next for the trunk: hold its nets on M7 by other means than the global route's clock range
(a route of the trunk's own before global route, or guides of its own), or let the tree
stage's estimate read the layers that the route gives.
