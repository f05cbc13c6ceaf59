build-13: HEAD's first build after release-2, stage by stage
============================================================

A development build of the lane and the top from the working tree of session 13, in
/var/cache at 12 threads, stage by stage with `make zae_lane-finish lane-views`,
`make zae_top-grt` and `make zae_top-finish`. It is not a release: the files changed while
it ran (each change below names the stage it reached), and the release has to be one
`make signoff` from a clean checkout.

Lane outline
------------

Release-2's routed lane held 1,649.9 um2 of standard cells, 28.5 um2 of taps and the
2,793 um2 SRAM on a 7,037.2 um2 core: 63.5%. For 58% with the taps growing with the core,
the core needs about 7,700 um2. At the fixed height of 120 um that is 1,204 sites of
width, an outline of 65.016 by 120 um (7,801.9 um2, core 64.584 by 119.34 um, 7,707.5 um2),
inside the lock's goal of 7,650 to 7,950 um2.

======================  ==============  ============  ==========  ===========
lane                    outline         cell area     taps        utilization
======================  ==============  ============  ==========  ===========
release-2, routed       59.4 x 120 um   1,649.9 um2   28.5 um2    63.5%
build-13, placed        65.016 x 120    1,351 um2     33.7 um2    54.2%
build-13, routed        65.016 x 120    1,687.1 um2   33.7 um2    58.6%
======================  ==============  ============  ==========  ===========

Lane tree
---------

The builder makes one tree below each root buffer for the clock gates and another for the
free registers, and leaves them apart: in release-2's routed lane the gated clk_core flops
came 30 to 55 ps after the free ones (sta on the lane alone, SS). The post-tree hook now
pads the free tree to the middle of the gated spread, short of lifting the latest flop.

The gated flops themselves spread with the gates' loads. Three tree builds of the same
placement with clock gate clones of 12, 8 and 6 flops at most, each in a flow variant of its
own at 4 threads (the hook's estimate at SS, ps from the lane's pin):

=================  ===================  ===================
gate clones        clk_core flops       clk_lane flops
=================  ===================  ===================
12 flops           184.7 to 230.4       210.4 to 257.5
8 flops            156.8 to 229.6       234.5 to 262.6
6 flops            175.8 to 216.0       232.2 to 251.4
=================  ===================  ===================

The lane takes six. Its slow view after the route:

=============  ===========================  ===========================
clock          release-2 (min to max, ps)   build-13 (min to max, ps)
=============  ===========================  ===========================
clk_core, SS   112.6 to 182.0 (69.4)        133.5 to 175.7 (42.2)
clk_lane, SS   116.0 to 171.5 (55.5)        131.6 to 162.7 (31.1)
clk_core, FF   70.2 to 108.6                83.6 to 107.3
clk_lane, FF   75.2 to 110.0                82.1 to 102.1
=============  ===========================  ===========================

Lane sequencer
--------------

The lane was rebuilt after the RTL change of 9969dc5 (runs/sequencer_abort_crc.rst); its
synthesis gave 7,716 cells.

Top tree
--------

The tree stage no longer adds per-tap offsets measured on top-eco-1, and the south trunk
ends at x = 385 um. Every trunk buffer drives a clock cell (the stage's new guard)::

    zae_top: trunk buffer clk_trunk_south2 drives 3 clock cells
    zae_top: trunk buffer clk_trunk_west2 drives 1 clock cells

The lane's mean insertion in the slow view moved from 147.3 to 154.6 ps, so the lanes' taps
read later. After two rounds of pads the taps' estimates lay between 537.8 ps (region 7)
and 556.9 ps (lane 7) at SS, which with the lane's 21 ps from mean to latest flop puts the
latest clk_core flop near 578 ps on placement estimates. In release-2 the routed figure came
23 ps above the same estimate.

Global route
------------

No overflow (M2 9.4% used, M3 11.5%, M7 0.8%). The first setup session started from
-347.1 ps (release-2: -216.0 ps), mostly engine paths into zrsp_data and the packer, and
repaired all but the lane dividers' reset paths. The check session left four endpoints
short::

    u_clocking.u_lane_div7.count[0]$_SDFF_PP1_/D   -100.02 (VIOLATED)
    u_clocking.u_lane_div7.count[1]$_SDFF_PP0_/D    -81.14 (VIOLATED)
    u_clocking.u_lane_div6.count[0]$_SDFF_PP1_/D    -79.69 (VIOLATED)
    u_clocking.u_lane_div6.count[1]$_SDFF_PP0_/D    -74.46 (VIOLATED)

Each is the core reset synchronizer's output stage, placed among the south arm's registers
(region 10), into a west lane's divider 770 um away. The divider is clocked at its lane's
tap, 262 ps before the synchronizer's leaf (372.7 against 634.7 ps at SS, a probe on the
global route database with global-route parasitics), and the data took 925 ps. The ECO's
setup step now hangs that stage on its region's tap (2f47359), about 135 ps earlier.
