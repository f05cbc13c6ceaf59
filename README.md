# Seaward-ZAE

Seaward-ZAE is the zone append engine of a zoned-namespace SSD controller. It takes Zone
Append writes from the NVMe front end, assigns each one its offset in its zone at once and
returns the LBA while the data is still in flight. Write data is staged in eight channel
banks and drained through eight hardened lane partitions to the flash channels, and a
zone's write pointer moves only across contiguous programmed units. It is built in ASAP7 at
850 MHz as one lane partition (`zae_lane`, placed eight times) and a top level (`zae_top`)
on an L-shaped outline around the DRAM PHY.

![Lane layout](runs/zae_lane_finish.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking,
the interface of both levels, the review table and the integration notes.

## Status

Nothing is signed off yet: neither level gives SIGNOFF PASS. The figures below come from
the runs named beside them, on the commits named.

Closed:

- RTL of both levels, complete at full size, with the lane hardened once and placed eight
  times. The top-level testbench passes all eleven runs on 9ca6073, including the CRC-error
  burst and completion back-pressure phases that failed before the scoreboard fix there.
- Both Murphi models run clean under `make model`; the reference model's 23 tests pass.
- The lane's first whole sign-off run (lane-2, on 965e3b4) passed 27 checks, among them
  bench, coverage, gate-level simulation, equivalence, crossings, slack in both modes at SS,
  TT and FF, clocks, electrical, routing, IR drop (0.11%), DRC and LVS.
- Channels between partitions are at most 11.88 um in the top's floorplan (own
  channel-widths check on the top-floorplan-6 database, commit 2d72768).

Open (each stands in `signoff/pending` or below with its figure):

- Mutants: 22 of 30 general mutants caught at the top (bar 26) in run top-func-2 on b81f257,
  and 24 of 30 in the lane (run lane-2), where two control mutants survived as well.
- The lane's run with `--record`, which the sign-off command's record check wants.
- The lane is being rebuilt with clock gates that drive their own flops: the mean clk_core
  insertion inside the lane fell from 255 ps to 182 ps at SS (lane-route-6, placement of
  lane-route-5 rebuilt), and its sign-off has to be run again on it.
- The top is placed (top-place-6) but has no clock tree, routing or sign-off yet, so flat
  timing, insertion, skew and the core-to-lane crossing table over the whole hierarchy, the
  top's scan flush, IR drop and SLVT share are not measured. The last trunk trial
  (top-cts-5) reached 621 ps mean and 662 ps worst clk_core insertion at SS against 600.
- The top synthesizes to 57,375 cells with clock gating (estimate 18,000); the lane to
  about 7,900 (estimate 20,000), so it is 59.4 um wide, not 80.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup at SS, lane | slack >= 0 | +252.1 ps | lane-route-4, 5dd758d |
| clk_lane setup at SS, lane | slack >= 0 | +271.4 ps | lane-route-4, 5dd758d |
| hold at FF, lane (func, shift) | slack >= 0 | +4.5 ps, +4.5 ps | lane-route-4, 5dd758d |
| clk_core setup at SS, top (placed, ideal clocks) | slack >= 0 | -7.9 ps | top-place-4, 1117248 |
| clk_lane0..7 setup at SS, top (placed) | slack >= 0 | +4.9 ps or better | top-place-4, 1117248 |
| clk_core insertion, top (trunk trial) | 600 ps | 662 ps worst, 621 ps mean | top-cts-5 (not committed as a stage) |
| clk_core to clk_lane skew at crossing registers, lane alone | 100 ps | 46 to 68 ps | own flat-timing on lane-route-3 |
| lane utilization | 58% | 57.9% at synthesis, 64.8% final | lane-synth-1, lane-route-4 |
| channels between partitions | 12 um | 11.88 um widest | own channel-widths on top-floorplan-6, 2d72768 |
| SLVT share | 25% | 0% in the lane; top not measured | lane-route-4 |
| static IR drop, lane | 1% | 0.4% (flow estimate at WC, not sign-off) | lane-route-4 |
| ingest rate | 99% | 100.00% | bench workload, run top-func, e6893fd |
| lane drain rate | 99% | 100.00% | bench workload, run top-func, e6893fd |
| coverage, lines and branches | 90% | pass | run top-func, e6893fd |
| mutants, general / control | 85% / 70% | 73% / pass | run top-func-2, b81f257 |
| router violations, lane | 0 | 0 | lane-route-4, 5dd758d |
| DRC and LVS, lane | clean | pass | sign-off run lane-first, a55f347 |

Timing figures that include the SRAMs rest on their typical-only views and are estimates.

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
