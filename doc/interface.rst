Seaward-ZAE interface
=====================

This is what the front end, the channel controllers and software see of the
engine, and what the top and the lanes exchange. It is complete enough to
verify against. Codes are given by their names in package ``zae_pkg`` with
their values. All handshakes are valid/ready, and a transfer happens at a
rising clock edge where both are high. A valid, once raised, is held with its
fields unchanged until it is taken, on every port that has a ready.

Top-level ports
---------------

=====================  ====  =====  ==========  ===================================================
Port                   Dir   Width  Clock       Meaning
=====================  ====  =====  ==========  ===================================================
clk_core               in    1                  core clock, 850 MHz
clk_test               in    1                  scan shift clock, 100 MHz
rst_core_n             in    1      async       core reset, active low
rst_cfg_n              in    1      async       configuration reset, active low
rst_lane_n             in    8      async       lane resets, active low, bit k for lane k
div_align              in    1      clk_core    align pulse for the dividers
scan_en                in    1                  scan shift enable
scan_mode              in    1                  clk_test at the root, dividers bypassed
scan_in                in    40     clk_test    bits 4k to 4k+3 feed lane k, bits 32 to 39 the top
scan_out               out   40     clk_test    numbered as scan_in, low in RTL, stitched in layout
ing_cmd_valid          in    1      clk_core    command valid
ing_cmd_ready          out   1      clk_core    command ready
ing_cmd_op             in    2      clk_core    CMD_APPEND, CMD_FLUSH or CMD_FINISH
ing_cmd_tag            in    6      clk_core    tag
ing_cmd_zone           in    8      clk_core    zone
ing_cmd_nsect_m1       in    8      clk_core    append length in sectors minus one, ignored for
                                                flush and finish
ing_dat_valid          in    1      clk_core    data valid
ing_dat_ready          out   1      clk_core    data ready
ing_dat_tag            in    6      clk_core    tag of the append
ing_dat_sector         in    8      clk_core    sector index within the append
ing_dat_data           in    128    clk_core    beat
cpl_valid              out   1      clk_core    completion valid
cpl_ready              in    1      clk_core    completion ready
cpl_kind               out   2      clk_core    CPL_ASSIGNED, CPL_FINAL or CPL_RETIRED
cpl_tag                out   6      clk_core    tag (assigned and final)
cpl_status             out   3      clk_core    STS\_ code
cpl_lba                out   28     clk_core    first LBA of the append, or of the unit for retired
cpl_die                out   5      clk_core    retired: die that holds the unit
s_axil_awvalid         in    1      clk_cfg     write address valid
s_axil_awready         out   1      clk_cfg     write address ready
s_axil_awaddr          in    12     clk_cfg     write byte address
s_axil_wvalid          in    1      clk_cfg     write data valid
s_axil_wready          out   1      clk_cfg     write data ready
s_axil_wdata           in    32     clk_cfg     write data
s_axil_wstrb           in    4      clk_cfg     byte enables
s_axil_bvalid          out   1      clk_cfg     write response valid
s_axil_bready          in    1      clk_cfg     write response ready
s_axil_bresp           out   2      clk_cfg     always OKAY
s_axil_arvalid         in    1      clk_cfg     read address valid
s_axil_arready         out   1      clk_cfg     read address ready
s_axil_araddr          in    12     clk_cfg     read byte address
s_axil_rvalid          out   1      clk_cfg     read data valid
s_axil_rready          in    1      clk_cfg     read data ready
s_axil_rdata           out   32     clk_cfg     read data
s_axil_rresp           out   2      clk_cfg     always OKAY
chK_valid              out   1      clk_laneK   channel transfer valid (K = 0 to 7)
chK_ready              in    1      clk_laneK   channel transfer ready
chK_op                 out   2      clk_laneK   CH_DATA, CH_PROGRAM or CH_DIE_RESET
chK_die                out   2      clk_laneK   die position
chK_col                out   5      clk_laneK   CH_DATA: column, the sector within the unit
chK_zone               out   8      clk_laneK   CH_DATA and CH_PROGRAM: zone
chK_unit               out   15     clk_laneK   CH_DATA and CH_PROGRAM: unit within the zone
chK_data               out   128    clk_laneK   CH_DATA: scrambled beat
chK_last               out   1      clk_laneK   last beat of the transfer
chK_st_valid           in    1      clk_laneK   die status valid (no ready)
chK_st_die             in    2      clk_laneK   die position
chK_st_code            in    2      clk_laneK   CHS_PASS, CHS_FAIL or CHS_RESET_DONE
=====================  ====  =====  ==========  ===================================================

``SB_DEPTH`` is the only parameter of ``zae_top`` (default 64, legal 32 to 96).

clk_cfg and clk_laneK are made inside from clk_core and are not ports. The
AXI4-Lite master and each channel controller clock their side with their own
divider of clk_core, loaded by the same ``div_align`` pulse. With S the
clk_core edge that samples the pulse, the master's clock must rise at S+2+2n
and a controller's at S+2+4n, on the same edges as clk_cfg and clk_laneK (the
specification, Align timing). Every port output on those clocks changes only
on those edges.

Data formats
------------

An LBA is ``{zone[7:0], offset[19:0]}`` in sectors. Unit u of a zone covers
offsets 32u to 32u+31, so the unit index is ``offset[19:5]`` and the column is
``offset[4:0]``. Die d (0 to 31) is on channel ``d mod 8`` at position
``d div 8``, and ``cpl_die`` is ``{position[1:0], channel[2:0]}``.

A sector is 512 B sent as 32 beats. Beat b carries bytes 16b to 16b+15, with
byte i of the beat in ``data[8i+7:8i]``. Bytes 508 to 511 (beat 31, bits
127:96) hold the CRC-32C of bytes 0 to 507, least significant byte first. The
CRC is the Castagnoli polynomial, reflected, with initial value 0xFFFFFFFF and
final XOR 0xFFFFFFFF, so the CRC of the ASCII string ``123456789`` is
0xE3069283. A pad sector is 508 zero bytes followed by ``PAD_CRC``
(0xEC57A9C3).

A zone entry is 64 bits, as read through ZONE_DATA_LO and ZONE_DATA_HI:

=======  ==================  =====================================
Bits     Field               Meaning
=======  ==================  =====================================
19:0     write pointer       offset up to which every unit retired
39:20    allocation pointer  offset that the next append gets
59:40    capacity            sectors, a multiple of 32
62:60    state               ZS\_ code
63       reserved            0
=======  ==================  =====================================

Codes
-----

=================  =====  ========================================
Name               Value  Meaning
=================  =====  ========================================
CMD_APPEND         0      append nsect_m1+1 sectors to the zone
CMD_FLUSH          1      pad the zone's partial unit
CMD_FINISH         2      pad, then make the zone FULL
CPL_ASSIGNED       0      an append's assignment or rejection
CPL_FINAL          1      an append's, flush's or finish's outcome
CPL_RETIRED        2      one unit retired
STS_OK             0      accepted, or written
STS_ZONE_STATE     1      zone neither EMPTY nor OPEN
STS_BOUNDARY       2      append would pass the zone's capacity
STS_WRITE_FAIL     3      the zone rolled back before it was written
STS_TAG_BUSY       4      tag still in use
STS_BAD_LENGTH     5      reserved, not produced
ZS_EMPTY           0
ZS_OPEN            1
ZS_CLOSED          2      reserved, not produced
ZS_FULL            3
ZS_READONLY        4
ZS_OFFLINE         5
=================  =====  ========================================

Ingest and completion
---------------------

Commands are taken in order. The command, data and completion ports each have
two skid-buffer stages, one at the east end and one at the corner, and every
ready output is registered. Opcode 3 acts as ``CMD_FLUSH``.

An append is checked in this order. If the tag is in use, it gets
``STS_TAG_BUSY`` and the tag's own state is unchanged. If the zone's state is
neither EMPTY nor OPEN, it gets ``STS_ZONE_STATE``. If the allocation pointer
plus the length passes the capacity, it gets ``STS_BOUNDARY``. A rejected
append gets exactly one completion, a ``CPL_ASSIGNED`` with that status and
``cpl_lba`` set to ``{zone, 0}``. An accepted append gets ``CPL_ASSIGNED``
with ``STS_OK`` and its first LBA ``{zone, allocation pointer}``. The
allocation pointer moves by the length, the zone becomes OPEN, and it becomes
FULL when the allocation pointer reaches the capacity. A flush, idle or
eviction pad that brings the allocation pointer to the capacity leaves the
zone OPEN, and a later append then gets ``STS_BOUNDARY``.

A flush or finish takes a tag like an append, gets no ``CPL_ASSIGNED`` and
exactly one ``CPL_FINAL``. It is rejected with ``STS_TAG_BUSY`` if its tag is
in use and with ``STS_ZONE_STATE`` if the zone is READONLY or OFFLINE, and
that final carries ``{zone, 0}`` and leaves the tag's own state unchanged.
Otherwise the zone's partial unit, if any, is padded to its end, and the final
carries ``{zone, padded allocation pointer}``. It is ``STS_OK`` once the write
pointer has reached that pointer, and ``STS_WRITE_FAIL`` if the zone rolls back
first. A finish makes the zone FULL when it is committed, before its pad
completes. A rollback returns a FULL zone to OPEN and leaves an OPEN zone
OPEN, also when both pointers return to 0.

A tag counts as assigned from the handshake of its ``CPL_ASSIGNED`` at the
engine's completion register, and it is free again once its ``CPL_FINAL`` is
loaded into that register. Both happen before the two completion skid stages,
so a tag can be reused a few cycles before its final leaves the port.

The assignment waits, and the command port with it, while there is no free
entry below ENTRY_LIMIT, no ready die without a loading unit, a pad job is
running, or an open-zone slot is being drained for reuse. A die's unit is
loading from its assignment until its ``ST_PROG_STARTED``, ``ST_CRC_FAIL`` or
``ST_ABORT_DONE`` reaches the engine. A unit that fails its CRC therefore
frees its die at ``ST_CRC_FAIL``, although it is never programmed.

ENTRY_LIMIT bounds the entry index, and so also the number of entries in use.
It acts as no less than 24, the partial units of the 16 open zones plus the
eight new units of one append, because no pad or flush can free an entry while
an append waits.

Data port
~~~~~~~~~

A sector transfer starts at its first beat and ends at its 32nd beat.
``ing_dat_valid`` may be low between its beats, and only a beat of another tag
or sector index cuts it short. Each transfer is judged once, at its first
beat, and all its beats follow that decision:

==========================================================  ====================  ==============
Transfer                                                    Outcome               CNT_PROTO_ERR
==========================================================  ====================  ==============
tag assigned, index below the length, column not yet        written to a buffer   no
claimed, unit loading
tag not assigned (free, or its ``CPL_ASSIGNED`` not yet     discarded             every beat
taken at the engine's completion register)
tag assigned and not failed, index at or past the length    discarded             every beat
tag not failed, column already claimed or unit no longer    discarded             every beat
loading, and its zone not rolling back
any transfer of a failed append                             discarded             no
==========================================================  ====================  ==============

Only a transfer that is being written fails its append when it is cut short,
and then its partial buffer is freed and its zone rolls back. A discarded
transfer that is cut short is treated as any other discarded transfer. The beat
that cuts it is not counted for the cut, and it is judged as the first beat of
its own transfer. A failed append is one whose failed flag is set at the first
beat. A cut sets that flag one cycle after the cut, and a rollback sets it when
the sweep of the tag table reaches the tag, up to one sweep later. A discarded
beat never stalls the port. The first beat of a sector needs a free buffer in
its die's slot, and with none free ``ing_dat_ready`` falls until the lane
returns one.

A lane sends one sector per 32 lane cycles (128 core cycles) on its channel,
so a unit whose data is sent alone is taken at that rate once its die's four
buffers are full. A 32-sector unit then takes about 3,700 core cycles at the
data port, and eight units sent one after another take about 30,000. Units on
different channels drain in parallel when their sectors are interleaved.

Finals
~~~~~~

An append's ``CPL_FINAL`` is ``STS_OK`` once the write pointer has passed its
last sector. If the append fails (its zone rolls back first, or one of its
sectors is cut short), the final is ``STS_WRITE_FAIL`` and is sent only after
the append has received as many sector transfers as its length. A transfer
counts once, when its 32nd beat is taken or when it is cut short, and only if
its index is below the length and its tag was assigned at its first beat. Cut
transfers, duplicates and transfers of the failed append all count. The final
never goes while any transfer of its tag is open. Note that if the front end
sends a cut sector again, the append sees one transfer more than its length,
and its final may leave before that last transfer ends.

Finals leave in the order of a walk over the tags, up to one walk after the
write pointer passes, and one final can leave in every cycle. A walk takes 64
cycles, one more for each first-beat lookup of the packer, and it waits at a
due final while the completion port has not taken the final before it. A
final from the walk (``STS_OK`` or ``STS_WRITE_FAIL``) waits while any retire
record is pending in the scoreboard.

Completions
~~~~~~~~~~~

Completions leave one per cycle. When several are ready in one cycle,
``CPL_RETIRED`` goes first, then ``CPL_ASSIGNED`` and the finals of rejected
flushes and finishes, then the walk's ``CPL_FINAL``. Retire records leave in
entry-index order, and an entry is freed when its record is handed to the
completion port. Pending retire records are offered one at a time, each four
cycles after the last was taken, so a ``CPL_ASSIGNED`` can leave between two
of them.

==============  ===========  ===================  ===========================  =========
Kind            cpl_tag      cpl_status           cpl_lba                      cpl_die
==============  ===========  ===================  ===========================  =========
CPL_ASSIGNED    the append   OK, TAG_BUSY,        first LBA, or ``{zone, 0}``  0
                             ZONE_STATE,          when rejected
                             BOUNDARY
CPL_FINAL       the command  OK, WRITE_FAIL,      first LBA of an append,      0
                             TAG_BUSY or          padded pointer of a flush
                             ZONE_STATE           or finish, ``{zone, 0}`` if
                                                  rejected
CPL_RETIRED     0            OK                   ``{zone, unit, 5'b0}``       the unit's
                                                                               die
==============  ===========  ===================  ===========================  =========

Only a ``CPL_RETIRED`` record makes a programmed unit valid. A unit that passed
and was then cancelled by a rollback gets no record, and its copy on flash must
be treated as stale.

Pads
~~~~

An open zone whose allocation pointer is not on a unit boundary is padded when
it has seen no sector and no commit for the idle time, if CONTROL bit 0 is set.
A sector counts when its first beat is written, after any wait for a buffer.
Only an open zone can have a partial unit, so a READONLY or OFFLINE zone is
never padded.
The pad starts between IDLE_LIMIT + 8 and 9/8 x IDLE_LIMIT + 18 core cycles
after the zone's last sector or commit, and only while the assign stage is
idle. With IDLE_LIMIT at 0 it starts after 9 cycles. One due zone at a time
waits for the assign stage, and a later sector does not call off its pad. A
sector to a due zone that is not yet waiting restarts its idle time.

The idle time is counted in nine ticks of a free-running tick whose period
follows IDLE_LIMIT (one eighth of it, rounded up, plus one cycle). A new
IDLE_LIMIT applies from the tick in progress, and ticks already counted stay.
The idle time is counted whether CONTROL bit 0 is set or not, so setting the
bit pads a zone that is already due at once. CNT_PADS counts each pad sector as
its ``UC_SECTOR`` is sent to the lane, so a pad that a rollback stops counts
only the sectors it sent.

Channel protocol
----------------

Each lane drives one channel on its own clk_lane and never interleaves two
transfers.

================  =====  ==============================================  =========
Operation         Beats  Fields                                          chK_last
================  =====  ==============================================  =========
CH_DATA (0)       32     die, col, zone, unit held for all 32, and the   beat 31
                         scrambled beat
CH_PROGRAM (1)    1      die, zone, unit, with col 0                     1
CH_DIE_RESET (2)  1      die, with col 0, zone 0 and unit 0              1
================  =====  ==============================================  =========

On ``CH_PROGRAM`` and ``CH_DIE_RESET`` beats ``chK_data`` is don't-care.

A die accepts data for its next unit while it programs the previous one. The
controller answers every ``CH_PROGRAM`` with exactly one ``CHS_PASS`` (0) or
``CHS_FAIL`` (1) for that die, unless a ``CH_DIE_RESET`` of the die comes
first, in which case that program gets no status. Every ``CH_DIE_RESET`` gets
exactly one ``CHS_RESET_DONE`` (2), within 64 lane cycles of the reset being
taken, and the controller holds every command to a die until that die's reset
has finished. Status has no ready and may arrive in any cycle, a transfer's
cycles included. The lane registers it and acts on it one lane cycle later.
For 72 lane cycles after a lane reset the lane ignores every status.

Between transfers the lane chooses in this order:

#. a pending die reset, lowest die first,
#. a program whose 32 sectors have all been sent and whose die has reported
   the status of its previous program, lowest die first,
#. the next ready sector, taking the dies in round-robin order and the lowest
   buffer of the chosen die first.

So a ``CH_PROGRAM`` is never held back by the controller for a busy die. The
lane drains one beat per lane cycle while it holds a complete sector and the
channel is ready, and sends back-to-back sectors without a gap. On an idle
lane the first ``CH_DATA`` beat of a sector is on the channel 24 core cycles
after its ``UC_SECTOR`` at the lane pins, because the bank reads a new request
only in the first core cycle after a lane edge.

Some columns of a unit can reach the die without a program following them. A
unit with a CRC error, or one aborted while it loads, has its remaining
sectors dropped, and a lane reset cuts off even a transfer in progress. The
controller must discard such data when the die next gets a reset or the data
of another unit. Note that a sector of an aborted unit whose first beat was
already on the channel finishes its 32 beats, so ``CH_DATA`` of that unit can
follow its ``ST_ABORT_DONE``.

Scrambler
~~~~~~~~~

``chK_data`` is the sector's beat XOR a keystream. The keystream is the PRBS31
sequence of the polynomial x\ :sup:`31` + x\ :sup:`28` + 1, so bit x[n] is
x[n-28] XOR x[n-31], started afresh for every CH_DATA transfer. Its first 31
bits are the seed:

==========  ====================
Bits        Seed field
==========  ====================
x[4:0]      column
x[19:5]     unit
x[27:20]    zone
x[29:28]    die position
x[30]       1, so the state is never zero
==========  ====================

Bit j of beat b (b from 0 to 31, j from 0 to 127) is XORed with
x[31 + 128b + j], so ``chK_data[j]`` of beat b is data bit j XOR
x[31 + 128b + j]. The keystream is the same for a pad sector. For example, zone 3, unit 1, column 0 on die position 2 gives
the seed 0x60300020 (x[30] is the most significant bit), and the keystream
words of beats 0 and 1, bit 127 first, are
0x4c22c0641b21b60914d860102c360024 and 0x08f6602481d60041274492d962d34c34. The
testbench descrambles with the same generator.

Lane ports
----------

``zae_lane`` has no parameters. Every input except ``ch_ready`` goes straight
into a register, and every output comes straight from a register.

============  ====  =====  ==========  ==================================================
Port          Dir   Width  Clock       Meaning
============  ====  =====  ==========  ==================================================
clk_core      in    1                  core clock, through the matching delay
clk_lane      in    1                  divided clock from the top
rst_n         in    1      clk_core    lane reset, synchronous, active low
scan_en       in    1                  scan shift enable, and the clock gates' test enable
scan_mode     in    1                  scan mode
scan_in       in    4      clk_test    chain inputs
scan_out      out   4      clk_test    chain outputs, low in RTL
bk_valid      in    1      clk_core    bank write half valid
bk_hi         in    1      clk_core    0: bits 127:0 of the word, 1: bits 255:128
bk_addr       in    8      clk_core    word address
bk_data       in    128    clk_core    half word
uc_valid      in    1      clk_core    unit command valid
uc_op         in    2      clk_core    UC_SECTOR, UC_PROGRAM or UC_ABORT
uc_entry      in    7      clk_core    scoreboard entry
uc_die        in    2      clk_core    die position
uc_buf        in    2      clk_core    UC_SECTOR: buffer in the die's slot
uc_col        in    5      clk_core    UC_SECTOR: column
uc_pad        in    1      clk_core    UC_SECTOR: pad sector, nothing is read
uc_zone       in    8      clk_core    UC_SECTOR: zone
uc_unit       in    15     clk_core    UC_SECTOR: unit
sl_valid      out   1      clk_core    buffer credit valid
sl_die        out   2      clk_core    die position
sl_buf        out   2      clk_core    buffer
st_valid      out   1      clk_core    status valid
st_code       out   3      clk_core    ST\_ code
st_entry      out   7      clk_core    entry, 0 for ST_DIE_READY
st_die        out   2      clk_core    die position, for every code
lr_active     out   1      clk_core    lane reset seen
ch_*          \     \      clk_lane    as chK\_ at the top
============  ====  =====  ==========  ==================================================

The bank word address is ``{position[1:0], buffer[1:0], word[3:0]}``, and word
w of a sector holds beat 2w in bits 127:0 and beat 2w+1 in bits 255:128.

=================  =====  ====================================================
Name               Value  Meaning
=================  =====  ====================================================
UC_SECTOR          1      the sector is complete in its buffer, or is a pad
UC_PROGRAM         2      all 32 sectors of the unit have been sent
UC_ABORT           3      the entry is cancelled
ST_PROG_STARTED    0      CH_PROGRAM sent for the entry
ST_PASS            1      program passed
ST_FAIL            2      program failed
ST_CRC_FAIL        3      a sector of the unit failed its CRC, not programmed
ST_ABORT_DONE      4      final answer to UC_ABORT
ST_DIE_READY       5      the die has been reset and can take units
=================  =====  ====================================================

Top to lane
~~~~~~~~~~~

Bank halves arrive in order, the low half before the high half of the same
address, and a sector's beats are contiguous for each lane. The word is
written when the high half arrives. Halves come at most every other cycle.
After an interrupted or cancelled sector the stream can carry a low half with
no high half, and the next low half replaces it.

``UC_SECTOR`` says that the sector is complete in buffer ``uc_buf`` of die
``uc_die``, or that it is a pad. It follows the sector's last write half by 2
core cycles. The lane queues it for its die and sends it as CH_DATA with
column ``uc_col``. Every ``UC_SECTOR``, a pad included, holds one buffer
credit. ``UC_PROGRAM`` follows the unit's 32nd ``UC_SECTOR`` by 1 cycle.
``UC_ABORT`` names the entry and its die. On ``UC_PROGRAM`` and ``UC_ABORT``,
``uc_buf``, ``uc_col``, ``uc_zone`` and ``uc_unit`` are don't-care. The top
sends no other message for an entry after its abort, and it sends no sector
of a die's next unit before ``ST_PROG_STARTED``, ``ST_CRC_FAIL`` or
``ST_ABORT_DONE`` of the unit that the die is loading. A die holds at most two
units without a final status, so at most eight aborts can be outstanding in a
lane, and the lane queues 16.

Lane to top
~~~~~~~~~~~

The lane returns one credit on ``sl_`` for every ``UC_SECTOR``:

=========================================  ===========================================
Sector                                     Credit returned
=========================================  ===========================================
data sector                                when its word 15 reaches the gearbox's
                                           holding register
pad                                        when it is picked for sending
dropped, nothing fetched yet               at once
dropped after part of it was read ahead    after it has been read out, unsent
=========================================  ===========================================

Credits leave at most one per core cycle, lowest buffer first (the buffer
index is ``{die position, buffer}``), and are not queued behind status.

Status leaves on clk_core from a queue of four, one message per cycle, with no
ready, and the top takes every message. The messages of one entry keep their
order. The lane produces up to three messages in one lane cycle, and they
leave in this order: the answer to a channel status, then the program message,
then an abort answer. For every unit the lane sends ``ST_PROG_STARTED`` when
it sends the program, and then ``ST_PASS`` or ``ST_FAIL``.

The lane runs CRC-32C over all 512 bytes of each non-pad sector and checks for
the residue 0xB798B438. A sector that fails is still sent in full. The later
sectors of its unit are not sent, and any already read ahead are discarded,
with their credits returned. Once ``UC_PROGRAM`` has arrived and no sector of
the unit remains, the lane sends ``ST_CRC_FAIL`` in place of
``ST_PROG_STARTED``, without ``CH_PROGRAM`` and without waiting for the die.

The lane takes one abort per lane cycle from its queue, and no die starts a
program while an abort is queued. It answers each ``UC_ABORT`` with exactly
one ``ST_ABORT_DONE``:

=================================================  ========================================
State of the entry when the abort is taken         Answer
=================================================  ========================================
nothing held, or its final status already sent     ``ST_ABORT_DONE`` at once
loading, no program sent yet                       sectors not yet started are not sent,
                                                   their credits are returned, a pending
                                                   ``UC_PROGRAM`` is dropped, and
                                                   ``ST_ABORT_DONE`` goes at once
program sent, status not back                      ``ST_ABORT_DONE`` when the status
                                                   arrives, in place of pass or fail
=================================================  ========================================

A sector whose first beat is on the channel finishes its 32 beats and returns
its credit after them. When a program status and an abort of the same entry
meet in one lane cycle, ``ST_PASS`` or ``ST_FAIL`` goes first and the abort
then finds nothing held.

After a lane reset the lane waits 72 lane cycles, sends ``CH_DIE_RESET`` to
each of its four dies, ignores every other status of a die until that die's
``CHS_RESET_DONE``, and then sends ``ST_DIE_READY`` for it. The reset timing
at the lane pins is given in the specification, Resets. A die can go on
programming through a lane or core reset. Its status is harmless when it comes
in the quiet time, and also when a controller reports a program that the die
reset cut off ahead of that die's ``CHS_RESET_DONE``, which the channel
protocol does not allow. The lane drops both, and the die's next unit
completes only on its own status.

Register map
------------

The AXI4-Lite slave has 32-bit registers at byte addresses. It takes one write
and one read at a time, and its ready outputs are registered. The write address
and data may come in either order or together, and the response follows once
both are in. A read's ``s_axil_rvalid`` rises at the second clk_cfg edge after
the one that takes its address, so its data can be taken at the third. Every
ready output is low until the engine runs and clk_cfg is out of reset. The
address is decoded on all 12 bits, so an unaligned address is another address.
Other addresses read 0 and ignore writes, every response is OKAY, and ``wstrb``
is honoured per byte.

========  =============  ======  ==========  ==========================================================
Address   Name           Access  Reset       Fields
========  =============  ======  ==========  ==========================================================
0x000     ID             RO      0x5A414501
0x004     CONTROL        RW      0x1         bit 0: idle pad enable, as in Pads
0x008     IDLE_LIMIT     RW      0x010000    [23:0]: core cycles without a sector or assignment
                                             before an open zone's partial unit is padded, as
                                             in Pads
0x00C     ENTRY_LIMIT    RW      SB_DEPTH    [6:0]: entries below this index may be given out.
                                             0 or above SB_DEPTH acts as SB_DEPTH, 1 to 23
                                             as 24. Read back as written
0x010     STATUS         RO                  bit 0: running, bit 1: zone command busy
0x014     ZONE_ARG       RW      0           [19:0]: argument of the next zone command
0x018     ZONE_CMD       RW      0           write: [7:0] zone, [10:8] op. Read: [31] busy,
                                             [30] error of the last command, [10:0] last command
0x01C     ZONE_DATA_LO   RO      0           zone entry [31:0] from the last READ
0x020     ZONE_DATA_HI   RO      0           zone entry [63:32] from the last READ
0x030     CNT_APPENDS    RO      0           appends accepted
0x034     CNT_FINALS     RO      0           final completions
0x038     CNT_PROTO_ERR  RO      0           discarded beats, as in Data port
0x03C     CNT_UNIT_FAIL  RO      0           one per ST_FAIL or ST_CRC_FAIL, units killed by a
                                             lane reset not counted
0x040     CNT_PADS       RO      0           pad sectors
========  =============  ======  ==========  ==========================================================

A write to CONTROL, IDLE_LIMIT or ENTRY_LIMIT copies all three registers into
the engine. The counters count on clk_core, wrap at 2\ :sup:`32`, and are
cleared by a core or a configuration reset. A discarded beat is in
CNT_PROTO_ERR after the eighth core edge from its handshake at ``ing_dat``
while nothing stalls, and later while the data port stalls.

A write to ZONE_CMD that enables byte 0 or 1 starts a zone command, unless one
is busy, in which case the write is ignored. A byte that the write does not
enable keeps its field from the last command, 0 after a core or configuration
reset. STATUS bit 1 and ZONE_CMD bit 31 stay high until the command is done,
and ZONE_CMD bit 30 then tells whether it was refused. Busy and done are seen
through clk_cfg copies of the engine's flags, so they can lag by one clk_cfg
cycle. A refused command changes nothing. ZONE_DATA_LO and ZONE_DATA_HI change
only on a READ, which returns the entry as it stands after the command. After a
configuration reset a command still in the engine keeps the busy bit high until
it ends, and its answer is dropped.

============  ====  ================================================================
Op            Code  Action
============  ====  ================================================================
READ          0     copies the zone entry to ZONE_DATA_LO and ZONE_DATA_HI
RESET         1     makes the zone EMPTY with both pointers 0 and its capacity kept,
                    refused while the zone has units in flight, a partial unit, a
                    pad running or a retire record pending, and for an OFFLINE
                    zone. On a zone resident in an open-zone slot it waits one
                    walk of the tag table first
FINISH        2     pads the zone's partial unit and makes the zone FULL, without a
                    completion, refused for a READONLY or OFFLINE zone
SET_CAPACITY  3     sets the capacity to ZONE_ARG, refused unless the zone is EMPTY
                    and ZONE_ARG is a multiple of 32
SET_STATE     4     sets READONLY (4) or OFFLINE (5) from ZONE_ARG[2:0], and any other
                    value is refused. It is also refused while the zone has a
                    partial unit, because a READONLY or OFFLINE zone takes no
                    flush or finish that would pad it
5 to 7        \     refused by the configuration block, which sets the error bit
                    without sending the command to the engine
============  ====  ================================================================

Where requests meet
-------------------

These are the outcomes wherever two requests can meet on one address or
resource, or the statement that the order is free. Where the order is free,
each request still acts whole.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Pass and fail of one zone in one cycle
     - The fail wins. The zone rolls back in that cycle and does not retire.
       The passed unit is cancelled if it had not retired, and is freed at
       once because it has returned its final status.
   * - Passes of the heads of two zones in one cycle
     - Both retire. Each zone retires at most its head in a cycle.
   * - Retire and rollback of one zone in one cycle
     - The rollback takes the zone's turn. The head is not retired, every
       unretired unit is cancelled, and the write pointer stays. Units retired
       in earlier cycles stay retired and their records are still sent.
   * - Rollback while an assignment to the zone is in the pipeline
     - The assignment is squashed and replayed against the rolled-back zone,
       so its LBA starts at the write pointer.
   * - Assignment and pad of one zone
     - Commands go through the assign stage one at a time. An idle pad that is
       due when the assign stage is free starts in that cycle, before a waiting
       command is looked up, so an append to that zone then starts at the next
       unit boundary. A pad that becomes due while a command of that zone is
       in the stage waits for it, and then fills what the append left.
   * - Assignment that finds all 16 slots taken
     - The least recently used slot is padded and drained, its entry written
       back to the zone table, and the slot reused. The command port waits
       meanwhile.
   * - AXI4-Lite zone command and ingest command to the same zone
     - Both pass the assign stage one after the other, and each sees the zone
       as the other left it. When both are waiting for a free assign stage,
       the zone command goes first, and a due idle pad goes before both. A
       RESET while the zone has units in flight, a partial unit, a pad running
       or a record pending is refused.
   * - Second ZONE_CMD write while a zone command is busy
     - The write is ignored and gets an OKAY response. The busy command is not
       affected.
   * - Bank read and write in one cycle
     - The write wins and the read waits one cycle. Writes come at most every
       other cycle, so a read never waits longer.
   * - Abort and the unit's last sector
     - Messages to one lane keep their order. If the last ``UC_SECTOR`` and
       ``UC_PROGRAM`` came before the abort and the program was sent, the
       answer waits for the program status. Otherwise the queued sectors are
       dropped with their credits, no program is sent and the answer is
       immediate. A sector already in transfer is sent whole.
   * - Abort and program status of one die in one lane cycle
     - The status goes first. The entry gets its ``ST_PASS`` or ``ST_FAIL``,
       and the abort is taken one lane cycle later and answered with
       ``ST_ABORT_DONE`` at once. The top ignores the pass or fail of an entry
       that it has aborted and frees the entry only on the answer.
   * - Program and status of one die in one lane cycle
     - The next program of that die is sent in a later lane cycle, after the
       status has been recorded.
   * - Die reset, program and sector ready at one boundary
     - Die reset first, then program, then sector.
   * - Two completions ready in one cycle
     - One leaves. The order is retired, then assigned (with the finals of
       rejected flushes and finishes), then the walk's final, and the other
       waits.
   * - Tag of a final in flight and a new append with that tag
     - The tag is free from the cycle its final is loaded into the engine's
       completion register. An append with that tag that reaches the assign
       stage earlier gets ``STS_TAG_BUSY``, and one that reaches it later is
       accepted even if the final has not yet left the port.
   * - Beat of an append in the cycle its zone rolls back
     - The beat is taken. A sector that it completes is dropped by the lane on
       abort, and later beats of the append are discarded. Until the rollback's
       sweep reaches the tag, a beat past the append's length is still
       counted in CNT_PROTO_ERR, and a duplicate is not.
   * - Credit return and a sector that needs a buffer of that die
     - The returned buffer can be taken from the cycle after the credit
       reaches the engine.
   * - Lane reset in the same cycle as a status
     - A status that leaves the lane at edge 1, the first core edge that
       samples ``rst_n`` low, reaches the engine ahead of ``lr_active`` and is
       acted on. Any later status is lost with the queue, and its unit counts
       as not passed.
   * - Lane reset and unit commands on their way
     - Commands and bank writes sampled at edge 1 or later are dropped, and
       the lane accepts again from edge 1 after ``rst_n`` rises. The engine
       frees the lane's unfinished entries without an answer.
   * - Retired record and a final that depends on it
     - Records go first. A final is sent only after every record that its
       range needs has been taken.
   * - Die status during the die reset after a lane reset
     - Ignored until that die's ``CHS_RESET_DONE``. The die gets no unit
       before its ``ST_DIE_READY``.
   * - Reset asserted during a transfer between clocks
     - Assertion is synchronized into each domain. Each crossing flag is a
       pair of toggles that both sides reset to 0, and the minimum reset
       lengths hold both sides in reset together for at least one edge of the
       slower clock. The clk_lane side of a lane has no normal edge between
       edge 1 of its reset and core edge 6 after release.
   * - Beat of another sector before the 32nd beat
     - If the cut-off transfer was being written, its append fails, its partial
       buffer is freed and its zone rolls back. The port does not stall. The
       cutting beat is judged as the first beat of its own transfer.
   * - Traffic before start-up is done
     - The ingest and AXI4-Lite ready outputs are low, and the lanes are held
       in reset, until start-up ends. A second align pulse is ignored.
   * - AXI4-Lite access before the align pulse
     - Not taken, because every AXI4-Lite ready output waits for the engine to
       run, which follows the align load.
   * - AXI4-Lite write and read of one register in one cycle
     - The order is free. The read returns either the old or the new value.
   * - Counter event and counter read in one cycle
     - The order is free. The read returns the count with or without that
       event.
   * - Configuration reset during a zone command
     - The engine finishes the command, its result is dropped, and
       STATUS bit 1 stays high until it has finished.
