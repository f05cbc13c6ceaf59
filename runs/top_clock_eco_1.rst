Top clock ECO after session 14's layout
=======================================

Session 14's ``make signoff`` at fa4ad0b left the top with two sign-off misses and two own
misses. The bench list had 14 runs where sign-off allows 12, which the bench fixes (the
limits and states tests became phases of the zones and protocol runs). The rest were in the
clock tree::

    fail slew/func/TT: 97.142 ps (at most 60), u_clocking.u_cfg_div.clk_out$_SDFF_PP0_/CLK; 1 of 14892 pins over
    result arrival clk_core 22557 601.5 u_lane3/u_bank.low_half[83]$_DFFE_PP_/CLK 496.9 u_lane7/u_sequencer.die_unit[29]$_DFFE_PP_/CLK

so clk_core's insertion (601.5 ps at SS, limit 600) and skew (104.6 ps, limit 100) missed
in flat timing.

Cause
-----

The clk_cfg divider's flop and its bypass mux are placed among the clk_cfg registers, and
the feed buffer that drives them stands at the third south trunk buffer, 117 um away. The
flop's clock pin sat at the end of that wire.

The lane trees are copies of one layout, so every lane spreads 47.2 ps from its earliest to
its latest clk_core flop. The spread between lanes is in the taps. The tree stage balanced
them to 535.0 to 550.0 ps of mean lane arrival on its placement estimates, and after routing
the lanes' clk_core pins arrived between 368.0 ps (lane 7) and 425.2 ps (lane 3), 57 ps
apart. The west lanes came early and the far south lanes late. The route stage's clock
balance by threshold found nothing to swap (no cell above lanes 6 and 7 could slow down
without a register below it passing the latest), so it left the spread as it was.

Per-lane arrivals read in an sta session on session 14's sign-off netlists and extractions
at func SS (ps, clk_core flops):

=====  ===============  ==========================================
Lane   Session 14       With the edits, same extraction (estimate)
=====  ===============  ==========================================
0      518.6 to 565.8   518.6 to 565.8
1      545.4 to 592.6   545.4 to 592.6
2      545.3 to 592.5   545.3 to 592.5
3      554.3 to 601.5   548.0 to 595.2 (tap BUFx12f)
4      527.0 to 574.2   527.0 to 574.2
5      513.8 to 561.0   513.8 to 561.0
6      497.6 to 544.8   521.2 to 568.4 (one pad)
7      496.9 to 544.1   519.1 to 566.3 (one pad)
top    502.2 to 593.3   502.2 to 593.3
=====  ===============  ==========================================

Lane 3's path carries one BUFx4 pad (about 28 ps) between the trunk buffer and the tap.
Taking it out would gain the most, but its input is the trunk net, which would then be
routed again. An SLVT tap or trunk buffer is not possible, since the top's flow loads only
LVT and RVT cells, and in the sta session the third south trunk buffer as SLVT took setup
at a clock gate enable below it from +8.2 to +0.3 ps. A BUFx12f in place of the BUFx8 tap
gave 6.3 ps.

Fix
---

The edits run between the route and finish stages (flow/zae_top/finish.mk,
flow/zae_top/eco_clock.tcl) on the route stage's database, which is kept aside so that the
edits never stack. A BUFx4 stands beside the divider's flop, lanes 6 and 7 each get a BUFx4
pad ahead of their taps, and lane 3's tap becomes a BUFx12f. Only the new and resized cells
are legalized, and the flow's detailed route routes their nets (10.5 minutes, 0
violations). The top's stages up to route were kept from session 14's run, since no input of
theirs changed.

First attempt (b6e4804)
-----------------------

The first attempt put the BUFx4 ahead of the flop's clock pin alone. ``make signoff``
passed the lane (28 checks) and the top's sign-off, stopped by hand after its timing
checks, read::

    FAIL  slack        35 of 36 items passed, 1258 s
            fail hold/shift/FF: -0.004488 ns (at least 0), u_config.idle_limit_cfg[3]$_SDFFE_PP0P_/QN to u_config.idle_limit[3]$_SDFFE_PP0P_/D; 13 of 33614 endpoints miss, by 0.02646 ns in all

All 13 endpoints are clk_cfg to clk_core transfers in shift. In shift the bypass mux
takes the feed, and the feed net, routed again with one load fewer, brought clk_cfg about
5 ps sooner. The clk_cfg endpoints' worst hold in the same run was +17.7 ps at FF in
shift, so clk_cfg could come later by some picoseconds without a new miss. The BUFx4
therefore drives the mux as well (3d63f8d). It is made and connected in the database,
since insert_buffer refuses the dont_touch mux.

On the first attempt's database, flat timing in an sta session with the flow's extraction
of the top read clk_core at SS from 502.2 to 595.2 ps (lane 3 at 548.0 to 595.2, lanes 6 and
7 at 522.4 to 569.7), and setup at func SS +4.6 ps, at the clock gate enable that ing_dat_valid
drives (+8.2 ps before the edits).

Second attempt (3d63f8d)
------------------------

``make signoff`` at 3d63f8d (build/signoff/chain.log, 17:09 to 19:48 UTC) kept the top's
stages up to route, redid the clock edits and the finish stage (detailed route of the edited
nets 0 violations), and ran both sign-off runs and every own check::

    SIGNOFF PASS zae_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 774 s
    PASS  clocks       13 of 13 items passed, 2230 s
            slew/func/TT: 47.988 ps (at most 60), u_engine.u_tag_table.start[39]$_DFFE_PP_/CLK; 0 of 14892 pins over
    SIGNOFF PASS zae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing in the chain then failed on its own check that every crossing pair lies in one
lane::

    flat-timing: FAIL clk_lane0 fast: 2 path(s) whose ends lie outside the lane, such as u_lane2/u_sequencer.sl_die[1]$_SDFFE_PN0P_/CLK u_lane0/u_gearbox.holding[102]$_DFF_P_/CLK

and the same in every lane but lane 2. The two paths of each lane run from its last scan
flop (``u_gearbox.holding[102]``) to the top's ``scan_out`` port, timed in func mode too, and
their target clock pin is the reference register of that port's output delay,
``u_lane2/u_sequencer.sl_die[1]`` (an sta session on the same data listed them). Reading the
paths first in the session did not change it. Taking the capture register from the
endpoint's own cell did (31967a5): a port end then names no register and is left out, as a
port start already was, every lane has 1,200 crossing pairs at both corners, none outside
its lane, and ``make flat-timing``, ``make crossing-report`` and ``make handoff-timing`` pass
on the chain's sign-off netlists and extractions. The loop still reads a pair outside one
lane once more from a search of its endpoint, which that run
did not need. The chain has not rerun with the corrected script.

=====================================  ===================  ===================
Figure (SS unless named)               Session 14, fa4ad0b  Session 15, 3d63f8d
=====================================  ===================  ===================
top sign-off                           FAIL (design,        PASS, 29 checks
                                       clocks)
clock-pin slew at TT, top              97.1 ps              48.0 ps
top setup, func SS                     +4.5 ps              +4.2 ps
top hold, FF                           +12.1 ps             +12.3 ps
clk_core latest flop                   601.5 ps (lane 3)    595.2 ps (lane 3)
clk_core earliest flop                 496.9 ps (lane 7)    502.2 ps (top)
clk_core skew                          104.6 ps             93.0 ps
clk_cfg latest flop                    679.1 ps             687.6 ps
flat setup, func SS                    +8.2 ps              +6.5 ps
flat hold, shift FF                    +8.5 ps              +8.5 ps
crossing skew, worst                   93.7 ps SS,          93.7 ps SS,
                                       50.2 ps FF           50.2 ps FF
=====================================  ===================  ===================

``make checks-selftest`` on these results saw every own check fail on its bad input but
hand-off timing, whose bad input (ing_dat_data[120]'s hold budget at FF set to -30 ps)
still held, because the port has 41.9 ps of hold at FF here. With -300 ps it fails as it
must (``hold -258.1 ps against 3.7 ps in flat timing``); only that case was run again.

Not run: a ``make signoff`` from an empty build folder. The top's stages up to route are
those of session 14's run, whose inputs the stage signatures show unchanged.
