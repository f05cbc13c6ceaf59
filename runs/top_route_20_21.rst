top-route-20 and top-route-21: clock balance by threshold after the route
==========================================================================

Flat timing of top-route-18 met every target but one: clk_core spread over 103.4 ps at SS
(limit 100). Its arrivals at every clk_core register (sta on the final database and the
flow's extraction, mean of early and late, SS; the dividers' registers apart), by tap:

=========  ===============  =================================================
group      range            note
=========  ===============  =================================================
region10   495.8 to 557.2   the two earliest: u_engine.u_packer.ctx_tag[0..1],
                            behind the clock gate _95787__clone10 (ICGx1), which
                            hangs on the branch buffer clkbuf_2_0__f_clk_tap_region10
lane1      497.1 to 558.3   the earliest lane
lane3      505.2 to 566.5   the next earliest
lane7      537.9 to 599.2   the latest
=========  ===============  =================================================

The tree branch that was to mend both ends at the tree stage made the spread worse
(runs/top_route_19.rst), and a rebuild from the tree takes longer than this session had left.
The ends were therefore moved on the routed database with no change to placement or wires:
clock cells take the RVT master of the same footprint, as the route stage's threshold step
does for setup.

Probes
------

sta on top-route-18's final database and extraction, swapping the cells one after another
(``replace_cell``, after the SDC was read), arrivals in ps:

======================================  ===========  ==========  ===========
after                                   ctx_tag, SS  lane 1, SS  lane 1, FF
======================================  ===========  ==========  ===========
as built                                495.8        497.1       305.0
_95787__clone10 as ICGx1 RVT            504.1        497.1       305.0
clk_tap_lane1 as BUFx8 RVT              504.1        504.8       307.5
clk_tap_lane1_pad3 as BUFx4 RVT         504.1        512.5       309.8
clk_tap_lane1_pad0 as BUFx4 RVT         504.1        541.4       321.3
======================================  ===========  ==========  ===========

Setup and hold in func and shift at SS and FF did not move until the last line, where hold
at FF fell from +7.1 to +1.0 ps. An extra BUFx4 pad on lane 1 (the same probe with that
pad's delay doubled) took func hold at FF to -6.7 ps. The probe could not show one effect:
the SDC had been read before the swaps.

top-route-20
------------

Commit 9e09f15 added the step (top.mk, ``eco_clock_swaps``; eco.tcl, step ``vt``) with the
first three swaps above, and ran it on top-route-18's route stage, then ``make
zae_top-finish`` (16:43 to 17:02). Flat timing::

  func  slow    6.2 ps setup   22.1 ps hold
  func  fast                    3.6 ps hold
  shift slow                   13.1 ps hold
  shift fast                  -19.1 ps hold
  clk_core slow: insertion 599.2 ps, skew 95.1 ps

The hold misses were at the completion port's inputs in shift at FF, for instance::

  Startpoint: cpl_ready (input port clocked by clk_test)
  Endpoint: u_cpl_port.u_cpl_east.skid_valid$_SDFF_PP0_
  ...
   1.3  279.0 ^ u_lane1/u_sequencer.slot_done[11]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.0  279.0 ^ input external delay
  ...
         -19.1   slack (VIOLATED)

The port budgets are set at the register that sits at the clock's mean arrival (sign-off's
``at_mean_arrival``), chosen when the SDC is read. With lane 1 later (15.4 ps at SS, 4.8 ps
at FF), that register was now one in lane 1, whose clock path parts from the capture
register's after the first trunk buffer (the report's reconvergence credit is 0.0 ps). The
register that top-route-18 chose, and its credit, were not read. Sign-off top-10, started on
this database, was stopped after 146 s.

top-route-21
------------

Flat timing on top-route-20's netlist with lane 1's last pad back to LVT (the extraction
unchanged) passed, so commit e56f738 keeps two swaps::

  _95787__clone10     ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_R
  clk_tap_lane1       BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R

The step ran again from top-route-18's routed database (``zae_top eco: 2 cells took another
threshold``), then ``make zae_top-finish``, 17:15 to 17:35. ``make flat-timing``::

  flat-timing: PASS

==========================================  =====================  =====================
figure                                      top-route-18           top-route-21
==========================================  =====================  =====================
func SS setup, TNS                          +6.2 ps, 0             +6.2 ps, 0
func SS / FF hold                           +22.1 / +7.1 ps        +22.1 / +3.6 ps
shift SS / FF hold                          +13.1 / +9.6 ps        +13.1 / +9.6 ps
clk_core insertion, SS / FF                 599.2 / 389.2 ps       599.2 / 389.2 ps
clk_core skew, SS / FF                      103.4 / 85.1 ps        95.1 / 85.1 ps
clk_cfg insertion and skew, SS              603.0, 23.1 ps         603.0, 23.1 ps
clk_lane insertion, SS                      594.1 to 632.9 ps      601.5 to 632.9 ps
crossing skew, SS / FF, at most             85.8 / 47.4 ps         83.7 / 66.0 ps
==========================================  =====================  =====================

Every own target that flat timing measures is met. Func hold at FF fell from +7.1 to
+3.6 ps, as in top-route-20.

The endpoint was read in the next session, with ``report_checks -path_delay min`` in sta on
the same netlists and parasitics (func, FF). It is an ingest data input at the east end::

  Startpoint: ing_dat_data[120] (input port clocked by clk_core)
  Endpoint: u_ingest.u_dat_east.out_data[120]$_DFFE_PP_
    310.2 ^ _95796__clone1/GCLK (ICGx5_ASAP7_75t_L)
    311.0 ^ u_west_arm.bk_addr[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    369.4 v hold16373/Y (HB4xp67_ASAP7_75t_R)
    408.7   data arrival time
    389.2 ^ u_ingest.u_dat_east.out_data[120]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    405.0   data required time
      3.6   slack (MET)

The port budget counts from the register at the mean clock arrival, here a west arm
register at 311.0 ps, while the east skid buffer's flops sit at the end of region 10's tree
(389.2 ps, the latest clk_core flop at FF), so the path holds only through the 54 ps of the
hold buffer on the input. The same path was not read on top-route-18, so what the swaps
changed on it is not known. Sign-off, which times the top with the lanes as views, reads
+10.3 ps at FF for its worst hold path.

Sign-off top-11
---------------

``signoff run signoff/zae_top.toml -j 12 --record --out build/signoff/top-11`` on
top-route-21, 17:35 to 19:34, beside the own checks for its first 50 minutes::

  PASS  electrical   13 of 13 items passed, 3562 s
  PASS  slack        36 of 36 items passed, 3565 s
  PASS  drc          3 of 3 items passed, 6591 s
  PASS  routing      5 of 5 items passed, 7013 s
  SIGNOFF PASS zae_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its items and figures (report.json):

* setup +6.2 ps at func SS (u_engine.u_scoreboard.e_rank[0] to slot_wp[139]); hold
  +22.1 ps at SS, +18.0 ps at TT and +10.3 ps at FF, the same in shift;
* slew 269.8 ps at worst at SS (eco_flat_u_lane7_scan_in_3__032692/A, limit 320),
  capacitance 15.06 fF at worst (limit 23.04), 0 pins over in any mode or corner;
* clock-pin slew 47.43 ps at worst (limit 60); port register skew within its bars;
* IR drop 1.057% (7.4 mV at clk_trunk_root_south) and 0.769% (at the SRAM), at most 2%;
  power 87.2 mW;
* coverage 98.2% of lines and 95.9% of branches; mutants 90% (27 of 30) and control 85%
  (17 of 20);
* DRC 0 violations over 258 rules (385,682 markers in the 17 rules that stock blocks break
  too, not judged); LVS 0 shorts and 0 of 80,801 nets open;
* 53,294 cells by the size check's count (at most 54,000, buffers and ties aside); the
  database holds 79,486 logic cells (odb count, fillers and taps apart).

Own checks on top-route-21, run beside it: flat timing PASS, scan flush PASS (40 chains,
30,384 flops), SLVT share PASS (0%), channel widths PASS (11.88 um at most), clock slew has
nothing to measure, checks-selftest PASS (every check failed on its bad input).
