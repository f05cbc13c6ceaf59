Integration notes
=================

Seaward-ZAE is delivered as one hardened top level, ``zae_top``, which
contains eight placed copies of the hardened lane ``zae_lane``. The SoC
instantiates only ``zae_top``. These notes list what the SoC must provide
around it. The ports and their behaviour are given in the interface
specification, and sizes and budgets in the specification.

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
SDC                        ``func`` and ``shift``           ``func`` and ``shift``
=========================  ===============================  ===============================

The netlists and parasitics are the ones that the sign-off run read on each
final database. The SDC files set their port budgets against the mean clock
arrival of the layout, with the procedures that the sign-off command installs
(``/opt/signoff/sdc.tcl``), so a tool that reads them needs that file too.

The SRAM views (``fakeram7_256x256`` in each lane, ``fakeram_256x64`` at the
top) have a typical view only. Their timing is derated by 10%, and figures
that rest on them are estimates.

Clocks and align
----------------

``clk_core`` must be 850 MHz and ``clk_test`` 100 MHz, both from the SoC clock
generator, entering on the west edge between lanes 4 and 5. Every other clock
is made inside. ``clk_cfg`` is clk_core divided by two, and each ``clk_laneK``
is clk_core divided by four. The dividers have no reset and keep running
through every reset. In shift mode (``scan_mode`` high) clk_test drives
everything and the dividers are bypassed.

The SoC must drive a ``div_align`` pulse, synchronous to clk_core, after it
releases ``rst_core_n``, sampled on the third clk_core edge after the release
or later. The first clk_core edge S that samples it high counts, and every
divided clock, ours and the SoC's, must have its first rising edge at S+2. The same pulse must therefore load the dividers of the eight channel
controllers and of the AXI4-Lite master in the same way. Later pulses are
ignored until the next core reset, so the SoC cannot shift the phase while the
block runs.

The channel ports are timed against each lane's divided clock at the lane's
``clk_lane`` pin, and the controller's side has 2,590 ps of the period. The
controller must be clocked by a clock of the same phase, divided from the same
clk_core by the same align pulse. The AXI4-Lite master likewise runs on a
divide-by-two of clk_core in phase with ``clk_cfg`` and has 1,180 ps.

Reset sequence
--------------

#. Assert ``rst_core_n`` for at least 16 clk_core cycles with clk_core running.
   ``rst_cfg_n`` and ``rst_lane_n`` may be asserted with it.
#. Release it, then give the ``div_align`` pulse no earlier than the third
   clk_core edge after the release.
#. Wait for STATUS.running. It rises at the later of 34 core cycles after the
   pulse is sampled and 289 core cycles after the core reset was released.
   Until then every ready output, the AXI4-Lite ones included, is low, so
   software polls STATUS only after its read is accepted.
#. Write CONTROL, IDLE_LIMIT and ENTRY_LIMIT if their reset values do not suit.

``rst_cfg_n`` alone (at least 16 clk_core cycles) resets the registers, the
counters and the AXI4-Lite slave, but not the engine. The engine keeps the
settings written before. A write to any one of CONTROL, IDLE_LIMIT and
ENTRY_LIMIT copies all three, so after a configuration reset software should
write all three again.

``rst_lane_n[k]`` alone (at least 32 clk_core cycles) resets lane k and its
four dies. Every unit of that lane that has not passed fails, its zone rolls
back, and the appends behind it get ``STS_WRITE_FAIL``. The lane resets its
dies before it takes new units.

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

The block is an L of 470 by 560 um with the DRAM PHY in the notch of about
211.5 by 308 um at the northeast corner. The two edges that face the PHY carry
no pins. The pins are on the other edges:

==========================================  =============================================
Pins                                        Place
==========================================  =============================================
ch0\_ to ch3\_                              south edge, under lanes 0 to 3
ch4\_ to ch7\_                              west edge, in front of the channel below each
                                            of lanes 4 to 7
rst_lane_n[k], scan bits 4k to 4k+3         next to lane k's channel pins
clk_core, clk_test, rst_core_n, div_align,  west edge, between lanes 4 and 5
scan_mode, scan_en
s_axil\_, rst_cfg_n, ing\_, cpl\_, scan     east edge of the south arm
bits 32 to 39
==========================================  =============================================

The exact pin coordinates are in the LEF. The channel controllers should sit
directly outside their channel pins, and the front end and the configuration
master at the east end of the south arm.

Power
-----

VDD and VSS are brought to the top's grid on its upper metal (M8 and M9), and
the lanes connect to it through their M6 stripes. The supply must hold the
static drop at the block's pins to what remains after the block's own 3%
(1% in the lanes, 2% at the top), with the SRAM powers taken as 4 mW per bank
and 1.5 mW for the zone table.

Scan
----

The design has 40 scan chains, four in each lane (``scan_in`` and ``scan_out``
bits 4k to 4k+3 for lane k) and eight at the top (bits 32 to 39). Shift runs
at up to 100 MHz on ``clk_test`` with ``scan_mode`` and ``scan_en`` high.
``scan_mode`` must stay high through shift and capture, and low in functional
operation. ``scan_en`` also enables the clock gates for test. The chains are
stitched in layout, so the RTL's ``scan_out`` is tied low and the chain order
and lengths are read from the final netlist.

======  ====================================  ====================================
Mode    scan_mode                             Clocks
======  ====================================  ====================================
func    0                                     clk_core, clk_cfg and clk_lane0 to 7
shift   1                                     clk_test everywhere
======  ====================================  ====================================
