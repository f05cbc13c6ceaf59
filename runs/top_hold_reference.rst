Top hold at the ports after a clean build
=========================================

A clean build of cbe5716 (``make signoff`` from a clean checkout, on two other machines)
failed the top's sign-off on shift hold at FF: 34 of 33,608 endpoints missed, worst
-16.2 ps from s_axil_wdata[20] to u_config.write_data[20], 0.333 ns in all. Session 15's
passing run at 3d63f8d had kept the top's stages up to route from session 14's build, and
the flow does not repeat a database (runs/repeatability.rst), so the clean build was the
first of this flow's layouts to go to sign-off whole. That build's logs were not at hand.
Reading the flow found two faults, both mended in d50508d.

Port budgets picked on bare wires
---------------------------------

The SDC's port delays count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks as the SDC is read. Sign-off reads the extraction first. The
flow's repair sessions (the tree stage's setup and hold, the global route sessions, every
ECO step) read the SDC first and their parasitics after, so they picked that register on
bare wires. Flat timing had the same fault until session 13.

Probe (runs/top_hold_reference.tcl, session 17): the route stage's routed database of the
clean ``make signoff`` of d50508d, before its ECO rounds, with its ECO extraction, shift mode,
FF, one corner loaded, the SDC read ahead of the extraction and after it:

.. list-table::
   :header-rows: 1

   * - order
     - clk_test reference register
     - its arrival against the mean
     - worst hold
     - worst from s_axil_*
     - endpoints under 0 ps
   * - SDC first (the flow before d50508d)
     - u_engine.u_assign.idle_slot[0]
     - +5.8 ps (360.0 against 354.3)
     - -15.2 ps
     - +31.6 ps
     - 30
   * - extraction first (sign-off's order)
     - u_engine.u_assign.slot_cap[113]
     - +0.0 ps
     - -20.8 ps
     - +26.0 ps
     - 63

Picked on bare wires, the reference came 5.8 ps late on the extracted wires, so every
input launched on it was timed 5.8 ps later than sign-off times it, and a repair session
that left such a path at its margin left it 5.8 ps short of that at sign-off. On another
routing the error has another size; on the clean build's it was not measured.

Clock edits after the last hold repair
--------------------------------------

The finish stage's clock edits (flow/zae_top/finish.mk) run after every hold repair of the
route stage. One of them, the BUFx4 beside the clk_cfg divider, also drives the clk_cfg
bypass mux, which clocks every clk_cfg register in shift, u_config among them. No step
after the edits timed hold. The finish stage now runs one more round of the route stage's
ECO on the edited database (setup at SS, hold at FF in both modes, flat timing's hold
lists, the route of the changed nets), then extracts that route and runs the slew step on
it, in the flow variant final_eco.
