# Seaward-ZAE

Seaward-ZAE is the zone append engine of a zoned-namespace SSD controller. It takes Zone
Append writes from the NVMe front end, assigns each one its offset in its zone at once and
returns the LBA while the data is still in flight. Write data is staged in eight channel
banks and drained through eight hardened lane partitions to the flash channels, and a
zone's write pointer moves only across contiguous programmed units. It is built in ASAP7 at
850 MHz as one lane partition (`zae_lane`, placed eight times) and a top level (`zae_top`)
on an L-shaped outline around the DRAM PHY.

![Lane layout](runs/zae_lane_finish.png)

![Top floorplan at global route](runs/zae_top_grt.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan and clocking,
the interface of both levels, the review table and the integration notes.

## Status

Nothing is signed off: neither level gives SIGNOFF PASS. The lane is routed and passes
every check of the sign-off command in run lane-3 but mutants, which a later bench
catches in full (run lane-mut-4). The top has a clock tree
and a global route without overflow, but its hold repair does not converge, so it is not
routed, has no GDS and has had no whole sign-off run. The figures below come from the runs
named beside them; runs/ holds a record of each.

Closed:

- RTL of both levels, complete at full size, with the lane hardened once and placed eight
  times. The top-level testbench passes all twelve runs on a663376, including the CRC-error
  burst and completion back-pressure phases that failed before the scoreboard fix there.
- Both Murphi models run clean under `make model`; the reference model's 23 tests pass.
- Mutants: the top catches 26 of 30 general mutants (86.7%) and 85% of the control draw
  (mutant-only run top-mut-3 on a663376), the lane 30 of 30 and 85% (lane-mut-4 on
  1aea4e2). Both are part of CI.
- The lane (lane-route-7) passes 27 checks of the sign-off command in run lane-3, among
  them bench, coverage, gate-level simulation, equivalence, crossings, slack in both modes
  at SS, TT and FF, clocks, electrical, routing, IR drop, DRC and LVS.
- The top's floorplan: channels between partitions at most 11.88 um (own channel-widths
  check), and global route without overflow at 6.1% usage (top-grt-8).

Open (each stands in `signoff/pending` with its figure):

- The top's clock tree misses its targets. In top-cts-9, clk_core reaches the top's
  registers at 319 to 791 ps at SS (mean 677, target 600), clk_cfg at 726 to 791 ps (710),
  and clk_lane comes 118 to 120 ps after clk_core at the lane pins at SS (58 to 60 ps at
  FF), where the lane's constraints assume 55 ps. Hold is not repaired: in top-cts-8 the
  repair found 10,277 endpoints under its margin and stalled at -132 ps on a chain link out
  of a divider flop, which top-place-9 leaves out of the chains.
- Because the top is not routed, flat timing over the hierarchy, the crossing-skew table,
  the top's scan flush, IR drop and SLVT share have not been measured.
- The top synthesizes to 57,375 cells with clock gating (estimate 18,000); the lane to
  7,910 (estimate 20,000), so it is 59.4 um wide, not 80.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at SS, lane, func | slack >= 0 | +243.0 ps | sign-off lane-3, fa9f1ac |
| hold at FF, lane, func and shift | slack >= 0 | +7.8 ps | sign-off lane-3, fa9f1ac |
| setup at SS, top (tree stage, estimate) | slack >= 0 | +0.3 ps | top-cts-9 |
| hold at FF, top (tree stage, estimate) | slack >= 0 | -187 ps before repair, -132 ps when stopped | top-cts-8, 941d8a4 |
| clk_core insertion, lane registers | (share of 600 ps) | mean 170 ps at SS | sign-off lane-3 |
| clk_core insertion, top registers | 600 ps | 319 to 791 ps, mean 677 ps (estimate) | top-cts-9 |
| clk_cfg insertion | 710 ps | 726 to 791 ps (estimate) | top-cts-9 |
| clk_lane after clk_core at the lane pins | lane assumes 55 ps | 118 to 120 ps at SS, 58 to 60 ps at FF | top-cts-9 |
| skew within clk_core, lane alone | 100 ps | 52.1 ps | sign-off lane-3 |
| lane utilization | 58% | 57.9% at synthesis, 62.8% final | lane-synth-1, lane-3 |
| channels between partitions | 12 um | 11.88 um widest | own channel-widths on top-floorplan-6, 2d72768 |
| global route overflow, top | 0 | 0 | top-grt-8, 941d8a4 |
| SLVT share | 25% | 0% (the flow uses LVT and RVT only) | lane-3 |
| static IR drop, lane | 1% | 0.11% | sign-off lane-3 |
| ingest rate | 99% | 100.00% | bench workload, sign-off lane-3 |
| lane drain rate | 99% | 100.00% | bench workload, sign-off lane-3 |
| coverage, lines and branches | 90% | 100%, 100% | sign-off lane-3 |
| mutants, general, top / lane | 85% | 86.7% / 100% | top-mut-3 (a663376), lane-mut-4 (1aea4e2) |
| DRC and LVS, lane | clean | pass | sign-off lane-3 |

Timing figures that include the SRAMs rest on their typical-only views and are estimates.
The top's figures come from the tree stage with placement parasitics and are estimates.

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
