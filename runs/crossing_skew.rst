.. Written by scripts/crossing_report.py (make crossing-report) from flat timing's func logs in build/checks/flat_timing.

Crossing skew between clk_core and clk_lane
===========================================

Each lane has registers on clk_core and on its own divided clock, clk_laneK, and every
functional path between the two clocks runs from one such register to another. The skew
of a pair is the clk_lane register's clock arrival less the clk_core register's, each
arrival taken as the mean of its early and late arrival, so the SDC's symmetric derates
cancel. Flat timing measures it over every pair, in both directions, on the whole
hierarchy in func mode. Both ends of a pair lie in the lane, or the clk_core end at the
top, and the report fails on any other pair. The limit is 100 ps at both corners, and the
worst pair is the one furthest from zero.

====  ======  =========  ============  ==========  ============  ==============================================  ===================================================
Lane  Corner  Path ends  Range (ps)    Worst (ps)  Direction     clk_core register                               clk_lane register
====  ======  =========  ============  ==========  ============  ==============================================  ===================================================
0     SS      1,200      30.7 to 93.7  93.7        core to lane  ``u_lane0/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane0/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
0     FF      1,200      9.9 to 50.3   50.3        core to lane  ``u_lane0/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane0/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
1     SS      1,200      27.3 to 90.3  90.3        core to lane  ``u_lane1/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane1/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
1     FF      1,200      8.5 to 48.8   48.8        core to lane  ``u_lane1/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane1/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
2     SS      1,200      25.8 to 88.8  88.8        core to lane  ``u_lane2/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane2/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
2     FF      1,200      7.5 to 47.8   47.8        core to lane  ``u_lane2/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane2/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
3     SS      1,200      27.5 to 90.5  90.5        core to lane  ``u_lane3/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane3/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
3     FF      1,200      8.4 to 48.7   48.7        core to lane  ``u_lane3/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane3/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
4     SS      1,200      20.8 to 83.7  83.7        core to lane  ``u_lane4/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane4/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
4     FF      1,200      5.2 to 45.6   45.6        core to lane  ``u_lane4/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane4/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
5     SS      1,200      21.6 to 84.6  84.6        core to lane  ``u_lane5/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane5/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
5     FF      1,200      5.6 to 45.9   45.9        core to lane  ``u_lane5/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane5/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
6     SS      1,200      21.8 to 84.8  84.8        core to lane  ``u_lane6/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane6/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
6     FF      1,200      5.7 to 46.0   46.0        core to lane  ``u_lane6/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane6/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
7     SS      1,200      22.8 to 85.8  85.8        core to lane  ``u_lane7/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane7/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
7     FF      1,200      6.2 to 46.5   46.5        core to lane  ``u_lane7/u_sequencer.die_unit[29]$_DFFE_PP_``  ``u_lane7/u_sequencer.upcoming_unit[14]$_DFFE_PP_``
====  ======  =========  ============  ==========  ============  ==============================================  ===================================================

Every lane is within the limit at both corners, at most 93.7 ps at SS and 50.3 ps at FF.
