# Seaward-ZAE

Seaward-ZAE is the zone append engine of a zoned-namespace SSD controller. It takes Zone
Append writes from the NVMe front end, assigns each one its offset in its zone at once and
returns the LBA while the data is still in flight. Write data is staged in eight channel
banks and drained through eight hardened lane partitions to the flash channels, and a
zone's write pointer moves only across contiguous programmed units. It is built in ASAP7 at
850 MHz as one lane partition (`zae_lane`, placed eight times) and a top level (`zae_top`)
on an L-shaped outline around the DRAM PHY.

![Lane layout (build-13, 65.016 by 120 um)](runs/zae_lane_finish.png)

![Top level, routed (build-13, development build of HEAD)](runs/zae_top_build_13.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking,
the interface of both levels, the review table and the integration notes.

## Status

Newest run (session 14, `make signoff` at fa4ad0b, build folder empty but for the lane's
flow, which ran from the same lane inputs at e2c14d7): SIGNOFF PASS zae_lane (28 passed,
setup +222.5 ps, hold +3.7 ps at FF with clk_lane's per-corner offsets). SIGNOFF FAIL
zae_top, 27 passed, two misses: design (the bench list has 14 runs, sign-off allows 12;
the new limits and states runs must become phases of existing runs) and clocks (clock-pin
slew 97.1 ps at TT on u_clocking.u_cfg_div's flop, limit 60). Top setup +4.5 ps, hold
+12.1 ps. After sign-off: flat timing FAIL on clk_core insertion 601.5 ps at SS (lane 3, limit
600) and skew 104.6 ps (limit 100); crossing report, hand-off timing, scan flush (top 40
chains, 30,419 flops) and SLVT PASS; the top Liberty view still lacks port arcs. Logs
(build/signoff/chain.log). No record of this run is written yet; the figures below are
older. Flat timing's measured clk_lane offsets at the lane pins: func 42.9 to 52.8 ps at SS and
20.6 to 25.2 at FF (the lane SDC gives 48 and 24); shift 22.0 to 22.9 at SS and 12.7 to 13.1
at FF, above the SDC's 18 and 11, which the shift figures must take next.

The last signed-off release is release-2, run by `make signoff` from a clean checkout of
dcb6d08 (records in runs/release_2.rst): SIGNOFF PASS at both levels. Every figure in the
targets table below comes from it. HEAD is not that design any more, and three things found
since then mean release-2 does not close HEAD's targets:

- The lock now holds a goal on the lane's outline (die_area_um2 7,650 to 7,950 um2, for 58%
  utilization of the finished lane). Release-2's lane is 7,128 um2 at 63.5%, and the own
  utilization check now allows one point, not eight.
- Flat timing read the parasitics after the SDC, so it chose the registers that port
  budgets count from on bare wires. Corrected (e56573f), it reads shift hold at FF on
  release-2's databases as -5.3 ps (cpl_ready into the east completion skid buffer), where
  it had read +9.8 ps, and the own flat-timing check fails there. The sign-off command read
  +11.0 ps at the top with the lanes' Liberty views.
- The lane sequencer's CRC case (below) was a real bug; the RTL changed at 9969dc5.

Since release-2, HEAD changed the lane outline (65.016 by 120 um), the lane's tree balance
and clock gate grouping, the top's tree (no tuned offsets, no named cells, a guard on the
trunk), the placement of the core reset synchronizer, the route stage (ECO routes of
changed nets only, a clock balance step that picks its cells by query), flat timing, the
hand-off SDCs
and checks, and the lane sequencer. A development build of HEAD (build-13, stage by stage
at 12 threads, runs/build_13.rst) went from synthesis to GDS at both levels; it is not a
release, since the files changed while it ran.

| build-13 (development build, not a release) | limit | measured |
|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS zae_lane, 28 checks (record written) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS zae_top, 29 checks, 50 minutes at -j 11 (record written) |
| top setup, hold (sign-off) | >= 0 | +10.2 ps at func SS; +7.4 ps at FF in both modes |
| top clock-pin slew, IR drop, power | 60 ps; 2% | 51.3 ps; 0.99%; 88.7 mW |
| lane outline and utilization | 7,650 to 7,950 um2; 58% +-1 | 65.016 x 120 um = 7,801.9 um2; 58.6% |
| lane setup, hold | >= 0 | +221.0 ps at SS; +7.5 ps at FF |
| top flow | | synthesis to GDS in 199 minutes (release-2: 341) |
| flat timing, func | >= 0 | SS WNS +10.2 ps, TNS 0, hold +29.2 ps; FF hold +7.4 ps |
| flat timing, shift | >= 0 | hold +31.7 ps at SS, +6.4 ps at FF |
| clk_core insertion | 600 ps | 608.3 ps at SS (missed, lane 3), 394.1 ps at FF |
| clk_core skew | 100 ps | 144.2 ps at SS (missed: the reset synchronizer's output stage on its tap; 85.6 ps without it), 85.9 ps at FF |
| clk_lane skew | 100 ps | 21.7 ps at SS, 15.0 ps at FF (release-2: 46.5, 30.0) |
| crossing skew, worst lane | 100 ps | 62.3 ps at SS, 40.6 ps at FF (release-2: 83.4, 47.5) |
| divider phase after the align pulse | all in phase | 48 of 48 runs pass (RTL, synthesized and final netlists) |
| own checks | PASS, but flat timing | xcheck, lane utilization 58.6%, channels 11.88 um, scan flush (lane 4 chains of 1,943 flops, top 40 of 30,392), SLVT 0%; flat timing FAIL on clk_core insertion and skew |
| hand-off timing | within 1 ps of flat timing | 0.0 ps apart in func and shift at SS and FF |
| chain time | 5 hours | 291.5 minutes by its parts, run as separate commands |

runs/signoff.csv holds build-13's figures of both levels (both sign-off runs with
`--record`), so the next run's record check compares with build-13, not release-2.

Closed in release-2 (dcb6d08, against the lock and checks of that commit):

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
  hold +14.9 ps at SS and +9.8 ps at FF. With the parasitics read ahead of the SDC (HEAD),
  the same databases read shift hold +22.7 ps at SS and -5.3 ps at FF (a miss).
- clk_core: insertion 597.2 ps at SS at the latest flop (limit 600), 371.3 ps at FF; skew
  92.7 ps at SS and 66.9 ps at FF (limit 100). The dividers' 17 registers, on clk_core
  ahead of the divided trees, reach 327.4 ps at most.
- Divided clocks' insertion: clk_lane 600.7 to 629.1 ps and clk_cfg 603.6 ps at SS, against
  710 ps. Skew within clk_lane 46.5 ps and within clk_cfg 23.1 ps at SS.
- Crossing skew (clk_lane less clk_core at every crossing register) is within 100 ps on
  every lane at both corners, at most 83.4 ps at SS and 47.5 ps at FF (table below).

Open:

- No release of HEAD yet. build-13 (runs/build_13.rst) is HEAD's first build: SIGNOFF
  PASS at both levels, setup and hold closed in flat timing, but clk_core's insertion and
  skew missed (below). It ran stage by stage while the files changed, so it is not a
  release. After it the reset synchronizer moved to the L's inner corner after global
  placement (f5c6307); with it, build-13's synthesized top went through placement, tree and
  global route in a scratch folder, and the global route's check read setup +20.4 ps
  with no violating endpoint (build-13: -100.0 ps at four divider endpoints). Its route
  stage and clock figures have not run.
- clk_core skew in build-13 is 144.2 ps at SS, from one register: the ECO hangs the core
  reset synchronizer's output stage on its region's tap, because from a leaf its paths to
  the far lanes' dividers (clocked at the lane taps) missed setup by up to 100 ps. The
  target counts every register, so HEAD drops the tap move and places the synchronizer at
  the L's inner corner, where both arms' dividers are within reach (global route +20.4 ps).
- clk_core insertion in build-13 is 608.3 ps at SS (lane 3), against 600 ps and the aim of
  585 ps. The far lanes' taps carry no pads, so their routing error lands on the insertion
  (lane 3 routed about 35 ps later than its estimate). Next: a balance step that takes pads
  off the latest taps by query, and faster trunk wires.
- `make signoff` has not yet run start to end inside one session. Its parts, run as
  separate commands in build-13, took 291.5 minutes: lane 21.9, top flow 198.8 (route
  stage 94, global route stage 53), top sign-off with the checks beside it 50.0, checks
  after it 20.8.
- Surviving mutants: at the top cnt_finals[20] (needs 2^20 finals, 105 to 160 s of
  simulation), the A_ZONE_WAIT match in zrsp_data (the interface fixes no order between a
  READ and a retire) and the reset value of the zone table's ram_read_q (taken as
  equivalent at the ports); reasons in runs/sequencer_abort_crc.rst. The lane's
  upcoming-sector abort match is now caught; its bank read_pending mutant is taken as
  equivalent (runs/release_2.rst).
- Exceptions without a proof, assertion or timing check (integration notes, Exceptions):
  the flow-only false path from scan_en, the switch of scan_en between shift and capture,
  capture mode, which is no sign-off mode, and reset crossings in shift on the routed
  netlist.
- The top's Liberty views have no arcs for the ports on clk_cfg and clk_lane (AXI4-Lite and
  channel ports), since the model writer makes arcs only to clocks on ports
  (runs/top_liberty_ports.rst once written by a release).
- The channel ports' budgets count from the mean of each lane's registers in flat timing
  and the hand-off SDCs, and from the divided clock's source pin in the sign-off command;
  the integration notes say at the lane's clk_lane pin. One reference has to be chosen.
- In shift at FF, flat timing counts 250 of the lane's 994 clk_test registers into the
  mean clock arrival (the kit's clock-gate views), where the sign-off command counts all.
- The flow does not repeat a database at a fixed thread count: the installed OpenROAD's
  database order follows heap addresses (runs/repeatability.rst). The README's figures
  come from one release run.
- Cell counts (sign-off's placed-cell count, fillers, taps and macros apart): in release-2
  the lane synthesized to 7,910 cells and placed 10,521, the top 79,475, so the whole
  design 163,643 against the estimate of 178,000.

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
| flat timing, hold | slack >= 0 | func FF +7.5 ps; shift +22.7 ps at SS, -5.3 ps at FF (missed; +9.8 ps as read before the parasitics-order fix) | flat timing of HEAD's script on release-2's databases |
| clk_core insertion, any flop | 600 ps | 597.2 ps at SS, 371.3 ps at FF | flat timing on release-2 |
| divided clocks' insertion | 710 ps | clk_cfg 603.6 ps; clk_lane 600.7 to 629.1 ps at SS | flat timing on release-2 |
| skew within clk_core, all levels | 100 ps | 92.7 ps at SS, 66.9 ps at FF | flat timing on release-2 |
| skew within clk_lane and clk_cfg | 100 ps | 46.5 ps and 23.1 ps at SS | flat timing on release-2 |
| clk_core to clk_lane at the crossing registers | 100 ps | 77.6 to 83.4 ps at SS, 44.8 to 47.5 ps at FF (worst per lane) | flat timing on release-2 |
| divider phase after the align pulse | clk_cfg at S+2+2n and every clk_lane at S+2+4n from any start state; later pulses ignored | 48 of 48 runs pass (RTL, synthesized and final netlists, 16 each); the copy with lane 5 loading 0 fails on lane 5 alone | divider-phase on release-2's netlists (runs/divider_phase.rst) |
| clock-pin slew | 60 ps | lane 26.6 ps; top 48.0 ps | lane sign-off of release-2, top-12 |
| slew, top | 320 ps | 277 ps at SS at worst | top-12 |
| lane utilization | 58% | 63.5% final: missed against HEAD's check of one point (it allowed eight at dcb6d08) | own lane-utilization on release-2 |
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
| `make zae_lane-finish`, `make zae_top-finish` | a level from synthesis to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`); the top's route stage guides the clock trunk onto M6 and M7, and ends in two ECO rounds on the routed database (each routing only the nets it changed), threshold swaps, a slew repair and a clock balance by threshold that picks its cells from measured arrivals |
| `make lane-views` | the lane's LEF, GDS and one Liberty view per corner for the top |
| `make top-views` | the top's LEF and one Liberty view per corner, each corner in a session of its own |
| `make handoff` | both levels' hand-off views in build/handoff (see the integration notes) |
| `make signoff` | every level from a clean checkout to GDS (the lane's sign-off runs beside the top's flow), then the sign-off command on the top with the own checks, the divider phase and the hand-off views beside it, then the crossing report and the hand-off timing; both sign-off runs record their figures |
| `make divider-phase`, `make crossing-report`, `make handoff-timing`, `make liberty-ports` | the divider phase after the align pulse in RTL and on both netlists; the per-lane crossing skew table; whole-hierarchy timing from build/handoff alone against flat timing; the top's Liberty against flat timing at its ports |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make checks-selftest` | each own check on its bad input, which it must reject |
| `bash tb/run.sh` | the top-level testbench, all runs, in Verilator |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only SIGNOFF
PASS counts as signed off), OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD and OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout,
Python 3 with pytest, GNU make, and rumur for `make model`.
