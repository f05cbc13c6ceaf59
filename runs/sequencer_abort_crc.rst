Lane sequencer: an abort during a bad-CRC sector, and the six-cycle bound
=========================================================================

The case was found by reading the lane sequencer in session 12. An abort that drops a
die's loading unit clears that die's CRC failure flag (``crc_failed``). A sector of the
same unit whose first beat is already on the channel is still sent whole, and if its CRC
fails, its last beat set the flag again. The die's next unit, with good data, was then
answered with ST_CRC_FAIL on its program.

Test
----

The abort run gained two phases. The top can create the case by itself: it sends
UC_ABORT for every cancelled unit as soon as the zone rolls back, while the lane may still
be sending that unit's data, and the interface allows CH_DATA of an aborted unit after its
ST_ABORT_DONE. The window is the 31 lane cycles (124 core cycles) from the bad sector's
first beat to the cycle before its last.

* Every other die holds a unit whose data is held back, so the unit under test lands on
  die 0 of lane 0. It gets column 0, column 1 with a bad CRC, column 2 and half of column
  3. When column 1 starts on channel 0, one beat of a free tag cuts column 3, which rolls
  the zone back and aborts the unit. A good 32-sector unit then goes to die 0 and must
  pass.
* The same abort is swept over every lane cycle of column 1 (cut 0 to 156 core cycles
  after its first beat), each round ending with a good unit on the die. Column 2 must
  never reach the die.

On the RTL of da93119 the abort run failed (bench log of the abort run)::

    zone 121 unit 0: column 1 (bad CRC) on channel 0 from cycle 114059, cut at cycle 114059,
      whole at die 0 at cycle 114183; next unit assigned to die 0 at cycle 114099
    ERROR unit on die 0 after an abort met its bad sector on the channel: request 78 ended
      with status 3, expected 0

Fix
---

The sequencer now marks the sector in transfer when an abort drops its die's unit
(``current_cancelled``, cleared when the next sector is taken), and a marked sector's CRC
no longer sets the flag. An abort in the lane cycle of the last beat needed nothing, since
the clear comes after the set. With the fix all 12 runs pass (22.4 s of processor time,
TB_JOBS=2), and the lane was rebuilt from it (build-13).

Six-cycle bound
---------------

tb/zae_latency_check.sv is bound into zae_top for RTL simulation (it stays out of the
sign-off's bench list, since it reads inside the design). Each ST_PASS at a lane's pins
for the entry at its zone's head must have moved that zone's write pointer by core edge 6.
Rollbacks and resets inside the window excuse a check. On the RTL all 12 runs checked 300
head passes, the latest moving in cycle 5, and none fired. On a copy with one more register
on the status return (zae_lane_return.sv) it fired on all 300, for example::

    ERROR lane 0 passed entry 0 at the head of slot 0 in cycle 17539, and the write pointer
      still reads 0 in cycle 17544

Mutants
-------

* Lane, the abort's match on the upcoming sector (zae_lane_sequencer.sv, line 556 before
  the fix): now caught by the sweep. With the mutant, the cut at +92 cycles lands the abort
  in column 1's last beat, column 2 moves up undropped and is sent, and the run fails with
  "column 2 reached die 0 after column 1 failed its CRC and the unit was aborted (cut at
  +92)".
* Top, the reset value of the zone table's ram_read_q inverted: one extra response pulse
  in the first cycle after the engine reset, while the assign unit is idle and takes no
  response. Only A_FILL_WAIT and A_ZONE_WAIT take one, after a read that the unit requests
  itself, which reloads the data first. No port tells the mutant apart, and we take it as
  equivalent at the ports.
* Top, the A_ZONE_WAIT match stuck at 1 in zrsp_data: the extra load changes a READ's
  result only if a retire changes the entry in that one cycle, and the interface fixes no
  order between a READ and a retire. A sweep of the retire across the READ only moves the
  boundary by one cycle, which no port rule pins. It stays a survivor.
* Top, cnt_finals[20] stuck at 0: reachable only after 2^20 finals without a reset, at
  least 4.2 million core cycles, about 105 to 160 s of simulation against the 40 s that
  sign-off allows for all runs. It stays a long-counter survivor.

Not run: the sign-off's own mutant draw on the fixed RTL with this testbench is part of
build-13's sign-off runs.
