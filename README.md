# Seaward-ZAE

Seaward-ZAE is the zone append engine of a zoned-namespace SSD controller. It takes Zone
Append writes from the NVMe front end, assigns each one its offset in its zone at once and
returns the LBA while the data is still in flight. Write data is staged in eight channel
banks and drained through eight hardened lane partitions to the flash channels, and a
zone's write pointer moves only across contiguous programmed units. It is built in ASAP7 at
850 MHz as one lane partition (`zae_lane`, placed eight times) and a top level (`zae_top`)
on an L-shaped outline around the DRAM PHY.

![Lane layout](runs/zae_lane_finish.png)

![Top level, routed (top-route-13)](runs/zae_top_route.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking,
the interface of both levels, the review table and the integration notes.

## Status

The lane is signed off: sign-off run lane-6 on lane-route-9 gives SIGNOFF PASS zae_lane
(28 checks passed), and its own checks pass. The top is not signed off. It is routed
clean with GDS (top-route-13), and its sign-off run top-2 leaves setup, hold, electrical
and clock-pin slew open, each with the figure below. The figures come from the flow of
31c7b7c (the lane's from da93119) and are recorded in runs/lane_route_9.rst and
runs/top_route_13.rst. RTL freeze is not declared, because the top's open items may
still call for a change in the clock wrappers.

Closed:

- The lane: SIGNOFF PASS in lane-6, with setup +232.8 ps at SS and hold +7.2 ps at every
  corner and mode, clock-pin slew and scan enable slew within their limits, coverage
  100% of lines and branches, mutants 30 of 30 and 85% of the control draw. Scan flush
  (4 chains, 1,942 flops), the four-state reset check and lane utilization pass.
- The top passes in top-2: structure, design, crossings, equivalence, coverage, placement,
  bench, gate-level simulation, the RTL match, macros, parasitics, corners, exceptions,
  constraints, grid, IR drop (0.77%), LVS, routing, DRC, power (23.0 mW) and mutants.
- Crossing skew (clk_lane less clk_core at every crossing register) is within 100 ps on
  every lane at both corners (flat timing on top-route-13), after a third buffer in the
  matching delay.
- Channels between partitions at most 11.88 um and SLVT share 0% (own checks).
- Coverage of both levels is part of CI from this landing.

Open (each stands in `signoff/pending` with its figure):

- Top setup at SS: -60.1 ps on 95 endpoints, from the scoreboard's flags into clock gate
  enables, whose clock comes about 120 ps ahead of the flops'. It read -20.2 ps at global
  route. A threshold-voltage swap on the routed database was tried and taken back
  (runs/top_route_13.rst).
- Top hold: -16.3 ps at FF on 14 endpoints and -4.0 ps at SS on one, in both modes.
  Flat timing reads -28.2 ps (func, FF) and -53.1 ps (shift, SS).
- Top electrical: the `scan_mode` input net (843.7 ps at SS), which the flow leaves alone
  under case analysis, and 36 scan enable pins of clock gate clones at 320 to 336 ps.
- Top clock-pin slew: 61.9 ps at TT on 6 pins, against 60 ps.
- Clock targets: clk_core insertion 682.5 ps against 600, clk_lane7 715.9 ps against 710,
  and skew within clk_core 439.8 ps, the dividers' own flops at the taps included.
- The own scan flush traces all 40 chains of the top but fails on the 17 divider flops,
  which stay outside the chains by design.
- Top-2 was started with the pending rows of top-route-12, so it also fails on the rows
  that no longer fail (equiv, grid, IR, LVS), and it began before lane-6 had judged the
  lane's GDS, so levels is open there too. Its verdict: SIGNOFF FAIL zae_top, 21 passed;
  failed equiv, grid, ir, lvs (stale rows); open slack, clocks, electrical, levels.
  `signoff/pending` now holds only the rows that still fail.
- Cell counts: the lane synthesizes to 7,910 cells and places 10,521 (lane-6); the top
  synthesizes to 57,530 and places 73,820 (top-2), so the whole design places 157,988
  cells against the estimate of 178,000.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane-6 on lane-route-9, da93119 |
| setup at SS, lane | slack >= 0 | +232.8 ps | lane-6 |
| hold, lane, every mode and corner | slack >= 0 | +7.2 ps | lane-6 |
| setup at SS, top, func | slack >= 0 | -60.1 ps, 95 endpoints | top-2 on top-route-13, 31c7b7c |
| hold, top, func and shift | slack >= 0 | -16.3 ps at FF, -4.0 ps at SS | top-2 |
| flat timing, func SS | slack >= 0 | WNS -60.1 ps, TNS -1,763.3 ps, hold -4.0 ps | flat timing on top-route-13 |
| flat timing, hold | slack >= 0 | func FF -28.2 ps; shift -53.1 ps at SS, -39.2 ps at FF | flat timing on top-route-13 |
| clk_core insertion, any flop | 600 ps | 682.5 ps at SS, 461.9 ps at FF | flat timing on top-route-13 |
| divided clocks' insertion | 710 ps | clk_cfg 688.6 ps; clk_lane 640.2 to 715.9 ps (lane 7 over) at SS | flat timing on top-route-13 |
| skew within clk_core, all levels | 100 ps | 439.8 ps at SS, 295.3 ps at FF (dividers' own flops included) | flat timing on top-route-13 |
| skew within clk_lane and clk_cfg | 100 ps | 46.6 ps and 45.8 ps at SS | flat timing on top-route-13 |
| clk_core to clk_lane at the crossing registers | 100 ps | 78.6 to 82.8 ps at SS, 45.1 to 89.5 ps at FF | flat timing on top-route-13 |
| clock-pin slew | 60 ps | lane within; top 61.9 ps at TT on 6 pins | lane-6, top-2 |
| slew, top | 320 ps | 843.7 ps on scan_mode, 41 pins over | top-2 |
| lane utilization | 58% | 63.5% final (the own check allows 8 points either way) | lane-route-9 |
| channels between partitions | 12 um | 11.88 um widest | own channel-widths on top-route-13 |
| global route overflow, top | 0 | 0 (6.43% usage) | top-grt-13 |
| detailed route violations | 0 | 0 at both levels | lane-route-9, top-route-13 |
| SLVT share | 25% | 0% (the flow uses LVT and RVT only) | own slvt-share |
| static IR drop | 3% per rail | lane pass; top pass | lane-6, top-2 |
| ingest rate | 99% | 100.00% | bench workload |
| lane drain rate | 99% | 100.00% | bench workload |
| coverage, lines and branches | 90% | lane 100%, 100%; top pass | lane-6, top-2 |
| mutants, general | 85% | lane 100% (control 85%); top pass | lane-6, top-2 |
| DRC and LVS | clean | lane pass; top pass (DRC on 548 of 2,736 windows, as the command draws them) | lane-6, top-2 |

Timing figures that include the SRAMs rest on their typical-only views and are estimates.
Figures marked as estimates come from the tree stage with placement parasitics. Flat timing
reads the sign-off netlists of both levels and the flow's extractions, one for
both corners.

clk_lane less clk_core at the crossing registers of each lane, from flat timing on
top-route-13 (range over all crossing pairs, ps):

| lane | SS | FF | clk_lane insertion, SS |
|---|---|---|---|
| 0 | 5.8 to 80.9 | -1.6 to 46.2 | 660.7 |
| 1 | 7.2 to 82.3 | 2.1 to 46.6 | 671.1 |
| 2 | 7.0 to 82.2 | 2.1 to 46.6 | 670.7 |
| 3 | -10.9 to 82.8 | 2.4 to 47.0 | 640.2 |
| 4 | -8.4 to 78.6 | -13.2 to 45.1 | 642.8 |
| 5 | -6.5 to 80.9 | 0.6 to 46.0 | 644.7 |
| 6 | 4.4 to 79.5 | 0.8 to 45.4 | 680.7 |
| 7 | 3.7 to 78.9 | 0.6 to 89.5 | 715.9 |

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
| `make zae_lane-finish`, `make zae_top-finish` | a level from synthesis to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`) |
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
