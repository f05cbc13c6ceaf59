lane-route-1: first lane to GDS
===============================

This run took the lane from synthesis to GDS with the fixes of lane-cts-1, on
the RTL whose synthesis signature begins ``088053163886``. Global routing had
no overflow and timing met with margin, so detailed routing went ahead.

::

   Total           626405        128313           20.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 93970 um
   [INFO DRT-0199]   Number of violations = 0.
   Worstcase IR drop: 5.12e-03 V      (VDD, flow estimate at WC, 0.63 V)
   Worstcase IR drop: 6.03e-03 V      (VSS)

Timing after extraction, read per corner (``make report-finish``), in ps:

==========  =============  =========  ==============  ==============
Clock       Setup WNS, SS  TNS, SS    Hold WNS, FF    Hold WNS, SS
==========  =============  =========  ==============  ==============
clk_core    +193.3         0          +2.3            +19.1
clk_lane    +161.2         0          +4.2            +22.8
==========  =============  =========  ==============  ==============

The worst clk_lane setup path starts at the scan_en port, which the flow's
SDC leaves free and which sign-off holds low in func. Among register paths
the worst are these:

=========  ==========================================  =======  ============================
Clock      Path                                        Slack    RTL
=========  ==========================================  =======  ============================
clk_core   ``u_sequencer.slot_done[14]`` (clk_lane)     +193.3   zae_lane_sequencer.sv,
           to ``u_sequencer.credit_returned[15]``               credit return: the 16-way
                                                                pick of ``credit_pending``
clk_lane   ``u_bank.read_toggle`` (clk_core) to         +291.4   zae_lane_bank.sv to the
           ``u_sequencer.current_fetched[4]``                   sequencer's fetch tracking
=========  ==========================================  =======  ============================

The credit path has 15 cells (840 ps at SS) and starts on clk_lane, whose
clock reaches it 84 ps after clk_core reaches the capturing register. It is
the first path to watch if the sequencer grows. Registering
``credit_pending`` on clk_core before the pick would halve it.

==================  ===============
Stage               Elapsed
==================  ===============
synthesis           2 min 41 s
floorplan           35 s
placement           69 s
clock tree          27 s
global route        77 s
detailed route      10 min 51 s
finishing and GDS   about 1 min
==================  ===============

The cell count is 11,736 with 1,434 hold cells (HB4xp67), the utilization
64.9% and the Vt mix 76.5% RVT and 23.5% LVT, with no SLVT.

Not checked: the IR drop above is the flow's own estimate at WC, not the
sign-off figure at TT with the workload's activity. At 0.96% on VSS it sits
close to the lane's 1% share, so lane-route-2 halves the M5 strap pitch.
Hold at FF after extraction (+2.3 ps) is thinner than the 8 ps margin that
repair used, and flat timing was not run.
