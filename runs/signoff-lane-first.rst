signoff lane-first: the first sign-off reading of the routed lane
=================================================================

We ran the sign-off command's logic, timing, layout and deck groups on the lane as routed
in lane-route-2, on the RTL of commit a55f347, to find what the flow and the configuration
still lack before a whole run.

::

   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.002323 ns, ch_st_code[1] to u_sequencer.status_code[1]
   FAIL  sdc          12 of 21 items passed
           fail read/shift: clk_lane: set a source latency on the clock, not on a pin or port
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL zae_lane: 16 passed; failed: structure, power, ir, slack, sdc

What followed:

==========================  =================================================  ==============
Failure                     Fix                                                Seen passing in
==========================  =================================================  ==============
structure: scan_mode        listed as an allowed unread input, with its reason  not yet rerun
unread
power, ir: bench build      fakeram_256x64 given a macro entry in the lane's    not yet rerun
                            configuration, since the bench holds the top
slack: shift hold -2.3 ps   the flow repairs hold with the shift offset         lane-route-4
                            (10 ps), not the func one (55 ps)                   (+4.5 ps)
sdc: port budgets           the lane's port budgets added to its configuration  early run
sdc: shift source latency   the test clock on the clk_lane pin named clk_lane   early run
==========================  =================================================  ==============

Not rerun: a whole sign-off run of the lane since these fixes. The power and IR figures,
gate-level simulation and mutants of the lane have therefore never been read.
