Design review
=============

The plan was reviewed twice by reviewers who had only the requirements and the
plan, and who worked concrete cases through it. The table keeps each failing
case, its severity, the change made and the bench run (``+test=NAME``) or flow
run that covers it. Cases R1 to R12 come from the first review and S1 to S6
from the second.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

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
     - rollback
   * - R2
     - Sixteen zones each left with a partial unit filled every open-zone
       slot, and the seventeenth zone blocked the command port for good. A
       lone one-sector append never completed.
     - high
     - The engine pads partial units on flush, finish, idle time, and for the
       least recently used slot when all 16 are taken.
     - pads
   * - R3
     - An abort sent after the lane had sent the program either leaked the
       entry or let the late status land on a reused entry, and a dropped
       buffer kept its credit.
     - high
     - Every cancelled unit without a final status gets an abort, the lane
       answers each with exactly one message after any earlier one and
       returns dropped credits, and the top frees only on that answer.
     - abort
   * - R4
     - A pass sent in the cycle the lane reset fell reached a reused entry and
       retired 16 KiB that were never written.
     - high
     - The lane clears its status queue from the first reset cycle,
       ``lr_active`` follows its status through the same registers, and the
       engine ignores the lane while it is seen. A core reset resets every
       lane.
     - resets
   * - R5
     - A first sector sent before its append was assigned stalled the data
       port, so the sectors that would have freed a die never arrived.
     - high
     - Data follows ``CPL_ASSIGNED``. A beat of an unassigned tag is discarded,
       counted and never stalls.
     - protocol
   * - R6
     - One slot per die, freed only after a whole 2 KiB had been read, carried
       about 20% of the rate for data in offset order.
     - high
     - Four sector buffers per die with one credit each, and the full rate
       stated for data interleaved at sector boundaries over all channels.
     - workload, single
   * - R7
     - An append's data sent before an earlier append's data in the same unit
       failed the zone although nothing was wrong.
     - high
     - Sector order within a unit is free, and each sector carries its column.
     - order
   * - R8
     - Without cache program a die took no data while programming, and a
       striped burst ran at 68 to 80% at any depth.
     - medium
     - Cache program, a new unit for a die only once its previous program has
       started, and 64 entries.
     - workload, depth
   * - R9
     - With S0 in the corner the four west lanes needed about 660 um of height
       against 540 um.
     - high
     - W0 in the corner raised 12 um, the south row starting one channel east
       of W0 (x = 92 um for an 80 um lane), and a die of 470 by 560 um.
     - first top floorplan
   * - R10
     - From a root at the east end the farthest lane tap was about 735 um away,
       and clk_core insertion reached 575 to 770 ps against 600 ps.
     - high
     - The root moved to the west edge between W0 and W1, within about 520 um
       of every sink, and the divider delay matched only in part.
     - top clock tree measured flat
   * - R11
     - In shift mode the full matching delay put clk_core about 95 ps after
       clk_lane, and lane-to-core scan links failed hold at FF, unseen by
       either level's sign-off.
     - medium
     - A partial match of about 35 ps, the offsets as source latency per mode
       in the lane's constraints, lane views per corner, and a flat timing
       script over both levels.
     - flat timing in both modes at both corners
   * - R12
     - Bank writes of 128-bit halves took the bank for 32 cycles per sector and
       starved the gearbox.
     - low
     - The lane pairs two halves into one 256-bit write.
     - workload
   * - S1
     - A unit that passed and was then cancelled by a rollback is on flash,
       and the replayed unit is on another die. Nothing told the mapping
       layer which copy was valid.
     - high
     - ``CPL_RETIRED`` records with zone, unit and die, sent before the finals
       that depend on them. Only a record makes a copy valid.
     - rollback, workload
   * - S2
     - A die kept programming across a lane reset and its late pass marked a
       new entry on the same die.
     - high
     - The lane resets its dies after every lane reset and ignores their
       status until each reset is done. The top gives a die no unit before
       ``ST_DIE_READY``.
     - resets
   * - S3
     - A reset asserted straight into synchronous-reset logic reached two
       domains on different edges, and a crossing left one side in reset and
       the other running.
     - medium
     - Assertion and release of every reset are synchronized into each domain,
       with minimum lengths that hold both sides of each crossing.
     - resets
   * - S4
     - Beats of two sectors mixed on the data port left partial sectors in
       buffers that nothing would finish.
     - medium
     - A sector's beats are contiguous. A beat of another sector first is a
       protocol error that fails the append and frees its buffer, with no
       stall.
     - protocol
   * - S5
     - Lanes released before the dividers were aligned talked to their
       channels on a phase that the controllers did not share.
     - high
     - Lanes held in reset and ingest not ready until the align load and eight
       lane periods, and later align pulses ignored.
     - align
   * - S6
     - The clk_cfg divider ran in either phase relative to the AXI4-Lite
       master's divider, so the interface was timed on the wrong edge half the
       time.
     - high
     - The first align pulse loads the clk_cfg divider too, and the slave is
       not ready until then.
     - align

Every case held against the plan as it was reviewed, and none was set aside.
Each one changed the plan as its row says. The runs in the last column are the
evidence that the changed plan holds, and a case counts as closed only once
its run has passed.
