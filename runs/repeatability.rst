Repeatability of the flow at a fixed thread count
=================================================

The clean checkout started for ``make signoff`` in this session rebuilt the lane with the
flow of b0bea70, which has not changed the lane's stages since a5464b1. Its lane came out
different from the one in the working build, made by the same committed files in the
previous session: the final netlists differ in 84 lines, and the lane's Liberty views
differ in their pin capacitances (1.0114 against 1.0564 fF on the same pin of the slow
view). The top's tree stage then read 0.3 to 0.4 ps later taps than before in its first
balancing round.

Where it parts
--------------

Every log up to the global route matches line for line once times and paths are left out.
The detailed route is the first step that differs (first pass 2,450 against 2,478
violations). Two checks found why:

* The detailed route repeats exactly on one input. Run again at six threads on each build's
  own global route database, it gave that build's own counts (2,478, 268, 133 and 2,450,
  285, 147 in its first passes).
* The two global route databases hold the same instances at the same places, with the same
  guides, but in a different order. Instances part at the tap cell step (the 2_3 database):
  two floorplans from one synthesized database, run one after the other in the same folder,
  gave the end caps (``PHY_EDGE_ROW_*``) in different orders. Nets part in global
  placement: after the scan stitch, ``scan_in_buffered[0]`` and ``scan_out_port[3]`` hold
  each other's slot in the database, in two builds that had equal order before that step.

The detailed route takes nets and instances in the database's order, so the same design
then routes differently.

What was tried
--------------

A hook after the tap cell step made the tap and end cap cells again in name order, and two
floorplans then matched exactly. Two lane builds from synthesis to detailed route with that
hook still parted in the global placement (the nets above), and their first routing passes
gave 2,426 and 2,471 violations. The scan stitch makes its nets in a fixed order, so the
likely cause is slots that the placement's own buffering frees in a changing order before
the stitch takes them, which was not checked further. The hook was left out, since it does
not make the flow repeat and would have changed every database.

What it means
-------------

A rebuild by make from the committed files gives another routing of the same placement,
not the same database. Figures of a rebuilt top therefore differ from top-route-21's by the
routing's spread, and the route stage's clock balance swaps, which name two cells of the
tree, stop the stage if a rebuilt tree names them differently (they are named by the tree
stage itself, so they have held so far). The clean checkout's run (``make signoff``, started
this session) measures that spread on the whole design.

Address randomization (probe of the next session)
-------------------------------------------------

The lane was synthesized once (``make zae_lane-synth``, two threads) and its floorplan stage
(``do-floorplan`` of the flow, two threads) run again on that database, each run's tap cell
database (2_3) compared by the order of its instance and net names:

* The tap cell step alone, six times on one 2_2 database: the same order each time.
* The whole floorplan stage twice in one folder: the end caps part (``PHY_EDGE_ROW_50_1_Right_49``
  against ``PHY_EDGE_ROW_51_1_Right_50`` at the same slot). The 2_1 databases already differ
  in 59 bytes of their tables, with the same instance order.
* The same with openroad started under ``setarch -R`` (no address randomization), twice in
  one folder: 2_1 to 2_4 equal byte for byte. Once in each of two folders, at the same time:
  they part at the tap cells again. A third run in the first folder, from synthesis to the
  detailed route beside other jobs, parted from the first two already in 2_1.

So the order follows heap addresses, and switching off address randomization narrows the
spread without removing it; what else moves the addresses (threads, the folder's path) was
not checked. The flow is left as it was. The probe's scripts and databases were not kept.

Cause
-----

The order in which the database keeps new instances and nets follows the heap addresses
of the installed OpenROAD's objects, not anything the project's scripts choose: the same
floorplan stage on the same inputs repeats byte for byte in one folder with address
randomization off, and parts again with it on, in another folder, or beside other jobs.
The project cannot pin that without changing the tools, which it does not do. What the
project does instead:

* Every figure in the README and the targets table comes from one release run, never from
  a mix of builds.
* No flow step names an instance that an earlier build made. The route stage's clock
  balance picks its cells from the arrivals measured on the database in hand
  (scripts/eco_clock_balance.tcl), where it used to name two cells of top-route-18's tree.
