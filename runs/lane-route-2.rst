lane-route-2: M5 straps at half pitch for the lane's share of IR drop
=====================================================================

The lane may spend 1% of the supply on static drop, and the flow's own
estimate in lane-route-1 already reached 0.96% on VSS at WC. Most of that
drop lies along the M1 and M2 rails between the M5 straps, 5.4 um apart, so
we halved the M5 pitch to 2.7 um and kept M6, which carries the block's supply
pins, at 5.4 um. The M5 straps then take about 7% of the M5 tracks, against
20% routing use overall at global route.

The same run also took the SRAM keep-out from ``MACRO_ROWS_HALO_Y`` in place
of a second copy of the number, which left the floorplan as it was.

::

   Worstcase IR drop: 2.98e-03 V      (VDD, was 5.12e-03)
   Worstcase IR drop: 3.06e-03 V      (VSS, was 6.03e-03)
   [INFO DRT-0199]   Number of violations = 0.

====================================  ============  ============
Figure                                lane-route-1  lane-route-2
====================================  ============  ============
IR drop VDD, flow estimate at WC      0.81%         0.47%
IR drop VSS, flow estimate at WC      0.96%         0.49%
Setup WNS clk_core, SS (registers)    +193.3 ps     +196.0 ps
Setup WNS clk_lane, SS (registers)    +291.4 ps     +289.5 ps
Setup WNS clk_lane, SS (any path)     +161.2 ps     +114.8 ps
Hold WNS, FF                          +2.3 ps       +7.3 ps
DRC markers after detailed route      0             0
Cells                                 11,736        11,756
Utilization                           64.9%         64.9%
====================================  ============  ============

The worst clk_lane path of either run starts at scan_en and ends on the test
enable of a clock gate. The flow leaves scan_en free with the core-side
budget of 400 ps, while sign-off holds it low in func and times it against
clk_test (10 ns) in shift, so that figure binds only the flow. The two runs
differ by that path's placement, and both meet.

Not checked: the sign-off drop at TT with the workload's activity and the
SRAM's 4 mW, which signoff's ir check measures. The RTL changed again after
this run (bank, gearbox and sequencer), so these figures stand for the RTL
whose finish signature begins ``73d07f7f9d41``.
