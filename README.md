# Seaward-ZAE

Seaward-ZAE is the zone append engine of a zoned-namespace SSD controller. It takes Zone
Append writes from the NVMe front end, assigns each one its offset in its zone at once and
returns the LBA while the data is still in flight. Write data is staged in eight channel
banks and drained through eight hardened lane partitions to the flash channels, and a
zone's write pointer moves only across contiguous programmed units. It is built in ASAP7 at
850 MHz as one lane partition (`zae_lane`, placed eight times) and a top level (`zae_top`)
on an L-shaped outline around the DRAM PHY.

![Lane layout](runs/zae_lane_finish.png)

![Top level, routed (top-route-21)](runs/zae_top_route_21.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking,
the interface of both levels, the review table and the integration notes.

## Status

The signed-off figures below come from top-route-21 and lane-route-10. top-route-21 is
top-route-17's database (rebuilt by make from a clean checkout, tree stage of a5464b1)
taken through the route stage's last two steps of the flow at e56f738, the slew repair
after the last route and the clock balance by threshold. The lane's flow has not changed
since a5464b1.

The lane is signed off: sign-off lane-7 on lane-route-10 gives SIGNOFF PASS zae_lane (28
checks passed), and lane-8 gives the same with the testbench as it stands at HEAD, whose
tests now run in processes of their own (e480a89, same figures). The top is signed off:
sign-off top-11 on top-route-21 gives SIGNOFF PASS zae_top (29 checks passed; not
applicable: frozen, antenna, rebuilt, faults, record), run with the flow of e56f738. With
HEAD's testbench the top's lock, design, bench, coverage and mutant checks give the same
figures (98.2% and 95.9% coverage, mutants 27 of 30 and 17 of 20) in 20.5 minutes at -j 4,
where the bench alone had taken half an hour to compile.

Every own target is met on top-route-21: `make flat-timing` passes (insertion, skew within
each clock, crossing skew, setup and hold in both modes at both corners), as do scan flush,
SLVT share, channel widths and the check selftest; the clock-slew check has nothing to
measure. `signoff/pending` is empty. The RTL is frozen as it stands since da93119 (see the
specification's section on RTL freeze).

Since top-route-21 the route stage has changed once: ahead of the detailed route it now
gives the clock trunk's segments guides on M6 and M7 (5e1fe39, runs/top_grt_trunk_probe.rst),
because the global route had left the west trunk on M3 and M5. On top-route-17's global
route database, the first detailed route with the guides gave clk_core 578.4 ps of
insertion and 83.4 ps of skew at SS in flat timing, against 599.1 and 104.2 ps without them
at the same point. The whole route stage with the guides (top-route-22) had not finished
when this was written, and no sign-off has run on it, so HEAD's top is not signed off as
rebuilt.

`make signoff` was started from a clean checkout at b0bea70 (run release-1) and stopped in
the top's route stage when the guides went in. It had built the lane to GDS, the lane's views and the
lane's sign-off (SIGNOFF PASS zae_lane, 29 checks, setup +235.4 ps and hold +7.1 ps), then
the top through its global route (0 overflow, setup +20.1 ps and hold +25.1 ps at SS).
That lane is a different routing of the same placement from lane-route-10, because the flow
does not repeat a database exactly (runs/repeatability.rst).

`make signoff` was started again from a clean checkout (run release-2, folder as for
release-1, build folder empty) at 474d3be and brought to dcb6d08 during the lane's
synthesis, before any stage of the top had run; dcb6d08 changes only the top's route stage
files, so the run is that of a clean checkout of dcb6d08. Both levels' flows now take 12
threads (474d3be). It built the lane to GDS in about 25 minutes, and the lane's sign-off
beside the top's flow gave SIGNOFF PASS zae_lane (29 checks passed; setup +236.6 ps at SS,
hold +7.5 ps). The top's flow (top-route-22, the first whole route stage with the trunk
guides) gave, in its own logs: global route with 0 overflow, setup +19.5 ps and hold
+25.1 ps at SS; first detailed route 0 violations (33 minutes at 12 threads); the ECO
rounds from -49.7 ps and -29.4 ps of routed setup to +10.0 ps and +10.9 ps in their last
steps, each route 0 violations; flat timing on the routed extraction -12.9 ps (TNS
-29.3 ps) before and +10.6 ps after 38 threshold swaps, with hold +22.7 ps at SS, +7.5 ps
at FF in func and +9.8 ps at FF in shift; the slew step resized one cell; both clock
balance swaps found their cells and were applied. `make flat-timing` on that
final database passes: func SS setup +10.6 ps, TNS 0, hold +22.7 ps; func FF hold +7.5 ps;
shift hold +14.9 ps at SS and +9.8 ps at FF; clk_core insertion 597.2 ps and skew 92.7 ps at
SS (371.3 and 66.9 ps at FF); clk_lane 600.7 to 629.1 ps and clk_cfg 603.6 ps at SS; crossing
skew at most 83.4 ps at SS and 47.5 ps at FF (runs/release_2.rst, picture
runs/zae_top_route_22.png). The top's sign-off on it started as the session closed and was
stopped with no verdict, so HEAD's top is not yet signed off as rebuilt.

Closed:

- The lane: SIGNOFF PASS in lane-7, with setup +235.7 ps at SS and hold +7.1 ps at every
  corner and mode, clock-pin slew and scan enable slew within their limits, coverage
  100% of lines and branches, mutants 30 of 30 and 85% of the control draw. Scan flush
  (4 chains, 1,942 flops), the four-state reset check and lane utilization pass.
- The top in sign-off top-11: SIGNOFF PASS, 29 checks. Setup +6.2 ps at func SS; hold
  +10.3 ps at FF, +18.0 ps at TT and +22.1 ps at SS in both modes; slew 269.8 ps at worst
  (limit 320) and capacitance 15.06 fF at worst (limit 23.04) at SS; clock-pin slew
  47.4 ps (limit 60); IR drop 1.06% (VSS) and 0.77% (VDD); power 87.2 mW; coverage 98.2% of
  lines and 95.9% of branches; mutants 90% (27 of 30; control 85%, 17 of 20); DRC 0
  violations over 258 rules; LVS 0 shorts and 0 of 80,801 nets open; equivalence,
  crossings, gate-level simulation, the RTL match, exceptions, clocks, constraints, SDC,
  routing, grid, bench and power passed.
- Flat timing of the whole hierarchy (top-route-21): func SS setup +6.2 ps, TNS 0, hold
  +22.1 ps; func FF hold +3.6 ps; shift hold +13.1 ps at SS and +9.6 ps at FF.
- clk_core: insertion 599.2 ps at SS at the latest flop (limit 600), 389.2 ps at FF; skew
  95.1 ps at SS and 85.1 ps at FF (limit 100). The route stage's last step gives the clock
  gate _95787__clone10 (on a branch buffer of region 10's tree) and lane 1's tap buffer the
  RVT master of the same footprint, which took the earliest registers from 495.8 ps to
  504.1 ps (runs/top_route_20_21.rst).
- Divided clocks' insertion: clk_lane 601.5 to 632.9 ps and clk_cfg 603.0 ps at SS, against
  710 ps. Skew within clk_lane and clk_cfg 47.0 ps and 23.1 ps at SS.
- Crossing skew (clk_lane less clk_core at every crossing register) is within 100 ps on
  every lane at both corners, at most 83.7 ps at SS and 66.0 ps at FF (flat timing).
- The slew miss of top-8: the route stage now repairs slew on the extraction of its last
  route (one buffer in top-route-18), and the pin reads 269.8 ps at SS (limit 320).
- The top's scan flush: 40 chains, 30,384 flops. The 17 dividers' registers stay out of
  scan by name (SCAN_KEEP_PLAIN), and the check accepts exactly those.
- Channels between partitions at most 11.88 um, SLVT share 0%, and no SDC limits the clock
  path's slew, so the clock-slew check has nothing to measure (own checks).

Open:

- Nothing in `signoff/pending`: every target of the specification is met on the lane
  (lane-7) and the top (top-11 and the own checks on top-route-21).
- `make signoff` has not yet run to its end from a clean checkout. release-2 (see Status)
  built both levels to GDS and signed off the lane, and the top passes flat timing, but its
  sign-off was stopped unfinished when the session closed. If its build folder survives,
  `signoff run signoff/zae_top.toml` and the own checks on it are the remaining steps (about
  2 hours); otherwise the whole chain takes about 7 hours (lane and its sign-off beside the
  top, the top's flow about 5.5 hours at 12 threads, the top's sign-off about 2 hours).
- The route stage with the trunk guides (top-route-22, release-2) ran to its end and passes
  flat timing, but no sign-off has finished on it. Its clock balance swaps (the region 10
  gate and lane 1's tap buffer to RVT) were chosen on top-route-18's arrivals and name cells
  of that tree; release-2's tree has both cells with the listed masters and took both, and
  whether they still help with the guides was not measured. An entry whose cell a rebuilt
  tree lacks, or has made at another size, is left out with a line in the step's log
  (dcb6d08), where the stage used to stop.
- The flow does not repeat a database exactly at a fixed thread count. The tap cell step and
  global placement leave instances and nets in a changing order, and the detailed route
  follows that order, so a rebuild is a different routing with figures near, not equal to,
  the signed-off ones (runs/repeatability.rst). A hook that fixed the tap cells' order was
  tried and left out, since nets still parted after the scan stitch. The order follows heap
  addresses: with address randomization off, two floorplans in one folder were equal byte
  for byte, but a run in another folder, or later beside other jobs, still parted, so the
  flow is unchanged (probe recorded in runs/repeatability.rst).
- The last south trunk buffer, clk_trunk_south3, drives nothing: no tap is nearer to it than
  to another trunk node (runs/top_grt_trunk_probe.rst). Taking it out changes the tree stage.
- The ECO's steps time the nets that an earlier step of the round made with no wire
  parasitics, so each round's route reads worse than its last step did (round 2 of
  top-route-17: +10.0 ps in the step, -15.7 ps after the route). The threshold step after the
  rounds works on the routed extraction and needs no route (+6.2 ps after 25 swaps).
- The slew step's detailed route on a database that keeps its other wires stopped once on
  a pin without an access point (DRT-1231) on a net that it had not touched; the step now
  takes that net's wires off and routes again, up to four times.
- Flat hold at FF in func is +3.6 ps on top-route-21, at ing_dat_data[120] into the east
  skid buffer, whose flops are the latest clk_core flops at FF (389.2 ps) while the port's
  budget counts from a register at 311.0 ps (runs/top_route_20_21.rst).
- Cell counts: the lane synthesizes to 7,910 cells and places 10,521 (lane-route-10); the
  top places 79,486 (top-route-21), so the whole design places 163,654 cells against the
  estimate of 178,000.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane-7 on lane-route-10, a5464b1 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top-11 on top-route-21, e56f738 |
| setup at SS, lane | slack >= 0 | +235.7 ps | lane-7 |
| hold, lane, every mode and corner | slack >= 0 | +7.1 ps | lane-7 |
| setup at SS, top, func | slack >= 0 | +6.2 ps | top-11 |
| hold, top, func and shift | slack >= 0 | +10.3 ps at FF, +18.0 ps at TT, +22.1 ps at SS | top-11 |
| flat timing, func SS | slack >= 0 | WNS +6.2 ps, TNS 0, hold +22.1 ps | flat timing on top-route-21 |
| flat timing, hold | slack >= 0 | func FF +3.6 ps; shift +13.1 ps at SS, +9.6 ps at FF | flat timing on top-route-21 |
| clk_core insertion, any flop | 600 ps | 599.2 ps at SS, 389.2 ps at FF | flat timing on top-route-21 |
| divided clocks' insertion | 710 ps | clk_cfg 603.0 ps; clk_lane 601.5 to 632.9 ps at SS | flat timing on top-route-21 |
| skew within clk_core, all levels | 100 ps | 95.1 ps at SS, 85.1 ps at FF (dividers' registers apart: 328.5 ps insertion at most) | flat timing on top-route-21 |
| skew within clk_lane and clk_cfg | 100 ps | 47.0 ps and 23.1 ps at SS | flat timing on top-route-21 |
| clk_core to clk_lane at the crossing registers | 100 ps | 78.0 to 83.7 ps at SS, 44.7 to 66.0 ps at FF | flat timing on top-route-21 |
| clock-pin slew | 60 ps | lane within; top 47.4 ps | lane-7, top-11 |
| slew, top | 320 ps | 269.8 ps at SS at worst (eco_flat_u_lane7_scan_in_3__032692/A, the pin that failed in top-8) | top-11 |
| lane utilization | 58% | 63.5% final (the own check allows 8 points either way) | lane-route-10 |
| channels between partitions | 12 um | 11.88 um widest | own channel-widths on top-route-21 |
| global route overflow, top | 0 | 0 (6.52% usage) | top-grt-17 |
| detailed route violations | 0 | 0 at both levels | lane-route-10, top-route-18 (the flow's route, both ECO rounds and the slew step's route) |
| SLVT share | 25% | 0% (the flow uses LVT and RVT only) | own slvt-share on top-route-21 |
| static IR drop | 3% per rail (sign-off bars: 1% lane, 2% top) | lane 0.16% (VSS), 0.17% (VDD); top 1.06% (VSS), 0.77% (VDD) | lane-7, top-11 |
| ingest rate | 99% | 100.00% | bench workload |
| lane drain rate | 99% | 100.00% | bench workload |
| coverage, lines and branches | 90% | lane 100%, 100%; top 98.2%, 95.9% | lane-7, top-11 |
| mutants, general | 85% | lane 100% (control 85%); top 90% (control 85%) | lane-7, top-11 |
| DRC and LVS | clean | lane pass; top pass (DRC 258 rules, 0 violations; LVS 0 shorts, 0 opens) | lane-7, top-11 |

Timing figures that include the SRAMs rest on their typical-only views and are estimates.
Flat timing reads the sign-off netlists and the sign-off run's extractions at SS and FF of
both levels. Until a03f152 it read the flow's one extraction instead, which holds the same
parasitics (the files differ only in their date line), so its figures are unchanged.

clk_lane less clk_core at the crossing registers of each lane, from flat timing on
top-route-21 (range over all crossing pairs, ps):

| lane | SS | FF | clk_lane insertion, SS |
|---|---|---|---|
| 0 | 8.1 to 83.7 | 2.0 to 47.4 | 614.7 |
| 1 | 6.3 to 82.0 | 1.1 to 46.5 | 601.8 |
| 2 | 7.5 to 83.1 | 1.6 to 47.0 | 615.1 |
| 3 | 6.6 to 82.3 | 1.3 to 46.6 | 602.5 |
| 4 | 2.4 to 78.0 | -0.7 to 44.7 | 610.3 |
| 5 | 3.9 to 79.6 | -0.0 to 45.3 | 601.5 |
| 6 | 3.2 to 78.9 | -0.4 to 45.0 | 605.9 |
| 7 | 4.4 to 80.0 | 0.2 to 66.0 | 632.9 |

Outlines: the lane is 59.4 by 120 um (7,128 um2, core 7,037 um2). The top's die is
470.016 by 560.52 um less the PHY notch of 211.518 by 308.34 um in its northeast corner,
so 198,234 um2 (core 197,403 um2).

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage
and mutant checks of both levels, the lane through global placement with the floorplan
check, and the sign-off command's early run on each level. From a clean clone of 5e1fe39 it
took 39 minutes on this machine (local run beside a top route stage; the last CI run before
the testbench change took 2 hours 7 minutes). Other targets:

| target | what it does |
|---|---|
| `make zae_lane-finish`, `make zae_top-finish` | a level from synthesis to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`); the top's route stage guides the clock trunk onto M6 and M7, and ends in two ECO rounds on the routed database, threshold swaps, a slew repair and the clock balance swaps |
| `make lane-views` | the lane's LEF, GDS and one Liberty view per corner for the top |
| `make top-views` | the top's LEF and one Liberty view per corner, each corner in a session of its own |
| `make handoff` | both levels' hand-off views in build/handoff (see the integration notes) |
| `make signoff` | every level from a clean checkout to GDS (the lane's sign-off runs beside the top's flow), then the sign-off command on the top, the own checks and the hand-off views |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make checks-selftest` | each own check on its bad input, which it must reject |
| `bash tb/run.sh` | the top-level testbench, all runs, in Verilator |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF
PASS counts as signed off), OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 with pytest, GNU make, and rumur for `make model`.
