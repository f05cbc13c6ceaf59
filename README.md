# Seaward-ZAE

Seaward-ZAE is the zone append engine of a zoned-namespace SSD controller. It takes Zone
Append writes from the NVMe front end, assigns each one its offset in its zone at once and
returns the LBA while the data is still in flight. Write data is staged in eight channel
banks and drained through eight hardened lane partitions to the flash channels, and a
zone's write pointer moves only across contiguous programmed units. It is built in ASAP7 at
850 MHz as one lane partition (`zae_lane`, placed eight times) and a top level (`zae_top`)
on an L-shaped outline around the DRAM PHY.

![Lane layout](runs/zae_lane_finish.png)

![Top level, routed (top-eco-1)](runs/zae_top_route.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking,
the interface of both levels, the review table and the integration notes.

## Status

The lane is signed off: sign-off run lane-6 on lane-route-9 gives SIGNOFF PASS zae_lane
(28 checks passed), and its own checks pass. The top is not signed off. Its route stage now
ends in a two-round ECO on the routed database (flow/zae_top/eco.tcl, from top.mk; records
in runs/top_eco_1.rst). Run top-eco-1 applied it to top-route-14, routed clean with GDS,
and sign-off run top-5 reads the result: SIGNOFF FAIL zae_top (not signed off), 27 checks
passed, failed electrical, open slack. Electrical failed only on its pending row, left
from top-3's slew pin, which nothing fails under any more; with the row taken out, the
electrical check alone passes all 13 items (run top-5-electrical). Slack is the one open
item: setup at SS misses by 19.9 ps on two endpoints. The RTL is frozen as it stands
since da93119 (see the specification's section on RTL freeze).

Figures below come from top-eco-1 (round 2) at flow commit ab7faa0 unless they name
another run.

Closed:

- The lane: SIGNOFF PASS in lane-6, with setup +232.8 ps at SS and hold +7.2 ps at every
  corner and mode, clock-pin slew and scan enable slew within their limits, coverage
  100% of lines and branches, mutants 30 of 30 and 85% of the control draw. Scan flush
  (4 chains, 1,942 flops), the four-state reset check and lane utilization pass.
- The top in top-5: every check but slack passes, among them electrical (13 of 13 items,
  once the stale pending row of top-3's slew pin is gone; run top-5-electrical), hold at
  every corner and mode (at least +9.8 ps, shift at FF), structure, crossings, design,
  equivalence, placement, bench, grid, coverage, power, parasitics, corners, macros, IR
  drop, gate-level simulation, the RTL match, LVS, exceptions, clocks, constraints,
  SDC, routing, mutants and DRC.
- Top hold in flat timing of the whole hierarchy: func +20.7 ps at SS and +7.2 ps at FF,
  shift +18.0 ps at SS (top-route-14: -8.9, -19.6 and -65.6 ps).
- Crossing skew (clk_lane less clk_core at every crossing register) is within 100 ps on
  every lane at both corners, at most 84.8 ps (flat timing).
- Divided clocks' insertion: clk_lane 582.4 to 642.2 ps and clk_cfg 656.9 ps at SS, against
  710 ps.
- The top's scan flush: 40 chains, 30,384 flops. The 17 dividers' registers stay out of
  scan by name (SCAN_KEEP_PLAIN), and the check accepts exactly those.
- Channels between partitions at most 11.88 um and SLVT share 0% (own checks).
- Every own check fails on its bad input (`make checks-selftest` on top-eco-1).

Open (each stands in `signoff/pending` with its figure):

- Top setup at SS in top-5: -19.9 ps on two endpoints (TNS -31.2 ps), the reset from
  u_clocking.u_core_reset_sync into lane 7's divider, which is clocked at its tap 338 ps
  ahead of the synchronizer and lies across the die. The ECO's last step had it at
  +10.6 ps; three buffers on it are new in round 2, and their nets were timed bare.
- Flat timing: the same setup miss, and hold in shift at FF -6.8 ps at the lane status
  return, which sign-off, reading the lanes' timing views, has at +9.8 ps or better.
- Clock targets: clk_core insertion 613.7 ps at SS against 600, and skew within clk_core
  125.7 ps at SS and 86.5 ps at FF against 100. The arrivals at every flop of top-route-14
  spread from 488.4 ps (lane 6) to 614.1 ps (region 4, the scoreboard and packer); region
  4's tap and lane 2's come late and lane 6's early. An ECO edit of the tap pads was tried
  and left out (runs/top_eco_1.rst); the balance belongs to the tree stage. The dividers'
  17 registers, clocked at the lane taps ahead of the matching delay by design, are
  reported on a line of their own and are not counted in the skew (the specification's
  clock plan gives the reason).
- The ECO's steps time the nets that an earlier step of the round made with no wire
  parasitics, so each round's route reads worse than its last step did (round 2: +10.6 ps
  in the step, -19.9 ps after the route). A third round stopped in repair on RSZ-0074.
- Cell counts: the lane synthesizes to 7,910 cells and places 10,521 (lane-6); the top
  places 79,700 (top-eco-1), so the whole design places 163,868 cells against the
  estimate of 178,000.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane-6 on lane-route-9, da93119 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks; failed electrical (a stale pending row alone), open slack | top-5 on top-eco-1, ab7faa0 |
| setup at SS, lane | slack >= 0 | +232.8 ps | lane-6 |
| hold, lane, every mode and corner | slack >= 0 | +7.2 ps | lane-6 |
| setup at SS, top, func | slack >= 0 | -19.9 ps, 2 endpoints, TNS -31.2 ps | top-5 |
| hold, top, func and shift | slack >= 0 | met: +9.8 ps (shift, FF), +10.3 ps (func, FF), +17.3 ps at TT, +20.7 ps at SS | top-5 |
| flat timing, func SS | slack >= 0 | WNS -19.9 ps, TNS -31.2 ps, hold +20.7 ps | flat timing on top-eco-1 |
| flat timing, hold | slack >= 0 | func FF +7.2 ps; shift +18.0 ps at SS, -6.8 ps at FF | flat timing on top-eco-1 |
| clk_core insertion, any flop | 600 ps | 613.7 ps at SS, 390.2 ps at FF | flat timing on top-eco-1 |
| divided clocks' insertion | 710 ps | clk_cfg 656.9 ps; clk_lane 582.4 to 642.2 ps at SS | flat timing on top-eco-1 |
| skew within clk_core, all levels | 100 ps | 125.7 ps at SS, 86.5 ps at FF (dividers' registers apart: 333.7 ps insertion at most) | flat timing on top-eco-1 |
| skew within clk_lane and clk_cfg | 100 ps | 46.6 ps and 46.8 ps at SS | flat timing on top-eco-1 |
| clk_core to clk_lane at the crossing registers | 100 ps | 77.7 to 84.8 ps at SS, 44.6 to 47.9 ps at FF | flat timing on top-eco-1 |
| clock-pin slew | 60 ps | lane within; top 47.8 ps at TT | lane-6, top-5 |
| slew, top | 320 ps | 275.5 ps at SS, no pin over | top-5-electrical (electrical alone, after the stale pending row went) |
| lane utilization | 58% | 63.5% final (the own check allows 8 points either way) | lane-route-9 |
| channels between partitions | 12 um | 11.88 um widest | own channel-widths on top-eco-1 |
| global route overflow, top | 0 | 0 (6.52% usage) | top-grt-14 |
| detailed route violations | 0 | 0 at both levels | lane-route-9, top-eco-1 (both rounds) |
| SLVT share | 25% | 0% (the flow uses LVT and RVT only) | own slvt-share on top-eco-1 |
| static IR drop | 3% per rail | lane 0.17%; top 1.06% (VSS), 0.77% (VDD) | lane-6, top-5 |
| ingest rate | 99% | 100.00% | bench workload |
| lane drain rate | 99% | 100.00% | bench workload |
| coverage, lines and branches | 90% | lane 100%, 100%; top 98.2%, 95.9% | lane-6, top-5 |
| mutants, general | 85% | lane 100% (control 85%); top 90% (control 85%) | lane-6, top-5 |
| DRC and LVS | clean | lane pass; top pass (DRC on 548 windows, as the command draws them) | lane-6, top-5 |

Timing figures that include the SRAMs rest on their typical-only views and are estimates.
Flat timing reads the sign-off netlists of both levels and the flow's extractions, one for
both corners.

clk_lane less clk_core at the crossing registers of each lane, from flat timing on
top-eco-1 (range over all crossing pairs, ps):

| lane | SS | FF | clk_lane insertion, SS |
|---|---|---|---|
| 0 | 6.1 to 81.2 | -10.5 to 46.4 | 613.8 |
| 1 | 7.2 to 82.3 | 1.8 to 46.6 | 620.8 |
| 2 | 8.8 to 83.9 | 2.9 to 47.4 | 642.2 |
| 3 | 9.7 to 84.8 | 3.3 to 47.9 | 630.8 |
| 4 | 2.5 to 77.7 | -16.7 to 44.6 | 610.0 |
| 5 | 3.1 to 78.3 | -13.3 to 44.8 | 600.2 |
| 6 | -13.8 to 78.7 | -15.6 to 45.0 | 582.4 |
| 7 | 4.4 to 79.5 | 0.9 to 45.4 | 603.4 |

Outlines: the lane is 59.4 by 120 um (7,128 um2, core 7,037 um2). The top's die is
470.016 by 560.52 um less the PHY notch of 211.518 by 308.34 um in its northeast corner,
so 198,234 um2 (core 197,403 um2).

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design and bench checks
of both levels, the lane through global placement with the floorplan check, and the
sign-off command's early run on each level. Other targets:

| target | what it does |
|---|---|
| `make zae_lane-finish`, `make zae_top-finish` | a level from synthesis to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`); the top's route stage ends in two ECO rounds on the routed database |
| `make lane-views` | the lane's LEF, GDS and one Liberty view per corner for the top |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make checks-selftest` | each own check on its bad input, which it must reject |
| `bash tb/run.sh` | the top-level testbench, all runs, in Verilator |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF
PASS counts as signed off), OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 with pytest, GNU make, and rumur for `make model`.
