# Bisoke-DMMA

Bisoke-DMMA is an FP64 matrix-multiply core for ASAP7 at 800 MHz. One step
computes D = A x B + C on a 4 x 8 block of IEEE binary64 values with K = 64,
as 2,048 fused multiply-adds that each round once to nearest even, with full
subnormals and one canonical NaN. The top level `dmma_core` holds eight
copies of the hardened partition `dmma_tile` in one row (tile j computes
column j), ten `fakeram_256x64` SRAMs, the sequencer, feeders, load path,
gather and an AHB-Lite slave. A step takes 256 cycles, back to back.

<img src="runs/dmma_tile_place.png" alt="dmma_tile after placement" width="120">

`dmma_tile` after placement (run tile-09), 51.4 x 155.3 um, with its A and
drain pins on the west and east edges and its feeder pins on the south edge.

## Status

The design is not signed off. The RTL, its testbench and both levels up to
placement at 1.25 ns with stitched scan chains are done. Clock trees, hold
repair, routing, GDS, the hand-off views and the full sign-off run are still
to come, and RTL freeze is not declared.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput | 256 cycles a step at most | 256 (`FIGURE step_cycles`) | bench `test=workload` | 4e07005 |
| results against the model | bit-exact | 11 of 11 bench runs pass on both levels, 5,496 tile unit checks, 91 model tests | `make ci` | 4e07005 |
| mutants, all modules / control | 26 of 30 / 14 of 20 | core 29 / 18, tile 30 / 17 | `make ci` | 4e07005 |
| tile size | 26,000 cells planned | 34,688 synthesized (30,362 without buffers and ties) at `BQ_DEPTH` 4 | tile-05, tile-08 | 4e07005 |
| core size | 14,000 cells planned | 11,539 synthesized (10,920 without buffers and ties) | core-05 | 4e07005 |
| placed setup WNS at SS, tile | -62 ps or better at placement | +73.4 ps with scan chains, ideal clocks | tile-09 | 1361688 |
| placed setup WNS at SS, core | -62 ps or better at placement | +249.3 ps with scan chains, ideal clocks | core-06 | 1361688 |
| tile utilization and aspect | 58%, 3:1 | 58.03%, 51.408 x 155.250 um | tile-09 | 1361688 |
| west and east tile pins paired | same offset and layer | all 139 pairs, and 973 pins facing across the core's channels | rebuild-01 | 4e07005 |
| SLVT share | 35% per block at most | tile 2.8%, core 0.4% after placement | tile-09, core-06 | 1361688 |
| idle standard-cell power | 15% of full load at most (10% decides the per-tile gate) | 2.2% of one tile on a trial tree (estimate), so no per-tile gate | tile-07 | 4e07005 |
| insertion delay, skew | 350 / 595 ps, 80 / 100 ps | not built (trial tree 142 to 335 ps, 193 ps skew, unrepaired) | tile-07 | |
| scan chains | balanced, stitched by placement | tile 4 x 667, core 7 x 608 or 609 on clk and 1 x 113 on hclk, every chain shifts (`make scan_sim`) | scan-01 | 1361688 |
| hold at FF | met after repair | not repaired yet: tile -7.8 ps, core -13.5 ps at placement | tile-09, core-06 | 1361688 |
| routing, DRC, LVS, IR drop, Liberty against flat timing | as in the specification | not run | | |

Figures come from the runs named; their records are in runs/, with the table
of all runs in runs/runs.csv.

## Layout of the repository

| path | contents |
|---|---|
| doc/ | plan.rst (the specification and its floorplan and clocking), interface.rst (ports, commands, registers, resets), design_review.rst |
| rtl/ | Verilog: rtl/tile (the partition), rtl/core (the top), the wrappers `dmma_sram`, `dmma_clock_gate`, `dmma_sync`, and `dmma_config.vh` with `BQ_DEPTH` |
| model/ | the binary64 reference and the command-level model, with their tests |
| tb/ | the self-checking testbench of `dmma_core` and models for the project's own simulations |
| tests/ | case generator and cases, the tile unit test, the four-state reset check, the landing checks |
| constraints/ | SDC of each level by mode (`func`, `shift`) |
| flow/ | the Tcl flow over Yosys and OpenROAD, the floorplan check and the power replay |
| signoff/ | sign-off configurations and the specification's limits |
| runs/ | run records, the table of runs and layout pictures |

## Tools

The sign-off is the installed `signoff` command (version 1.6d); only SIGNOFF
PASS is signed off. The project also needs Yosys, OpenROAD,
OpenSTA, Verilator 5, Icarus Verilog, Python 3 with pytest, and KLayout's
Python module for the layout pictures, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs the model tests, the tile unit test, the four-state reset check,
`signoff run --only lock,design,bench,mutants` on both levels, the tile
flow through global placement with its constraint, supply and macro checks
and the floorplan check, and `signoff run --early` on both levels.

The flow runs by stage, each stage saving a database under build/BLOCK:

    make place BLOCK=dmma_tile THREADS=4
    make views BLOCK=dmma_tile
    make place BLOCK=dmma_core THREADS=4
    make check_floorplan BLOCK=dmma_core
    make scan_sim BLOCK=dmma_tile
    make idle_power

## Known weaknesses

- Mutants that no test catches: the core's compute queue counter bit 2
  (the count never passes 3), the drain's group start, which only delays
  result beats, the early C read's condition, and in the tile a B queue
  entry written without a push and two C register writes that rewrite the
  value already held.
- From a random power-up state the tile assertions can fire before the
  first reset has been registered.
- The tile is about a third over its planned cell count, most of it in the
  delay-mapped multiplier.
- The core's views of the tile come from the placed, not the routed, tile.
