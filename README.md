# Seaward-ZAE

Seaward-ZAE is the zone append engine of a zoned-namespace SSD controller. It takes Zone
Append writes from the NVMe front end, assigns each one its offset in its zone at once and
returns the LBA while the data is still in flight. Write data is staged in eight channel
banks and drained through eight hardened lane partitions to the flash channels, and a
zone's write pointer moves only across contiguous programmed units. It is built in ASAP7 at
850 MHz as one lane partition (`zae_lane`, placed eight times) and a top level (`zae_top`)
on an L-shaped outline around the DRAM PHY.

![Lane layout](runs/zae_lane_finish.png)

![Top level, routed (top-route-22)](runs/zae_top_route_22.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking,
the interface of both levels, the review table and the integration notes.

## Status

Both levels are signed off from one `make signoff` chain (run release-2, records in
runs/release_2.rst). It started from an empty build folder at 474d3be and was brought to
dcb6d08 during the lane's synthesis, before any stage of the top ran (dcb6d08 changes only
the top's route stage). Both flows ran at 12 threads. The chain built the lane to GDS and its
views, signed the lane off beside the top's flow, and took the top through its whole flow to
GDS (top-route-22). The session ended while the top's sign-off ran, so the chain's last
three steps were run by hand in the next session, on the same build folder and checkout,
with the commands that `make signoff` gives: `signoff run signoff/zae_top.toml -j 12`
(with `--record`, sign-off top-12), the own checks, and `make handoff`. Every one passed.

| level | sign-off | run |
|---|---|---|
| zae_lane | SIGNOFF PASS zae_lane, 29 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults) | lane sign-off of release-2 |
| zae_top | SIGNOFF PASS zae_top, 29 checks passed (not applicable: frozen, antenna, rebuilt, faults, record), 83 minutes at -j 12 | top-12 on top-route-22, release-2 |

The own checks on release-2's databases all pass: scan flush of the lane (4 chains, 1,942
flops) and the top (40 chains, 30,384 flops), the four-state reset check (48 control
outputs known 40 core cycles after the align pulse), flat timing, SLVT share (0%), channel
widths (11.88 um widest), lane utilization (63.5%), and the clock-slew check, which has
nothing to measure because no SDC limits clock-path slew. `signoff/pending` is empty. The
RTL is frozen as it stands since da93119 (see the specification's section on RTL freeze).

The route stage's two clock balance swaps, chosen before the trunk had its M6 and M7 guides,
still carry clk_core's skew on top-route-22: with both cells set back to their LVT masters,
flat timing reads 101.0 ps of skew at SS, against 92.7 ps with them (runs/release_2.rst).

Since release-2 the testbench has changed (see Open): the depth run now ends with all 64
scoreboard entries in use, which kills three of the top's control mutants that had
survived. The RTL, constraints and flow are those of dcb6d08.

Closed:

- The lane (release-2): setup +236.6 ps at SS; hold +7.5 ps at FF, +16.6 ps at TT and
  +28.0 ps at SS in both modes; slew 242.2 ps at worst (limit 320); clock-pin slew 26.6 ps
  (limit 60); IR drop 0.16% (VSS) and 0.17% (VDD) against the lane's 1%; coverage 100% of
  lines (407) and branches (161); mutants 30 of 30 and 17 of 20 of the control draw; DRC 0
  violations over 258 rules; LVS 0 shorts and 0 of 10,939 nets open; 0 routing violations.
- The top in top-12: setup +10.6 ps at func SS (e_valid[47] of the scoreboard into a clock
  gate's enable); hold +10.5 ps at FF (ing_dat_data[120] into the east skid buffer),
  +18.6 ps at TT and +22.7 ps at SS in func, +11.0 ps at FF in shift; slew 277 ps at worst
  (limit 320) and capacitance 16.0 fF at worst (limit 23.04); clock-pin slew 48.0 ps
  (limit 60); IR drop 1.06% (VSS) and 0.77% (VDD) against the top's 2%; power 87.2 mW;
  coverage 98.2% of lines and 95.9% of branches; mutants 27 of 30 and 17 of 20 of the
  control draw; DRC 0 violations over 258 rules; LVS 0 shorts and 0 of 80,790 nets open;
  routing 0 violations; equivalence, crossings, gate-level simulation of all twelve runs on
  the synthesized and final netlists, the RTL match, exceptions, clocks, constraints and
  SDC passed.
- Flat timing of the whole hierarchy on release-2 (sign-off netlists and extractions of
  both levels): func SS setup +10.6 ps, TNS 0, hold +22.7 ps; func FF hold +7.5 ps; shift
  hold +14.9 ps at SS and +9.8 ps at FF.
- clk_core: insertion 597.2 ps at SS at the latest flop (limit 600), 371.3 ps at FF; skew
  92.7 ps at SS and 66.9 ps at FF (limit 100). The dividers' 17 registers, on clk_core
  ahead of the divided trees, reach 327.4 ps at most.
- Divided clocks' insertion: clk_lane 600.7 to 629.1 ps and clk_cfg 603.6 ps at SS, against
  710 ps. Skew within clk_lane 46.5 ps and within clk_cfg 23.1 ps at SS.
- Crossing skew (clk_lane less clk_core at every crossing register) is within 100 ps on
  every lane at both corners, at most 83.4 ps at SS and 47.5 ps at FF (table below).

Open:

- Testbench after release-2. The depth run gained a last phase that fills all 64 entries of
  the scoreboard, because the bench had never used more than about 33. Three control
  mutants of the top's scoreboard survived there (entry 29's slot, entry 53's head, entry
  62's die), and each fails the new phase when applied by hand to a copy of the RTL. With
  HEAD's testbench the sign-off's bench, coverage and mutant checks pass at both levels
  (runs s12-top-bench and s12-lane-bench): the top's control draw is caught 20 of 20 (17 in
  top-12) and the lane's 18 of 20 (17 in release-2), with coverage unchanged, and
  gate-level simulation of every run on release-2's synthesized and final netlists passes at
  both levels (s12-top-gatesim, s12-lane-gatesim). The full sign-off ran with the testbench
  of dcb6d08.
- Mutants that the bench does not catch: at the top cnt_finals[20] stuck at 0, the
  A_ZONE_WAIT match in zrsp_data and the inverted reset of the zone table's ram_read_q
  (reasons in runs/signoff-top-mutants-1.rst); in the lane's control draw the bank's
  read_pending held at 1, which we take to be equivalent at the ports, and the abort's match
  on the sequencer's upcoming sector, which a test could only catch through the RTL's
  internal abort latency (runs/release_2.rst).
- Found by reading the lane sequencer, not simulated: an abort that drops a die's loading
  unit clears that die's CRC failure flag, but a sector of the same unit already being sent
  is sent whole and can set the flag again at its last beat if its CRC fails. The die's
  next unit would then answer its program with a CRC failure although its data is good.
  Whether the top can abort a unit while one of its bad-CRC sectors is in flight has not
  been worked out (runs/release_2.rst).
- The flow does not repeat a database exactly at a fixed thread count. The tap cell step and
  global placement leave instances and nets in a changing order, and the detailed route
  follows that order, so a rebuild is a different routing with figures near, not equal to,
  the signed-off ones (runs/repeatability.rst). With address randomization off, two
  floorplans in one folder were equal byte for byte, but a run in another folder, or later
  beside other jobs, still parted, so the flow is unchanged.
- The last south trunk buffer, clk_trunk_south3, drives nothing: no tap is nearer to it than
  to another trunk node (runs/top_grt_trunk_probe.rst). Taking it out changes the tree stage
  and needs a new release run.
- The clock balance swaps name cells of top-route-18's tree. An entry whose cell a rebuilt
  tree lacks, or has made at another size, is left out with a line in the step's log
  (dcb6d08); on release-2 both were found and taken.
- The ECO's steps time the nets that an earlier step of the round made with no wire
  parasitics, so each round's route reads worse than its last step did (round 1 of
  top-route-22: +10.0 ps in the step, and round 2 began from -29.4 ps after the route). The
  threshold step after the rounds works on the routed extraction and needs no route.
- Hold at FF in func is the thinnest margin: +7.5 ps in flat timing and +10.5 ps in the
  sign-off, at ing_dat_data[120] into the east skid buffer, whose clock arrives 24 ps after
  the mean of the port registers at FF (the sign-off's port-skew item, 23.97 ps of 58.8).
- `make signoff` has not run from start to end within one session: release-2's last three
  steps were run by hand in the next one (see above). The whole chain takes about 7.5 hours.
- Cell counts (sign-off's placed-cell count, fillers, taps and macros apart): the lane
  synthesizes to 7,910 cells and places 10,521; the top places 79,475 (top-route-22), so
  the whole design places 163,643 cells against the estimate of 178,000.

## Targets and measured results

All from release-2 (RTL, constraints and flow of dcb6d08) unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | lane sign-off of release-2 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top-12 on top-route-22 |
| setup at SS, lane | slack >= 0 | +236.6 ps | lane sign-off of release-2 |
| hold, lane, every mode and corner | slack >= 0 | +7.5 ps at FF | lane sign-off of release-2 |
| setup at SS, top, func | slack >= 0 | +10.6 ps | top-12 |
| hold, top, func and shift | slack >= 0 | +10.5 ps at FF, +18.6 ps at TT, +22.7 ps at SS | top-12 |
| flat timing, func SS | slack >= 0 | WNS +10.6 ps, TNS 0, hold +22.7 ps | flat timing on release-2 |
| flat timing, hold | slack >= 0 | func FF +7.5 ps; shift +14.9 ps at SS, +9.8 ps at FF | flat timing on release-2 |
| clk_core insertion, any flop | 600 ps | 597.2 ps at SS, 371.3 ps at FF | flat timing on release-2 |
| divided clocks' insertion | 710 ps | clk_cfg 603.6 ps; clk_lane 600.7 to 629.1 ps at SS | flat timing on release-2 |
| skew within clk_core, all levels | 100 ps | 92.7 ps at SS, 66.9 ps at FF | flat timing on release-2 |
| skew within clk_lane and clk_cfg | 100 ps | 46.5 ps and 23.1 ps at SS | flat timing on release-2 |
| clk_core to clk_lane at the crossing registers | 100 ps | 77.6 to 83.4 ps at SS, 44.8 to 47.5 ps at FF (worst per lane) | flat timing on release-2 |
| clock-pin slew | 60 ps | lane 26.6 ps; top 48.0 ps | lane sign-off of release-2, top-12 |
| slew, top | 320 ps | 277 ps at SS at worst | top-12 |
| lane utilization | 58% | 63.5% final (the own check allows 8 points either way) | own lane-utilization on release-2 |
| channels between partitions | 12 um | 11.88 um widest | own channel-widths on release-2 |
| global route overflow, top | 0 | 0 | release-2 (top-route-22's global route) |
| detailed route violations | 0 | 0 at both levels | release-2 (the flow's route, both ECO rounds and the slew step's route), lane and top sign-off |
| SLVT share | 25% | 0% (the flow uses LVT and RVT only) | own slvt-share on release-2 |
| static IR drop | 3% per rail (sign-off bars: 1% lane, 2% top) | lane 0.16% (VSS), 0.17% (VDD); top 1.06% (VSS), 0.77% (VDD) | lane sign-off of release-2, top-12 |
| ingest rate | 99% | 100.00% | bench workload |
| lane drain rate | 99% | 100.00% | bench workload |
| coverage, lines and branches | 90% | lane 100%, 100%; top 98.2%, 95.9% | lane sign-off of release-2, top-12 |
| mutants, general | 85% | lane 100% (control 85%); top 90% (control 85%) | lane sign-off of release-2, top-12 |
| DRC and LVS | clean | lane and top pass (DRC 258 rules, 0 violations; LVS 0 shorts, 0 opens) | lane sign-off of release-2, top-12 |

Timing figures that include the SRAMs rest on their typical-only views and are estimates.
Flat timing reads the sign-off netlists and the sign-off run's extractions at SS and FF of
both levels.

clk_lane less clk_core at the crossing registers of each lane, from flat timing on
release-2 (range over all crossing pairs, ps):

| lane | SS | FF | clk_lane insertion, SS |
|---|---|---|---|
| 0 | 8.0 to 83.3 | 1.9 to 47.5 | 614.4 |
| 1 | 5.5 to 80.8 | 0.7 to 46.2 | 600.7 |
| 2 | 7.4 to 82.7 | 1.5 to 47.1 | 614.8 |
| 3 | 8.1 to 83.4 | 1.9 to 47.4 | 603.8 |
| 4 | 2.3 to 77.6 | -3.0 to 44.8 | 610.2 |
| 5 | 4.8 to 80.1 | 0.3 to 45.8 | 603.6 |
| 6 | 3.1 to 78.5 | -0.5 to 45.1 | 629.1 |
| 7 | 3.6 to 79.0 | -0.2 to 45.4 | 611.8 |

Outlines: the lane is 59.4 by 120 um (7,128 um2, core 7,037 um2). The top's die is
470.016 by 560.52 um (the sign-off's figures for its bounding box) less the PHY notch of 211.518 by 308.34 um in its
northeast corner, so 198,234 um2 (core 197,403 um2).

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
