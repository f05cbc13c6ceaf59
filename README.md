# Seaward-ZAE

Seaward-ZAE is the zone append engine of a zoned-namespace SSD controller. It takes Zone
Append writes from the NVMe front end, assigns each one its offset in its zone at once and
returns the LBA while the data is still in flight. Write data is staged in eight channel
banks and drained through eight hardened lane partitions to the flash channels, and a
zone's write pointer moves only across contiguous programmed units. It is built in ASAP7 at
850 MHz as one lane partition (`zae_lane`, placed eight times) and a top level (`zae_top`)
on an L-shaped outline around the DRAM PHY.

![Lane layout (session 15, 65.016 by 120 um)](runs/zae_lane_finish.png)

![Top level, routed (session 17, make signoff at d50508d)](runs/zae_top_session17.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking,
the interface of both levels, the review table and the integration notes.

## Status

Newest run: session 17's `make signoff` of d50508d from an empty build folder (every stage
of both levels rebuilt; build/signoff/chain.log, 17:03 to 22:27 UTC): SIGNOFF PASS zae_lane
(28 checks: setup +222.5 ps, hold +3.7 ps at FF) and SIGNOFF PASS zae_top (29 checks: setup
+10.3 ps at func SS, hold +12.1 ps at FF in func and shift, +19.3 at TT, +29.3 at SS,
clock-pin slew 44.8 ps at TT, IR 1.02% VSS and 0.77% VDD, DRC 0 over 258 rules, LVS 0
shorts and 0 of 81,464 nets open, coverage 98.2/95.9%, mutants 90%, control 100%). Own
checks all passed: flat timing (func SS WNS +10.3 ps, hold +3.7 ps func FF and +8.5 ps
shift FF; clk_core insertion 597.1 ps at SS, skew 95.5 ps; crossing skew at most 93.7 ps
SS, 50.3 ps FF), crossing report, hand-off timing, scan flush, divider phase (48 runs),
four-state reset, lane utilization 58.3%, channel widths, SLVT share. The table below
still gives session 15's figures where this paragraph gives none.

A clean build of cbe5716 had failed the top's sign-off on shift hold at FF (34 of 33,608
endpoints, worst -16.2 ps from s_axil_wdata[20] to u_config.write_data[20]). Two faults of
the flow, found by reading it, can let such misses through, and d50508d mends both: every
repair session picked the SDC's port-budget reference register before its parasitics were
read, where sign-off picks it on the extraction (on this run's routed database that
register came 5.8 ps late, runs/top_hold_reference.rst), and the finish stage's clock edits
came after every hold repair; the finish stage now runs one more ECO round after them. The
flow still does not repeat a database, so another clean build gives another layout.

Newest run: session 15's `make signoff` at 3d63f8d (build/signoff/chain.log, 17:09 to 19:48
UTC). The top's stages up to route came from session 14's `make signoff` at fa4ad0b, since
no input of theirs changed (stage signatures), and the run redid the lane's sign-off, the
top's finish stage with the new clock edits (runs/top_clock_eco_1.rst), both sign-off runs
and every own check.

- SIGNOFF PASS zae_lane, 28 checks: setup +222.5 ps at SS, hold +3.7 ps at FF in both
  modes, with clk_lane's per-corner offsets (shift now 23, 18 and 13 ps).
- SIGNOFF PASS zae_top, 29 checks: setup +4.2 ps at func SS, hold +12.3 ps at FF, clock-pin
  slew 48.0 ps at TT (limit 60), IR drop 1.02% (VSS) against the top's 2%.
- Own checks: flat timing, crossing report, hand-off timing, scan flush, divider phase,
  four-state reset check, lane utilization, channel widths and SLVT share pass, flat timing
  after one fix of its own script (below). The top's Liberty views still lack arcs for the
  ports on clk_cfg and clk_lane (liberty-ports fails, a record that does not stop the chain).

Flat timing in that chain failed, not on a figure but on its own check that each crossing
pair lies in one lane: at FF, the path from each lane's last scan flop to its scan_out port
took the target clock pin of the port's output delay, a lane 2 register, as its capture
register. The loop now takes the capture register from the endpoint's own cell, so a port
end is left out as a port start already was. `make flat-timing`, `make crossing-report` and `make
handoff-timing` with that script (31967a5) on the same sign-off netlists and extractions
passed, and their figures are in the table below. The chain itself has not rerun with it.

Both levels are signed off, and every target of the specification in the table below is
met, at the commits and runs named there. The engine repairs since release-2 (ENTRY_LIMIT
floor, SET_STATE with a partial unit, finals passed over by the walk) are in this RTL
(runs/engine_repairs.rst), and the last layout's clock edits are in runs/top_clock_eco_1.rst.

## Targets and measured results

From session 15's `make signoff` at 3d63f8d unless the row says otherwise. Flat timing rows
are from `make flat-timing` at 31967a5 on that run's sign-off netlists and extractions.

| target | limit | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane sign-off, session 15 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top sign-off, session 15 |
| setup at SS, lane | slack >= 0 | +222.5 ps | lane sign-off |
| hold, lane, every mode and corner | slack >= 0 | +3.7 ps at FF, +15.1 ps at TT, +27.2 ps at SS | lane sign-off |
| setup at SS, top, func | slack >= 0 | +4.2 ps | top sign-off |
| hold, top, func and shift | slack >= 0 | +12.3 ps at FF, +19.2 ps at TT, +27.9 ps at SS | top sign-off |
| flat timing, func | slack >= 0 | SS WNS +6.5 ps, TNS 0, hold +27.2 ps; FF hold +3.7 ps | flat timing |
| flat timing, shift | slack >= 0 | hold +27.9 ps at SS, +8.5 ps at FF | flat timing |
| clk_core insertion, any flop | 600 ps | 595.2 ps at SS (lane 3), 384.8 ps at FF | flat timing |
| divided clocks' insertion | 710 ps | clk_cfg 687.6 ps; clk_lane 598.7 to 639.0 ps at SS | flat timing |
| skew within clk_core, all levels | 100 ps | 93.0 ps at SS (502.2 to 595.2), 83.2 ps at FF | flat timing |
| skew within clk_lane and clk_cfg | 100 ps | 29.6 ps (each lane) and 33.5 ps at SS | flat timing |
| clk_core to clk_lane at the crossing registers | 100 ps | at most 93.7 ps at SS and 50.2 ps at FF (table below) | flat timing, crossing report |
| clk_lane less clk_core at the lane pins | lane SDC: func 48/24 ps, shift 23/13 ps at SS/FF | func 42.9 to 52.8 ps at SS, 20.6 to 25.2 at FF; shift 22.0 to 22.9 at SS, 12.7 to 13.1 at FF | flat timing |
| divider phase after the align pulse | all in phase | 48 of 48 runs pass (RTL, synthesized and final netlists) | divider-phase |
| clock-pin slew | 60 ps at TT | lane 36.9 ps; top 48.0 ps | both sign-off runs |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.11%; top 1.02% (VSS), 0.77% (VDD) | both sign-off runs |
| lane outline and utilization | 7,650 to 7,950 um2; 58% +-1 | 65.016 x 120 um = 7,801.9 um2; 58.3% | lane sign-off, own lane-utilization |
| channels between partitions | 12 um | 11.88 um widest | own channel-widths |
| SLVT share | 25% | 0% (the flow uses LVT and RVT) | own slvt-share |
| detailed route violations, DRC, LVS | clean | 0 routing violations; DRC 0 over 258 rules; LVS 0 shorts, 0 of 81,441 nets open (top) | both sign-off runs |
| scan flush | every chain | lane 4 chains of 1,943 flops; top 40 chains, 30,419 flops | own scan-flush |
| four-state reset | no unknown control output | 48 outputs checked 40 cycles after the align pulse | own xcheck |
| hand-off views against flat timing | within 1 ps | PASS in func and shift at SS and FF | own handoff-timing |
| ingest and drain rate | 99% | 100% and 100% | bench workload |
| coverage, lines and branches | 90% | top 98.2% and 95.9% | top sign-off |
| mutants | 85% (control 70%) | top 90% (27 of 30), control 100% | top sign-off |
| power | | lane 8.17 mW, top 88.3 mW (macros 69.3 mW, estimates) | both sign-off runs |
| cells | estimate 178,000 | 164,753 in the final netlists (top 80,129, lane 10,578 each) | own slvt-share count |

Timing figures that include the SRAMs rest on their typical-only views and are estimates.

clk_lane less clk_core at the crossing registers of each lane (runs/crossing_skew.rst,
range over all crossing pairs, ps):

| lane | SS | FF | clk_lane insertion, SS |
|---|---|---|---|
| 0 | 30.7 to 93.7 | 9.9 to 50.2 | 612.6 |
| 1 | 27.2 to 90.2 | 8.5 to 48.8 | 635.9 |
| 2 | 26.3 to 89.3 | 7.8 to 48.1 | 634.8 |
| 3 | 27.8 to 90.8 | 8.5 to 48.9 | 639.0 |
| 4 | 20.7 to 83.7 | 5.2 to 45.6 | 611.0 |
| 5 | 21.6 to 84.6 | 5.6 to 45.9 | 598.7 |
| 6 | 21.8 to 84.8 | 5.7 to 46.0 | 607.5 |
| 7 | 23.2 to 86.1 | 6.3 to 46.6 | 608.9 |

The top's die is 470.016 by 560.52 um less the PHY notch of 211.518 by 308.34 um in its
northeast corner (198,234 um2), and the lane is 65.016 by 120 um.

Every ECO script in the tree runs in `make signoff` (route stage: eco.tcl, eco_flat_hold.tcl,
eco_vt_swap.tcl and eco_clock_balance.tcl; between route and finish: eco_clock.tcl), so
none is left over from an earlier layout.

## Open

- `make signoff` has not yet run with flat timing's corrected crossing loop (31967a5). A
  pair that still lies outside one lane is read once more from a search of its endpoint
  alone, a guard that the passing run did not need.
- The lane SDC's comment on the flow's early clk_lane latency (11 ps) still calls it the FF
  shift offset, which is now 13 ps. The file is an input of the laid-out lane, so the
  comment waits for the next lane layout; the specification gives the true figures.
- The top's Liberty views have no arcs for the ports on clk_cfg and clk_lane (AXI4-Lite and
  channel ports), since the model writer makes arcs only to clocks on ports
  (runs/top_liberty_ports.rst).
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
- The flow does not repeat a database at a fixed thread count (runs/repeatability.rst), and
  this run's top stages up to route were kept from session 14's run rather than rebuilt.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the sign-off command's lock, design, bench, coverage
and mutant checks of both levels, the lane through global placement with the floorplan
check, and the sign-off command's early run on each level. From a clean clone of 656cd69,
with an empty HOME, it took 39 minutes on this machine and passed (session 15). Other targets:

| target | what it does |
|---|---|
| `make zae_lane-finish`, `make zae_top-finish` | a level from synthesis to GDS, stage by stage (`-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-finish`); the top's route stage guides the clock trunk onto M6 and M7, and ends in two ECO rounds on the routed database (each routing only the nets it changed), threshold swaps, a slew repair and a clock balance by threshold that picks its cells from measured arrivals; the finish stage starts with the clock edits of flow/zae_top/finish.mk on the route stage's database |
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
