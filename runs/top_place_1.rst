top-place-1 to top-place-4: first placements of the top
=======================================================

We placed ``zae_top`` four times with the floorplan of top-floorplan-1, the
first three with the lane abstract from the lane's placed database and the
last with the lane's own views from ``make lane-views``. Timing below is read at
the slow corner (SS, 0.63 V, 100 C, 5% derates) with ideal clocks and
parasitics estimated from placement, by the stage report
(``flow/common/report.tcl``). The goal at this stage is every clock within
5% of its period, so clk_core no worse than -59 ps.

.. image:: top_place_4.png

The picture shows the placement density of top-place-4. The engine sits in
the south band between the south lanes and the PHY, just south of the
zone-table SRAM at the notch corner, and ingest and configuration take the
east end.
The west band carries little beyond the west arm's lane taps.

top-place-1: scan_en timed as a core input
------------------------------------------

The first placement read far worse than its logic:

::

   clk_core   setup slow WNS   -436.2 TNS    -2861.4
   clk_lane7  setup slow WNS   -480.6 TNS     -480.6
   u_lane7/scan_en (zae_lane)            670.6 1106.9 -436.2 (VIOLATED)

Every failing endpoint was a lane's ``scan_en`` pin. The functional SDC gave
``scan_en`` the 470 ps core budget, and the lane's view asks for it about
500 ps ahead of clk_core, because inside the placed lane it fans out,
unbuffered, to every scan flop and clock gate. One port that reaches eight
lanes up to 500 um apart cannot meet that, and it has no reason to:
``scan_en`` is static in functional mode. Sign-off holds it low there. The
flow leaves it free so that repair sees the paths through the scan muxes, so
the SDC now takes ``scan_en`` itself out of timing in the flow
(``set_false_path -from [get_ports scan_en]``) and gives it no input delay.
Read again with that SDC, the same database gave clk_core +8.1 ps and every
lane clock +31.7 ps or better.

top-place-2: the matching delays were gone
------------------------------------------

The RTL had changed by the second run (80,125 cells). It read clk_core at
-51.6 ps (TNS -185.8 ps), on the scoreboard's one-cycle retire decision
(``e_rank`` of the head, the per-slot OR over 64 entries, ``retire``, and
back to every entry's rank). That was inside the goal, but a trial of the
clock tree step on this database stopped at once: the eight matching delay
buffers (``u_clocking.u_lane_core_delayK.u_delay``) were no longer in the
netlist. They are still there after the floorplan, so the timing-driven
global placement removed them as ordinary buffers, which hangs each lane's
clk_core pin straight on the root net. The floorplan script now marks the 27
kit cells of the clock wrappers dont_touch, and the clock tree script lifts
the mark while the tree builder reconnects them.

top-place-3 and top-place-4
---------------------------

Top-place-3 kept the matching delays. Once the routed lane's views existed
we placed again with them (top-place-4). Their clock pins load the top with
14 and 17 fF, where the early abstract, written before the lane had a clock
tree, gave 238 and 371 fF.

===========  ==============  ==============  ==============  ==============
Clock        top-place-1     top-place-2     top-place-3     top-place-4
===========  ==============  ==============  ==============  ==============
clk_core     -436.2 / -2861  -51.6 / -185.8  -15.1 / -133.6  -7.9 / -15.5
clk_cfg      +513.8          +494.7          +508.0          +606.4
clk_lane0    -367.5          +158.8          +160.3          +14.7
clk_lane1    -428.5          +180.9          +182.0          +36.1
clk_lane2    -467.3          +183.0          +183.7          +36.6
clk_lane3    -480.5          +184.8          +184.8          +37.1
clk_lane4    -287.6          +146.3          +148.0          +6.1
clk_lane5    -267.3          +147.5          +147.6          +4.9
clk_lane6    -437.2          +204.2          +203.1          +60.4
clk_lane7    -480.6          +205.0          +205.0          +60.5
hold, FF     -17.7           -17.8           -17.5           -18.5
cells        103,596         80,684          81,368          81,834
cell area    13,228.8 um2    10,793.1 um2    10,861.2 um2    10,919.3 um2
===========  ==============  ==============  ==============  ==============

Setup figures are WNS / TNS in ps (TNS is zero where only WNS is given).
Hold is the ideal-clock figure before the tree. Utilization over the whole
rectangular core is 26.3 to 26.4% in the last three runs, and 35% over the L.
The synthesized netlist of top-place-4 has 81,303 standard cells, 14,865 of
them flip-flops, in 10,635 um2.

In top-place-4 three clk_core endpoints fail, on two paths. The worst is the
scoreboard's retire decision, which the architecture keeps in one cycle:

::

   u_engine.u_scoreboard.e_rank[47]$_DFFE_PP_/QN     76.5
   ... head (rank zero), per-slot OR over 64 entries  575.8
   ... retire, step of every entry of the slot       983.8
   u_engine.u_scoreboard.e_rank[364]$_DFFE_PP_/D   1132.4   slack -7.9

In ``zae_scoreboard.sv`` an entry is the head when its rank is zero, the
slot's ``ready_any`` ORs the ready heads of all 64 entries, ``retire`` masks
it with ``fail_any``, and every entry of a retiring slot counts its rank down
in the same cycle (``e_step``, ``e_count``, ``e_rank``). The second is the
packer's stall (-1.7 ps into ``r2_data[77]``). In ``zae_packer.sv`` the alloc
stage looks up the free buffers of the die in stage 4
(``die_buffers = buffer_free[r4_die]``) and finds the first one, and
``stall = write_first && !buffer_found`` becomes ``advance``, the enable of
every stage register from r1 to r4 (about 700 flops). The path is the
stage-4 lookup, then the fanout tree of ``advance``. It was the worst path of
top-place-3 (-15.1 ps into ``r1_failed``) and the worst real path of
top-place-1 (+8.1 ps).

The lane clocks' worst endpoints are all the lanes' scan inputs
(``scan_in[1]``, +4.9 ps on lane 5), which the functional SDC times on
clk_core for completeness. The channel ports themselves have +871 ps or more
(``ch0_data`` outputs), and the channel inputs about 1.38 ns.

What this does not cover
------------------------

In the first three runs the lane's timing views came from its placed
database with ideal clocks, so their figures across a lane port are
estimates. In every run the clocks are ideal, hold is not repaired, and
there is no routing yet. Scan is not stitched at the top. The lane's views
hold SRAM timing from a typical-only model, so figures through the lanes'
banks are estimates too.
