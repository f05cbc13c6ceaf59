Integration notes
=================

Seaward-ZAE is delivered as one hardened top level, ``zae_top``, which
contains eight placed copies of the hardened lane ``zae_lane``. The SoC
instantiates only ``zae_top``. These notes give what the SoC must provide
around the block and the constraints that the block was signed off with. The
ports and their behaviour are given in the interface specification, and the
sizes and budgets are derived in the specification. Figures come from
release-2, the build that is signed off at both levels, and each one names the
check of release-2 that made it.

Hand-off views
--------------

``make handoff`` gathers these views of both levels in ``build/handoff``, one
folder a level. The lane's views are needed only to time or check the top
flat, because the top's views already contain the lanes.

=========================  ===============================  ===============================
View                       zae_top                          zae_lane
=========================  ===============================  ===============================
GDS                        full layout, lanes included      full layout
LEF                        abstract, obstructed over the L  abstract, used by the top
                           with the PHY notch left free
Liberty                    slow, fast and typical, each     slow, fast and typical, each
                           written with that corner alone   written with that corner alone
                           from an SDC without a driving    from an SDC without a driving
                           cell                             cell
Verilog netlist            final, with scan stitched        final, with scan stitched
SPEF                       per corner                       per corner, one for every copy
SDC                        ``func`` and ``shift``, one a    ``func`` and ``shift``, one a
                           corner                           corner
=========================  ===============================  ===============================

The netlists and parasitics are the ones that the sign-off run read on each
final database. Each SDC is written by ``write_sdc`` (scripts/handoff_sdc.tcl)
from a session that has read both levels' netlists and that corner's
parasitics and then the project's constraints, so its port delays keep their
``-reference_pin`` on the register that the budgets count from at that corner.
The SDCs read in a plain OpenSTA session with the hand-off netlists and
parasitics, and ``make handoff-timing`` times the whole hierarchy from the
hand-off folder alone and holds it to flat timing of the same run within 1 ps.

Clocks and align
----------------

``clk_core`` and ``clk_test`` enter on the west edge between lanes 4 and 5
(W0 and W1 in the specification). The root clock mux takes clk_test when
``scan_mode`` is high and clk_core otherwise. Every other clock is made
inside. ``clk_cfg`` is clk_core divided by two and each ``clk_laneK`` is
clk_core divided by four, and each divider is followed by a bypass mux that
takes the root clock in scan mode. The dividers have no reset and keep running
through every reset.

The SoC must keep these relations:

==========================  ==========================================  ==========================================
Signal                      What the SoC provides                       Signed off with
==========================  ==========================================  ==========================================
clk_core                    850 MHz from the SoC clock generator,       period 1,176 ps, setup uncertainty
                            running through every reset and its         35.3 ps (3%) and hold uncertainty 10 ps,
                            release                                     which must cover the clock's jitter
div_align                   one pulse from the same generator,          input delay at most 470 ps (40% of the
                            synchronous to clk_core, after each core    period) and at least 0 ps
                            reset
clk_test                    at most 100 MHz, used only with             period 10,000 ps, setup uncertainty
                            ``scan_mode`` high                          300 ps and hold uncertainty 10 ps
scan_mode                   low in functional operation, high through   held by case analysis, low in func and
                            shift and capture, changed only while       high in shift
                            clk_core and clk_test are both low
AXI4-Lite master's clock    clk_core divided by two, loaded by the      the ``s_axil_`` budgets on clk_cfg
                            same pulse, rising at S+2+2n
channel controllers'        clk_core divided by four, loaded by the     the ``chK_`` budgets on clk_laneK
clocks                      same pulse, rising at S+2+4n
==========================  ==========================================  ==========================================

The root mux is an AND-OR cell with a static select and no protection against
glitches, which is why ``scan_mode`` may change only while both clocks are low.
The scan capture phase of the testbench's ports run switches it that way, with
clk_core stopped low.

``div_align`` is registered on clk_core. Take edge S as the clk_core edge at
which that register first captures the pulse high after a core reset. At edge
S+1 the clk_cfg divider and all eight lane dividers are loaded together, and
from then on clk_cfg rises at S+2+2n and every clk_laneK at S+2+4n. The pulse
must be sampled on the third clk_core edge after ``rst_core_n`` rises, or
later, because an earlier pulse can meet the synchronized core reset and be
lost. One cycle high is enough. A longer pulse acts only at its first sampled
edge, and later pulses are ignored until the next core reset, so the SoC
cannot shift the phase while the block runs. Neither divided clock leaves the
block. The SoC's master and controllers get the phase only by counting the
same core edges from the same pulse.

The testbench's align run covers these rules. Its AXI4-Lite master and channel
models make their clocks from S+2+2n and S+2+4n and fail on any port output
that changes on another core edge. The run gives a second pulse one core cycle
off the lane phase (phase "a second align pulse is ignored, here one core
cycle off the lane phase") and a core reset with a pulse at each lane phase
(phase "a core reset and an align pulse at each lane phase"). The earliest
pulse in any testbench run or own check comes about eight core cycles after
the release, so the third-edge minimum rests on the synchronizer depth given in
the specification, Align timing.

Inside the block, release-2's flat timing reads clk_core at its latest
register 597.2 ps after the pin at SS (the specification's limit is 600 ps)
and 371.3 ps at FF, with 92.7 ps and 66.9 ps of skew. The top's Liberty views
carry these arrivals, so the SoC times its side of every port against those
views.

Reset sequence
--------------

The three reset inputs are asynchronous and active low. Each is synchronized,
in assertion and release, into every domain that uses it. clk_core must run
while a reset is asserted and released.

#. Assert ``rst_core_n`` for at least 16 clk_core cycles. ``rst_cfg_n`` and
   ``rst_lane_n`` may be asserted with it.
#. Release it, then give the ``div_align`` pulse no earlier than the third
   clk_core edge after the release. The edge that samples the pulse is S.
#. The lanes leave reset at S+34, on the ninth lane edge after the load.
   STATUS.running rises at the later of S+34 and 289 core cycles after the
   core reset was released, because the zone table's 256 writes take 257
   cycles. Until then every ready output is low, the AXI4-Lite ones included,
   so software polls STATUS only after its read is accepted.
#. Write CONTROL, IDLE_LIMIT and ENTRY_LIMIT if their reset values do not
   suit.

===============  ==================  ========  ==========================================================
Reset            Minimum length      Needed    Covered by
===============  ==================  ========  ==========================================================
rst_core_n       16 clk_core cycles  3         resets run, phase "minimum lengths from a random start,
                                               alone and together, at each lane phase", which applies
                                               exactly 16, 16 and 32 cycles at each lane phase
rst_cfg_n        16 clk_core cycles  3         the same phase, and phase "configuration reset at each
                                               cycle of a register write"
rst_lane_n[k]    32 clk_core cycles  about 9   the same phase, and phase "S3: lane resets that fall and
                                               rise at eight offsets within a core cycle, in mid-traffic"
===============  ==================  ========  ==========================================================

The needed lengths are derived in the specification, Minimum reset lengths.
Release-2's four-state reset check (``make xcheck``) found all 48 control
outputs known from 40 core cycles after the align pulse, with resets of 40
cycles and the pulse 8 cycles after the release. The start-up monitor of
every testbench run fails on any ready output before start-up ends, and on a
channel transfer earlier than S+34 plus the 72 lane cycles of quiet time.

``rst_cfg_n`` alone resets the registers, the counters and the AXI4-Lite
slave, but not the engine, which keeps the settings written before. A write to
any one of CONTROL, IDLE_LIMIT and ENTRY_LIMIT copies all three, so after a
configuration reset software should write all three again.

``rst_lane_n[k]`` alone resets lane k and its four dies. Every unit of that
lane that has not passed fails, its zone rolls back, and the appends behind it
get ``STS_WRITE_FAIL``. The lane resets its dies before it takes new units.

Port timing budgets
-------------------

Each budget below is the part of the clock period that lies outside the block,
counted from the mean clock arrival at the block's port registers. At the
top's channel ports those registers are the lanes' ``clk_lane`` pins. Every
minimum delay is 0 ps. Every input is driven by a BUFx2 (at the lane's clock
pins by the top's AO22x2 on ``clk_core`` and BUFx4 on ``clk_lane``) and every
output drives 10 fF. The SDC sets each delay, and the
sign-off holds it to the entry named in the last column, where "limits" is the
level's targets from the specification and "configuration" its sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 9 9 9 17

   * - Level, mode
     - Ports
     - Clock, period
     - Input
     - Output
     - Share
     - Sign-off entry
   * - zae_top func
     - ``ing_*``, ``cpl_*``
     - clk_core, 1,176 ps
     - 470 ps
     - 470 ps
     - 40%
     - limits, ``ing_*`` and ``cpl_*``
   * - zae_top func
     - ``div_align``
     - clk_core
     - 470 ps
     - none
     - 40%
     - configuration, ``div_align``
   * - zae_top func
     - ``scan_in``, ``scan_out`` (static in func)
     - clk_core
     - 100 ps
     - 100 ps
     - 8.5%
     - configuration, ``scan_*``
   * - zae_top func
     - ``s_axil_*``
     - clk_cfg, 2,352 ps
     - 1,180 ps
     - 1,180 ps
     - 50%
     - limits, ``s_axil_*``
   * - zae_top func
     - ``chK_*``
     - clk_laneK, 4,704 ps
     - 2,590 ps
     - 2,590 ps
     - 55%
     - limits, ``ch*``
   * - zae_top shift
     - every input but the clocks, the resets and ``scan_mode``, and every
       output
     - clk_test, 10,000 ps
     - 2,000 ps
     - 2,000 ps
     - 20%
     - configuration, ``*`` in shift
   * - zae_lane func
     - inputs ``rst_n``, ``bk_*``, ``uc_*``, ``scan_en``, ``scan_mode``,
       ``scan_in``, and outputs ``sl_*``, ``st_*``, ``lr_active``,
       ``scan_out``
     - clk_core
     - 400 ps
     - 400 ps
     - 34%
     - configuration, ``*`` in func
   * - zae_lane func
     - ``ch_*``
     - clk_lane
     - 2,690 ps
     - 2,890 ps
     - 57% in, 61% out
     - configuration, ``ch_*``
   * - zae_lane shift
     - every port
     - clk_test
     - 3,000 ps
     - 3,000 ps
     - 30%
     - configuration, ``*`` in shift

The top's rows are what the SoC must meet. The lane's rows are the budget
that the top gives each lane, derived in the specification, Port timing
budgets. The reset inputs have no clock. Their path from the port to the first
synchronizer stage is bounded at one period of the mode's clock (1,176 ps in
func, 10,000 ps in shift) and has no hold check, and the clock and reset ports
carry a driver only.

Release-2's top sign-off (top-12) meets these budgets with setup +10.6 ps at
SS and hold +10.5 ps at FF, the latter at ``ing_dat_data[120]`` into the east
skid buffer. Its port-skew item, which keeps the clock arrival at the port
registers near the mean that the budgets count from, read 23.97 ps against
58.8 ps.

Channel controller expectations
-------------------------------

The controller of channel k must:

- take CH_DATA, CH_PROGRAM and CH_DIE_RESET as given in the interface
  specification, Channel protocol, and never expect interleaved transfers,
- descramble CH_DATA with the keystream given there,
- support cache program, taking data for a die's next unit while it programs
  the previous one,
- send exactly one CHS_PASS or CHS_FAIL per CH_PROGRAM, except for a program
  overtaken by a CH_DIE_RESET of its die, and exactly one CHS_RESET_DONE per
  CH_DIE_RESET, on a status input that has no ready,
- discard column data of a unit that gets no program, which happens after a
  CRC error, an abort or a lane reset, once the die gets a reset or data of
  another unit,
- accept a CH_DATA transfer that a lane reset cuts off before its last beat,
  followed by CH_DIE_RESET to each die,
- answer every CH_DIE_RESET within 64 lane cycles of taking it, and hold
  every command to a die until that die's reset has finished, because the
  lane ignores channel status for only 72 lane cycles after its reset,
- accept the rest of a CH_DATA transfer that had started when its unit was
  aborted, which the lane always finishes,
- keep the program time within the bounds in the specification, Throughput and
  scoreboard depth, to hold the full rate.

The lane sends a program only after the status of the die's previous program,
so the controller never needs to hold ``chK_ready`` low for a busy die.

Floorplan and pins
------------------

The block is an L of 470.016 by 560.52 um. The DRAM PHY stands in the notch
of 211.518 by 308.34 um at the northeast corner, from x = 258.498 um and
y = 252.18 um to the corner of the die (release-2). The notch has no rows, a
hard placement blockage and a routing obstruction on every layer, and the
top's LEF leaves it free. The two edges that face the PHY carry no pins:

- the notch's west edge, at x = 258.498 um from y = 252.18 um to the top of
  the die,
- the notch's south edge, at y = 252.18 um from x = 258.498 um to the east
  edge.

The north edge of the west column carries no pins either. All signal pins are
on the west edge, the south edge and the east edge of the south arm:

==========================================  ==============================================  ==========
Pins                                        Place                                           Layers
==========================================  ==============================================  ==========
``ch0_`` to ``ch3_``                        south edge, each straight below its lane pin    M5
``ch4_`` to ``ch7_``                        west edge, in the channel below each of lanes   M4, M6
                                            4 to 7
``rst_lane_n[k]``, scan bits 4k to 4k+3,    west edge, below the lane's channel pins        M4, M6
lanes 4 to 7
``rst_lane_n[k]``, scan bits 4k to 4k+3,    south edge, in the channel west of the lane     M5, M7
lanes 0 to 3
``clk_core``, ``clk_test``,                 west edge, in the channel between lanes 4 and   M4, M6
``rst_core_n``, ``div_align``,              5
``scan_mode``, ``scan_en``
``s_axil_``, ``rst_cfg_n``, ``ing_``,       east edge of the south arm, south to north,     M4, M6
``cpl_``, scan bits 32 to 39                from y = 4 um to 4 um below the notch
==========================================  ==============================================  ==========

The exact pin coordinates are in the LEF. The channel controllers should sit
directly outside their channel pins, and the front end and the configuration
master at the east end of the south arm. The top routes signals on M2 to M7
and the lanes on M2 to M6.

Power
-----

Each level has one supply pair, VDD and VSS, and no power domains.

=========  ===========================================  ===============================  ======  ==============================
Level      Supply pins                                  Grid                             Budget  Static IR drop, release-2
=========  ===========================================  ===============================  ======  ==============================
zae_top    M9, the strap pieces under each 16 um bump   rails on M1 and M2, straps on    2%      1.06% (VSS), 0.77% (VDD),
           pad. Each rail has a bump every 50 um in x   M5, M6 and M7 at 5.4 um, and on          top-12
           and y, VDD from (25, 25) um and VSS from     M8 and M9 at 12.5 um per rail
           (50, 50) um, so the VSS bumps sit
           diagonally between the VDD bumps. No bump
           pad touches the PHY notch.
zae_lane   M6, the straps of 0.288 um at a 5.4 um       rails on M1 and M2, straps on    1%      0.16% (VSS), 0.17% (VDD),
           pitch, which the top joins from its M7       M5 at 2.7 um and on M6                   lane sign-off
           straps
SRAMs      M4 bars across each macro                    reached from the M5 straps of
                                                        their level
=========  ===========================================  ===============================  ======  ==============================

The drops of the two levels add, so the specification's 3% on each rail runs
from the bump pins to the farthest cell of a lane. Release-2's figures add to
1.22% on VSS and 0.94% on VDD. The package and the SoC's grid come on top of
that. Sign-off judges the drop at the typical 0.7 V with the workload's
activity, taking the SRAMs as 4 mW per bank and 1.5 mW for the zone table.
Top-12 reads 87.2 mW for the workload at TT.

Scan
----

The design has 40 scan chains, four in each lane and eight at the top. Shift
runs at up to 100 MHz on ``clk_test`` with ``scan_mode`` and ``scan_en``
high, and capture uses the same clock with ``scan_en`` low. ``scan_mode``
must stay high through shift and capture, and low in functional operation.
The chains are stitched in layout, so the RTL's ``scan_out`` is tied low and
the chain order is read from the final netlist.

==============  =====  ==================================================================
Port            Width  Use
==============  =====  ==================================================================
``scan_mode``   1      clk_test at the root mux, every divider bypassed
``scan_en``     1      shift enable of the scan flops, and test enable of the clock gates
``clk_test``    1      shift and capture clock
``scan_in``     40     bits 4k to 4k+3 feed lane k's chains 0 to 3, bits 32 to 39 the
                       top's own chains
``scan_out``    40     numbered as ``scan_in``
==============  =====  ==================================================================

===========  ===============  ======  =========  ===================
Chains       Ports            Chains  Flops      Flops per chain
===========  ===============  ======  =========  ===================
each lane    bits 4k to 4k+3  4       1,942      485 or 486
top's own    bits 32 to 39    8       14,848     1,856
whole block  bits 0 to 39     40      30,384
===========  ===============  ======  =========  ===================

Release-2's scan flush checks (``make scan-flush-lane scan-flush-top``)
shifted a pattern through every chain of the final netlists and counted 1,942
flops on the lane's 4 chains and 30,384 on the block's 40. The run records
give no per-chain lengths. The figures in the last column follow from those
totals and from the stitch, which cuts each level's ordered list of scan flops
into equal parts, and the exact length and polarity of each chain are written
by release-2's scan flush check beside its output. Each link runs from the
inverted output of the flop before it, so a chain's polarity follows from its
length. Every scan port has a BUFx2 beside it. A lane's list puts its
clk_lane flops ahead of its clk_core flops, and the top's list starts with
the clk_cfg flops. No chain ends on a reset synchronizer's first stage, and
the dividers' flops are on no chain.

Shift is signed off with hold +11.0 ps at FF (release-2, top-12), and flat
timing of release-2 reads shift hold +14.9 ps at SS and +9.8 ps at FF. Capture
is not a mode of the SDCs. Its functional paths on clk_test are timed only in
the flow, whose shift sessions leave ``scan_en`` free. Sign-off and flat timing
hold ``scan_en`` constant in both modes, so its own delay to the scan flops
and the clock gates is not timed. A test program should therefore change
``scan_en`` with clk_test stopped and give it time to settle, and that time
has not been measured.

SRAM views
----------

Both SRAMs come from the kit as fakeram macros with one typical Liberty view.
Timing figures that rest on them are estimates.

==========================  ==========================================  ==========================================
Item                        ``fakeram7_256x256``                        ``fakeram_256x64``
==========================  ==========================================  ==========================================
Use                         bank of each lane, 256 words of 256 bits    zone table at the top, 256 words of 64 bits
Size                        33.25 by 84 um                              16.72 by 42 um
Placement                   R0, flush with the lane's east core edge    R0, at the inner corner, 1 um west of the
                            and 5 um above its south edge, with a 5 um  PHY notch and level with its south edge
                            keep-out on the west, north and south
Signal pins                 M4, all on the macro's west edge, facing    M4, all on the macro's west edge, facing
                            the lane's logic                            the engine
Supply pins                 M4 bars across the macro                    M4 bars across the macro
Liberty                     typical only, nominal 0.7 V and 25 C        typical only, nominal 0.7 V and 25 C
Derate                      0.90 early and 1.10 late on its cell        0.90 early and 1.10 late on its cell
                            delays, in both lane SDCs                   delays, in both top SDCs
Timing in the view          218 ps clock to ``rd_out``, 50 ps setup     218 ps clock to ``rd_out``, 50 ps setup
                            and 50 ps hold at every input, flat over    and 50 ps hold at every input, flat over
                            input slews of 9 to 227 ps                  input slews of 9 to 227 ps
Slew limit                  227 ps, the view's default                  227 ps, the view's default
Power taken by sign-off     4 mW                                        1.5 mW
==========================  ==========================================  ==========================================

The derate applies to cell delays, so it widens the clock-to-output time but
leaves the 50 ps setup and hold checks as the view gives them at every corner.
About 270 of the lane's hold endpoints in lane-cts-1 were SRAM inputs that
needed those 50 ps. The bank's address, written on clk_lane and captured on
clk_core, was the lane's first hold miss in shift at FF (-18.9 ps in
lane-shift-1), because clk_lane comes only about 11 ps after clk_core there.
The flow now repairs clk_lane-to-clk_core hold with that offset. The 227 ps slew limit is
tighter than the 320 ps that the standard cells allow, and sign-off's
electrical check held the SRAM pins to it at both levels in release-2.

The kit's simulation models OR each write into the old word. The testbench
and the sign-off's gate-level simulation use models that overwrite it, and a
simulation of the hand-off netlists needs the same.

Timing exceptions
-----------------

No SDC of either level has a multicycle path, a clock group or a disabled
arc, and neither sign-off configuration has a ``[[timing.offset]]`` or
``[[timing.macro_pin]]`` entry. Some SDC entries differ between the flow and
sign-off. Sign-off and flat timing set ``SIGNOFF_MODE``, and those entries
test it. Release-2's sign-off record of the top (top-12) counts 8 exceptions
reaching 48 endpoints.

The table gives every exception with the reason written beside it and what
covers it. A port budget of the block counts from the mean clock arrival
through ``at_mean_arrival``, which puts a reference pin under every budget,
so the budgets are listed here too.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Where
     - Exception
     - Written reason
     - Covered by
   * - zae_top func
     - clk_cfg and clk_lane0 to clk_lane7 created as clocks divided by two and
       four from the clk_core port, on the clock buffers after the bypass
       muxes
     - Defined on the buffer after the divider's bypass mux, a gate after the
       divider register, so that the tree builder takes the buffer output as
       a root.
     - The align run, whose channel and AXI4-Lite models fail on an output
       that changes off the divided clock's edges. Top-12's constrained and
       exceptions checks. Release-2's flat timing reads each divided clock at
       its registers (600.7 to 629.1 ps at SS, against the specification's
       710 ps).
   * - zae_top func
     - ``scan_mode`` held at 0 in every run
     - It selects the root clock and bypasses the dividers, so it is held low
       in every run of this mode.
     - The value 1 is the shift mode (top-12 shift hold +11.0 ps at FF).
       Every testbench run holds it low outside the ports run's scan capture
       phase, and the gate-level simulation holds it low as the
       ``[[inserted]]`` entry says.
   * - zae_top func
     - ``scan_en`` held at 0, in sign-off only
     - It is static in this mode, and sign-off holds it low.
     - Equivalence and gate-level simulation in top-12 hold it at 0. The
       value 1 is the shift mode. Its switching is timed in neither mode.
   * - zae_top func
     - False path from ``scan_en``, in the flow only
     - The flow leaves ``scan_en`` free so that repair also sees the scan
       paths, and takes the port itself out of timing because its fanout to
       all eight lanes has no functional cycle to meet.
     - Nothing. Sign-off does not see this false path, but it holds
       ``scan_en`` constant in both modes, so the port's delay to the scan
       flops and clock gates is not timed anywhere. In top-route-14 the flow's
       shift report, with ``scan_en`` free, read -1,826.6 ps at the clock
       gates' test enables at SS.
   * - zae_top func
     - ``ing_*`` and ``cpl_*`` at 470 ps, ``s_axil_*`` at 1,180 ps and
       ``chK_*`` at 2,590 ps from the mean arrival of their clocks
     - Only a label beside them in the SDC. The budgets are derived in the
       specification, Port timing budgets.
     - Top-12's SDC check against the limits' port entries, its slack check,
       and the port-skew item of its clocks check (23.97 ps of 58.8 ps).
       Release-2's flat timing times the channel ports through every lane.
   * - zae_top func
     - ``div_align`` at 470 ps from the mean clk_core arrival
     - It comes from the SoC clock generator with clk_core and gets the
       ingest budget.
     - Top-12's SDC check against the configuration's ``div_align`` entry,
       and its slack check. The align run.
   * - zae_top func
     - ``scan_in`` and ``scan_out`` at 100 ps on clk_core
     - They are static in this mode and carry data only in shift. They are
       timed here so that every endpoint stays constrained and the flow
       repairs their wires to the lanes' scan pins.
     - Top-12's SDC check against the configuration's ``scan_*`` entry, and
       its slack check. Shift times their data at 2,000 ps.
   * - zae_top func
     - Maximum delay of 1,176 ps, ignoring clock latency, and a false hold
       path from ``rst_core_n``, ``rst_cfg_n`` and ``rst_lane_n``
     - Every reset is synchronized in each domain that uses it, so its port
       has no clock. The bound keeps the wire to each synchronizer's first
       stage short, and hold is meaningless on an asynchronous input.
     - Top-12's crossings check (scheme reset, on the final netlist) and its
       slack check, which holds the bound. The resets run, phases "S3: lane
       resets that fall and rise at eight offsets within a core cycle, in
       mid-traffic" and "minimum lengths from a random start, alone and
       together, at each lane phase".
   * - zae_top func and shift
     - Derate of 0.90 early and 1.10 late on ``fakeram_256x64``
     - The zone-table SRAM has a typical view only, which is read at every
       corner with 10%.
     - Top-12's SDC check, which asks for 10% on every instance with only a
       typical view. The derate leaves the macro's setup and hold checks as
       the view gives them.
   * - zae_top shift
     - ``scan_mode`` held at 1
     - It selects clk_test at the root mux and bypasses the dividers in this
       mode.
     - Release-2's scan flush of the top (40 chains, 30,384 flops, with
       ``scan_mode`` and ``scan_en`` high). Top-12's shift slack and
       release-2's flat timing in shift. The ports run's scan capture phase,
       in RTL.
   * - zae_top shift
     - ``scan_en`` held at 1, in sign-off only
     - The flow leaves it free so that repair also sees the capture paths, and
       sign-off holds it high to time the chains.
     - The same scan flush, top-12's shift hold (+11.0 ps at FF) and flat
       timing in shift (+14.9 ps at SS, +9.8 ps at FF). Capture, with
       ``scan_en`` low, is not timed by sign-off, and neither is the switch of
       ``scan_en``.
   * - zae_top shift
     - Every port at 2,000 ps from the mean clk_test arrival
     - The tester drives and samples every port on clk_test, and a fifth of
       the period outside the block leaves the chains' port paths most of the
       cycle.
     - Top-12's SDC check against the configuration's ``*`` entry in shift,
       and its slack check.
   * - zae_top shift
     - Maximum delay of 10,000 ps, ignoring clock latency, and a false hold
       path from the three resets
     - As in func, with the bound at one clk_test period.
     - Top-12's slack check, which holds the bound. The crossings check leaves
       shift out on the final netlist, where the mode only shifts the chains,
       so the reset scheme in shift rests on the earlier crossings-only run on
       the synthesized top. The ports run's scan capture phase releases every
       reset under clk_test in RTL.
   * - zae_lane func
     - Source latency on clk_lane of 48 ps at SS, 32 ps at TT and 24 ps at FF
     - The top's divider drives clk_lane, and the matching delay on the
       clk_core branch takes back most of its delay, so clk_lane reaches its
       pin that much after clk_core (the specification, Clocks). The clock
       pins' drivers are the matching delay's AO22x2 and a BUFx4, both LVT.
     - Flat timing, which puts the top's real trees in their place and
       prints each lane's pin offset in both modes at SS and FF, and the
       crossing report of the same run.
   * - zae_lane func
     - Late source latency of 48 ps and early of 11 ps on clk_lane, in the
       flow only
     - The flow loads both corners in one session and repairs both modes
       from this file. The early value sits 2 ps below the FF offset in
       shift (13 ps), and hold from clk_lane into clk_core (the SRAM address
       above all) must hold there too.
     - It makes repair more cautious than either corner alone. The shift
       chains at that offset are timed by the lane sign-off's shift mode and
       by flat timing in shift. Functional paths at the shift offset, as in
       capture, are timed only in the flow.
   * - zae_lane func
     - ``scan_en`` and ``scan_mode`` held at 0, in sign-off only
     - The flow leaves both free so that repair also sees the scan paths, and
       sign-off times this mode with both held low.
     - Equivalence and gate-level simulation in the lane sign-off of
       release-2 hold both at 0. The value 1 is the shift mode.
   * - zae_lane func
     - Core-side ports at 400 ps from the mean clk_core arrival
     - The top drives and captures these ports with registers at its lane
       tap. The 400 ps cover their clock-to-output or setup (60 ps), the
       top's buffer and wire (80 ps) and the 100 ps of skew allowed between
       the levels, with 160 ps to spare.
     - The lane sign-off of release-2 (SDC check against the ``*`` entry in
       func, slack). Release-2's flat timing times the real top paths in
       place of the budget.
   * - zae_lane func
     - Channel inputs at 2,690 ps and outputs at 2,890 ps from the mean
       clk_lane arrival
     - The top's 2,590 ps count from the lane's clk_lane pin. The top's port
       buffer and wire add up to 100 ps, and outputs also leave 200 ps for
       the lane's own clock insertion.
     - The lane sign-off of release-2 (SDC check against the ``ch_*`` entry,
       slack). Release-2's flat timing times the top's 2,590 ps through each
       lane. No check reports the lane's insertion against the 200 ps on its
       own.
   * - zae_lane func and shift
     - Derate of 0.90 early and 1.10 late on ``fakeram7_256x256``
     - The bank SRAM has a typical view only, which is read at every corner
       with 10%.
     - The SDC check of the lane sign-off of release-2. The macro's setup
       and hold checks are not derated.
   * - zae_lane shift
     - The test clock on the ``clk_lane`` pin created as a clock of its own,
       ``clk_lane``, with source latency of 23 ps at SS, 18 ps at TT and
       13 ps at FF
     - Both clock pins carry the test clock in shift. The one on
       ``clk_lane`` keeps the bypass path's clock buffer as source latency,
       which sign-off takes only on a clock. The two are one clock in phase
       and are timed together.
     - Flat timing in shift, with the top's real tree, and its pin offsets.
   * - zae_lane shift
     - ``scan_en`` and ``scan_mode`` held at 1
     - Shift holds both scan controls high.
     - Release-2's scan flush of the lane (4 chains, 1,942 flops) and the
       lane sign-off's shift slack. Capture is not timed by sign-off.
   * - zae_lane shift
     - Every port at 3,000 ps from the mean clk_test arrival
     - Every register shifts on clk_test, at the top as well, so each port
       gets 30% of the period outside the block.
     - The lane sign-off's SDC check against the ``*`` entry in shift, and
       its slack check.
   * - zae_top configuration
     - ``[[inserted]]`` for ``scan_in*`` and ``scan_out*``, added in layout
       and compared with ``scan_en`` and ``scan_mode`` held at 0
     - Scan flops are swapped in and chained after placement.
     - Top-12's equivalence, RTL and gate-level checks in functional mode.
       Release-2's scan flush of the top for the chains. Capture is tested
       only in RTL, where the chains do not exist.
   * - zae_top configuration
     - ``[[crossing]]`` scheme reset on ``rst_core_n``, ``rst_cfg_n`` and
       ``rst_lane_n``, in func and shift
     - Outside resets, synchronized in assertion and release into each
       domain. In shift the same synchronizers run on clk_test, and scan shift
       bypasses no reset.
     - Top-12's crossings check in func on the final netlist. Shift as in
       the row of the shift resets above. The resets run, phase S3.
   * - zae_top configuration
     - ``[[allow]]`` unread inputs ``s_axil_wdata[31:24]`` and
       ``s_axil_wstrb[3]``
     - No AXI4-Lite register has a bit above 23, so the top byte of write
       data and its strobe are never read.
     - Top-12's structure and RTL checks. The zones run, phase "writable
       fields and byte strobes".
   * - zae_top configuration
     - ``[[allow]]`` constant outputs ``s_axil_bresp`` and ``s_axil_rresp``
     - Every AXI4-Lite response is OKAY, as the interface specifies. Other
       addresses read 0 and ignore writes.
     - Top-12's structure and RTL checks. The testbench's AXI4-Lite master
       fails on any other response in every run.
   * - zae_lane configuration
     - ``[[inserted]]``, as at the top
     - Scan flops are swapped in and chained after placement.
     - The lane sign-off of release-2 in functional mode, and release-2's
       scan flush of the lane.
   * - zae_lane configuration
     - ``[[allow]]`` unread input ``scan_mode``
     - It is part of the partition's scan interface, and the lane has no
       divider or clock mux for it to bypass.
     - The structure and RTL checks of the lane sign-off of release-2.
   * - zae_lane configuration
     - ``related_clocks`` pairs clk_core with clk_lane, and clk_test with
       clk_lane
     - clk_lane is the top's divide-by-four of clk_core, loaded in phase by
       the align pulse.
     - At the top each clk_laneK is generated from clk_core, and top-12's
       crossings check takes them as one domain. The align run, and the
       crossing skew of release-2's flat timing.
   * - zae_lane configuration
     - ``[[timing.clock]]`` ``clk_lane`` in shift, 10 ns with 10 ps and
       300 ps of uncertainty
     - In shift the test clock on the ``clk_lane`` pin carries its own name
       and source latency.
     - The SDC check of the lane sign-off of release-2, and release-2's flat
       timing in shift.

Three things in the table have no proof, assertion or timing check behind
them:

- the flow's false path from ``scan_en`` at the top, together with the
  sign-off's case analysis on ``scan_en`` in both modes, which leaves the
  port's switching untimed at both levels,
- capture with ``scan_mode`` high and ``scan_en`` low, whose functional paths
  are timed only in the flow and tested only in RTL,
- the reset crossings in shift on the routed top, which rest on the
  synthesized netlist.
