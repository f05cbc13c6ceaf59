# Seaward-ZAE

Seaward-ZAE is the zone append engine of a zoned-namespace SSD controller. It takes Zone
Append writes from the NVMe front end, assigns each one its offset in its zone at once and
returns the LBA while the data is still in flight. Write data is staged in eight channel
banks and drained through eight hardened lane partitions to the flash channels, and a
zone's write pointer moves only across contiguous programmed units. It is built in ASAP7 at
850 MHz as one lane partition (`zae_lane`, placed eight times) and a top level (`zae_top`)
on an L-shaped outline around the DRAM PHY.

![Lane layout](runs/zae_lane_finish.png)

![Top level, routed (top-route-14)](runs/zae_top_route.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking,
the interface of both levels, the review table and the integration notes.

## Status

The lane is signed off: sign-off run lane-6 on lane-route-9 gives SIGNOFF PASS zae_lane
(28 checks passed), and its own checks pass. The top is not signed off. It is routed
clean with GDS (top-route-14, flow of b61ed39 and 2c3b179), and its sign-off run top-3
leaves setup, hold and one slew pin open, each with the figure below. The records are
runs/lane_route_9.rst and runs/top_route_14.rst. The RTL is frozen as it stands since
da93119 (see the specification's section on RTL freeze).

Top-3's verdict: SIGNOFF OPEN zae_top (not signed off), 27 checks passed, open slack and
electrical, each under its pending row.

Closed:

- The lane: SIGNOFF PASS in lane-6, with setup +232.8 ps at SS and hold +7.2 ps at every
  corner and mode, clock-pin slew and scan enable slew within their limits, coverage
  100% of lines and branches, mutants 30 of 30 and 85% of the control draw. Scan flush
  (4 chains, 1,942 flops), the four-state reset check and lane utilization pass.
- The top in top-3: structure, crossings, design, placement, equivalence, bench, coverage,
  power (87.2 mW with the eight lanes at 8.02 mW each), parasitics, corners, grid, gate-level
  simulation, IR drop (1.06%), macros, exceptions, clocks, constraints, SDC, the RTL match,
  LVS, mutants, routing, DRC and levels.
- Top hold at SS in both modes, the scan_mode net, the clone scan enable pins and clock-pin
  slew (47.7 ps at TT at most) in top-3.
- Crossing skew (clk_lane less clk_core at every crossing register) is within 100 ps on
  every lane at both corners, at most 84.7 ps (flat timing on top-route-14).
- Divided clocks' insertion: clk_lane 582.8 to 642.6 ps and clk_cfg 657.5 ps at SS, against
  710 ps.
- The top's scan flush: 40 chains, 30,384 flops. The 17 dividers' registers stay out of
  scan by name (SCAN_KEEP_PLAIN), and the check accepts exactly those.
- Channels between partitions at most 11.88 um and SLVT share 0% (own checks).
- Every own check fails on its bad input (`make checks-selftest`).

Open (each stands in `signoff/pending` with its figure):

- Top setup at SS: -32.7 ps on 35 endpoints (TNS -331.1 ps), from the scoreboard's flags
  into clock gate enables, whose clock comes about 120 ps ahead of the launching flops'
  (529 against 651 ps at SS with derates). It read +20.0 ps at global route.
- Top hold at FF: -13.9 ps on 9 endpoints in func and 14 in shift, worst on a scan link
  into u_engine.u_scoreboard.e_rank[163], and -3.5 ps at TT on that link alone. Flat
  timing reads -19.6 ps at FF in func, at the lane status return
  (u_lane_return.near_st_entry[36] from lane 5), and -65.6 ps at SS in shift on the same
  registers' D pins, which shift only through their scan inputs.
- Top slew: the input buffer of scan_in[29] drives lane 7's pin at 340.8 ps at SS, against
  320 ps.
- Clock targets: clk_core insertion 614.1 ps at SS against 600, and skew within clk_core
  125.7 ps at SS and 87.2 ps at FF against 100. The dividers' 17 registers, clocked at the
  lane taps ahead of the matching delay by design, are reported on a line of their own and
  are not counted in the skew (the specification's clock plan gives the reason).
- A hold ECO on the routed top: the repair works, but its detailed route rerouted the whole
  top and was stopped (runs/top_route_14.rst).
- Cell counts: the lane synthesizes to 7,910 cells and places 10,521 (lane-6); the top
  places 79,508 (top-route-14), so the whole design places 163,676 cells against the
  estimate of 178,000.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane-6 on lane-route-9, da93119 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks; open slack, electrical | top-3 on top-route-14, 2c3b179 |
| setup at SS, lane | slack >= 0 | +232.8 ps | lane-6 |
| hold, lane, every mode and corner | slack >= 0 | +7.2 ps | lane-6 |
| setup at SS, top, func | slack >= 0 | -32.7 ps, 35 endpoints, TNS -331.1 ps | top-3 |
| hold, top, func and shift | slack >= 0 | -13.9 ps at FF, -3.5 ps at TT; SS met | top-3 |
| flat timing, func SS | slack >= 0 | WNS -32.7 ps, TNS -331.1 ps, hold -8.9 ps | flat timing on top-route-14 |
| flat timing, hold | slack >= 0 | func FF -19.6 ps; shift -65.6 ps at SS, -50.3 ps at FF | flat timing on top-route-14 |
| clk_core insertion, any flop | 600 ps | 614.1 ps at SS, 391.0 ps at FF | flat timing on top-route-14 |
| divided clocks' insertion | 710 ps | clk_cfg 657.5 ps; clk_lane 582.8 to 642.6 ps at SS | flat timing on top-route-14 |
| skew within clk_core, all levels | 100 ps | 125.7 ps at SS, 87.2 ps at FF (dividers' registers apart: 333.4 ps insertion at most) | flat timing on top-route-14 |
| skew within clk_lane and clk_cfg | 100 ps | 46.6 ps and 46.6 ps at SS | flat timing on top-route-14 |
| clk_core to clk_lane at the crossing registers | 100 ps | 77.7 to 84.7 ps at SS, 44.6 to 47.8 ps at FF | flat timing on top-route-14 |
| clock-pin slew | 60 ps | lane within; top 47.7 ps at TT | lane-6, top-3 |
| slew, top | 320 ps | 340.8 ps on one pin (scan_in[29] to lane 7) | top-3 |
| lane utilization | 58% | 63.5% final (the own check allows 8 points either way) | lane-route-9 |
| channels between partitions | 12 um | 11.88 um widest | own channel-widths on top-route-14 |
| global route overflow, top | 0 | 0 (6.52% usage) | top-grt-14 |
| detailed route violations | 0 | 0 at both levels | lane-route-9, top-route-14 |
| SLVT share | 25% | 0% (the flow uses LVT and RVT only) | own slvt-share on top-route-14 |
| static IR drop | 3% per rail | lane 0.17%; top 1.06% | lane-6, top-3 |
| ingest rate | 99% | 100.00% | bench workload |
| lane drain rate | 99% | 100.00% | bench workload |
| coverage, lines and branches | 90% | lane 100%, 100%; top 98.2%, 95.9% | lane-6, top-3 |
| mutants, general | 85% | lane 100% (control 85%); top 90% (control 85%) | lane-6, top-3 |
| DRC and LVS | clean | lane pass; top pass (DRC on 548 of 2,736 windows, as the command draws them) | lane-6, top-3 |

Timing figures that include the SRAMs rest on their typical-only views and are estimates.
Flat timing reads the sign-off netlists of both levels and the flow's extractions, one for
both corners.

clk_lane less clk_core at the crossing registers of each lane, from flat timing on
top-route-14 (range over all crossing pairs, ps):

| lane | SS | FF | clk_lane insertion, SS |
|---|---|---|---|
| 0 | 6.4 to 81.5 | -10.3 to 46.5 | 614.4 |
| 1 | 8.0 to 83.1 | 2.1 to 47.0 | 621.5 |
| 2 | 9.6 to 84.7 | 3.3 to 47.8 | 642.6 |
| 3 | 9.0 to 84.2 | 3.0 to 47.6 | 629.9 |
| 4 | 2.5 to 77.7 | -16.7 to 44.6 | 610.0 |
| 5 | 3.2 to 78.3 | -12.6 to 44.8 | 601.1 |
| 6 | -13.2 to 78.7 | -15.2 to 45.0 | 582.8 |
| 7 | 4.4 to 79.6 | 0.9 to 45.4 | 603.3 |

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
