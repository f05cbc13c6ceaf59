top-cts-1 and top-cts-2: a first clock tree on the placed top
=============================================================

We ran the clock tree step twice on top-place-4 with the first version of
``flow/zae_top/clock.tcl``, outside the stage stamps (ORFS ``do-cts`` with
snapshots), to see where the stock tree builder leaves the top before the
designed trunk is written. Both runs failed, and neither was meant to be the
top's tree.

The script puts the root mux at the clock entry (the mouth of the channel
between W0 and W1, x = 62 um) and each lane's divider, bypass mux, clock
buffer and matching delay just north of the lane's clock pins. It takes the
zone-table SRAM off the tree and hangs it on the nearest register leaf
afterwards (4.6 um away in both runs).

top-cts-1
---------

::

   [INFO CTS-0011]  Clock net "clk_root" for macros has 17 sinks.
   [INFO CTS-0011]  Clock net "clk_root_regs" for registers has 14603 sinks.
   [INFO RSZ-0032] Inserted 19996 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Hold repair stopped at its limit of 20,000 buffers with -1,554 ps left on a
lane's scan input. Read with the fast corner alone, the snapshot before repair
showed three causes:

- The builder treats the 17 tap inputs that are not registers (eight
  matching delays and nine bypass muxes) as a macro tree and balances it
  against the register tree with a chain of 32 BUFx16f delay buffers, as if
  nothing stood behind those inputs. Each lane's clk_core pin then arrives
  far after the top's registers, and the lane's own tree comes on top of
  that: the bank write data into lane 2 missed hold by 538 ps
  (``u_lane2/bk_data[109]``).
- The builder moved the root mux from the entry to the middle of its sinks,
  and repair put five repeaters on the clk_core port wire (127 ps at FF).
- Each divider's output inverter stayed at its placed position when the
  divider moved to its lane, 190 um away for lane 7, with 385 ps in that
  INVx1 on the clk_lane path.

The script now fixes the root and the taps after moving them, and moves the
inverter that drives each bypass mux with its divider.

top-cts-2
---------

With those two changes the root stayed at the entry and the taps at their
lanes. We stopped the run in hold repair and read its snapshot with the slow
corner alone and placement parasitics:

================================  ====================  ==============
Arrival at SS                     Measured              Target
================================  ====================  ==============
clk_core, top registers           614 to 719 ps         600 ps
clk_cfg, registers                1,056 to 1,120 ps     710 ps
lanes' clk_core pins              1,180 to 1,266 ps
lanes' clk_lane pins              833 to 1,079 ps
================================  ====================  ==============

The delay chain ahead of the taps is still there, so the lanes' clk_core
pins arrive about 550 ps after the top's registers (mean 651 ps). The
register tree alone is up to 119 ps over the insertion target and spreads
over 105 ps.

What comes next
---------------

The taps must hang on the clock at the point whose arrival is the top's
register arrival less the lane's own insertion, which is what the plan's
designed trunk gives and the stock builder does not. So the top needs its
own trunk from the entry along both bands with taps at the lanes, the lanes'
tap inputs hooked to it by arrival rather than left to the builder, and the
register trees built below it (``clock_tree_synthesis -clk_nets``). The
divided clocks' latency should be judged with one corner loaded, because with
both loaded the fast corner takes the slow latency up to each divider. None
of this is done yet.
