lane-route-9: root buffers at the clock pins, smaller gate groups, enable repair
==============================================================================

The lane was rebuilt from the tree stage with the flow of da93119, to clear the two
failures of sign-off lane-4 and the slew that the lane's clock pins caused at the top.

Scan enable slew
----------------

In lane-4 one BUFx6f drove 101 scan enable pins at up to 474.6 ps at SS. The flow's own
view of that net, with the routed extraction, agreed with sign-off, but repair never saw
it, because the clock gate clones join the enable nets after the placement's repair and
the placement estimate of the net read 278 ps:

::

   u_sequencer.die_zone[4]$_DFFE_PP_/SE ^ 234.66:278.48 v 172.43:209.58     (placement estimate)
   u_sequencer.die_zone[4]$_DFFE_PP_/SE ^ 391.29:474.57 v 347.80:436.41     (routed extraction)

After the tree the lane now repairs with a fanout cap of 32 and margins of 40% on slew and
20% on capacitance, which split 60 nets over the cap:

::

   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0035] Found 60 fanout violations.
   [INFO RSZ-0038] Inserted 303 buffers in 74 nets.

Clock pins and gates
--------------------

The tree builder had moved each tree's root buffer to the middle of its sinks, about 60 um
from the pin, so the lane's views gave the clock pins 13.7 fF (clk_core) and 14.7 fF
(clk_lane). At the top the AND-OR cell of the matching delay drives clk_core, and in
top-route-12 it reached the pin with 88.5 ps of slew at TT against the 60 ps limit. A
BUFx12f now stands just inside each pin, held in place through the tree step. The first
build of this run left them unfixed and the builder moved them again (pin loads 11.0 fF),
so the run was repeated from the tree with the buffers FIRM. Clock gate groups went from
16 flops within 30 um to 12 within 24 um, and each drive takes fewer loads.

=====================================  ==============  ==============  ==========
Figure                                 lane-4          lane-6          limit
=====================================  ==============  ==============  ==========
clk_core pin load                      13.7 fF         2.9 fF
clk_lane pin load                      14.7 fF         2.8 fF
clk_core insertion in the slow view    164.3 ps        181.4 ps
scan enable slew, SS                   474.6 ps        within limit    320 ps
clock-pin slew, TT                     66.3 ps         within limit    60 ps
hold buffers after the tree            49              466
=====================================  ==============  ==============  ==========

The root buffers add about 17 ps to both trees alike, so the offset between the lane's
two clocks stays as it was. Detailed routing ended with no violations, and the own checks
pass on this database: scan flush (4 chains, 1,942 flops), the four-state reset check
(48 outputs) and lane utilization (63.5%).

Sign-off lane-6
---------------

``signoff run signoff/zae_lane.toml -j 4 --record`` on this database, with the lane's two
pending rows removed, took about two hours at four cores:

::

   SIGNOFF PASS zae_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run lane-5 before it had already shown electrical passing, and was stopped once the stale
pending row was the only thing left to fail there.

=====================================  ==============  ==============
Figure                                 lane-4          lane-6
=====================================  ==============  ==============
setup slack, func, SS                  +229.1 ps       +232.8 ps
hold slack, all modes and corners      +9.6 ps         +7.2 ps
cell area                              1,608.7 um2     1,649.9 um2
synthesized cells                      ..              7,910
power (sign-off activity)              7.89 mW         8.02 mW
=====================================  ==============  ==============

Three control mutants survive (a bank read request term, a sequencer die compare and a
status queue entry bit), which leaves the control draw at 85% against its 70% bar. They
are listed in the run's report and need better tests.
