lane CTS trials: clock gates and the lane's insertion
====================================================

The lane-2 sign-off run read the lane's mean clock arrival at 235 ps (clk_core) and
295 ps (clk_lane) at SS, against 167 ps before synthesis began to add clock gates. That
leaves the top's trunk too little of the 600 ps insertion. We ran the tree builder alone
on the lane's placement (``3_place.odb`` of lane-route-5) with a few settings, reading
``report_clock_latency`` and the mean over all registers at SS with placement
parasitics and clock wires on M5. No repair ran in these trials.

The clock paths showed the cause. The builder gives every gated net a subtree of its
own, two levels even for four flops, and three for the bank's word gate, hung below a
leaf of the parent tree. It then delays the free registers to match, here with a chain
of eight BUFx12f (130 ps) ahead of the register tree:

::

     2   12.9   58.6   22.2 1198.2 ^ clk_core (in)
     1    2.4   10.7   24.0 1222.2 ^ delaybuf_15_clk_core/Y (BUFx12f_ASAP7_75t_L)
   ...
     1    2.4    8.3   15.2 1329.3 ^ delaybuf_22_clk_core/Y (BUFx12f_ASAP7_75t_L)

=====  =================================================  ==================  ==================
Trial  Setting                                            clk_core, ps        clk_lane, ps
=====  =================================================  ==================  ==================
A      the lane's settings                                202 to 282, mean    226 to 283, mean
                                                          268                 276
B      A with -balance_levels                             as A                as A
C      BUFx24 root, larger clusters                       219 to 294          226 to 283
D      A with -no_insertion_delay                         111 to 274          134 to 309
E      A, the SRAM taken off the tree                     211 to 292          226 to 283
J      gates sized, leaf buffers below large gates        114 to 288          108 to 279
M      J, large gates fed from a second root buffer       112 to 213, mean    128 to 242, mean
                                                          182                 211
P      gates sized, large gates cloned (16 flops each)    143 to 225, mean    165 to 215, mean
                                                          205                 200
=====  =================================================  ==================  ==================

P keeps the tree builder's own structure and needs no root of ours. Every gate is
sized to its flops, and a gate with more than sixteen is cloned, each clone driving up
to sixteen flops that lie together, so a gate stands where a leaf buffer would. It went
into the flow as ``flow/common/clock_gates.tcl`` for both levels (commit 2d72768).

Routed with it (lane-route-6), the lane reads, with its extracted parasitics and an
ideal 20 ps slew at the pins:

==================  ===========================  ===========================
Clock               SS                           FF
==================  ===========================  ===========================
clk_core            123 to 202 ps, mean 182 ps   mean 105 ps
clk_lane            144 to 188 ps, mean 178 ps   mean 104 ps
==================  ===========================  ===========================

The spread within clk_core is 79 ps, under the 100 ps skew limit, but the lane's own
share of the crossing budget is small. That run's nets of the gate clones carried the
clones' names, which the SPEF reader took for instance pins (STA-1652), so the lane was
routed again with distinct net names (lane-route-7).
