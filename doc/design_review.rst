Design review
=============

The plan was reviewed twice by reviewers who had only the requirements and the
plan, and who worked concrete cases through it. R1 to R12 come from the first
review and S1 to S6 are the second review's cases 1 to 6. Rows B1 to B5 are
faults in the plan that turned up while building, each with its failing case.
The last column names what covers each row now: the testbench run
(``+test=NAME``) and its phase, the Murphi models (``make model``), the
reference model's tests, and the checks of release-2, the build signed off at
both levels. The testbench runs are run by ``bash tb/run.sh`` and by the
sign-off's bench and gate-level checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Zone with units 0 and 1 retired, unit 1 still at the head, unit 2
       passed and unit 3 failed. Cancelling only the units after the failed
       one let a new append take offset 32 and finish before its data was
       written.
     - high
     - A rollback cancels every unretired unit of the zone, passed ones
       included, takes the zone's retire turn, and squashes and replays an
       assignment already in the pipeline.
     - The rollback run, phase "units 0 and 1 retired, unit 2 programming at
       the head, unit 3 passed, unit 4 fails". The message and pipeline models,
       which give the passed-head counterexample with CANCEL_PASSED false.
   * - R2
     - Sixteen zones each left with a partial unit filled every open-zone
       slot, and the seventeenth zone blocked the command port for good. A
       lone one-sector append never completed.
     - high
     - The engine pads partial units on flush, finish, idle time, and for the
       least recently used slot when all 16 are taken.
     - The pads run, phases "seventeen zones of 8-sector appends with the idle
       timer off", "lone 1-sector append closed by the idle timer" and "flush
       and finish".
   * - R3
     - An abort sent after the lane had sent the program either leaked the
       entry or let the late status land on a reused entry, and a dropped
       buffer kept its credit.
     - high
     - Every cancelled unit without a final status gets an abort, the lane
       answers each with exactly one message after any earlier one and
       returns dropped credits, and the top frees only on that answer.
     - The abort run, which aborts units while they load, program, send their
       last sector and return their status, at offsets from 12 cycles before
       the status to 208 cycles after, and then runs phase "aborted zones take
       new data at their write pointer". The ports run, phase "an abort on
       every die while its unit loads, then every die must be free". The
       message model (abort crossing a fail).
   * - R4
     - A pass sent in the cycle the lane reset fell reached a reused entry and
       retired 16 KiB that were never written.
     - high
     - The lane clears its status queue from the first reset cycle,
       ``lr_active`` follows its status through the same registers, and the
       engine ignores the lane while it is seen. A core reset resets every
       lane.
     - The resets run, phase "R4: lane resets around the cycle in which a
       status reaches each lane". The message model (lane reset as the fault of
       a run).
   * - R5
     - A first sector sent before its append was assigned stalled the data
       port, so the sectors that would have freed a die never arrived.
     - high
     - Data follows ``CPL_ASSIGNED``. A beat of an unassigned tag is discarded,
       counted and never stalls.
     - The protocol run, phases "R5: four 128 KiB appends hold all 32 dies; the
       fifth's data arrives before its assignment" and "a beat of a free tag".
   * - R6
     - One slot per die, freed only after a whole 2 KiB had been read, carried
       about 20% of the rate for data in offset order.
     - high
     - Four sector buffers per die with one credit each, and the full rate
       stated for data interleaved at sector boundaries over all channels.
     - The single run (one unit at 98.47% of a lane's rate) and the workload
       run (ingest at 100.00%), both figures as recorded by release-2's top
       sign-off (top-12).
   * - R7
     - An append's data sent before an earlier append's data in the same unit
       failed the zone although nothing was wrong.
     - high
     - Sector order within a unit is free, and each sector carries its column.
     - The order run, phase "append A (offsets 0 to 7) and B (8 to 15) share
       unit 0, and B's data comes first".
   * - R8
     - Without cache program a die took no data while programming, and a
       striped burst ran at 68 to 80% at any depth.
     - medium
     - Cache program, a new unit for a die only once its previous program has
       started, and 64 entries.
     - The depth run, where the next unit waits 8 cycles at 64 entries and
       8,217 at 32 (as recorded by top-12), and its last phase "all 64 entries
       in use, a programming and a loading unit on every die", which came after
       release-2 and passes in s12-top-bench. The workload run.
   * - R9
     - With S0 in the corner the four west lanes needed about 660 um of height
       against 540 um.
     - high
     - W0 in the corner raised 12 um, the south row starting one channel east
       of W0 (x = 92 um for an 80 um lane), and a die of 470 by 560 um.
     - Top-floorplan-1, where the west column ends 32.5 um below the top edge.
       Release-2 has all eight lanes on the die of 470.016 by 560.52 um, with
       DRC and LVS clean in top-12 and channels of 11.88 um at most in the own
       channel-widths check.
   * - R10
     - From a root at the east end the farthest lane tap was about 735 um away,
       and clk_core insertion reached 575 to 770 ps against 600 ps.
     - high
     - The root moved to the west edge between W0 and W1, within about 520 um
       of every sink, and the divider delay matched only in part.
     - Closed by release-2's flat timing (``make flat-timing`` on the sign-off
       netlists and extractions of both levels). clk_core reaches its latest
       register at 597.2 ps at SS and 371.3 ps at FF, against the
       specification's 600 ps, so the margin at SS is 2.8 ps. The divided
       clocks arrive at 600.7 to 629.1 ps at SS, against 710 ps.
   * - R11
     - In shift mode the full matching delay put clk_core about 95 ps after
       clk_lane, and lane-to-core scan links failed hold at FF, unseen by
       either level's sign-off.
     - medium
     - A partial match in func mode only (the matching delay, now three
       buffers), the offsets as source latency per mode and corner in the
       lane's constraints (func 48, 32 and 24 ps at SS, TT and FF, shift 23,
       18 and 13 ps), lane views per corner,
       and a flat timing script over both levels.
     - Closed by release-2's flat timing in both modes at both corners. Hold is
       +7.5 ps in func at FF, and +14.9 ps at SS and +9.8 ps at FF in shift,
       and top-12 reads shift hold +11.0 ps at FF. In func, clk_lane less
       clk_core at the crossing registers is at most 83.4 ps at SS and 47.5 ps
       at FF. Still not reported is that skew in shift, which flat timing
       covers only through the hold slack.
   * - R12
     - Bank writes of 128-bit halves took the bank for 32 cycles per sector and
       starved the gearbox.
     - low
     - The lane pairs two halves into one 256-bit write.
     - The workload run (drain_rate_pct 100.00), held to its goal of 99% by the
       lane sign-off of release-2.
   * - S1
     - Zone 5 has units 0 and 1 on dies 0 and 1. Unit 1 passes, then unit 0
       fails, and the rollback cancels both, unit 1 without an abort since it
       has its final status. The replay puts the units on dies 2 and 3, so
       dies 1 and 3 both hold a passed copy of unit 1, and a read can find
       the cancelled one.
     - high
     - ``CPL_RETIRED`` records with zone, unit and die, sent before the finals
       that depend on them. Only a record makes a copy valid.
     - The rollback run, phase S1, which requires exactly one record each for
       units 0 and 1, naming dies 2 and 3, both before the replayed append's
       final. The record check in every run, which holds each ``CPL_RETIRED``
       against the flash image. The reference model's
       ``test_replayed_unit_record_names_new_die``.
   * - S2
     - Unit A programs on die 2 when ``rst_lane_n[2]`` pulses. The die goes
       on programming, and A's pass arrives after the lane reset, where it
       can be taken for the pass of unit B on the same die. A core reset has
       the same hazard.
     - high
     - The lane resets its dies after every lane reset and ignores their
       status until each reset is answered. The top gives a die no unit
       before ``ST_DIE_READY``.
     - The resets run, phases "S2: a program that outlives its lane reset",
       "S2: unit on die 0 programs through a lane reset, its pass reported
       between die reset and answer" and "S2: units on dies 0 and 1 program
       through a core reset, passes in the quiet time and at the die reset",
       where the next unit on each die must wait for its own status. The
       message model (B1).
   * - S3
     - An asynchronous reset assertion reaches synchronous-reset flops
       directly, so a status or credit on its way to the running top can be
       corrupted when ``rst_lane_n`` falls close to a clock edge.
     - medium
     - Assertion and release of every reset are synchronized into each domain,
       with minimum lengths that hold both sides of each crossing.
     - Closed in func by release-2. Top-12's crossings check passed on the
       routed top's final netlist with scheme reset on ``rst_core_n``,
       ``rst_cfg_n`` and ``rst_lane_n``, each of which may reach only the first
       stage of a synchronizer, and its slack check holds the reset ports'
       bound (1,176 ps in func, 10,000 ps in shift). Shift is still not covered
       on the routed top. The check leaves that mode out on the final netlist,
       where it only shifts the chains, so shift rests on the earlier
       crossings-only run on the synthesized top (12 crossings, all passed).
       The resets run, phase "S3: lane resets that fall and rise at eight
       offsets within a core cycle, in mid-traffic".
   * - S4
     - Beats of five sectors for one die, one beat of each in turn, each take
       one of the die's four buffers, and the fifth stalls the data port for
       good.
     - medium
     - A sector's beats are contiguous. A beat of another sector first fails
       the cut-off append and frees its buffer, with no stall.
     - The protocol run, phases "S4: another sector's beat before the 32nd beat
       of a sector" and "S4: first beats of five sectors of one unit in turn,
       the last one completed", where nothing stalls, all five appends fail and
       the zone is written again from offset 0. The reference model's
       ``test_five_sectors_of_one_unit_interleaved``.
   * - S5
     - Traffic starts before the align pulse, and the pulse then shortens a
       clk_lane period under running lane logic.
     - high
     - Lanes held in reset and ingest and AXI4-Lite not ready until the align
       load and eight lane periods. Later align pulses are ignored.
     - The align run, phase "traffic before the align pulse is not taken", with
       ingest and AXI4-Lite requests from the first cycle after the reset and a
       late pulse, and phase "a second align pulse is ignored, here one core
       cycle off the lane phase". The start-up monitor in every run, which
       fails on any ready output before start-up ends and on a channel transfer
       earlier than S+34 plus the 72 lane cycles of quiet time. Release-2's
       four-state reset check (48 outputs known 40 core cycles after the align
       pulse).
   * - S6
     - The AXI4-Lite master cannot know the phase of clk_cfg, so the
       interface is timed on the wrong edge half the time.
     - high
     - The first align pulse loads the clk_cfg divider, and the master's own
       divide-by-two is loaded by the same pulse, rising at S+2+2n with
       clk_cfg. The slave is not ready until the engine runs.
     - The align run. The testbench's master makes its clock from S+2+2n and
       fails on a port output that changes on any other core edge. Phase
       "traffic before the align pulse is not taken" holds requests on the port
       from the first cycle after the reset until start-up ends, and phase "a
       core reset and an align pulse at each lane phase" repeats the check at
       every lane phase.
   * - B1
     - A lane reset during the die reset sequence leaves a die reset running
       in the die. Its CHS_RESET_DONE arrives after the lane has left reset
       and is taken for the new reset, so ST_DIE_READY is sent while the die
       still resets and a column of the next unit is lost (message model, 112
       states).
     - high
     - The lane ignores channel status for 72 lane cycles after its reset and
       takes a reset answer only while it waits for one. The controller
       answers a die reset within 64 lane cycles and holds every command to a
       die until its reset has finished.
     - The message model, which finds the lost column in 139,000 states with
       the hold removed. The reference model's case stale_die_reset_done. The
       depth run, phase "die resets after a lane reset held back by the
       channel", and the resets run, phases S2.
   * - B2
     - Two appends to one zone back to back in a two-stage assign. The second
       reads the allocation pointer before the first has written it and gets
       the same offset (pipeline model with ALLOCATION_BYPASS false). The
       plan stated no bypass.
     - high
     - The assign stage handles one command at a time, so there is nothing to
       forward.
     - The pipeline model. The reference model's case back_to_back_same_zone.
       The workload run, and the zones run, phase "zone commands against a
       stream of appends to the same zone; the order is free".
   * - B3
     - The plan let the lane's clk_lane side enter reset one lane edge after
       its clk_core side. In that edge it still offered a CH_PROGRAM or
       started a sector of a unit that the top had already written off after
       lr_active (found reading the lane RTL, shown by a directed lane case).
     - high
     - The clk_lane side also takes the clk_core side's registered reset, so
       it has no normal edge after edge 1 of the reset. The reset timing at
       the lane pins is now given edge by edge.
     - The resets run, phases "each reset alone in mid-traffic, with an access
       on every port in the first cycle after it" and "R4: lane resets around
       the cycle in which a status reaches each lane", in the top's bench and
       in the bench of the lane sign-off of release-2.
   * - B4
     - A clock gate on clk_lane whose enable came from a clk_core register
       closed on the old enable at a coincident edge while plain flops took
       the new data, so the gearbox lost a sector's first word and the unit
       failed its CRC. Ten of the eleven testbench runs failed on it.
     - high
     - Every clk_core signal enters a divided domain through a plain flop of
       that domain, and enables there come only from that domain's flops.
     - Every testbench run, and release-2's gate-level simulation of every run
       on the synthesized and final netlists of both levels (top-12 and the
       lane sign-off), where the clock gates are cells. The gate-enable script
       failed on the old RTL in lane gates and the top and passed after the
       fix (5dd758d). It is not a make target and did not run in release-2.
   * - B5
     - The plan said a failed append's final goes once all its sectors are
       received, without saying when a cut or duplicate sector counts. The
       engine sent the final at the first beat of the last sector, so up to
       31 beats followed a freed tag.
     - high
     - A transfer counts at its 32nd beat or when it is cut, and the final
       never goes while a transfer of its tag is open. The rule is in the
       interface, Finals.
     - The abort run, and the protocol run, phases "a duplicate sector and
       sectors past the append" and "S4: another sector's beat before the 32nd
       beat of a sector".

Every review case held against the plan as it was reviewed. Each one was a
real fault of the plan, none was set aside, and each changed the plan as its
row says. Of the second review's cases, S1 (no way to tell the valid copy of a
replayed unit) and S2 (a late pass across a lane reset) reached the protocol
itself, and the rest were about resets, clocks and the data port. B1 and B2
were found by the models before the RTL was written against them, and B3 to
B5 while building and testing the RTL.

Every testbench run listed passed in release-2's sign-off, in the bench
check of top-12 (16 of 16 items) and the lane's, and in gate-level simulation
on the synthesized and final netlists of both levels. That was the testbench
of dcb6d08. The testbench as it stands now, with the depth run's phase that
fills all 64 entries, passes the bench and coverage checks of both levels
(s12-top-bench, s12-lane-bench) and gate-level simulation on release-2's
netlists (s12-top-gatesim, s12-lane-gatesim). The testbench and the reference
model count no protocol error for the beat that cuts a sector, as the
interface says, and the testbench takes a failed append's final after as many
sector transfers as its length, cut ones included.

Release-2 closes R10 and R11 through flat timing across both levels, and S3
in func mode through the crossings check on the routed top. Two parts are
still uncovered. The reset crossings in shift mode have been searched only on
the synthesized top, and the clk_core to clk_lane skew at the crossing
registers in shift mode is not reported, although flat timing's hold in shift
covers those paths.
