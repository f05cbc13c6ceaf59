Divider phase after the align pulse
===================================

The top makes clk_cfg and the eight lane clocks in ``zae_clocking`` from the root
clock, with one divide-by-two (``u_cfg_div``) and one divide-by-four per lane
(``u_lane_div0`` to ``u_lane_div7``). The dividers have no reset, so each one
powers up in any of its states and keeps counting through every reset. The
first ``div_align`` pulse after a core reset is taken at core edge S, all nine
dividers load at S+1, and from then on clk_cfg rises at S+2+2n and every
clk_laneK at S+2+4n, high for half its period. The SoC's channel controllers and
AXI4-Lite master count the same edges from the same pulse, so every divider has
to land on those edges whatever state it started in.

``make divider-phase`` runs ``scripts/divider_phase.py``, which simulates
``tests/divider_phase_tb.sv`` in Icarus on the RTL and on the top's synthesized
and final netlists, each with the lane's netlist of the same stage and the
kit's cell models as the scan flush check writes them. The testbench sits
outside ``tb/`` because it watches each lane's clock at that lane's pin
(``dut.u_laneK.clk_lane``) and clk_cfg at ``dut.clk_cfg``, and the sign-off's
design check forbids a bench that reaches inside dut. Two reference dividers in
the testbench, a channel controller's divide-by-four and the master's
divide-by-two, take the pulse as the specification gives it. At every core edge
from S+2 to S+400 the monitor checks that:

- every clock matches its reference divider, and each reference matches
  S+2+4n or S+2+2n,
- every clock is low after S+1,
- every high and low phase lasts exactly 2 core cycles for a lane clock and 1
  for clk_cfg,
- a clock changes at most once per core cycle, within a quarter period after
  the core edge.

Start states
------------

The divider registers are forced from time 0 and take their start count on core
edge 1. The monitor then checks the two values that each clock shows after
edges 1 and 2, which tell all four counts of a lane divider apart, so a force
that missed its register fails the run.

=========  ==================================================  ===================================
Level      Registers                                           Force
=========  ==================================================  ===================================
RTL        ``u_clocking.u_lane_divK.count`` and                the register, released after edge 1
           ``u_clocking.u_cfg_div.phase``
netlists   ``u_clocking.u_lane_divK.count[0]$_SDFF_PP1_``,     the cell's ``int_fwire_d`` (the
           ``u_clocking.u_lane_divK.count[1]$_SDFF_PP0_``      inverted D), loaded by edge 1 and
           and ``u_clocking.u_cfg_div.clk_out$_SDFF_PP0_``,    released after it
           all DFFHQNx1
=========  ==================================================  ===================================

Note that the clk_cfg divider's flop is named after ``clk_out`` in both
netlists, because ``phase`` and ``clk_out`` are one net. We force the cell's
internal data net and not its pins because Icarus joins a cell's port to the
net outside. Forcing one flop's CLK pin also clocked its neighbour on the same
net in a two-flop trial. The script finds the 17 flops by name and fails if any
is missing or is a cell without that net.

Runs
----

Every run holds ``rst_core_n`` low for 16 core cycles from time 0 (the
minimum), releases it a quarter period after edge 16, and gives the pulse so
that it is first sampled on the third to sixth edge after the release. A second
pulse of the same length follows, which must be ignored. The 16 runs are the
combinations of four rotations and four offsets:

==================  ==========================================================
Setting             Values
==================  ==========================================================
lane K start        (K + r) mod 4 for rotation r from 0 to 3, so each run has
                    every count on two lanes and each lane starts from all four
clk_cfg start       (r + offset) mod 2
offset              3, 4, 5 and 6 edges after the release (S = 16 + offset)
pulse               1 cycle for r = 0 and 1, 3 cycles for r = 2 and 3
second pulse        first sampled at S+5, S+6, S+7 or S+41, by (r + offset)
                    mod 4
==================  ==========================================================

The second pulse never comes a multiple of four edges after S, since a reload
there would leave every phase as it was. At S+41 it comes after the lanes have
left reset (S+34).

Results
-------

The runs below used release-2's netlists from the release build folder
(``make divider-phase`` with ``DIVIDER_TOP_SYNTH``, ``DIVIDER_TOP_FINAL``,
``DIVIDER_LANE_SYNTH`` and ``DIVIDER_LANE_FINAL`` set to them), one simulation
at a time on one thread.

===================  ==============================================  ===========================  =================
Kind                 Top and lane                                    Result                       Build and runs
===================  ==============================================  ===========================  =================
RTL                  ``rtl/`` of the checkout                        16 of 16 pass                2 s and 24 s
synthesized          ``1_2_yosys.v`` of both levels                  16 of 16 pass                11 s and 327 s
final                ``6_final.v`` of both levels                    16 of 16 pass                27 s and 727 s
self-test            RTL copy, lane 5's divider loads 0              16 of 16 fail on lane 5      1 s and 23 s
                                                                     alone, self-test PASS
===================  ==============================================  ===========================  =================

The whole make run took 1,118 s and ended ``divider-phase: PASS, 48 runs (rtl
16, synth 16, final 16)``. Its lines for each kind:

::

   divider-phase: rtl: built in 2 s, 16 runs in 24 s
   divider-phase: synth: start state forced on 17 flops, for example u_clocking.u_lane_div0.count[0]$_SDFF_PP1_ (DFFHQNx1_ASAP7_75t_L)
   divider-phase: synth: built in 11 s, 16 runs in 327 s
   divider-phase: final: start state forced on 17 flops, for example u_clocking.u_lane_div0.count[0]$_SDFF_PP1_ (DFFHQNx1_ASAP7_75t_L)
   divider-phase: final: built in 27 s, 16 runs in 727 s
   divider-phase: PASS, 48 runs (rtl 16, synth 16, final 16)

RTL:

::

   divider-phase: rtl start lanes 01230123 cfg 1 offset 3: PASS, 1-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 01230123 cfg 0 offset 4: PASS, 1-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 01230123 cfg 1 offset 5: PASS, 1-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 01230123 cfg 0 offset 6: PASS, 1-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 12301230 cfg 0 offset 3: PASS, 1-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 12301230 cfg 1 offset 4: PASS, 1-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 12301230 cfg 0 offset 5: PASS, 1-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 12301230 cfg 1 offset 6: PASS, 1-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 23012301 cfg 1 offset 3: PASS, 3-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 23012301 cfg 0 offset 4: PASS, 3-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 23012301 cfg 1 offset 5: PASS, 3-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 23012301 cfg 0 offset 6: PASS, 3-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 30123012 cfg 0 offset 3: PASS, 3-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 30123012 cfg 1 offset 4: PASS, 3-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 30123012 cfg 0 offset 5: PASS, 3-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: rtl start lanes 30123012 cfg 1 offset 6: PASS, 3-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400

Synthesized netlists:

::

   divider-phase: synth start lanes 01230123 cfg 1 offset 3: PASS, 1-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 01230123 cfg 0 offset 4: PASS, 1-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 01230123 cfg 1 offset 5: PASS, 1-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 01230123 cfg 0 offset 6: PASS, 1-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 12301230 cfg 0 offset 3: PASS, 1-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 12301230 cfg 1 offset 4: PASS, 1-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 12301230 cfg 0 offset 5: PASS, 1-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 12301230 cfg 1 offset 6: PASS, 1-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 23012301 cfg 1 offset 3: PASS, 3-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 23012301 cfg 0 offset 4: PASS, 3-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 23012301 cfg 1 offset 5: PASS, 3-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 23012301 cfg 0 offset 6: PASS, 3-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 30123012 cfg 0 offset 3: PASS, 3-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 30123012 cfg 1 offset 4: PASS, 3-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 30123012 cfg 0 offset 5: PASS, 3-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: synth start lanes 30123012 cfg 1 offset 6: PASS, 3-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400

Final netlists:

::

   divider-phase: final start lanes 01230123 cfg 1 offset 3: PASS, 1-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 01230123 cfg 0 offset 4: PASS, 1-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 01230123 cfg 1 offset 5: PASS, 1-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 01230123 cfg 0 offset 6: PASS, 1-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 12301230 cfg 0 offset 3: PASS, 1-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 12301230 cfg 1 offset 4: PASS, 1-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 12301230 cfg 0 offset 5: PASS, 1-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 12301230 cfg 1 offset 6: PASS, 1-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 23012301 cfg 1 offset 3: PASS, 3-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 23012301 cfg 0 offset 4: PASS, 3-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 23012301 cfg 1 offset 5: PASS, 3-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 23012301 cfg 0 offset 6: PASS, 3-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 30123012 cfg 0 offset 3: PASS, 3-cycle pulse, second pulse at S+7 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 30123012 cfg 1 offset 4: PASS, 3-cycle pulse, second pulse at S+41 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 30123012 cfg 0 offset 5: PASS, 3-cycle pulse, second pulse at S+5 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400
   divider-phase: final start lanes 30123012 cfg 1 offset 6: PASS, 3-cycle pulse, second pulse at S+6 ignored, clk_cfg and 8 lane clocks right at every core edge to S+400

Self-test
---------

``--self-test`` copies ``rtl/``, writes ``zae_clock_div4_bad.sv`` from
``zae_clock_div4.sv`` with sed so that the load sets the count to 0 in place of
1, and points ``u_lane_div5`` alone at it. The clock then stays low after S+1 as
specified but rises one edge late. The self-test checks that both copied files
differ from ``rtl/`` in those places, and passes only if every run fails on lane
5 and on nothing else. ``make checks-selftest`` runs the same copy with
``--bad-lane 5`` and expects the line ``every run of the copy failed on lane 5
alone``. That entry was run by hand with the command that ``make -n`` gives,
which reported ``checks-selftest: divider-phase failed as expected``. The
self-test's own lines (log paths shortened):

::

   divider-phase: rtl with lane 5 loading 0: copy in /var/cache/zae-s13/divider/selftest/rtl/bad_rtl, differs from rtl/ in zae_clocking.sv and the new zae_clock_div4_bad.sv
   divider-phase: rtl with lane 5 loading 0 start lanes 01230123 cfg 1 offset 3: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run00.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 01230123 cfg 0 offset 4: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run01.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 01230123 cfg 1 offset 5: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run02.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 01230123 cfg 0 offset 6: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run03.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 12301230 cfg 0 offset 3: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run04.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 12301230 cfg 1 offset 4: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run05.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 12301230 cfg 0 offset 5: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run06.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 12301230 cfg 1 offset 6: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run07.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 23012301 cfg 1 offset 3: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run08.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 23012301 cfg 0 offset 4: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run09.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 23012301 cfg 1 offset 5: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run10.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 23012301 cfg 0 offset 6: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run11.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 30123012 cfg 0 offset 3: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run12.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 30123012 cfg 1 offset 4: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run13.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 30123012 cfg 0 offset 5: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run14.log)
   divider-phase: rtl with lane 5 loading 0 start lanes 30123012 cfg 1 offset 6: FAIL lane 5: edge S+2 is 0, the reference divider 1 (run15.log)
   divider-phase: rtl with lane 5 loading 0: built in 1 s, 16 runs in 23 s
   divider-phase: every run of the copy failed on lane 5 alone
   divider-phase: self-test PASS, lane 5 loading 0 is caught in every run

Two more faults were tried while the check was written. A copy of release-2's
synthesized top netlist with ``u_lane5``'s ``clk_lane`` pin tied to
``clk_cfg`` failed all 16 synthesized runs on lane 5 alone (337 s), at its
start-state check or at S+3. On earlier versions of the testbench (resets of 20
cycles), an RTL copy whose clk_cfg divider loads 1 failed all 16 runs on
clk_cfg, and one whose load ignores ``aligned``, so that the second pulse
reloads, failed all 16 runs on every lane.

What was not checked
--------------------

- The netlist runs have no cell delays apart from the 50 ps clock-to-output
  that the kit models get for simulation. They show the dividers' logic and
  connections, not the arrival of the clocks, which flat timing covers.
- The sign-off's own gate-level runs of the top take the lane from its RTL.
  Here the lane's netlist is read, the synthesized one with the synthesized top
  and the final one with the final top. Only its ``clk_lane`` pin is watched.
- A pulse after a later core reset, which must align again, is not run here.
  The testbench's align run gives one at each lane phase.
- Offsets later than the sixth edge are not run. Since the dividers count
  modulo four, the four offsets already meet every count at the load.
- Scan mode, where the dividers are bypassed, is not run.
- This session's build folder has no top netlists yet, so ``make
  divider-phase`` with its defaults fails there (``synth: FAIL, no netlist
  /work/main/build/zae_top/results/asap7/zae_top/base/1_2_yosys.v``, and the
  same for the final netlist) until the top is built.
