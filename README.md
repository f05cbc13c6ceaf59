# Seaward-ZAE

Seaward-ZAE is the zone append engine of a zoned-namespace SSD controller. It takes Zone
Append writes from the NVMe front end, assigns each one its offset in its zone at once and
returns the LBA while the data is still in flight. Write data is staged in eight channel
banks and drained through eight hardened lane partitions to the flash channels, and a
zone's write pointer moves only across contiguous programmed units. It is built in ASAP7 at
850 MHz as one lane partition (`zae_lane`, placed eight times) and a top level (`zae_top`)
on an L-shaped outline around the DRAM PHY.

![Top level, routed: the finish database of session 17's make signoff at d50508d, drawn by flow/common/images.tcl at 0.75 um a pixel](runs/zae_top_session17.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking,
the interface of both levels, the review table and the integration notes.

## Status

The current layout of both levels is the one from session 17's `make signoff` of d50508d,
which started from an empty build folder and rebuilt every stage of both levels
(build/signoff/chain.log, 17:03 to 22:27 UTC; its figures are in runs/signoff.csv and
runs/crossing_skew.rst). The sign-off command gave SIGNOFF PASS for zae_lane (28 checks)
and for zae_top (29 checks), and every own check in the table below passed.
The Liberty port check, which the chain runs as a record and does not stop on, failed
(Open). Both levels are signed off on this layout. Every figure in the table below comes
from that run.

## Targets and measured results

From session 17's `make signoff` of d50508d. Sign-off rows come from the sign-off command's
reports of that run; own-check rows come from the checks that the same chain ran after
them, on that run's RTL, netlists, extractions and flow databases.

| target | limit | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top sign-off |
| setup at SS, lane | slack >= 0 | +222.5 ps | lane sign-off |
| hold, lane, every mode and corner | slack >= 0 | +3.7 ps at FF, +15.1 ps at TT, +27.2 ps at SS | lane sign-off |
| setup at SS, top, func | slack >= 0 | +10.3 ps | top sign-off |
| hold, top, func and shift | slack >= 0 | +12.1 ps at FF, +19.3 ps at TT, +29.3 ps at SS (the same in both modes) | top sign-off |
| flat timing, func | slack >= 0 | SS WNS +10.3 ps, TNS 0, hold +27.2 ps; FF hold +3.7 ps | flat timing |
| flat timing, shift | slack >= 0 | hold +33.5 ps at SS, +8.5 ps at FF | flat timing |
| clk_core insertion, any flop | 600 ps | 597.1 ps at SS (a lane 3 bank register), 386.3 ps at FF | flat timing |
| divided clocks' insertion | 710 ps | clk_cfg 688.3 ps; clk_lane 603.4 to 640.7 ps at SS | flat timing |
| skew within clk_core, all levels | 100 ps | 95.5 ps at SS (501.6 to 597.1), 85.1 ps at FF | flat timing |
| skew within clk_lane and clk_cfg | 100 ps | clk_lane at most 29.6 ps at SS and 19.8 ps at FF (each lane); clk_cfg 32.6 ps at SS and 33.8 ps at FF | flat timing |
| clk_core to clk_lane at the crossing registers | 100 ps | at most 93.7 ps at SS and 50.3 ps at FF (table below) | flat timing, crossing report |
| clk_lane less clk_core at the lane pins | lane SDC: func 48/24 ps, shift 23/13 ps at SS/FF | func 42.9 to 52.8 ps at SS, 20.6 to 25.2 at FF; shift 22.0 to 22.9 at SS, 12.7 to 13.1 at FF | flat timing |
| divider phase after the align pulse | all in phase | 48 of 48 runs pass (RTL, synthesized and final netlists) | divider-phase |
| clock-pin slew | 60 ps at TT | lane 36.9 ps; top 44.8 ps | both sign-off runs |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.11% (VDD and VSS, each); top 1.02% (VSS), 0.77% (VDD) | both sign-off runs |
| lane outline and utilization | 7,650 to 7,950 um2; 58% +-1 | 65.016 x 120 um = 7,801.9 um2; 58.3% | lane sign-off, own lane-utilization |
| channels between partitions | 12 um | 11.88 um widest | own channel-widths |
| SLVT share | 25% | 0% (the flow uses LVT and RVT) | own slvt-share |
| detailed route violations, DRC, LVS | clean | 0 routing violations at both levels; DRC 0 over 258 rules at both levels; LVS 0 shorts, 0 of 81,464 nets open (top) and 0 of 10,983 (lane) | both sign-off runs |
| scan flush | every chain | lane 4 chains of 1,943 flops; top 40 chains, 30,419 flops | own scan-flush |
| four-state reset | no unknown control output | 48 outputs checked 40 cycles after the align pulse | own xcheck |
| hand-off views against flat timing | within 1 ps | 0.0 ps apart in func and shift at SS and FF | own handoff-timing |
| ingest and drain rate | 99% | 100% and 100% | bench workload |
| coverage, lines and branches | 90% | top 98.2% and 95.9%; lane 100% and 100% | both sign-off runs |
| mutants | 85% (control 70%) | top 90% (27 of 30), control 100% (20 of 20); lane 100% (30 of 30), control 95% (19 of 20) | both sign-off runs |
| power | | lane 8.17 mW, top 88.3 mW (macros 69.3 mW, estimates) | both sign-off runs |
| cells | estimate 178,000 | 164,776 in the final netlists (top 80,152, lane 10,578 each) | own slvt-share count |

Timing figures that include the SRAMs rest on their typical-only views and are estimates.

clk_lane less clk_core at the crossing registers of each lane (runs/crossing_skew.rst,
range over all crossing pairs, ps; clk_lane insertion from flat timing):

| lane | SS | FF | clk_lane insertion, SS |
|---|---|---|---|
| 0 | 30.7 to 93.7 | 9.9 to 50.3 | 613.3 |
| 1 | 27.3 to 90.3 | 8.5 to 48.8 | 637.8 |
| 2 | 25.8 to 88.8 | 7.5 to 47.8 | 636.2 |
| 3 | 27.5 to 90.5 | 8.4 to 48.7 | 640.7 |
| 4 | 20.8 to 83.7 | 5.2 to 45.6 | 612.2 |
| 5 | 21.6 to 84.6 | 5.6 to 45.9 | 603.4 |
| 6 | 21.8 to 84.8 | 5.7 to 46.0 | 612.2 |
| 7 | 22.8 to 85.8 | 6.2 to 46.5 | 612.8 |

The top's die is 470.016 by 560.52 um less the PHY notch of 211.518 by 308.34 um in its
northeast corner (198,234 um2), and the lane is 65.016 by 120 um.

Every ECO script in the tree runs in `make signoff` (route stage: eco.tcl, eco_flat_hold.tcl,
eco_vt_swap.tcl and eco_clock_balance.tcl; between route and finish: eco_clock.tcl, then one
more round of eco.tcl and eco_flat_hold.tcl with its extraction and slew step), so none is
left over from an earlier layout.

## Open

- The lane SDC's comment on the flow's early clk_lane latency (11 ps) still calls it the FF
  shift offset, which is now 13 ps. The file is an input of the laid-out lane, so the
  comment waits for the next lane layout; the specification gives the true figures.
- The top's Liberty views have no arcs for the ports on clk_cfg and clk_lane (AXI4-Lite and
  channel ports), since the model writer makes arcs only to clocks on ports; liberty-ports
  fails on them (runs/top_liberty_ports.rst).
- Surviving mutants: at the top cnt_finals[20] (needs 2^20 finals), the A_ZONE_WAIT match in
  zrsp_data (the interface fixes no order between a READ and a retire) and the reset value
  of the zone table's ram_read_q (taken as equivalent at the ports); the lane's bank
  read_pending control mutant (taken as equivalent). Reasons in runs/sequencer_abort_crc.rst
  and runs/release_2.rst.
- The reference model answers a flush or finish whose tag is busy with CPL_ASSIGNED, where
  the interface and the RTL differ (model notes, decision 10).
- The walk test's case 2 sits exactly on its bound of 65 cycles, and a long completion-port
  stall during a rollback was not simulated (runs/engine_repairs.rst).
- The Murphi models were not run for the engine repairs, and they model neither ENTRY_LIMIT
  nor zone commands.
- Exceptions without a proof, assertion or timing check (integration notes, Exceptions):
  the flow-only false path from scan_en, the switch of scan_en between shift and capture,
  capture mode, which is no sign-off mode, and reset crossings in shift on the routed
  netlist.
- The channel ports' budgets count from the mean of each lane's registers in flat timing
  and the hand-off SDCs, and from the divided clock's source pin in the sign-off command;
  the integration notes say at the lane's clk_lane pin. One reference has to be chosen.
  The register at the mean also depends on whether a session reads its parasitics before
  its SDC (runs/top_hold_reference.rst).
- The flow does not repeat a database at a fixed thread count (runs/repeatability.rst), so
  another clean build gives another layout, and the figures above hold for this layout
  only. clk_core insertion, at 597.1 ps against 600 ps, has little margin.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage
and mutant checks of both levels, the lane through global placement with the floorplan
check, and the sign-off command's early run on each level. From a clean clone of 656cd69,
with an empty HOME, it took 39 minutes on this machine and passed (session 15). Other targets:

| target | what it does |
|---|---|
| `make zae_lane-finish`, `make zae_top-finish` | a level from synthesis to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`); the top's route stage guides the clock trunk onto M6 and M7, and ends in two ECO rounds on the routed database (each routing only the nets it changed), threshold swaps, a slew repair and a clock balance by threshold that picks its cells from measured arrivals; the finish stage starts with the clock edits of flow/zae_top/finish.mk on the route stage's database, followed by one more ECO round |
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
