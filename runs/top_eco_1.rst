top-eco-1: ECO on the routed top-route-14
=========================================

Sign-off top-3 left top-route-14 with setup at SS of -32.7 ps on 35 clock-gate enables,
hold at FF of -13.9 ps on 9 endpoints (14 in shift), and one pin over the slew limit. Flat
timing found more: hold in shift at the lane status return (u_lane_return.near_*) down to
-65.6 ps at SS, which the top's own sessions and sign-off, reading the lanes' timing views,
do not see. The setup repair at global route had read +20.0 ps for the same database.

This run adds an ECO to the top's route stage (flow/zae_top/eco.tcl, driven from
flow/zae_top/top.mk as ``after_zae_top_route``). It repairs on the routed database's own
extraction, one corner a session, and routes again with the flow's detailed route.

Steps
-----

The route stage's database is copied into the eco flow variant and its nets are named apart
from their instances (as the final report does). Each step is an OpenROAD session of its
own and writes the next database:

=================  ======  ==========================================  ===================================
Step               Corner  What it did                                 Worst slack after (session's view)
=================  ======  ==========================================  ===================================
extract            ..      OpenRCX, as the final report                ..
setup              SS      slew repair: 16 nets, 3 resized, 11         setup +10.3 ps, TNS 0
                           buffers; setup repair: 90 buffers, 8
                           clones, 91 cells resized in all
hold, func         FF      76 hold buffers for 96 endpoints,           hold +12.0 ps (from -13.9 ps)
                           margin 12 ps, setup guard 1.8
hold, shift        FF      16 hold buffers for 16 endpoints            hold +12.0 ps (from -4.0 ps)
flat hold list     SS, FF  sta of the whole hierarchy on the new        44 top pins under 10 ps; worst
                           netlist, func and shift                      -28.7 ps (shift, FF)
setup and route    SS      60 BUFx2 on the 44 pins that flat timing    setup +10.3 ps (from -23.3 ps at
                           listed; setup repair: 17 buffers, 15         the step's start), TNS 0
                           resized; every signal wire taken off
detailed route     ..      the flow's do-5_2_route from the guides     see below
=================  ======  ==========================================  ===================================

The steps are the committed ones. This run was driven by hand, step by step, in a variant
folder of its own (eco_noclk) with the committed command lines and a copy of eco.tcl frozen
for the run: a session reads its script line by line, and one session stopped on an edit
made while it ran ("incomplete command at end of file"). That session's step was run again.

Tried and left out
~~~~~~~~~~~~~~~~~~

- A hold margin of 25 ps at FF, as the global-route sessions use, put 965 repair buffers and
  2,054 chain buffers on endpoints within 25 ps. The steps read the routed extraction, on
  which hold matched sign-off's in top-route-14 (-13.9 ps at FF), so 12 ps now covers the
  new route alone: 76 buffers.
- A flat margin of 15 ps listed 245 pins, most at 12 to 15 ps after the hold steps; 10 ps
  lists the 44 that flat timing alone sees.
- Clock balance edits. The clk_core arrivals at every flop of top-route-14 at SS (a probe
  of the sign-off netlist) spread from 488.4 to 614.1 ps: region 4's registers, in the
  scoreboard and packer, at 608.8 to 614.1 ps and its gated registers up to 610 ps; lane 2's
  flops up to 603.4 ps (its clk_core pin at 449.8 ps, 22 to 37 ps after the others'); lane
  6's from 488.4 ps (pin at 393.4 ps). One pad out of region 4's tap and of lane 2's, and
  one added ahead of lane 6's tap, would have put every flop inside 507 to 596 ps. On the
  extraction of the unedited wires, though, the clock gates' clock in region 4 moved 52 ps
  for the one pad of 26 ps, setup fell from -32.7 to -56.5 ps at the gates' enables, and
  taking a second pad out of region 4's register subtree left the worst path's launch where
  it was. No repair could be judged on those figures, and setup repair in the session that
  made the edits stopped on an assertion in sta's required times. The edits stay possible
  (ZAE_ECO_CLOCK_EDITS, step clock) and are not used; the balance belongs to the tree stage.

Round 1: route and flat timing
------------------------------

The flow's detailed route from the guides took 32:52 at 8 threads and ended clean, with no
antenna violations:

::

   [INFO DRT-0199]   Number of violations = 5596.     (end of the first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Flat timing of the finished database (``make flat-timing``, flow netlist and extraction):

=======================================  ==================  ==================
Figure                                   top-route-14        round 1
=======================================  ==================  ==================
func SS setup WNS, TNS                   -32.7, -331.1 ps    -151.0, -810.8 ps
func hold, SS and FF                     -8.9, -19.6 ps      +21.0, +7.2 ps
shift hold, SS and FF                    -65.6, -50.3 ps     +9.1, -6.3 ps
clk_core insertion at SS                 614.1 ps            613.8 ps
clk_core skew at SS, FF                  125.7, 87.2 ps      122.6, 86.3 ps
=======================================  ==================  ==================

Hold came in, but setup went out. The worst path, read with a probe on that netlist:

::

   1   26.2  626.0  262.4 1505.0 ^ wire32708/Y (HB1xp67_ASAP7_75t_R)
   2   17.5   87.2  214.4 1719.4 ^ place14592/Y (BUFx5_ASAP7_75t_R)
                                        -151.0   slack (VIOLATED)   u_west_arm.bk_data[423]/D

The setup step sources the hold steps' cell list, which frees the HB delay cells, and its
slew repair took HB1xp67 as a long-wire buffer. In the steps after it, that new net had no
wire parasitics (the extraction does not know it), so nothing saw the 26 fF. The same kind
of buffer made the next four misses (-116.4 to -62.3 ps). The other 29 misses, -41.4 to
-0.2 ps, include clock-gate enables that the last step had left at +10 ps or more.

A probe loaded the third step's database with the extraction, once as it stands and once
with a placement estimate made first: both left 0.00 fF of wire on the new nets, so
read_spef clears what the estimate made.

Changes for round 2 (ab7faa0): the HB cells are barred outside the hold steps, and a second
round runs the same steps from round 1's routed and extracted database, where its edits are
fewer and are timed on real wires. Sign-off run top-4 was started on round 1 and stopped
once flat timing had read these figures.

Round 2
-------

Round 2 ran the committed steps of ab7faa0 on round 1's routed database (variant folder
eco_r2, by hand as in round 1):

=================  ======  ==========================================  ===================================
Step               Corner  What it did                                 Worst slack after (session's view)
=================  ======  ==========================================  ===================================
setup              SS      from -151.0 ps (TNS -810.8 ps): slew         setup +10.7 ps, TNS 0
                           repair on 10 nets (7 resized, among them
                           the HB1xp67 wire buffers, 8 buffers);
                           setup repair: 23 buffers, 2 clones
hold, func         FF      6 hold buffers for 6 endpoints              hold +12.0 ps (from +10.5 ps)
hold, shift        FF      none needed                                 hold +12.0 ps
flat hold list     SS, FF  4 top pins under 10 ps, worst +4.3 ps        ..
setup and route    SS      4 BUFx2 on those pins; 1 buffer, 1 resize   setup +10.6 ps (from +6.5 ps)
detailed route     ..      31:03 at 8 threads, 0 violations, no         ..
                           antenna violations
=================  ======  ==========================================  ===================================

Flat timing of the finished database (``make flat-timing``):

=======================================  ==================  ==================  ==================
Figure                                   top-route-14        round 1             round 2
=======================================  ==================  ==================  ==================
func SS setup WNS, TNS                   -32.7, -331.1 ps    -151.0, -810.8 ps   -19.9, -31.2 ps
func hold, SS and FF                     -8.9, -19.6 ps      +21.0, +7.2 ps      +20.7, +7.2 ps
shift hold, SS and FF                    -65.6, -50.3 ps     +9.1, -6.3 ps       +18.0, -6.8 ps
clk_core insertion at SS                 614.1 ps            613.8 ps            613.7 ps
clk_core skew at SS, FF                  125.7, 87.2 ps      122.6, 86.3 ps      125.7, 86.5 ps
=======================================  ==================  ==================  ==================

The two setup misses left are the reset into lane 7's divider,
u_core_reset_sync.reset to u_lane_div7.count[0] and [1] (-19.9 and -11.4 ps). The divider
is clocked at lane 7's tap (454.6 ps at SS) and the synchronizer at 616.2 ps, so the path
has 338 ps less than a cycle, and it crosses the die. Three of its buffers are new in round
2 (wire32704 resized from HB1xp67, wire32876 and wire32875), whose nets the steps saw bare.

Round 3, tried
~~~~~~~~~~~~~~

A third round on round 2's routed database (variant folder eco_r3, the same steps) saw the
same two misses in its setup step and then stopped in repair:

::

   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_92114_/Y' and net
   '_51169_' at grid (92055, 138225): found route to 1 pins, expected 3

The net is on the divider's reset path. Rounds 1 and 2 did not meet this error. The flow
stays at two rounds, and sign-off top-5 reads round 2.

Sign-off
--------

Sign-off run top-5 (``signoff run signoff/zae_top.toml -j 8 --record --out build/signoff/top-5``)
on round 2's database:

::

   FAIL  electrical   13 of 14 items passed, 3805 s
           fail pending/*: nothing fails under the pending row zae_top:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 3807 s
           fail setup/func/SS: -0.019853 ns (at least 0), u_clocking.u_core_reset_sync.reset$_DFF_P_/QN
           to u_clocking.u_lane_div7.count[0]$_SDFF_PP1_/D; 2 of 33596 endpoints miss, by 0.03123 ns in all
   SIGNOFF FAIL zae_top (not signed off): 27 passed; failed: electrical; open: slack

The row was taken out of signoff/pending, and the electrical check alone
(``--only electrical --out build/signoff/top-5-electrical``) passed 13 of 13 items, with
the worst slew 275.5 ps at SS (limit 320).

=======================================  ==================  ==================
Figure                                   top-3               top-5
=======================================  ==================  ==================
setup, func, SS                          -32.7 ps, 35 ep     -19.9 ps, 2 ep
setup TNS, func, SS                      -331.1 ps           -31.2 ps
hold, worst corner and mode              -13.9 ps (FF)       +9.8 ps (shift, FF)
slew, worst pin at SS                    340.8 ps            275.5 ps
clock-pin slew, TT                       47.7 ps             47.8 ps
IR drop                                  1.06%               1.06% (VSS), 0.77% (VDD)
power                                    87.2 mW             87.2 mW
=======================================  ==================  ==================

Every other check passed as in top-3: DRC on 548 windows, LVS, mutants 90% (control 85%),
coverage 98.2% of lines and 95.9% of branches.

Own checks on this database: flat timing as above; scan flush PASS (40 chains, 30,384
flops); channels 11.88 um and SLVT share 0% PASS; checks-selftest PASS. The top places
79,700 cells, 163,868 with the eight lanes.
