.. Written by scripts/crossing_report.py (make crossing-report) from flat timing's func logs in build/checks/flat_timing.

Crossing skew between clk_core and clk_lane
===========================================

Each lane has registers on clk_core and on its own divided clock, clk_laneK, and every
functional path between the two clocks runs from one such register to another. The skew
of a pair is the clk_lane register's clock arrival less the clk_core register's, each
arrival taken as the mean of its early and late arrival, so the SDC's symmetric derates
cancel. Flat timing measures it over every pair, in both directions, on the whole
hierarchy in func mode. The limit is 100 ps at both corners, and the worst pair is the one
furthest from zero.

====  ======  =========  =============  ==========  ============  ==============================================  =================================================
Lane  Corner  Path ends  Range (ps)     Worst (ps)  Direction     clk_core register                               clk_lane register
====  ======  =========  =============  ==========  ============  ==============================================  =================================================
0     SS      1,202      16.3 to 58.8   58.8        core to lane  ``u_lane0/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane0/u_sequencer.current_unit[5]$_DFFE_PP_``
0     FF      1,202      -11.0 to 32.0  32.0        core to lane  ``u_lane0/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane0/u_sequencer.current_unit[5]$_DFFE_PP_``
1     SS      1,202      24.8 to 61.5   61.5        core to lane  ``u_lane1/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane1/u_sequencer.current_unit[5]$_DFFE_PP_``
1     FF      1,202      6.8 to 33.1    33.1        core to lane  ``u_lane1/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane1/u_sequencer.current_unit[5]$_DFFE_PP_``
2     SS      1,202      23.3 to 60.0   60.0        core to lane  ``u_lane2/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane2/u_sequencer.current_unit[5]$_DFFE_PP_``
2     FF      1,202      6.0 to 32.3    32.3        core to lane  ``u_lane2/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane2/u_sequencer.current_unit[5]$_DFFE_PP_``
3     SS      1,202      25.6 to 62.3   62.3        core to lane  ``u_lane3/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane3/u_sequencer.current_unit[5]$_DFFE_PP_``
3     FF      1,202      7.2 to 40.6    40.6        lane to core  ``u_lane1/u_bank.read_word[163]$_DFF_P_``       ``u_lane3/u_gearbox.holding[221]$_DFF_P_``
4     SS      1,202      18.2 to 56.7   56.7        core to lane  ``u_lane4/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane4/u_sequencer.current_unit[5]$_DFFE_PP_``
4     FF      1,202      -14.9 to 30.9  30.9        core to lane  ``u_lane4/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane4/u_sequencer.current_unit[5]$_DFFE_PP_``
5     SS      1,202      14.0 to 58.9   58.9        core to lane  ``u_lane5/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane5/u_sequencer.current_unit[5]$_DFFE_PP_``
5     FF      1,202      -10.5 to 31.9  31.9        core to lane  ``u_lane5/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane5/u_sequencer.current_unit[5]$_DFFE_PP_``
6     SS      1,202      8.5 to 58.5    58.5        core to lane  ``u_lane6/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane6/u_sequencer.current_unit[5]$_DFFE_PP_``
6     FF      1,202      -7.4 to 31.6   31.6        core to lane  ``u_lane6/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane6/u_sequencer.current_unit[5]$_DFFE_PP_``
7     SS      1,202      0.5 to 57.5    57.5        core to lane  ``u_lane7/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane7/u_sequencer.current_unit[5]$_DFFE_PP_``
7     FF      1,202      -1.5 to 31.3   31.3        core to lane  ``u_lane7/u_sequencer.die_unit[50]$_DFFE_PP_``  ``u_lane7/u_sequencer.current_unit[5]$_DFFE_PP_``
====  ======  =========  =============  ==========  ============  ==============================================  =================================================

Every lane is within the limit at both corners, at most 62.3 ps at SS and 40.6 ps at FF.
