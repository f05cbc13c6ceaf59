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
