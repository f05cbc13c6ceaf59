release-2: make signoff from a clean checkout of dcb6d08
========================================================

Run from an empty build folder (`make signoff`, started at 474d3be and brought to dcb6d08
during the lane's synthesis, before any stage of the top; dcb6d08 changes only files of the
top's route stage). Both flows at 12 threads.

* Lane: flow and views in about 25 minutes; its sign-off beside the top's flow (3 cores):
  SIGNOFF PASS zae_lane, 29 passed (not applicable: frozen, antenna, rebuilt, levels,
  faults); setup +236.6 ps, hold +7.5 ps; 0 detailed-route violations.
* Top, from its own logs: global route 0 overflow, setup +19.5 ps and hold +25.1 ps at SS
  after the repair sessions. Route stage (top-route-22, the first whole one with the trunk
  guides): the guides moved clk_trunk_west1 (131.1 um, M5 to M7) and clk_trunk_west0
  (6.3 um, M4 to M6); first detailed route 0 violations in 33 minutes; ECO round 1 from
  -49.7 ps to +10.0 ps in its last step, round 2 from -29.4 ps to +10.9 ps, each route 0
  violations; threshold step -12.9 ps (TNS -29.3 ps) to +10.6 ps with 38 cells to LVT;
  slew step resized one cell; clock balance swaps: both cells found, 2 swapped.
* The top's sign-off (`signoff run signoff/zae_top.toml -j 12`) started at the end of the
  session and was stopped unfinished when the session closed: no verdict. The next session
  ran the chain's last three steps by hand on the same build folder and checkout (see
  below).

Flat timing on the final database (`make flat-timing` in the release checkout: the lane's
sign-off netlist and extractions, the top's 6_final.v and the flow's one extraction for both
corners), excerpt of its output::

    flat-timing: slack of zae_top with every lane (ps)
    mode   corner      WNS        TNS     hold
    func   slow       10.6        0.0     22.7
    func   fast      349.4        0.0      7.5
    shift  slow     6992.0        0.0     14.9
    shift  fast     7290.4        0.0      9.8
    
    flat-timing: clock arrival at the flops in func, mean of early and late (ps)
    clock               corner  flops insertion  limit   skew  limit  latest flop
    clk_cfg             slow      262     603.6    710   23.1    100  u_config.zone_data_low[7]$_SDFFE_PP0P_/CLK
    clk_core            slow    22530     597.2    600   92.7    100  u_lane6/u_sequencer.abort_die[14]$_DFFE_PP_/CLK
    clk_core/generators slow       17     327.4    600   91.9      -  u_clocking.u_lane_div6.count[1]$_SDFF_PP0_/CLK
    clk_lane0           slow      949     614.4    710   46.5    100  u_lane0/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane1           slow      949     600.7    710   46.5    100  u_lane1/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane2           slow      949     614.8    710   46.4    100  u_lane2/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane3           slow      949     603.8    710   46.4    100  u_lane3/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane4           slow      949     610.2    710   46.4    100  u_lane4/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane5           slow      949     603.6    710   46.4    100  u_lane5/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane6           slow      949     629.1    710   46.4    100  u_lane6/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane7           slow      949     611.8    710   46.4    100  u_lane7/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_cfg             fast      262     372.8    710   18.5    100  u_config.zone_data_low[7]$_SDFFE_PP0P_/CLK
    clk_core            fast    22530     371.3    600   66.9    100  u_lane6/u_sequencer.abort_die[14]$_DFFE_PP_/CLK
    clk_core/generators fast       17     215.1    600   54.6      -  u_clocking.u_lane_div6.count[1]$_SDFF_PP0_/CLK
    clk_lane0           fast      949     366.5    710   30.0    100  u_lane0/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane1           fast      949     364.7    710   30.0    100  u_lane1/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane2           fast      949     379.0    710   29.9    100  u_lane2/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane3           fast      949     383.3    710   29.9    100  u_lane3/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane4           fast      949     360.1    710   30.0    100  u_lane4/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane5           fast      949     365.5    710   30.0    100  u_lane5/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane6           fast      949     392.8    710   30.0    100  u_lane6/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    clk_lane7           fast      949     392.7    710   29.9    100  u_lane7/u_sequencer.ch_data[63]$_DFFE_PP_/CLK
    
    flat-timing: clk_core to clk_lane skew at the crossing registers (clk_lane arrival less clk_core arrival, ps)
    lane clock         slow range  slow worst       fast range  fast worst
    clk_lane0         8.0 .. 83.3        83.3      1.9 .. 47.5        47.5
    clk_lane1         5.5 .. 80.8        80.8      0.7 .. 46.2        46.2
    clk_lane2         7.4 .. 82.7        82.7      1.5 .. 47.1        47.1
    clk_lane3         8.1 .. 83.4        83.4      1.9 .. 47.4        47.4
    clk_lane4         2.3 .. 77.6        77.6     -3.0 .. 44.8        44.8
    clk_lane5         4.8 .. 80.1        80.1      0.3 .. 45.8        45.8
    clk_lane6         3.1 .. 78.5        78.5     -0.5 .. 45.1        45.1
    clk_lane7         3.6 .. 79.0        79.0     -0.2 .. 45.4        45.4
    
    flat-timing: PASS

Picture of the final database: runs/zae_top_route_22.png.

Clock balance swaps with the trunk guides
-----------------------------------------

The two swaps of the route stage's last step (the clock gate _95787__clone10 and lane 1's
tap buffer, LVT to RVT of the same footprint) were chosen on top-route-18's arrivals,
before the trunk had guides. To see whether they still help on top-route-22, we timed the
final netlist with both cells set back to their LVT masters (two lines of 6_final.v
edited in a copy outside the checkout) against the same extraction, with
``scripts/flat_timing.py --top-netlist ... --top-spef ...`` in a work folder of its own.
The wires are the same, since the masters share a footprint.

=================================  ====================  ====================
clk_core, func                     swaps taken out       final (swaps in)
=================================  ====================  ====================
insertion at SS, latest flop       597.2 ps              597.2 ps
skew at SS                         101.0 ps (FAIL)       92.7 ps
insertion and skew at FF           371.3 ps, 66.9 ps     371.3 ps, 66.9 ps
func SS setup, TNS                 +10.6 ps, 0           +10.6 ps, 0
hold, func FF                      +7.5 ps               +7.5 ps
=================================  ====================  ====================

Without the swaps the check fails on ``clk_core slow: skew 101.0 ps, limit 100 ps``. The
swaps slow the earliest clk_core registers at SS by about 8 ps and leave the latest flop
where it was, so the step is still needed with the guides. The largest crossing skew of
each lane moved by at most 0.1 ps at either corner.

The chain's last steps
----------------------

The build folder survived the end of the session, so the steps that ``make signoff`` runs
after the top's flow were run by hand in the release checkout (dcb6d08): the top's
sign-off with ``--record`` (sign-off top-12), the own checks
(``make scan-flush-lane scan-flush-top xcheck flat-timing slvt-share channel-widths
lane-utilization clock-slew``) and ``make handoff``. The flow's stamps were not rerun.

Excerpt of top-12's output (83 minutes at ``-j 12``)::

    PASS  bench        16 of 16 items passed, 640 s
    PASS  coverage     3 of 3 items passed, 775 s
    PASS  slack        36 of 36 items passed, 1102 s
    PASS  ir           2 of 2 items passed, 2701 s
    PASS  mutants      2 of 2 items passed, 3077 s
    PASS  lvs          7 of 7 items passed, 3230 s
    PASS  drc          3 of 3 items passed, 4661 s
            note: the deck ran on 548 of the die's 2736 windows; --seed draws others
            note: 384630 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  routing      5 of 5 items passed, 5000 s
    SIGNOFF PASS zae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===========================  ================================
item                        top-12                       limit
==========================  ===========================  ================================
setup, func SS              +10.6 ps                     0
hold, func FF / TT / SS     +10.5 / +18.6 / +22.7 ps     0
hold, shift FF              +11.0 ps                     0
slew                        277 ps (place14943/A, SS)    320 ps
capacitance                 16.0 fF (FF)                 23.04 fF
clock-pin slew              48.0 ps                      60 ps
IR drop                     1.06% VSS, 0.77% VDD         2% (the top's share)
power                       87.2 mW (workload, TT)       none
coverage                    98.2% lines, 95.9% branches  90%
mutants                     27 of 30, control 17 of 20   85%, control 70%
LVS                         0 shorts, 0 of 80,790 open   clean
==========================  ===========================  ================================

The mutant check named six survivors: the three general ones of
runs/signoff-top-mutants-1.rst, and three of the control draw in the scoreboard (entry 29's
slot, entry 53's head and entry 62's die), which the bench could not reach because it never
had more than about 33 entries in use. The testbench's depth run has since gained a phase
that fills all 64 entries (see below).

The own checks passed, in the order ``make signoff`` runs them: scan flush of the lane (4
chains, 1,942 flops) and of the top (40 chains, 30,384 flops, 163,652 cells in the flat
netlist), the four-state reset check (``XCHECK PASS, 48 outputs checked from 40 core
cycles after the align pulse``), flat timing (figures as in the excerpt above, now read from
the sign-off's extractions at SS and FF, and equal to those read from the flow's
extraction), SLVT share (0 of 163,643 cells), channel widths (11.88 um widest against 12) and lane
utilization (63.5%); the clock-slew check had nothing to measure. ``make handoff`` wrote the
GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels to
build/handoff.

Testbench after release-2: all 64 scoreboard entries
----------------------------------------------------

The depth run (``+test=depth``) gained a last phase (e7a3239). After a core reset, 32 whole
units of 16 zones load one per die with their program status held, and 32 more units of the
same zones are assigned behind the held programs, so every die holds a programming and a
loading unit and entries 0 to 63 are in use. The phase fails unless the first 32 still
program when the 64th unit is assigned. It then lets each zone's unit 1 pass ahead of its
unit 0 with no retire record leaving, and requires an OK final for all 64 appends and two
retire records naming each die, besides the completion checker's own LBA and record checks.
The RTL is unchanged.

Each of the three control survivors of top-12 was applied by hand to a copy of the RTL
outside the checkout, and the depth run failed on each while the real RTL passed:

===========================================  ======================================================================
mutation (rtl/zae_scoreboard.sv)             depth run on the mutant, first error
===========================================  ======================================================================
line 293, alloc_hot[29] stuck at 1 (e_slot)  retired zone 115 unit 1 on die 29, which holds no passed program of it
line 199, e_head[53] stuck at 0              request 185 (zone 105) not settled after 60000 cycles
line 293, alloc_hot[62] inverted (e_die)     retired zone 114 unit 3 on die 28, which holds no passed program of it
===========================================  ======================================================================

The depth run grew from 45,069 to 112,919 core cycles (about 2 s more of processor time).
The kills of the first and third rest on values that the mutated register happens to pick
up, since entry numbers cannot be seen at the ports, and the 64 entries in use are shown
through the channel models and the rule that a die holds at most two units, not by a count.

The sign-off's bench, coverage and mutant checks on the new testbench
(``signoff run signoff/zae_top.toml --only bench,coverage,mutants -j 6``, run s12-top-bench)::

    PASS  bench        16 of 16 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 346 s
    PASS  mutants      2 of 2 items passed, 1030 s
            all 90 % (at least 85), 27 of 30 caught
            control 100 % (at least 70), 20 of 20 caught

Coverage is unchanged at 98.2% of lines and 95.9% of branches. Gate-level simulation with
the new testbench on release-2's netlists (the release checkout with HEAD's tb/zae_tb.sv,
``--only gatesim``, runs s12-top-gatesim and s12-lane-gatesim) passes every run on the
synthesized and the final netlists from all four start states: 24 of 24 items at the top in
1,078 s and 22 of 22 at the lane in 667 s, the depth run included.

The lane's control survivors
----------------------------

The lane's sign-off in release-2 left three mutants of its control draw alive (17 of 20).
With the full-scoreboard phase the lane's bench, coverage and mutant checks give
(``signoff run signoff/zae_lane.toml --only bench,coverage,mutants -j 4``, run
s12-lane-bench)::

    PASS  bench        15 of 15 items passed, 878 s
    PASS  coverage     3 of 3 items passed, 880 s
    PASS  mutants      2 of 2 items passed, 1239 s
            all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
            control 90 % (at least 70), 18 of 20 caught

The status queue mutant (rtl/zae_lane_status.sv line 51, one bit of a queue entry's write
condition) is now caught: it matters only when an answer whose entry has bit 4 set lands
in queue slot 0, and the phase's entries 16 to 63 give that. Two survive, and we have no
test for either:

* rtl/zae_lane_bank.sv line 67, ``read_pending`` held at 1. The bank then reads
  ``fetch_address`` in every core cycle without a write. We read the RTL and take it to be
  equivalent at the ports. Each read loads ``read_word`` and ``read_toggle`` from the same
  core edge, so the toggle never shows a request before the word holds its data. The
  gearbox moves ``fetch_address`` only once the word is in its holding register, and no
  write can reach a buffer between a request and its capture, because the top writes a
  buffer only while it holds that buffer's credit. The extra reads cost power only. In a
  four-state simulation the kit's SRAM model would be cleared by a read of the unreset
  address just after reset, which silicon would not show, and the Verilator bench is
  two-state.
* rtl/zae_lane_sequencer.sv line 556, the abort's match on the upcoming sector's die held
  at 0. The mutant differs only when ``abort_drop`` falls in the lane cycle in which the
  aborted die's upcoming sector becomes current. The sector is then sent whole instead of
  dropped, which is what the real RTL does for an abort that comes one lane cycle later.
  The interface fixes neither the top's latency from channel status to the abort nor the
  lane's, so a test could tell the two apart only through the RTL's internal latency.

A phase in the ports run that repeated the abort on every die after one unit per lane was
tried as a targeted test of the status queue mutant, and left out. It killed the mutant,
but it failed on the real RTL too: its ``spread_traffic`` waits 30,000 core cycles
(35.3 us), and in offset order the front end sends one request's 32 sectors at a time at one
lane's drain rate (about 150 ns a sector). The eighth unit's data (zone 47) therefore
reached the packer only from 73.1 us on, its program started at 78.0 us, and the wait
ended at 78.2 us before the program had passed. A debug build outside the checkout showed the data arriving in
that order at the ports, and die 7's buffers all free until 73.1 us. The failure
was the phase's own timeout, so no fault of the RTL was found, and the depth phase already
catches the mutant.

Reading the sequencer for the abort mutant showed one case that we have not simulated. An
abort that drops a die's loading unit clears ``crc_failed`` for that die. A sector of the
same unit that was already being sent when the abort arrived is still sent whole, and if
its CRC fails at beat 31 it sets ``crc_failed`` again after the clear. The die's next unit
would then have its sectors released unsent and answer its program with a CRC failure,
although its own data is good. Whether the top can have a bad-CRC sector of a unit in
flight when it aborts that unit has not been worked out. It is listed as open.
