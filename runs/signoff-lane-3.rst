signoff lane-3: the lane with clock gates as leaf drivers
=========================================================

``signoff run signoff/zae_lane.toml -j 6 --record`` on the lane of lane-route-7 (clock
gates sized and cloned ahead of the tree, clone nets of their own names, hold margin
12 ps; flow as of b6248d4, bench as of 9ca6073). This is the lane's recorded run
(runs/signoff.csv).

::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row zae_lane:record: remove the row
   SIGNOFF FAIL zae_lane (not signed off): 27 passed; failed: record; open: mutants

The record check failed only on our own stale pending row, which is removed. Mutants
stay open: 25 of 30 general mutants caught (bar 26), up from 24 in lane-2, because the
CRC-burst phase is back in the bench. The five general survivors are all in the die
sequencer.

=====================================  ==============  ==============  ==========
Figure                                 lane-2          lane-3          limit
=====================================  ==============  ==============  ==========
setup slack, func, SS                  +165.7 ps       +243.0 ps       >= 0
hold slack, func and shift, FF         +2.9 ps         +7.8 ps         >= 0
mean clock arrival, clk_core, SS       234.7 ps        169.7 ps
mean clock arrival, clk_lane, SS       294.7 ps        222.3 ps
clock skew                             46.8 ps         52.1 ps
clock-pin slew                         23.7 ps         59.8 ps        60 ps
placed cells                           10,459          10,172
utilization                            63.6%           62.8%
static IR drop                         0.11%           0.11%           1%
power                                  7.97 mW         7.89 mW
DRC, router violations                 0, 0            0, 0
=====================================  ==============  ==============  ==========

The clk_lane arrival includes the 55 ps source latency of the lane's constraints. The
clock-pin slew is now 0.2 ps inside the kit's 60 ps limit, because a gate clone drives
up to sixteen flops with no buffer. Larger clones should be split further, or driven
one size up, before the lane changes again.
