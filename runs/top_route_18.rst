top-route-18: slew repair after the route stage's last route
=============================================================

Sign-off top-8 on top-route-17 failed one check, electrical, on one pin: the input of the
BUFx2 ``eco_flat_u_lane7_scan_in_3__032692`` that the route stage's flat hold step had put
beside lane 7's scan_in[3] pin read 462.5 ps of slew at SS (limit 320). Its driver, the
input buffer ``input830`` (BUFx3) south of lane 7, reached it over 132 um and 35.0 fF of
wire after the second ECO round's route; the first round's extraction had 24.6 fF on the
same connection, and no step after the second round's route checked slew.

Change
------

Commit 7f50952 adds a last step to the route stage (eco.tcl, step ``slew``; top.mk,
``eco_slew``): on the extraction of the threshold step, which is that of the database that
goes to sign-off, ``repair_design`` with a margin of 10% of each slew and capacitance limit.
Only the nets of the cells that it adds or resizes are routed again, by the flow's own
detailed route around the other wires; with no change the stage keeps its database.

The first route after the step stopped 14.6 minutes in on a pin that the step had not
touched::

  [ERROR DRT-1231] Pin u_engine.u_tag_table.zone\[473\]$_DFFE_PP_/D does not have access point

so commit 96ae5c6 lets the route try again, up to four times in all, after taking the wires
off the nets of the pins that the router names (eco.tcl, step ``unwire``).

Run
---

The step ran on top-route-17's route stage (the rounds and the threshold step of a5464b1,
which 96ae5c6 leaves as they were), as two pieces of the committed recipe (the first up to
the failed route, then the unwire step and the retried route), eight threads, 14:17 to 15:02;
then ``make zae_top-finish``, 15:02 to 15:20.

===================  ==========================================================================
step                 result
===================  ==========================================================================
slew step            ``RSZ-0034 Found 1 slew violations``, ``RSZ-0038 Inserted 1 buffers in 1
                     nets``: wire32694 (BUFx2) at (31.2, 404.7) um, 7 um from input830, which
                     legalization moved 27.8 um from where the repair put it; setup +6.2 ps
                     and hold +22.1 ps at SS before and after (the step's own timing)
route, attempt 1     DRT-1231 above after 14.6 min
unwire               1 net
route, attempt 2     193 violations after the first pass, 0 after the fifth; 23.0 min
===================  ==========================================================================

In sta on the final database and its extraction (func, SS), the pin that failed now reads
269.8 ps, with the new buffer's output net at 22.2 fF of wire and the input buffer's at
1.1 fF.

Flat timing (``make flat-timing``) is as on top-route-17, since the new buffer is on a scan
input: func SS setup +6.2 ps, TNS 0, hold +22.1 ps; func FF hold +7.1 ps; shift hold +13.1 ps
at SS and +9.6 ps at FF; clk_core insertion 599.2 ps and skew 103.4 ps at SS (FAIL), 85.1 ps
at FF; crossing skew at most 85.8 ps at SS and 47.4 ps at FF.

Sign-off top-9
--------------

``signoff run signoff/zae_top.toml -j 7 --record --out build/signoff/top-9`` on the finished
database, 15:20 to 16:40, beside the tree branch's run (runs/top_route_19.rst). It was
stopped after 14 checks, once its verdict could no longer be a pass. Every check passed but
electrical, which failed only on the pending row written for top-8::

  FAIL  electrical   13 of 14 items passed, 3686 s
          fail pending/slew/*: nothing fails under the pending row zae_top:electrical:slew/*: remove the row

so the slew miss is gone, and commit 9e09f15 takes the row out. The checks that passed:
lock, size, design, structure, crossings, equiv, bench, placement, lvs, parasitics, slack,
corners and coverage. Those not reached: grid, gatesim, power, macros, rtl, exceptions,
clocks, constrained, sdc, ir, mutants, routing, drc, levels and goals. The own checks ran
beside it: flat timing FAIL on the skew alone (above), scan flush PASS (40 chains, 30,384
flops), SLVT share PASS, channel widths PASS, clock slew with nothing to measure.
