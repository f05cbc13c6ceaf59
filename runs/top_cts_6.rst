top-cts-6 and top-cts-7: the trunk on the clock-gated top
=========================================================

Both runs start from the top-place-6 database (synthesis with clock gating and the
scoreboard fix of 9ca6073, scan chains, the new floorplan) and the lane views of
lane-route-6. The lane views changed after the top's placement, so the stage stamps
would have synthesized the top again. The clock tree stage was therefore run through
ORFS directly (``do-cts``, then ``hold.tcl``), not through ``make zae_top-cts``.

What the tree does
------------------

The 500 clock gates from synthesis were sized and cloned ahead of the tree
(``clock_gates.tcl``: 490 clones), and the twelve register regions, the lane taps
and the trunk were built as in top-cts-5. Equalization then padded every tap to the
latest one at SS (estimate, placement parasitics, clock wires on M5):

::

   zae_top: round 1 clk_tap_lane7       628.0 ps, 0 pads clk_lane 239.8 ps after clk_core
   zae_top: round 1 clk_tap_lane0       622.4 ps, 0 pads clk_lane 130.8 ps after clk_core
   zae_top: round 1 clk_tap_region8     599.0 ps, 1 pads

The latest tap is still lane 7 (W3), whose clk_core pin is reached at about 446 ps and
whose registers follow 182 ps later. Every region and lane mean sits between 599 and
628 ps, so the clk_core insertion target of 600 ps is missed by about 30 ps at the
mean, and by more at the latest register.

The clk_lane pin of each lane comes 126 to 131 ps after its clk_core pin on lanes 0,
1, 4 and 5, and 171 to 240 ps on lanes 2, 3, 6 and 7 (late path at SS). The plan and
the lane's constraints assume about 55 ps. The divider path (scan flop, inverter,
AND-OR mux and BUFx4) is slower than the AND-OR copy on the clk_core branch by more
than the plan allowed, and on the far lanes the divider cells sit further from the tap.
This is not yet understood in full and is the next item for the clock plan.

Repair
------

top-cts-6 repaired setup and hold in one session with both corners loaded. Hold repair
chased a false miss of 412 ps into clk_cfg (the divided clock takes the slow latency
up to its divider at the fast corner too) and had inserted 2,256 buffers after 1,110
rounds without moving the worst slack. We stopped it.

top-cts-7 repaired setup only after the tree (WNS +0.9 ps, TNS 0 at SS, estimate), then
hold in a session with the fast corner alone (``flow/zae_top/hold.tcl``). That session
found real misses, at most -187 ps:

=====================================================  ==========
Hold misses at FF before repair (endpoints)            count
=====================================================  ==========
clk_core, scan input of a flop (SI)                    1,255
clk_core, data input                                   632
clk_cfg, data and scan inputs                          118
zone table SRAM inputs                                 about 60
=====================================================  ==========

The worst are clk_core to clk_cfg. clk_cfg reached its registers at about 550 ps at FF
against 362 ps for the clk_core registers that feed them. Of that, 101 ps was one wire:
the tree builder rooted clk_cfg's tree in two places up to 270 um from the divider, and
the wrapper's BUFx4 drove both wires. The divider also hangs on its trunk node with no
pads, and its own path (flop, inverter, mux, buffer) adds about 140 ps at FF. The next
run gives clk_cfg a tap at the middle of its registers, as the regions have.

The scan inputs miss because neighbours in a chain sit under different taps, and the
pads that equalize the taps at SS scale differently from the trunk at FF. The lane
dividers' own flops, at the taps, arrive about 140 ps before the region registers and
feed their chain neighbours. Hold repair was fixing these at about 1,900 buffers
(-132 ps left) when we stopped it to change clk_cfg.

Not measured: global route, routed timing, and every figure over the lanes' own
registers. These runs decided the clock gate handling, the split of setup and hold
repair, and the clk_cfg tap.

top-cts-8: clk_cfg tap, and the gated registers read in full
------------------------------------------------------------

top-cts-8 is top-cts-7 with the clk_cfg tap (941d8a4). Its hold session, with the fast
corner alone, found 10,277 endpoints under the 15 ps margin and a worst slack of
-187 ps, and stalled at -132 ps on the chain link out of lane 5's divider flop after
7,900 buffers (TNS -3.8 ns, no longer falling). We stopped it, and the dividers' flops now
stay out of the chains (f9f0329, from the next placement on).

We then read every register's clock arrival on the tree stage's database (before hold
repair, placement parasitics, one corner per session):

================  ===========================  ===========================
Clock             SS                           FF
================  ===========================  ===========================
clk_core          319 to 991 ps, mean 711 ps   208 to 665 ps, mean 434 ps
clk_cfg           834 to 991 ps, mean 856 ps   521 to 665 ps, mean 539 ps
================  ===========================  ===========================

==========================  ======  ======  ======  ======  ======  ======  ======  ======
clk_lane after clk_core     lane 0  lane 1  lane 2  lane 3  lane 4  lane 5  lane 6  lane 7
==========================  ======  ======  ======  ======  ======  ======  ======  ======
SS, ps                      130.7   126.4   196.6   170.5   125.9   128.0   198.8   239.6
FF, ps                      64.6    62.7    96.7    84.0    61.7    63.7    97.8    115.9
==========================  ======  ======  ======  ======  ======  ======  ======  ======

The equalization rounds read 599 to 628 ps, because they sample only the registers
that hang on a region's tree. The registers behind clock gates were not in the sample,
and they are far later: the gate clones group their flops in serpentine order over
rows of 5.4 um that span the die's width, so a clone can drive sixteen flops spread
over hundreds of micrometres with no tree. That suits the lane, which is 59 um wide,
and not the top. The top needs clusters formed in two dimensions (or trees below its
larger gates), and the equalization must sample the gated registers too. clk_cfg is
still about 145 ps behind clk_core at SS.

Global route on top-cts-8
-------------------------

Global route ran on the tree stage's database of top-cts-8 (setup repaired, hold not),
without its own repair, to judge the new floorplan:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3797983        336670            8.86%             0 /  0 /  0
   M3             4884655        510931           10.46%             0 /  0 /  0
   M7             2038635          5280            0.26%             0 /  0 /  0
   Total         20384298       1246966            6.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 853931 um

top-cts-5 had not converged (35,468 overflow after 25 rounds), nearly all on the south
lanes' channel nets. With the south lanes 30 rows clear of the edge, their port buffers
stand below them and every channel wire drops straight to its pin, so the overflow is
gone. Timing was not read at this stage, because hold was not repaired.

top-cts-9: compact gate groups, dividers out of the chains
----------------------------------------------------------

top-cts-9 starts from a new placement (top-place-9: the dividers' flops stay plain, out of
the chains). Ahead of the tree, a gate is now cloned whenever its flops number more than
sixteen or lie more than 30 um apart (half-perimeter), and each clone takes a group found
by halving the flops along the longer side of their area. On top-place-9 this gives
1,154 clones, and the half-perimeter of a gate's net fell from a median of 21 um, 83 um
at the 95th percentile and 211 um at most (row grouping) to 13, 29 and 48 um. The
equalization now samples the gated flops of each region as well.

Setup after the tree: WNS +0.3 ps, TNS 0 at SS (estimate). Hold was not repaired in this
run. Arrivals read as for top-cts-8:

=============================  ===========================  ===========================
Clock                          SS                           FF
=============================  ===========================  ===========================
clk_core, top registers        319 to 791 ps, mean 677 ps   207 to 524 ps, mean 415 ps
clk_cfg                        726 to 791 ps, mean 745 ps   469 to 524 ps, mean 485 ps
clk_lane after clk_core, pins  117.5 to 119.9 ps            57.6 to 59.8 ps
=============================  ===========================  ===========================

The latest registers moved from 991 to 791 ps and clk_cfg from 834 to 991 ps to 726 to
791 ps, and the eight lanes now see the same offset between their clock pins, since the
divider flops are plain DFFHQN cells placed at each tap. Both insertion targets are still
missed, and the offset is about twice the 55 ps that the lane's constraints assume at SS
(at FF it is 58 to 60 ps).
