Engine repairs: ENTRY_LIMIT, SET_STATE with a partial unit, and finals passed over by the walk
==============================================================================================

Three cases at the top's ports stopped the engine or delayed a final on inputs that the
interface allows. Each now has a testbench case that fails on the RTL of b1c994d and passes
on fa4ad0b, the commit of the release run. The bench builds SB_DEPTH 64; the walk case was
also run at SB_DEPTH 96 on a copy of rtl/ with zae_top's default changed.

ENTRY_LIMIT
-----------

The allocator gives out only entries below ENTRY_LIMIT, and an append waits in A_ALLOC until
it has an entry for every unit it starts, with the command port behind it. An append wider
than the limit waited for entries that only its own data frees, and that data cannot come
before its CPL_ASSIGNED. With every entry below the limit held by a partial unit, nothing
could free one either: idle pads start only from an idle assign stage, and a flush is queued
behind the waiting append.

The engine's copy of the limit now acts as no less than 24, the partial units of the 16 open
zones plus the eight new units of one append (``zae_config.sv``). The register reads back
what software wrote, and the limit still bounds the entry index. The reference model
applies the same floor.

New run ``limits`` on b1c994d::

    ERROR ENTRY_LIMIT 4, 150 sectors to an empty zone: no CPL_ASSIGNED within 2000 cycles
    ERROR ENTRY_LIMIT 1, 38 sectors to an empty zone: no CPL_ASSIGNED within 2000 cycles
    ERROR ENTRY_LIMIT 7, 256 sectors to an empty zone: no CPL_ASSIGNED within 2000 cycles
    ERROR ENTRY_LIMIT 2, two partial units and an append to a third zone: no CPL_ASSIGNED within 2000 cycles
    ERROR ENTRY_LIMIT 17, 16 partial units and 256 sectors to one of their zones: no CPL_ASSIGNED within 2000 cycles

and the same for ENTRY_LIMIT 18 to 23, 11 errors in all. On fa4ad0b every case is assigned
with STS_OK at its expected offset and gets its final.

SET_STATE with a partial unit
-----------------------------

SET_STATE made a zone READONLY or OFFLINE whatever it held. A READONLY or OFFLINE zone takes
no flush or finish and a zone RESET is refused while a partial unit exists, so an append in
that unit never got its final, its tag stayed busy and its entry taken. With idle pads on,
the idle pad padded the locked zone. SET_STATE is now refused, with the error bit, while
the zone's allocation pointer is off a unit boundary (``zae_zone_edit.sv``). Full units of
the zone still fill and program whatever its state, and the assign stage takes one command
at a time, so no other append of the zone can be in flight at the edit.

New run ``states`` on b1c994d::

    ERROR SET_STATE 4 on zone 90 with a partial unit, idle pads off: not refused
    ERROR request 1 (zone 90) not settled after 20000 cycles: assigned 1 sent 10
    ERROR SET_STATE 5 on zone 91 with a partial unit, idle pads off: not refused

7 errors in all. On fa4ad0b both are refused, a flush then completes the unit, the append
gets its final and SET_STATE succeeds. With idle pads on, the command is refused until the
idle pad completes the unit, and no pad follows in the next 8,000 cycles.

Finals passed over by the walk
------------------------------

The tag table handed a final to its hold only when the hold was free and freshly loaded, so
a due tag that reached the walker's second stage while the hold was taken, or in the cycle
after, was passed over until the next walk. The walker now reads such a tag again instead of
moving on, and the second stage carries the tag's zone and start (28 flops), so the hold
refills from it in the cycle it is taken and one final can leave in every cycle. The
rollback sweep counts only steps that move on, so SWEEP_STEPS still visits every tag.

The order run's new phase holds a unit's pass back while nine commands wait on it, then
releases it: eight 3-sector appends with tags 0, 7, 13, 15, 19, 27, 42 and 61 and a flush
with tag 63 (case 1), and appends with tags 21 to 28 and a flush with tag 46 (case 2). The bound is one walk from the record: a tag read just before the pass comes
round 64 cycles later and needs two more through the hold and the port register, the walk
sees the pass four cycles ahead of the record, and it can lose three re-reading a due tag,
so 65 cycles.

==================================  ============================================  ==========
RTL                                 finals after the record (cycles)              verdict
==================================  ============================================  ==========
b1c994d, case 1                     27 42 61 0 7 13 19 63 15, last +120           FAIL
b1c994d, case 2                     21 24 27 46 22 25 28 23 26, last +135         FAIL
7473dd1 (re-read only), case 2      24 25 26 27 28 46 21 22 23, last +80          FAIL
fa4ad0b, case 1                     27 42 61 63 0 7 13 15 19, last +59            PASS
fa4ad0b, case 2                     23 24 25 26 27 28 46 21 22, last +65          PASS
==================================  ============================================  ==========

Case 2 sits on the bound, so one more stage in the scoreboard's record path would fail the
check although no final is passed over. The walker now also waits at a due tag while the
completion port holds the final before it, and done marking and rollback sweeps wait with
it. No deadlock was found by reading (records and the port do not depend on the walker); a
long port stall during a rollback was not simulated.

Runs
----

On fa4ad0b all 14 runs of tb/run.sh pass (12 threads, 5 minutes with the build), and the
reference model's 27 tests pass.

Sign-off allows 12 runs in the bench list, and session 14's top sign-off failed on 14. The
limits test now runs after the zones test in the zones run (seed 10), and the states test
after the protocol test in the protocol run (seed 6), each from a fresh start-up with a
watchdog counted from its own start. Both runs fail on b1c994d's RTL with the same errors as
above (zones run 11 errors, ENTRY_LIMIT 4, 1, 7, 2 and 17 to 23; protocol run 7 errors, both
SET_STATE cases) and pass on HEAD (zones 9.5 s, protocol 1.5 s of processor
time). Not run: the Murphi models, which model neither
ENTRY_LIMIT nor zone commands.
