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

Nothing is signed off yet: no level has had a whole `signoff` run, and neither gives
SIGNOFF PASS. The figures below come from the runs named beside them, on the commits named.

Closed:

- RTL of both levels, complete at full size, with the lane hardened once and placed eight
  times. The top-level testbench passes all eleven runs on commit e6893fd (run top-func of
  the sign-off command: design, bench and coverage pass).
- Both Murphi models run clean under `make model`; the reference model's 23 tests pass.
- The lane goes from RTL to GDS with no router violation, meets setup and hold in func and
  shift at SS and FF in the flow's sign-off-style reading (lane-route-4), and passed the
  sign-off command's equivalence, rtl, crossings, placement, grid, macros, routing,
  electrical, clocks, constrained, exceptions, drc and lvs checks in run lane-first.
- The top is placed on its L outline within 5% of every period at SS (top-place-4).

Open (each stands in `signoff/pending` or below with its figure):

- Mutants: 22 of 30 general mutants caught at the top (bar 26) in run top-func-2 on b81f257;
  control mutants pass.
- The top's clock tree: the designed trunk reaches 621 ps mean and 662 ps worst insertion on
  clk_core at SS against 600 (top-cts-5), and global routing overflows in the south channel.
  The top is not routed, so flat timing, insertion, skew and the core-to-lane crossing table
  over the whole hierarchy, the top's scan flush, IR drop and SLVT share are not measured.
- The lane's own mutant draw is not in CI yet; the lane's last sign-off run predates the
  clock-gating synthesis and the shift clock rename.
- Channel widths: two south channels read 12.024 um in the placed top (limit 12).
- The top synthesizes to about 81,000 cells without clock gating (estimate 18,000); the
  engine alone is 42.6k with clock gating. The lane is about 8,900 cells (estimate 20,000),
  so it is 59.4 um wide, not 80.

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
| channels between partitions | 12 um | 12.024 um on two | own channel-widths on top-place-3 |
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
