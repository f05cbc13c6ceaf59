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

Route stage
-----------

The first detailed route of every net took 28.7 minutes to 0 violations (release-2: 42).
Each ECO round then routed only the nets that it changed, about 12 minutes a route, and a
round took 24 to 26 minutes with its extraction, steps and flat hold sessions (release-2:
60 to 66 minutes with a route of every net).

======================================  ==========  ========  ========================
step                                    setup (SS)  TNS (ps)  note
======================================  ==========  ========  ========================
round 1 start, routed                   -19.6 ps    -254.0    reset synchronizer moved
round 1 setup step                      +10.3 ps    0
round 1 flat hold step                                        196 buffers on 113 pins
round 2 start, routed                   -11.0 ps    -88.0
round 2 setup step                      +10.1 ps    0
threshold step, flat timing             -16.6 ps    -16.6     7 cells to LVT, +10.2 ps
slew step                                                     no change, no route
clock balance                           +10.2 ps    0         9 cells to RVT
======================================  ==========  ========  ========================

The clock balance found clk_core from 454.2 to 608.3 ps at SS (154.1 ps) and took it to
464.1 to 608.3 ps. It stopped at the core reset synchronizer's output stage, which the
round's setup step had hung on region 10's tap::

    eco_clock_balance: early u_clocking.u_core_reset_sync.reset$_DFF_P_/CLK 464.1 ps:
      clk_tap_region10 BUFx12f_ASAP7_75t_L 464.1-602.4 < clk_tap_region10_pad3 ...

Every cell above that register also clocks registers within 6 ps of the latest, so no swap
was left. The sessions at FF and in shift read hold +7.4 ps (func FF), +6.4 ps (shift FF)
and +29.4 ps (shift SS) after the swaps.

Flat timing
-----------

`scripts/flat_timing.py` on the final netlists, the lane's sign-off netlist and
extractions and the top flow's one extraction for both corners (the top's sign-off was
extracting at the time)::

    mode   corner      WNS        TNS     hold
    func   slow       10.2        0.0     29.2
    func   fast      385.3        0.0      7.4
    shift  slow     6784.1        0.0     31.7
    shift  fast     7240.4        0.0      6.4

    clock               corner  flops insertion  limit   skew  limit  latest flop
    clk_core            slow    22530     608.3    600  144.2    100  u_lane3/u_bank.low_half[67]$_DFFE_PP_/CLK
    clk_core            fast    22530     394.1    600   85.9    100  u_engine.u_tag_table.final_hold$_SDFFE_PP0P_/CLK
    clk_lane0..7        slow      950     584.2 to 641.7   710   21.7    100
    clk_cfg             slow      262     669.2    710   24.8    100

    flat-timing: FAIL clk_core slow: insertion 608.3 ps at u_lane3/u_bank.low_half[67]$_DFFE_PP_/CLK, limit 600 ps
    flat-timing: FAIL clk_core slow: skew 144.2 ps, limit 100 ps

Setup and hold close in both modes at both corners, and the lanes' trees now leave far more
room between the clocks:

==========  ======================  ======================  ====================
lane        crossing, SS (ps)       crossing, FF (ps)       release-2, SS worst
==========  ======================  ======================  ====================
0           16.3 to 58.8            -11.0 to 32.0           83.3
1           24.8 to 61.5            6.8 to 33.1             80.8
2           23.3 to 60.0            6.0 to 32.3             82.7
3           25.6 to 62.3            7.2 to 40.6             83.4
4           18.2 to 56.7            -14.9 to 30.9           77.6
5           14.0 to 58.9            -10.5 to 31.9           80.1
6           8.5 to 58.5             -7.4 to 31.6            78.5
7           0.5 to 57.5             -1.5 to 31.3            79.0
==========  ======================  ======================  ====================

Two clock targets are missed:

* Skew within clk_core is 144.2 ps at SS because of one register, the reset synchronizer's
  output stage, which the ECO clocks from its region's tap to reach the far dividers in
  time. Without it the spread is 522.7 (lane 7) to 608.3 ps, 85.6 ps. The skew target
  counts every register, so that move is the wrong cure. The synchronizer has to sit
  where its paths to both arms' far dividers are short (near the root at the L's inner
  corner), which is a placement change.
* Insertion is 608.3 ps at SS in lane 3, whose tap the tree stage estimated at 550.8 ps
  with one pad; routed, lane 3 came about 35 ps later than that estimate, more than any
  other tap. Release-2 read 597.2 ps. The far taps are unpadded or nearly so, and a
  routing error on them lands straight on the insertion.

Times
-----

=====================================  ==========  ==================
step                                   build-13    release-2
=====================================  ==========  ==================
lane synthesis to views                22 min      about 25 min
lane sign-off (3 cores, beside)        55 min      beside
top synthesis and floorplan            4.7 min     5 min
top placement                          19.5 min    20 min
top tree and its hold sessions         17.0 min    21 min
top global route and repair sessions   52.7 min    54 min
top route stage                        93.8 min    208 min
top finish                             10.8 min    23 min
top flow in all                        199 min     341 min
=====================================  ==========  ==================

The cut is the route stage's: ECO rounds that route only their own nets. With the top's
sign-off (83 minutes in release-2) and the checks after it, the chain comes to about 5.6
hours at these thread counts with release-2's 83-minute sign-off; with this build's own
sign-off (50 minutes at -j 11) it comes to 4.9 hours (below).

Checks beside the top's sign-off
--------------------------------

Run by the same commands as make signoff's second half, on build-13's results:

* xcheck: PASS, 48 outputs known 40 core cycles after the align pulse.
* divider-phase: PASS, 48 runs (RTL 16, synthesized 16, final 16), every lane divider from
  each of its counts and the clk_cfg divider from both states, the pulse at offsets 3 to 6
  and a second pulse ignored.
* lane-utilization: 58.6% against 58% (one point). On its bad input (588 BUFx12f added,
  two points of the core) it fails: "FAIL 60.6% is more than 1 point from 58%".
* The CI floorplan check's placed-utilization window failed on the same database as it
  must: "FAIL utilization 60.6% as placed, outside 51% to 58% ahead of the tree and repair".
* channel-widths: PASS, 11.88 um widest. scan-flush-lane: PASS, 4 chains, 1,943 flops.
* top-views: the top's Liberty views at SS, FF and TT.

Top sign-off and the checks after it
------------------------------------

`signoff run signoff/zae_top.toml -j 11 --record` on build-13's top, 17:29 to 18:19 UTC
(50 minutes): SIGNOFF PASS zae_top, 29 passed (not applicable: frozen, antenna, rebuilt,
faults, record). Setup +10.2 ps at func SS; hold +7.4 ps at FF in both modes, +20.6 ps
(func) and +18.4 ps (shift) at TT, +33.6 and +31.7 ps at SS; clock-pin slew 51.3 ps;
IR drop 0.99%; power 88.7 mW; 79,769 placed cells (the whole design 165,737 with eight
lanes of 10,746); coverage 98.2% of lines and 95.9% of branches; mutants 90%, control
100%; DRC 0 and routing 0 violations.

The checks that read the sign-off's netlists and extractions, after it:

* flat-timing: the same figures as on the flow's extraction above; FAIL on clk_core's
  insertion (608.3 ps) and skew (144.2 ps) at SS.
* scan-flush-top: PASS, 40 chains, 30,392 flops. slvt-share: PASS (0%). clock-slew: no SDC
  sets a clock-path slew limit, nothing to measure.
* handoff-gather, then handoff-timing: PASS, the hand-off folder alone gives WNS and hold
  equal to flat timing's (0.0 ps apart in all four sessions).
* crossing-report: PASS, runs/crossing_skew.rst.
* liberty-ports: runs/top_liberty_ports.rst. The top's Liberty view has no arcs for the
  AXI4-Lite and channel ports (their clocks are generated inside), so those rows read
  "none"; ingest and completion setup agree with flat timing without derates within
  0.1 ps.

The chain's parts in build-13, end to end without the gaps between them: lane 21.9
minutes, top flow 198.8, top sign-off with the checks beside it 50.0, checks after it
20.8, in all 291.5 minutes (4.9 hours). They ran as separate commands, and `make signoff`
itself has still not run whole.

After build-13
--------------

The ECO's move of the synchronizer's output stage onto its tap is taken out again. A
placement fence of 20 um at the L's inner corner for its two stages made the global
placement diverge on build-13's synthesized top::

    [WARNING GPL-0306] GPL component has no placed instances.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

so the place stage's hook after global placement (flow/zae_top/global_place.tcl) moves the
two stages to the corner instead, ahead of the buffering and legalization, and then
stitches the chains as before.

The floorplan and place stages were run with that hook on build-13's synthesized top, in a
scratch work area at 12 threads: global placement converged, the scan stitch made its 40
chains as before, and after buffering and legalization the two stages stand at (82.9,
134.7) and (84.9, 134.7) um with no placement violation. The tree, global route and the
dividers' setup with the synchronizer there have not run.

The same placement then went through the tree and global route stages with make's own
recipes (a scratch build folder with build-13's lane, 12 threads, 19:09 to 20:10 UTC). The
global route's check session read setup +20.4 ps and hold +20.9 ps at SS with no
violating endpoint, where build-13 had the four dividers' endpoints at -74.5 to -100.0 ps::

    5_1_grt_setup.log:       worst slack max -362.4   (before repair)
    5_1_grt_setup.log:       worst slack max 18.1     (after)
    5_1_grt_check.log:       worst slack max 20.4
    5_1_grt_check.log:       worst slack min 20.9

The route stage and the clock figures of this placement have not run.
