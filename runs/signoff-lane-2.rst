signoff lane-2: the first whole sign-off run of the lane
========================================================

``signoff run signoff/zae_lane.toml -j 4`` on commit 965e3b4, with the lane database
of the clock-gating synthesis (lane stages as of 722f971, no ``make`` stage redone since).
Every check ran. 27 passed, and two failed:

::

   FAIL  mutants      1 of 2 items passed, 1823 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zae_lane: run once with --record, and commit it
   SIGNOFF FAIL zae_lane (not signed off): 27 passed; failed: mutants, record

The record check wants a run made with ``--record``. It is left for the run on the
database that will be handed over. The six general survivors all sit in the die
sequencer (credit return, slot release after a pad, the CRC-failed flag, the program
channel after a lane reset), and two control mutants survived too. They get bench
tests next.

================================  ==============  ==============
Figure                            SS              FF
================================  ==============  ==============
setup slack, func                 +165.7 ps       +481.0 ps
hold slack, func                  +24.3 ps        +2.9 ps
hold slack, shift                 +24.3 ps        +2.9 ps
mean clock arrival, clk_core      234.7 ps        135.9 ps
mean clock arrival, clk_lane      294.7 ps        193.5 ps
================================  ==============  ==============

Other figures: 7,484 logic cells and 1,942 registers; 10,459 placed cells; utilization
63.6%; static IR drop 0.11% (limit 1%); power 7.97 mW, of which the SRAM is 6.44 mW;
DRC 0 outside the rules that stock blocks break (19,403 markers in 13 such rules, on the
36 windows that the command drew); clock skew 46.8 ps; port skew 19.3 ps.

The mean arrivals show what the clock gates cost. The tree builder put every gated
net's subtree below a leaf and delayed the free registers to match, so the lane's
clk_core registers arrive 235 ps after the pin at SS (167 ps in lane-route-4, before
clock gating), which leaves the top too little of the 600 ps insertion. The next lane
run sizes each gate to its flops and clones the large ones, so that a gate stands in
place of a leaf buffer.
