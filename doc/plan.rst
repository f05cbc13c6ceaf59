Seaward-ZAE specification
=========================

Seaward-ZAE is the zone append engine of the SSD controller. It takes Zone
Append writes from the NVMe front end, gives each one its place in the zone at
once, stages the data in eight channel banks and sends it to 32 flash dies on
eight channels. The assigned LBA goes back to the front end while the data is
still on its way, and a second completion reports the outcome once the data is
programmed and the zone's write pointer has moved past it.

The design is built in ASAP7 at 850 MHz as two levels. The top level
(``zae_top``) holds the ports, the clocking, ingest, the engine and
configuration. Eight copies of one hardened lane partition (``zae_lane``,
instances ``u_lane0`` to ``u_lane7``) each own one flash channel, its bank SRAM
and its four dies. The outline is an L around the DRAM PHY.

Data flow
---------

An append command carries a tag, a zone and a length of 1 to 256 sectors. The
assign stage looks the zone up among the 16 open-zone slots, checks its state
and capacity, takes the allocation pointer as the append's first offset and
moves the pointer by the length. Every program unit that the append starts
gets a scoreboard entry and a die. The front end then receives
``CPL_ASSIGNED`` with the LBA, and only after that may it send the append's
data.

Data arrives as 128-bit beats tagged with the append's tag and the sector
index within the append. The packer maps each sector to its unit, takes a free
sector buffer in that die's slot of the lane's bank, pairs beats into 256-bit
words and sends them down the arm's write bus to the lane. Once the 32nd beat
of the sector is written, the packer tells the lane that the sector is ready,
and after the 32nd sector of the unit it tells the lane to program.

The lane reads each ready sector through its gearbox at 128 bits per lane
cycle, checks its CRC, scrambles it and transfers it to the die with its
column. After the unit's last column it sends the program, and when the die
reports its status the lane returns pass or fail to the top. The scoreboard
retires each zone's units strictly in unit order. Every retire moves the write
pointer by 32 sectors and puts a ``CPL_RETIRED`` record on the completion port.
An append's ``CPL_FINAL`` follows once the write pointer has passed its last
sector.

The return path from a lane to the write pointer is fixed. A status at a
lane's pins in core cycle 0 is in the two transport registers in cycles 1 and
2 and in the scoreboard's input register after that, marks its entry in cycle
3 and retires in cycle 4. The write pointer register takes its new value at
core edge 5, within the six cycles allowed.

As an example, take zone 3 with its write and allocation pointers at 24. An
append of 16 sectors gets LBA ``{3, 24}``, covers offsets 24 to 39, finishes
unit 0 (offsets 0 to 31) and opens unit 1, so it gets one new entry and die for
unit 1. Unit 0 already had its entry from the earlier append that opened it.
When unit 0 passes, it retires, the write pointer moves to 32 and a retired
record for unit 0 is sent. The append's final completion must wait for unit 1
to be filled by later appends or padded, and then to retire.

The fixed sizes are listed below. Field layouts are in the interface
specification.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Sector                     512 B, 32 beats of 128 bits, CRC-32C in bytes 508 to 511
Program unit               16 KiB, 32 sectors on one die, where unit u of a zone is
                           offsets 32u to 32u+31, and sector s of it is column s
Dies                       32, where die d is on channel d mod 8 at position d div 8
Bank                       one ``fakeram7_256x256`` per lane, four 2 KiB slots
Slot                       one per die, four sector buffers of 16 words
Zone table                 one ``fakeram_256x64`` at the top, 256 zones
Zone capacity              20 bits, a multiple of 32 sectors, 0x80000 after reset
Scoreboard                 ``SB_DEPTH`` entries, 64 by default, legal 32 to 96
Tags                       64 appends in flight
Open-zone slots            16
Longest append             256 sectors (128 KiB, eight units)
=========================  ====================================================

Units
-----

==========  =============  ======================================================
Level       Unit           Job
==========  =============  ======================================================
top         clocking       root clock mux, clk_cfg divider, eight lane dividers
                           with align, reset synchronizers, start-up hold
top         ingest         port registers and skid buffers at the east end, and
                           registered stages to the inner corner
top         assign         open-zone slots, state and capacity checks, LBA, tag,
                           entry and die allocation, pads
top         zone table     SRAM wrapper and its arbiter (slot fill, write-back,
                           configuration access, initialization)
top         scoreboard     unit entries, per-zone chains and heads, retire,
                           rollback, lane status intake
top         packer         sector lookup, buffer credits, received-sector masks,
                           beat pairing, write buses, unit commands
top         completion     merge of retired, assigned and final completions
top         config         AXI4-Lite slave on clk_cfg, registers, zone commands,
                           counters
lane        bank           pairs 128-bit halves into 256-bit writes, read
                           arbitration, SRAM wrapper
lane        gearbox        256-bit bank words to 128-bit beats on clk_lane
lane        CRC check      CRC-32C over the first 508 bytes of each sector
lane        scrambler      128-bit keystream per lane cycle, seeded per transfer
lane        sequencer      data-in by column, cache program, die reset, abort,
                           for four dies
lane        status queue   messages to the top on clk_core
==========  =============  ======================================================

SRAMs, clock gates, clock muxes, dividers and synchronizers are used only
through wrappers. No flip-flop has an asynchronous reset pin, because ASAP7 has
no scan flip-flop with one. Every flip-flop has a synchronous reset or none.

Protocol decisions
------------------

These rules shape the engine. The exact port behaviour is in the interface
specification.

#. Data follows assignment. The front end sends an append's data only after
   its ``CPL_ASSIGNED``. A beat that cannot be placed (tag not assigned, sector
   index past the append, sector already received) is dropped and counted, and
   never stalls the data port. This keeps a slow assignment from blocking the
   data that would free its resources.

#. A sector's 32 beats are contiguous on the data port. The packer therefore
   keeps only one partial sector. A beat of another sector before the 32nd beat
   fails the append that was cut off, frees its partial buffer and rolls its
   zone back, as a CRC error does, because the unit could otherwise never be
   complete. The new beat is taken as the start of its own sector.

#. A unit gets its entry and die when it is assigned. The allocator takes the
   lowest free entry below ENTRY_LIMIT, which acts as no less than 24 (see
   Ingest and completion in the interface specification), and the next die in
   round-robin order, counting from the die it gave out last, that is ready
   and has no unit loading. After a core reset the count starts at die 0. Dies
   use cache program, so a die holds at most two units, one programming and
   one loading. A unit stops loading at its ``ST_PROG_STARTED``,
   ``ST_CRC_FAIL`` or ``ST_ABORT_DONE``, and the top sends no sector of a
   die's next unit before then.

#. Sector order within a unit is free. A sector takes any free buffer of its
   die's slot and carries its column to the lane. Each buffer is a credit that
   the lane returns once it has read the sector. The lane frees buffers
   whenever its channel takes data, independently of ingest, so a data-port
   stall for a missing buffer always ends.

#. A unit is programmed once all 32 columns are in the die. The lane sends the
   program only after the die has reported the status of its previous program.
   A unit with a CRC error is never programmed, and the lane reports it
   without waiting for the die.

#. The engine closes partial units itself with pad sectors, which the lane
   generates as zeros with a correct CRC. Pads are started by a flush or finish
   command, by an idle timer per open zone, and by an assignment that finds all
   16 open-zone slots taken, in which case the least recently used slot is
   padded, drained and reused.

#. Each open zone retires at most one unit per core cycle, always its head.
   A failed unit (program fail, CRC error, or a lane reset before it passed)
   rolls the zone back in that cycle instead. Every unretired unit of the zone
   is cancelled, passed ones included, the allocation pointer returns to the
   write pointer, every unfinished append and flush of the zone fails, and an
   assignment to the zone that is already in the pipeline is squashed and
   replayed.

#. Cancelled units that have not returned a final status get an abort. The lane
   answers each abort with exactly one ``ST_ABORT_DONE``, after any earlier
   message for that entry, and returns the credits of the buffers it drops.
   The top frees the entry and its die only on that answer.

#. Only a ``CPL_RETIRED`` record makes a programmed copy valid. A unit that
   passed and was then cancelled is on flash but is not valid, and the record
   tells the mapping layer which die holds the valid copy of each unit.

#. After every lane reset the lane resets its four dies and reports each one
   ready. The top allocates no unit to a die before that report, so a status
   from a program that outlived the reset can never reach a reused entry. The
   lane first waits out a quiet time in which it ignores every channel status,
   so that the answer to a die reset sent before the lane reset cannot be
   taken for the new one.

Engine pipeline
---------------

The assign stage handles one command at a time, so no allocation pointer has to
be forwarded between its stages. The message model found that a two-stage
assign without that bypass gives two appends the same offset (the design
review, B2). An append to a resident zone takes 7 + 2 x (units it starts) core
cycles in the stage, or 8 when it starts none, and a slot fill from the zone
table adds about 5. A zone command wins over a waiting ingest command, and a
due idle pad goes before either.

Only one pad job runs at a time, and commands wait for it. The least recently
used slot is chosen by fills and commits. A slot is released only when its
write pointer equals its allocation pointer, no pad runs and no retire record
of it is pending. The idle timer of a slot restarts on every sector and every
assignment of its zone.

Finals come from a walker that visits the 64 tags in turn, one tag table read
per step, sharing the read port with the packer's first-beat lookup. A final
therefore leaves up to one walk (64 cycles and any waits) after the write pointer
passes its append. A rollback fails the zone's tags through one sweep of the
tag table (at least 66 steps), and the assign stage holds that zone for about
70 cycles meanwhile. Releasing a slot and a zone RESET of a resident zone also
wait one walk.

A data beat at the engine's input in cycle 0 is on the arm's write bus in
cycle 5. ``UC_SECTOR`` follows the sector's last write half by 2 cycles, and
``UC_PROGRAM`` follows the unit's 32nd ``UC_SECTOR`` by 1 cycle. The lane's
tap registers load only messages for their own lane.

Clocks
------

========================  ==============================  =========  =====================
Clock                     Source                          Period     Setup uncertainty
========================  ==============================  =========  =====================
clk_core                  port ``clk_core``               1.176 ns   35 ps
clk_cfg                   clk_root divided by two         2.352 ns   71 ps
clk_lane0 to clk_lane7    clk_root divided by four, one   4.704 ns   141 ps
                          divider per lane
clk_test                  port ``clk_test``               10 ns      300 ps
========================  ==============================  =========  =====================

The setup uncertainty is 3% of each period, and the hold uncertainty is 10 ps
for every clock.

The root clock (clk_root) is ``clk_test`` when ``scan_mode`` is high and
``clk_core`` otherwise, selected by a clock mux. The clk_cfg divider and the
eight lane dividers are placed at the top, each lane's divider next to that
lane's clock pins, because a clock generated inside a hardened partition has no
place in its timing view. Each divider output passes a bypass mux, which selects
clk_root in scan mode, and then a clock buffer. The generated clocks are
defined on those buffers' outputs, ``u_clocking/u_cfg_clk_buf/u_buf/Y`` for
clk_cfg and ``u_clocking/u_lane_clk_buf{k}/u_buf/Y`` for lane k, and each lane
clock enters its lane at the ``clk_lane`` pin. The lane's ``clk_core`` pin is
fed from the same tap through the matching delay
(``u_clocking/u_lane_core_delay{k}``), a copy of the bypass mux whose func input
comes through three BUFx2 and whose scan input takes the tap directly. The clock
buffers are BUFx4, and the root mux, the bypass muxes and the matching delay's
select are AO22x2. The RTL names the RVT cells, which the simulation models
cover, and the layout uses their LVT flavour.

The divider flop, its output inverter and the clock buffer come to about
120 ps at SS on the clk_lane branch (top-cts-9), which is more than the 100 ps
allowed between the two clocks at a crossing register. The three buffers of the
matching delay take about 70 ps of that back in func mode only. In shift mode
the dividers are bypassed, so a func-mode delay there would put clk_core after
clk_lane and fail lane-to-core hold. At the lane pins clk_lane therefore
arrives after clk_core by the offsets below, and the lane's constraints give
clk_lane each one as source latency, per mode and corner. The lane's
``clk_core`` pin is driven by the matching delay's AO22x2 and its ``clk_lane``
pin by the BUFx4, both LVT.

=====  =======  =======  =======
Mode   SS       TT       FF
=====  =======  =======  =======
func   48 ps    32 ps    24 ps
shift  23 ps    18 ps    13 ps
=====  =======  =======  =======

The SS func figure is the top's tree at the lane pins (top-cts-13, 46.6 to
48.0 ps). The other func figures scale it by the ratio that an STA of the
branch's cells gives between the corners (31.9, 21.5 and 15.8 ps without
wires). The shift figures are the offsets that flat timing measured on the
layout of session 14's ``make signoff`` (22.0 to 22.9 ps at SS, 12.7 to 13.1
ps at FF), with TT scaled from SS by the same ratio as the cells (17.8 and
13.6 ps). Flat timing prints each lane's offset in both modes at SS and FF,
so the figures are checked on every layout. The flow loads both corners in
one session, so it takes the SS func offset (48 ps) as the late latency and
11 ps as the early one. That is 2 ps below the measured FF shift offset,
which makes the flow's repair of hold from clk_lane into clk_core slightly
stricter than sign-off.

All clocks are synchronous. Every crossing between clk_core, clk_cfg and
clk_lane is a timed single-cycle path to the next edge of the capturing clock,
and there is no synchronizer and no multicycle exception on them. A transfer
between two rates is a register written in one domain and read in the other
under a valid, toggle or pointer protocol, all timed by STA. Synchronizers sit
only on the asynchronous reset inputs. The crossing registers between clk_core
and clk_lane are all inside the lanes.

Every clk_core signal that enters clk_lane or clk_cfg is taken first by a plain
flop of that domain, and every flop enable and clock-gate enable in a divided
domain comes only from that domain's own flops. No clk_core register may sit
in the enable cone of a clock gate or flop enable of clk_lane or clk_cfg. The
reason is that a divided clock and clk_core rise on the same edge. In
zero-delay simulation the divided clock's gate latch then closes on the old
enable while plain flops take the new data, and the gated netlist does the
opposite, so the two disagree. The first RTL had such a gate on the gearbox's
holding register, which lost a sector's first word.
``scripts/check_gate_enables.py`` synthesizes both levels, lists every clk_core
register in such a cone and fails on any. It is not yet a make target.

Align timing
~~~~~~~~~~~~

The dividers have no reset and run freely from power-up, so the divided clocks
keep running through every reset, the core reset included. ``div_align`` is
registered on clk_core. Take edge S as the clk_core edge at which that register
first captures the pulse high after a core reset. At edge S+1 the clk_cfg
divider and all eight lane dividers are loaded together, and every divided
clock is low after that edge. From then on every divided clock rises on fixed
core edges:

============  ==========================================================
Clock         Rising edges after the align pulse
============  ==========================================================
clk_cfg       S+2+2n (S+2, S+4, S+6, ...)
clk_laneK     S+2+4n (S+2, S+6, S+10, ...), the same for every K
============  ==========================================================

The pulse must be sampled on the third clk_core edge after ``rst_core_n``
rises, or later. An earlier pulse can still meet the synchronized core reset
and is then lost. A pulse that is high for more than one cycle acts only at its
first sampled edge, and every later pulse is ignored until the next core
reset.

Neither divided clock leaves the block. The SoC's AXI4-Lite master and its
eight channel controllers must load their own divide-by-two and divide-by-four
of clk_core from the same pulse, in the same way, so that the master's 425 MHz
clock rises at S+2+2n with clk_cfg and each controller's 212.5 MHz clock at
S+2+4n with its clk_laneK. This is how a port on a divided clock gets that
clock's phase at the boundary: the phase is carried by the ``div_align`` input
and the shared clk_core, and both sides count the same core edges from S. The
AXI4-Lite slave and ingest take nothing until the engine runs, which is after
the load, so no transfer can meet a divider that has not been loaded yet.

Resets
------

There are three reset inputs, all asynchronous and active low. Each one is
synchronized, in both assertion and release, by two plain flip-flops in every
domain that uses it. The logic behind them has synchronous resets only.

============  ================================  =================================================
Reset         Synchronized into                 What it resets on its own
============  ================================  =================================================
rst_core_n    clk_core, clk_cfg                 the whole engine: top logic on clk_core and
                                                clk_cfg, every register and counter, and every
                                                lane, which stays in reset until start-up ends
rst_cfg_n     clk_cfg, clk_core                 the AXI4-Lite slave, the registers, and the
                                                event counters
rst_lane_n    clk_core at the top, then         lane k, and the engine's state about lane k
[k]           clk_core and clk_lane in lane k
============  ================================  =================================================

A configuration reset alone returns every register to its reset value, clears
the counters and drops any AXI4-Lite transaction in progress, while the engine
keeps running. The engine keeps its own copies of CONTROL, IDLE_LIMIT and
ENTRY_LIMIT, which are loaded only when software writes one of those three
registers. Note that such a write copies all three, so after a configuration
reset the first write to any of them also puts the reset values of the other
two into the engine. A zone command that the engine has already taken
completes there. Its result is not reported, and a new zone command is accepted
only once it has completed.

A lane reset alone resets one lane. The top's lane reset k is the OR of the
synchronized ``rst_lane_n[k]``, the core reset and the start-up hold, and it is
registered before it leaves the top as the lane's ``rst_n``. The lane
registers ``rst_n`` on clk_core, and its clk_lane side takes both that
registered reset and a clk_lane copy of it. The table counts clk_core edges at
the lane, with edge 1 the first edge that samples the new level of ``rst_n``.

=========  ===========================================  ==========================================
Edge       Entering reset                               Leaving reset
=========  ===========================================  ==========================================
1          the clk_core side stops accepting, so bank   the clk_core side accepts again
           writes and unit commands sampled at edge 1
           or later are dropped
2          the clk_core side is reset, ``lr_active``    ``lr_active`` falls
           rises and ``st_valid`` is forced low
2 to 5     the clk_lane side is reset at the first
           lane edge after edge 1
6 to 9                                                  first normal edge of the clk_lane side
=========  ===========================================  ==========================================

A status that left the lane at edge 1 still leaves, and it reaches the engine
ahead of ``lr_active``. The clk_lane side has no normal edge after edge 1, so
it can start neither a program nor a sector that the top has already written
off. A channel transfer in progress is cut off by the reset. The top's
registers that carry ``lr_active`` to the engine reset to 1.

While the engine sees ``lr_active`` it ignores the lane's status and credits,
fails every unit of that lane that has not passed (which rolls each zone back),
frees those entries without an abort, marks all 16 buffers of the lane free and
marks its dies not ready. Units killed this way are not counted in
CNT_UNIT_FAIL.

After leaving reset the lane waits 72 lane cycles, ignoring every channel
status, and then sends ``CH_DIE_RESET`` to each die. A die gets
``ST_DIE_READY`` after its ``CHS_RESET_DONE``, and the engine gives it units
only after that. The quiet time is there because a die reset sent before the
lane reset may still be running in the die. The channel controller must answer
a die reset within 64 lane cycles of taking it, so its answer lands in the
quiet time, and it must hold every command to a die until that die's reset has
finished. The message model found the fault that this closes (the design
review, B1).

A core reset resets all of this at once. The divided clocks keep running, and
the lanes stay in reset until start-up is done.

Start-up
~~~~~~~~

After a core reset is released, the engine runs once both of these are done:

#. The first ``div_align`` pulse has loaded the dividers at edge S+1, and the
   lanes have then been held in reset for eight more clk_lane periods. Each
   lane's ``rst_n`` rises at edge S+34, on the ninth lane edge.
#. The zone table has been written, all 256 zones EMPTY with both pointers 0
   and capacity 0x80000. The 256 writes are done 257 core cycles after the
   release of the core reset.

The internal run signal rises at the later of edge S+34 and 289 core cycles
after the core reset's release. STATUS.running then reads 1, and the ingest
and AXI4-Lite ready outputs may rise. Until then every ready output of the
design is low.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset input must stay low long enough to be caught by the slowest
synchronizer that it feeds, and then long enough that every pipeline and
handshake it clears is held in reset on both sides of each crossing. Lengths
are counted in clk_core cycles of 1.176 ns, with clk_core running.

==============  ==========  =========  ==============================================
Reset           Specified   Needed     What sets the need
==============  ==========  =========  ==============================================
rst_core_n      16          3          the clk_cfg synchronizer must see the input
                                       low at one clk_cfg edge, and every register
                                       behind it is cleared on its first edge in
                                       reset, while the start-up hold covers the lanes
rst_cfg_n       16          3          the same clk_cfg synchronizer, and the
                                       clk_core copy that clears the counters
rst_lane_n[k]   32          about 9    the clk_lane side must see one lane edge in
                                       reset, and the clk_core side must still be in
                                       reset when the last unit command that the
                                       engine sent before it saw ``lr_active``
                                       reaches the lane (engine input register,
                                       synchronizer, two transport registers, the
                                       engine's reaction, and the corner and tap
                                       registers on the way back)
==============  ==========  =========  ==============================================

We specify 16, 16 and 32 clk_core cycles, well above the need. The 32 cycles
(eight lane periods) also give the engine time to free the lane's entries while
``lr_active`` is high.

Modes
-----

The design has two modes. In ``func`` (``scan_mode`` low) the root is clk_core
and the divided clocks run. In ``shift`` (``scan_mode`` high) the root is
clk_test at 100 MHz, every divider is bypassed, and every register shifts on
clk_test through 40 chains, four in each lane and eight at the top. Capture
uses the same clocks with ``scan_en`` low. ``scan_en`` is also the test enable
of the clock gates.

Throughput and scoreboard depth
-------------------------------

The sustained ingest rate is one beat per core cycle, 16 B at 850 MHz or
13.6 GB/s. Each lane drains one beat per lane cycle, 16 B at 212.5 MHz or
3.4 GB/s, so the eight lanes together match ingest exactly. The full rate needs
data interleaved at sector boundaries over units on all eight channels. A
single unit's data alone is limited to its lane's 3.4 GB/s.

A 16 KiB unit is 1,024 beats. At the full rate a unit is assigned every 1,024
core cycles (1.2 us), and with all 32 dies in use each die receives one unit
every 32,768 core cycles (38.5 us). Because a die takes the program of its next
unit only after its previous program has ended, a die keeps up when its
program time is at most that interval. The full ingest rate is therefore
sustained for program times up to about 38.5 us. When one lane's four dies take
that lane's full 3.4 GB/s, each die receives a unit every 4,096 lane cycles
(19.3 us), which is the bound on the program time there. The testbench's
channel controller model uses 1,024 lane cycles (4.8 us) in the sustained
workload, well within both bounds.

The workload run (``+test=workload``) measured ``FIGURE ingest_rate_pct``
100.00 and ``FIGURE drain_rate_pct`` 100.00. The drain rate counts a sector as
held from its last ingest beat plus the smallest ingest-to-channel latency
seen on its channel. The single run (``+test=single``) gave one unit's data
98.47% of one lane's rate, and a 64 KiB append sent in offset order 27.92% of
the ingest rate. These are RTL simulation figures in Verilator, so no SRAM
timing enters them.

The scoreboard depth follows from the same figures. An entry lives from
assignment until retire, that is one loading period plus one program time.
With a program time equal to the loading period of 38.5 us, a unit assigned
every 1.2 us keeps 64 entries in use, one loading and one programming unit per
die. ``SB_DEPTH`` is therefore 64.

With fewer entries a burst striped over all 32 dies stalls. At a depth of 32,
for example, each die holds only the unit it is loading. The 33rd unit finds no
free entry, and the in-order command port waits until the oldest unit has
programmed and retired. No die can load its next unit while it programs, and
the ingest rate falls to about half for a program time equal to the loading
period. Depth beyond 64 serves units that have passed but wait behind an
earlier unit of their zone, which helps when program times differ between dies.
Any depth from 32 to 96 is legal. The entry field is 7 bits wide on every port,
so the lane does not depend on the depth. The testbench never overrides
``SB_DEPTH``, and it uses the ENTRY_LIMIT register to run the engine with fewer
entries. In the depth run (``+test=depth``) the first unit of a die's next
burst waited 8 core cycles for its entry with 64 entries and 8,217 cycles with
32. The same run ends with every entry in use: 64 units of 16 zones, with a
programming and a loading unit on each die, the programs held until the last
unit has its entry, and then every unit retired in zone order.

The scoreboard is the largest unit of the engine (see Cell counts below). A
smaller depth would shrink it, but a burst striped over all 32 dies would then
stall as shown above, so ``SB_DEPTH`` stays 64. The cell count at other depths
has not been measured.

Floorplan
---------

Lane
~~~~

The lane's core is sized for 58% utilization of the finished lane, counting its
standard cells and tap cells as routed and the bank SRAM (33.25 by 84 um,
2,793 um\ :sup:`2`). Fillers and decaps do not count. With A\ :sub:`cells` the
routed lane's cell area and A\ :sub:`taps` its tap area, the core area is
(A\ :sub:`cells` + A\ :sub:`taps` + 2,793) / 0.58.

The outline was first sized from synthesis (1,243 um\ :sup:`2` of cells,
59.4 by 120 um), and the clock tree, scan, hold buffers and repair then took
the lane to 63.5% in release-2. The outline is now derived from release-2's
routed lane instead: 1,650 um\ :sup:`2` of cells and 28.5 um\ :sup:`2` of taps
on a 7,037 um\ :sup:`2` core. Tap area follows the core, so the core for 58% is
(1,650 + 28.5 x 7,700 / 7,037 + 2,793) / 0.58, about 7,700 um\ :sup:`2`.

The height is fixed at 120 um. It holds the 84 um SRAM with its 5 um keep-outs
and rows above and below it for the bank's port and read registers, and four
lanes with their channels fit in the top's west column at that height. The
core is then 64.584 by 119.34 um (1,196 sites by 442 rows), inset by one row and
four sites, so the lane is **65.016 by 120 um** (7,802 um\ :sup:`2`). The inset
keeps the M1 and M2 rails off the boundary, and only the M6 straps become supply
pins.

The utilization grows through the flow:

==================  =================  ============  ==========
Run                 Stage              Cell area     Utilization
==================  =================  ============  ==========
release-2           routed, 59.4 um    1,650 um2     63.5%
build-13            placement          1,351 um2     54.2%
build-13            routed             1,687 um2     58.6%
==================  =================  ============  ==========

The own lane-utilization check holds the routed lane to 58% within one point.
At placement the CI floorplan check wants 51% to 58%, which leaves room for the
tree and hold buffers.

The SRAM stands flush with the east edge in R0, 5 um above the south edge, so
its pin edge faces the logic to its west. Its keep-out is 5 um on the west,
north and south sides. Every lane copy is placed in R0, so one abstract serves
all eight.

=====================================  =================  ===================================
Pins                                   Edge               Reason
=====================================  =================  ===================================
bk\_, uc\_, sl\_, st\_, lr_active,     north, east half   faces the top's band and arm bus,
rst_n, clk_core, clk_lane, scan                           or the channel above a west lane
ch\_                                   south, west half   meets the die edge (south lanes) or
                                                          the channel below (west lanes)
=====================================  =================  ===================================

Lane pins are on M4 and M5. The lane routes on M2 to M6 and brings VDD and VSS
out as M6 stripes for the top's grid to connect.

Top
~~~

The die is an L of 470.016 by 560.52 um (top-floorplan-1). The DRAM PHY takes 45% of the width and 55%
of the height out of the northeast corner, which leaves a notch of
about 211.5 by 308 um above x = 258.498 um and y = 252.18 um. The notch has no rows, a hard
placement blockage and a routing obstruction on every layer, and the two edges
that face the PHY carry no pins.

The west column holds W0 to W3 (channels 4 to 7), south to north, at x = 0.
W0 stands in the southwest corner, raised 12 um to leave a channel for its own
channel wires below it. The south row holds S0 to S3 (channels 0 to 3), west to
east, starting one 12 um channel east of W0 and standing 1.08 um above the
south edge. Every gap between partitions is 12 um. The column is
12 + 4 x 120 + 4 x 12 = 540 um high (the channel above W3 carries its core-side
wires), within 560 um. With S0 in the corner instead, the west column would
need about 660 um.

=========  ========  ==================  ==================  =========================
Instance   Channel   Lower left (um)     Upper right (um)    Channel pins at the die
=========  ========  ==================  ==================  =========================
u_lane4    4 (W0)    (0.576, 12.0)       (59.976, 132.0)     west edge, y 0 to 12
u_lane5    5 (W1)    (0.576, 144.0)      (59.976, 264.0)     west edge, y 132 to 144
u_lane6    6 (W2)    (0.576, 276.0)      (59.976, 396.0)     west edge, y 264 to 276
u_lane7    7 (W3)    (0.576, 408.0)      (59.976, 528.0)     west edge, y 396 to 408
u_lane0    0 (S0)    (71.952, 1.08)      (131.352, 121.08)   south edge, under the lane
u_lane1    1 (S1)    (143.376, 1.08)     (202.776, 121.08)   south edge, under the lane
u_lane2    2 (S2)    (214.752, 1.08)     (274.152, 121.08)   south edge, under the lane
u_lane3    3 (S3)    (286.176, 1.08)     (345.576, 121.08)   south edge, under the lane
=========  ========  ==================  ==================  =========================

These are the positions of top-floorplan-1. The floorplan script derives the
south row from the lane's width, so with the architecture's 80 um lane the
same rules put S0 at x = 92 um. The south row now ends at 345.6 um, which leaves
an east end about 124 um wide for ingest, completion and configuration. The
channel width check (``make channel-widths``) on the top's placed database
measured the gaps between S0 and S1 and between S2 and S3 at 12.024 um, 24 nm
over the 12 um limit, because each lane is snapped to the site and track grid.
The check fails until the floorplan puts those gaps on the limit. Each west lane's channel wires leave its south edge
westward through the channel below it, and its core-side wires leave its north
edge eastward through the channel above it, which is why the two pin groups
sit in opposite halves of the lane. Soft blockages keep placed logic out of the
channels, and buffers may still go there.

A channel carries 168 wires. On the 11 um of west edge in front of a channel,
pins on M4 and M6 at 96 nm give room for about 200, which also takes the lane's
reset and scan pins and, in front of the channel between W0 and W1, the clock
and clocking pins.

The inner corner, at the PHY's southwest corner near (258, 252), holds assign,
the zone table SRAM (placed against the notch with its pin edge facing west),
the scoreboard, the packer and completion. The east end of the south arm holds
the ingest port registers and skid buffers, the completion output registers
and config. The band of 131 um between the south lanes and the PHY, and the
band of 198 um between the west lanes and the PHY, carry each arm's write bus
and unit commands, the lanes' status returns and the lane dividers.

=====================================  ==================================================  ========
Pins                                   Place                                               Layers
=====================================  ==================================================  ========
ch0\_ to ch3\_                         south edge, under each lane pin                     M5, M7
ch4\_ to ch7\_                         west edge, in front of the channel below the lane   M4, M6
rst_lane_n[k], scan_in and scan_out    beside lane k's channel pins (west lanes), or in    as their
bits 4k to 4k+3                        the channel west of lane k (south lanes)            lane's
clk_core, clk_test, rst_core_n,        west edge, in front of the channel between W0       M4, M6
div_align, scan_mode, scan_en          and W1
s_axil\_, rst_cfg_n, ing\_, cpl\_,     east edge of the south arm, south to north          M4, M6
scan bits 32 to 39
PHY-facing edges                       none
=====================================  ==================================================  ========

The top routes signals on M2 to M7 and may use M8 and M9 for its supply grid.

Cell counts
~~~~~~~~~~~

The architecture estimated 18,000 cells for the top. The engine alone is
42,569 cells at ``SB_DEPTH`` 64 in its own synthesis with clock gating, and the
whole top about 51,000 in that synthesis. The scoreboard (about 18,800) and
the tag table (about 8,300) are the largest units. These counts come from the
engine's synthesis script and have no run record yet. The flow's synthesis of
the top, which is the figure of record, gave 80,125 cells with 14,826
flip-flops (top-floorplan-1), and 81,368 cells of 10,861 um\ :sup:`2` after
the third placement (top-place-3). Either way the top's own cells take a
small part of the 197,400 um\ :sup:`2` L-shaped core, which is 35% used with
the lanes included (top-place-3), so the outline is set by the lanes and the
PHY and the overrun costs no area.

Clock plan
----------

clk_core and clk_test enter on the west edge between W0 and W1. The root mux
sits next to the pins and drives a trunk that we build ourselves. It runs east
along the south band to the east end and north along the west band to W3, with
a tap at each lane's north edge. Each tap drives that lane's divider and
bypass mux, and the matching delay to the lane's ``clk_core`` pin. The top's
registers are split into regions, each with a tap of its own on the trunk. The farthest sinks (the east end and W3's tap) lie
within about 520 um of the root, and the trunk pads the nearer taps so that all
taps arrive together. Arriving together means that each tap's registers centre
on the same mean arrival: a region counts at the mean over its registers, and a
lane at its ``clk_core`` pin plus the mean of its slow view's least and greatest
insertion. The estimate is on placement parasitics alone. Earlier builds added
each tap's routed-less-estimated difference from one routed run, but those
figures belonged to that run's placement, and a rebuild places the regions
elsewhere. The south branch ends at the buffer nearest lane 3's tap, and the
tree stage stops on any trunk buffer that drives no tap, side buffer or trunk
buffer.

The trunk's buffers are BUFx24 about every 130 um. Every clock net that drives
no register pin (trunk, taps, pads and the inner levels of the region trees) is
routed on M6 and M7, and the flow estimates clock wires with M6's resistance.
Left to the router, the trunk went to M3 and M5 in top-route-13, where each
segment took about 60 ps of wire and lane 7's pin came 170 ps later than the
estimate. The insertion budget below uses 0.4 ps per um for the trunk on M6 and
M7 with large buffers, at SS. The matching delay and the divider branch are an
STA of their own cells at SS, without wires.

The global route does not always keep the west branch in that range. In
top-route-17 the segment to lane 7's tap ran on M3 and M5 and came 32 ps later
than its estimate, and with the west trunk's buffers moved into a gap between
the grid's M7 straps (top-route-19, not merged) both upper west segments ran on
M5, lanes 6 and 7 came about 35 ps later still, and clk_core spread over
139.8 ps at SS after the detailed route. The cause is open; holding the trunk on
M7 needs a route of its own ahead of the global route, or guides of its own
(the record of top-route-19).

=============================================  ==============  ==============
Stage                                          clk_core        clk_laneK
=============================================  ==============  ==============
input buffer and root mux                      40 ps           40 ps
trunk to the farthest sink (520 um)            210 ps          210 ps
tap buffer                                     30 ps           30 ps
matching delay, or divider and clock buffer    95 ps           125 ps
lane or local tree                             150 to 200 ps   150 to 200 ps
total at the farthest flop                     525 to 575 ps   555 to 605 ps
target                                         600 ps          710 ps
=============================================  ==============  ==============

The skew within each clock, lanes included, must be at most 100 ps, and so
must the skew between clk_core and clk_lane at every crossing register. The
48 ps offset at the lane pins at SS uses about half of the crossing budget and
leaves about 50 ps for the mismatch of the two trees inside a lane. The offset moves slack
between the directions. A core-to-lane path gains it for setup and loses it for
hold, and a lane-to-core path does the opposite, so the fast corner decides the
hold buffers on the core-to-lane bus and the slow corner the setup on the
status return.

Synthesis gives every enable that four or more flops share an integrated clock
gate (ICGx1, with its test enable on ``scan_en``), about 55 in a lane and 500 at
the top. Ahead of the tree builder each gate is sized to its flops, and a gate
with more than twelve, or with flops more than 24 um apart, is cloned so that
each copy drives up to twelve flops that lie together. A gate then stands in the
tree where a leaf buffer would, and its flops arrive with the free ones. Left to
the tree builder, every gated net got a subtree of two or three levels below a
leaf, and the free registers were delayed to match them.

The tree builder can still cluster a gate with sinks far from it and place the
leaf buffer at their centre. In top-route-15 one gate hung on a leaf about
100 um away, and its 12 flops came 100 ps after the rest of their region. After
the tree is built, a gate more than 40 um from its leaf is therefore moved onto
the nearest leaf of the same tree that drives fewer than 20 sinks.

The route stage ends with a clock balance that changes no wire. On the
extraction of the database that goes to sign-off, flat timing at func SS finds
the clk_core registers earlier than the latest less 80 ps, and the top-level
clock cells nearest the root above them take the RVT master of the same
footprint, as long as no register below a cell comes within 2 ps of the latest
and setup and hold at SS stay positive. The cells are found from the measured
arrivals, never named in advance. An earlier form named two cells of
top-route-18's tree, which took clk_core's spread at SS from 101.0 to 92.7 ps
on release-2. On release-2's final database the query took it from 92.8 to
82.7 ps in 12 swaps and stopped at lane 3, whose own spread then set the skew.
Sessions at FF and in shift apply the list and report hold.

Between the route and finish stages a short clock ECO edits the routed tree in three
places, each named in flow/zae_top/finish.mk with the figures that led to it. The clk_cfg
divider's flop is placed among the clk_cfg registers, about 115 um from its trunk node, and
the feed buffer at the node left 97.1 ps of slew at TT on the flop's clock pin (limit
60 ps), so a BUFx4 now stands beside the flop. The routed trunk also spread the lane taps
over 57 ps where the tree stage's estimate had them within 15 ps, with lanes 6 and 7 early
and lane 3 late, so lanes 6 and 7 get one pad each and lane 3's tap a BUFx12f. Only the
new and resized cells move, and the flow's detailed route routes their nets.

Inside the lane the builder makes one tree for the clock gates and one for the
free registers below each root buffer, and leaves them apart. The lane's
post-tree hook pads the free tree to the middle of the gated flops' spread, and
the lane's gate clones drive six flops at most, so that the gates' own delays
differ less. The lane's slow view then spans 133.5 to 175.7 ps of clk_core
insertion (build-13), against 112.6 to 182.0 ps in release-2.

The core reset synchronizer's output stage sets every lane divider, and the
dividers are clocked at the lane taps, ahead of the lanes' matching delay and
trees, a few hundred picoseconds before a region's leaf. Its two stages move to
the L's inner corner after global placement, ahead of the buffering and
legalization, where both arms' far dividers are within reach (a placement fence
of their own made the placer diverge). Build-13 placed it among the south arm's registers, 770 um
from lane 7's divider (100 ps short at global route), and hung its output stage
on its region's tap in the ECO instead, which made it the earliest clk_core
register by 58 ps and put clk_core's skew at 144.2 ps. The skew target counts
every register, so the synchronizer is placed, not clocked early.

Neither level's own sign-off sees a register inside a lane from the top. A flat
timing script (``make flat-timing``) therefore reads both levels' netlists and
each lane copy's parasitics, and reports insertion, skew and the clk_core to
clk_lane skew at the crossing registers of every lane, in func at both
corners.

The dividers' registers are clocked by clk_core at the lane taps, ahead of the
matching delay, so they arrive a lane tree and the matching delay (about 250 ps
at SS) before every other clk_core register. This follows from the clock plan,
since their outputs are the divided clocks. They belong to the tree that makes
clk_lane and clk_cfg, not to the registers whose skew the specification limits,
so the flat timing script reports them on a line of their own. It finds them by
structure: the registers whose outputs reach a generated clock's source pin,
and the registers on their clock nets (17 at the top). Their insertion still
counts against the clk_core limit. Since they come early, a path from another
clk_core register into a divider has that much less than a cycle: the reset
from the core reset synchronizer into lane 7's divider, which also crosses the
die, is the top's worst setup path in top-eco-1 (runs/top_eco_1.rst).

Port timing budgets
-------------------

Port delays are counted from the mean clock arrival at the port registers,
except at the top's channel ports, which count from the arrival at each lane's
``clk_lane`` pin. What remains inside is the period less the delay and the
setup uncertainty.

=================================  ==========  =========  =============  ========
Ports                              Clock       Period     Outside        Inside
=================================  ==========  =========  =============  ========
top ing\_ and cpl\_                clk_core    1,176 ps   470 ps         671 ps
top s_axil\_                       clk_cfg     2,352 ps   1,180 ps       1,101 ps
top chK\_                          clk_laneK   4,704 ps   2,590 ps       1,973 ps
lane ch\_ inputs                   clk_lane    4,704 ps   2,690 ps       1,873 ps
lane ch\_ outputs                  clk_lane    4,704 ps   2,890 ps       1,673 ps
lane core side (bk\_, uc\_, sl\_,  clk_core    1,176 ps   400 ps         741 ps
st\_, lr_active, rst_n, scan)
=================================  ==========  =========  =============  ========

At ingest and completion, 671 ps less a register's setup leaves about 640 ps,
which is why every such port meets a register at the east end and the data
travels to the corner in registered stages.

The top's 1,973 ps at a channel port are shared by the lane and the top's wire
from the lane pin to the die edge. The lane's constraints count from its own
mean register arrival, so they add 100 ps for the top's port buffer and wire to
the 2,590 ps, and for outputs another 200 ps for the lane's clock insertion
between its ``clk_lane`` pin and its registers. The lane's measured insertion
must stay within those 200 ps, which the flat timing script checks.

At the lane's core side the top drives and captures each port with a register
at the lane's tap. The 400 ps outside cover that register's clock-to-output or
setup (60 ps), the top's buffer and wire (80 ps) and the 100 ps of skew allowed
between the levels, with 160 ps to spare.

Power
-----

The static IR drop may be 3% of the supply on each rail, and the drops of the
two levels add. We give the lane 1% from its M6 pins to its farthest cell and
the top 2% from its own supply pins to the lane pins and its own cells. The
drop is judged at the power corner's supply, so at the typical 0.7 V the lane
may lose 7 mV and the top 14 mV on each rail.

The macro powers are estimates, 4 mW for each ``fakeram7_256x256`` and 1.5 mW
for the ``fakeram_256x64``. At 0.7 V a bank draws about 5.7 mA, and the top's
grid carries eight lanes' current plus its own and the zone table's 2.1 mA.
The cell power of each level is to be measured by the power run of the
sustained workload on that level's final netlist, and the grid pitch of each
level is set from it.

The flow's own estimate of the lane's drop at the slow corner is 0.47% on VDD
and 0.49% on VSS with the M5 straps at 2.7 um (lane-route-2, down from 0.81%
and 0.96% in lane-route-1). It rests on the estimated macro power, so it is an
estimate. Sign-off's IR check at the typical corner with the workload's
activity reads 0.17% in the lane (lane-6) and 0.77% at the top (top-2).

Targets
-------

All timing targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also met
at FF. The measured figures, each with the run that made it, are in the
README's table of targets and in runs/.

======================================  ================================================================================
Target                                  Value
======================================  ================================================================================
clk_core period                         1.176 ns (850 MHz)
setup uncertainty                       3% of each period
hold uncertainty                        10 ps
ingest and completion port delay        470 ps, in and out
AXI4-Lite port delay                    1,180 ps, in and out
channel port delay                      2,590 ps, from the lane's ``clk_lane`` pin
skew within each clock, all lanes       100 ps
clk_core to clk_lane skew at crossings  100 ps
insertion delay, clk_core               600 ps
insertion delay, divided clocks         710 ps
lane utilization                        58%
channel between partitions              12 um at most
SLVT cells                              25% of cells at most
static IR drop                          3% per rail (1% lane, 2% top)
sustained ingest                        one beat per core cycle (``FIGURE ingest_rate_pct``)
lane drain                              99% of lane cycles with a sector and a ready channel (``FIGURE drain_rate_pct``)
======================================  ================================================================================

RTL freeze
----------

The RTL was frozen at commit da93119 (a third buffer in the matching delay). The testbench
passes all 12 runs on it, and coverage of both levels runs in CI. From there on an RTL change
needs a reason from a report, the review table or a failing test, given in its commit and in
a run record under runs/.

Four changes have been made since, each for a test that failed on the RTL before it:

* The lane sequencer marks a sector whose unit is aborted while it is in transfer, so its
  CRC no longer sets the die's CRC failure flag (abort run, runs/sequencer_abort_crc.rst).
* The engine's copy of ENTRY_LIMIT acts as no less than 24 (limits phases of the zones run).
* SET_STATE is refused while the zone has a partial unit (states phases of the protocol run).
* The tag table's walk reads a due tag again rather than pass over its final, and its
  final hold refills in the cycle it is taken (order run).

The last three are recorded in runs/engine_repairs.rst.
