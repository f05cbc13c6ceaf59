signoff mut-1: mutants of the top after the ports run
=====================================================

Run top-func-2 caught 22 of the 30 general mutants, below the bar of 26. We read each
survivor's mutation in that run's mutant list and added a twelfth bench run,
``+test=ports``, whose phases reach them through the ports. The RTL is unchanged.

::

   FAIL  mutants      2 of 3 items passed, 1641 s
           all pass 90 % (at least 85), 27 of 30 caught
           control pass 85 % (at least 70), 17 of 20 caught
           fail pending/all: nothing fails under the pending row zae_top:mutants:all

The one failing item only asks for the pending row to go.

==========================================  ===================  ========================
Survivor of top-func-2                      Phase of the run     mut-1
==========================================  ===================  ========================
lane 0 clock mux in scan mode               scan capture         caught
lane 6 status queue die bit (abort answer)  aborts on all dies   caught
lane 5 scrambler state held in a stall      channel ready 50%    caught
completion corner stage when full           completions held     caught
buffer return of a dropped sector, die 10   pad rounds           caught
cnt_finals[20] stuck at 0                   none                 survives
zone table ram_read_q reset inverted        none                 survives
A_ZONE_WAIT match stuck at 1 (zrsp_data)    none                 survives
==========================================  ===================  ========================

The scan phase runs first, with clk_core stopped and clk_test at 100 MHz. All eight
lanes are reset together and must drive the same channel valid and fields at every
clk_test edge. In the abort phase four 256-sector appends hold every die, and a cut
sector in each rolls all four zones back, so each lane answers four aborts in a row and
the leak probe then needs every die. The pad rounds keep 31 dies busy, so every new unit
lands on die 10, and roll its zone back by a cut while its flush pads. Die 10 must then
take four sectors with its channel stalled.

The three survivors are left as they are. The counter bit needs 2^20 finals. Each final
takes a command through at least four assign states, so that is over four million core
cycles, about 80 s of simulation, well past the bench's budget. The inverted reset of ``ram_read_q``
gives one ``rsp_valid`` pulse just after reset, while the assign unit sits in A_IDLE and
cannot leave it before the table fill ends, so no output can change. The A_ZONE_WAIT
mutant reloads ``zrsp_data`` in every state, which shows only when a unit of a zone held
in an open-zone slot retires in the one cycle between A_ZONE_LOCAL and A_ZONE_APPLY of a
READ. The interface leaves that order free, so a test cannot ask for either value.

The bench passes all twelve runs in 18.5 s of processor time (``tb/run.sh``), and in
28 s in the mutant build. Not run here: the sign-off bench and coverage checks, and
gate-level simulation, so the scan phase has not yet run on a netlist.
