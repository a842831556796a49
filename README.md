# Bisoke-DMMA

Bisoke-DMMA is an FP64 matrix-multiply core for ASAP7 at 800 MHz. One step
computes D = A x B + C on a 4 x 8 block of IEEE binary64 values with K = 64,
as 2,048 fused multiply-adds that each round once to nearest even, with full
subnormals and one canonical NaN. The top level `dmma_core` holds eight
copies of the hardened partition `dmma_tile` in one row (tile j computes
column j), ten `fakeram_256x64` SRAMs, the sequencer, feeders, load path,
gather and an AHB-Lite slave. A step takes 256 cycles, back to back.

<img src="runs/dmma_tile_final.png" alt="dmma_tile, routed" width="120">

`dmma_tile` routed (run tile-11), 51.4 x 155.3 um, with its A and
drain pins on the west and east edges and its feeder, clock, reset and scan
pins on the south edge. The core's picture is runs/dmma_core_final.png
(run core-15e). In both, flow/layout_image.py draws scan flops blue, clock
gates red, buffers and inverters (hold buffers included) orange, other
logic grey, the routed clock nets pink and the pins green, and leaves out
fill, decap and tap cells. The core's tiles are blue-grey boxes and its
SRAMs green boxes. The placement pictures in runs/ come from an earlier
version of the script (runs/tile-02.rst).

## Status

Both levels are routed to GDS and both are SIGNOFF PASS in one `make
signoff` at commit 47183d4 (tile-11, core-15e): `signoff run
signoff/dmma_tile.toml --record` with 27 checks and `signoff run
signoff/dmma_core.toml --record` with 29, both die-area goals
included. Of the project's own checks in the same run, all 21 pass, and
signoff/pending is empty. The checkout had no local changes, and every
flow stage was up to date by the content of its inputs: the tile's
databases are those of tile-11, and the core was rebuilt from its
floorplan on this flow just before (runs/core-15.rst). The release run of
both levels on the same layouts, the two `signoff run --release` commands
of `make release` (started by hand, with the checkout differing from
47183d4 only in records and documents), gave SIGNOFF PASS on both levels: the tile with 28 checks and the core with 30, their `record` checks within 2% of the figures of the `make signoff` run (build/signoff/release_dmma_tile and release_dmma_core; last lines in runs/excerpts/release-1.0.txt). Nothing is open. RTL freeze is declared from commit e3c6770 (doc/plan.rst, section
Implementation status): an RTL change from then on names its reason, a
report, a review finding or a failing test, in its commit message. No RTL
changed since.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput | 256 cycles a step at most | 256 (`FIGURE step_cycles`, sign-off goal) | tile-11, core-15e | 47183d4 |
| results against the model | bit-exact | every bench run passes on both levels (bench, 14 and 15 items), 5,496 tile unit checks, 91 model tests | tile-11, core-15e | 47183d4 |
| gate-level runs | pass on the synthesized and final netlists | tile passes (22 of 22); core passes (22 of 22) | tile-11, core-15e | 47183d4 |
| coverage, all runs | 90% of lines and branches | tile 100% / 95.3%, core 100% / 98.5% | tile-11, core-15e | 47183d4 |
| mutants, all modules / control | 85% / 70% | tile 30 of 30 / 17 of 20, core 29 of 30 / 18 of 20 | tile-11, core-15e | 47183d4 |
| tile size | 26,000 cells planned | 34,688 synthesized, 33,291 final without fill and taps | tile-11 | 47183d4 |
| core size | 14,000 cells planned | 11,539 synthesized, 18,283 final with the trees and hold buffers, without fill and taps | core-15e | 47183d4 |
| setup slack at SS | not negative | tile +68.0 ps; core +91.2 ps with the tile views, +68.0 ps flat | tile-11, core-15e | 47183d4 |
| hold slack | not negative | tile +6.0 ps at FF, +14.4 ps at TT, +27.6 ps at SS; core +3.6 ps at FF, +13.8 ps at TT, +24.5 ps at SS; flat +3.6 ps at FF in `func` and `shift` | tile-11, core-15e | 47183d4 |
| tile insertion and skew | 350 ps (plan 300), 80 ps (plan 60) at SS | 302.2 ps, 46.0 ps (36.2 ps at TT, 31.6 ps at FF) | tile-11 | 47183d4 |
| core insertion and skew | 595 ps (plan 520), 100 ps (plan 90) | 576.2 ps, 67.3 ps at SS (59.7 ps at TT, 62.9 ps at FF); tile clock pins within 7.3 ps at SS | core-15e | 47183d4 |
| clock slew | 60 ps at TT (sign-off) | tile 24.5 ps, core 46.3 ps at TT (sign-off); the project's check reports 55.8 ps at SS in the core | tile-11, core-15e | 47183d4 |
| tile utilization and aspect | 58%, 3:1 | 56.6% placed, 58.8% final, 51.408 x 155.250 um | tile-11 | 47183d4 |
| channels | 10 um at most | 8.208 um between tiles, 9.600 um to the banks | core-15e | 47183d4 |
| west and east tile pins paired | same offset and layer | 139 of 139 pairs on the tile's LEF; the check fails on copies with one east pin moved by one track or to M5 (tests/cases/pin_pairing_faults.sh, in `make signoff`) | tile-11 | 47183d4 |
| SLVT share | 35% per block at most | tile 3.0%, core 0.5% of cells | tile-11, core-15e | 47183d4 |
| idle standard-cell power | 15% of full load at most | core with its eight tiles 6.5% at SS (4.2% at TT), the top's own cells 40.2% at SS; tile alone 2.2% at TT, on the final netlists | core-15e | 47183d4 |
| static IR drop | tile 1%, core 2% | tile 0.12% (VDD), 0.16% (VSS); core 1.62% (VDD, at a clock buffer), 1.54% (VSS) | tile-11, core-15e | 47183d4 |
| DRC, LVS, routing | clean | both levels: 0 DRC and 0 router violations, LVS (metal traced to cell pins) passes | tile-11, core-15e | 47183d4 |
| power on the workload | reported | tile 8.475 mW, core 155.8 mW at TT (150.8 mW of it in the macros: tiles and SRAMs) | tile-11, core-15e | 47183d4 |
| Liberty views against flat timing | within 10 ps | every port in `func` and `shift` at SS, TT and FF: tile within 1.8 ps (SS), 1.4 ps (TT), 1.1 ps (FF); core within 0.05 ps, its views written from flat timing (runs/views-02.rst) | tile-11, core-15e | 47183d4 |
| scan chains | balanced, every chain shifts | tile 4 x 667, core 7 x 608 or 609 and 1 x 113; 4 and 40 chains pass the shift simulation on the final netlists | tile-11, core-15e | 47183d4 |
| four-state reset | no X after reset | passes (5 of 5) | core-15e | 47183d4 |

Figures come from the runs named; their records are in runs/, with the table
of all runs in runs/runs.csv and the sign-off figures in runs/signoff.csv.

## Layout of the repository

| path | contents |
|---|---|
| doc/ | plan.rst (the specification and its floorplan and clocking), interface.rst (ports, commands, registers, resets), design_review.rst, handoff.rst (integration notes), release-notes.rst |
| rtl/ | Verilog: rtl/tile (the partition), rtl/core (the top), the wrappers `dmma_sram`, `dmma_clock_gate`, `dmma_sync`, and `dmma_config.vh` with `BQ_DEPTH` |
| model/ | the binary64 reference and the command-level model, with their tests |
| tb/ | the self-checking testbench of `dmma_core` and models for the project's own simulations |
| tests/ | case generator and cases, the tile unit test, the four-state reset check, the landing checks, the views' OpenSTA test and generators of a shifted view and a moved pin |
| constraints/ | SDC of each level by mode (`func`, `shift`) |
| flow/ | the Tcl flow over Yosys and OpenROAD, the floorplan check and the power replay |
| signoff/ | sign-off configurations and the specification's limits |
| runs/ | run records, the table of runs and layout pictures |

## Tools

The sign-off is the installed `signoff` command (version 1.6d); only SIGNOFF
PASS is signed off. The project's own checks in flow/checks, flow/sta,
flow/scan and flow/power measure only what the command does not. The project also needs Yosys, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout with its Python module (GDS and the
layout pictures), Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, whose KLayout
technology generator and DEF-to-GDS script the stream-out runs where they
lie.

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs the model tests, the tile unit test, the four-state reset check,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
tile flow through global placement with its constraint, supply and macro
checks and the floorplan check, and `signoff run --early` on both levels.

The flow runs by stage, each saving a database under build/BLOCK and
rerunning only when the content of its inputs changes:

| stage | target | database |
|---|---|---|
| synthesis | `make synth BLOCK=...` | 1_synth.v |
| floorplan, global placement, placement | `floorplan`, `global_place`, `place` | 2_floorplan.odb, 3_1_global_place.odb, 3_place.odb |
| clock tree with setup and hold repair | `cts` | 4_cts.odb |
| global and detailed routing | `route` (8 threads, pinned) | 5_route.odb |
| core only: ECO on the extracted wires (late clock groups lose delay stages, hold repair, the changed nets routed again) | `eco` (8 threads, pinned) | 5_eco.odb |
| fill, extraction, GDS, views | `final` | 6_final.odb, .def, .v, .spef, .gds, views/ |

`make final BLOCK=dmma_core` builds the tile first where its GDS or views
are missing. The hand-off views of each level are 6_final.gds, views/BLOCK.lef,
views/BLOCK_{SS,TT,FF}.lib, 6_final.v, 6_final_pg.v, 6_final.spef and the
SDC files in constraints/. `make handoff RUN=name` builds both levels to
that stage and copies their views, each text view with a header line, into
build/handoff/ with a manifest of checksums and the commit (doc/handoff.rst).

Each corner and mode of a Liberty view is written in a session of its own,
`shift` first, from the SDC without a driving cell: the tile's from its
final database (flow/views.tcl), the core's from flat timing of its netlist
with the netlists and SPEF of its eight tiles (flow/sta/views_flat.tcl).
A view's setup and hold arcs carry the derates of its corner, and its
clock-to-output arcs take the user's cell delay derates, as every cell
does, so the user keeps its derates as they are (constraints/dmma_core.*.sdc
for the tile). Each output has a late and an early clock-to-output arc and
no pin capacitance, and each arc holds in one mode through a `when` condition on
`scan_en`. The core's `rst_n` carries its path delay plus library setup
and is bounded at the user's side by the same `set_max_delay
-ignore_clock_latency` as in the core's constraints. doc/interface.rst,
section Timing views, gives the details.

    make signoff

rebuilds both levels to GDS and views, runs `signoff run --record` on
the tile and then on the core, and runs the project's own
checks on the final layouts: clock insertion, skew and clock slew at SS,
TT and FF in both modes (flow/checks/clock_tree.tcl), SLVT share, tile
utilization before the tree and at the end, channel widths, west and east
pin pairing on the tile's abstract and its failure on two faulty copies
(tests/cases/pin_pairing_faults.sh), flat timing of both levels with each
tile copy's SPEF in `func` and `shift` at SS and FF (flow/sta/flat.tcl),
the Liberty views against flat timing at every port within 10 ps in `func`
and `shift` at SS, TT and FF (flow/sta/views_vs_flat.sh, after
tests/views/early_arc.tcl), the scan shift simulation, the four-state
reset simulation and the idle power share of each level. It exits with an
error while any of them fails; signoff/pending lists what is open.

    make release

runs `signoff run --release` on both levels, side by side, on the layouts
that `make signoff` judged, each into a folder of its own under
build/signoff/. Nothing may be open, and its `record` check compares the
run's figures with those that `make signoff` wrote to runs/signoff.csv,
which the sign-off command does not let a release run write itself.

In `shift`, the project's own timing (flat timing, the views and their
comparison) holds the value of `scan_en` at the scan flops' selects and at
the tiles' `scan_en` pins and leaves the clock gates' test enables free
(flow/sta/shift_case.tcl), since OpenSTA passes no rising clock edge
through a clock gate whose test enable is held at 1. The sign-off command
reads the `shift` constraints as they are and times those registers
unaided.

views_vs_flat compares every port except those that neither the view nor
flat timing times, each for a reason that the check finds and prints in
its report; a port timed on neither side for no reason found fails it, as
does a register clock pin without a clock.

| level | ports | figures | reason |
|---|---|---|---|
| both | `scan_en` | setup, hold | `func`: held at 0 by case analysis; `shift`: held at 1 at the view's pin, while flat timing frees it at the clock gates' test enables only |
| dmma_core | `rst_n` | hold | bounded by `set_max_delay -ignore_clock_latency`, which has no hold side |
| dmma_core | `ahb_hreadyout`, `ahb_hresp` | max, min | driven by a tie cell |
| dmma_core | `cmd_data[63:18]`, `ahb_hwdata[31:2]`, `ahb_haddr[1:0]`, `ahb_htrans[0]` | setup, hold | reach no register or output |

## Known weaknesses

- The core's clock trees are built by bisection in the flow script, with
  padding to a common arrival on placement parasitics, not as the planned
  trunk. The delay that all groups below a tree node need sits ahead of
  that node, and the ECO stage takes whole stages out of chains whose
  registers come late on the extracted wires. The result is sensitive to
  placement: on the same flow, core-15b read 627.8 ps of insertion at SS
  where the tree reached the north-east gather gates by a detour, fixed in
  core-15c by placing tree nodes towards their parent; core-15e reads
  576.2 ps against 595 and the plan's 520, since the core's registers are
  padded to meet the tiles' registers, 204 to 262 ps behind their clock
  pins (runs/core-15.rst).
- Hold repair puts 2,538 buffers into the core at the clock stage, 794 at
  the route stage and 714 in the ECO stage, 4,046 in all, against 3,622 on
  core-14b (runs/core-15.rst); which paths the additional ones serve was
  not analysed. Flat hold at FF is 3.6 ps. The tile holds 437 hold cells
  (3,767 on tile-10).
- The clock distribution above the gates never stops, so the top's own
  standard cells draw 40.2% of their full load in idle at SS. In the
  core's idle replay the tiles play back their RTL outputs, and each tile
  netlist runs on its own with its recorded ports. The bench keeps
  changing the command, load and AHB-Lite data in idle (runs/power-01.rst).
- The tile's views are measured with ideal transitions at its inputs and
  clock. The sign-off command times the core with them as given, where
  the tile pins see up to 67.3 ps at SS (core-13b): a core view written over
  them differed from flat timing by up to 14.3 ps on the setup of
  `scan_in[1]` (runs/views-01.rst). The core's own views come from flat timing and the
  project's flat timing covers both levels' netlists, but the sign-off
  command's core timing through the tiles carries that error.
- The tile's views come from OpenROAD's timing of its database, whose
  clock-to-output figures are up to 1.8 ps under OpenSTA's flat timing of
  the same netlist and SPEF (`dr_out_valid` at SS, runs/views-02.rst).
- In the views' `shift` sessions `scan_en` is free and reaches only the
  clock gates' test enables. Its setup and hold arcs there carry no
  derate, since the path search finds no path from it.
- The core's views take a flat session of about 4 GB and 2 to 4 minutes
  per corner and mode, three corners side by side.
- The core's static drop is 1.62% against 2% (core-15e).
- Leaf clock nets route on the signal layers: the global router applies
  the M4 to M7 clock range only to clock nets that drive no register.
- Mutants that no test catches: the core's compute queue counter bit 2
  (the count never passes 3), the drain's group start, which only delays
  result beats, the early C read's condition, and in the tile a B queue
  entry written without a push and two C register writes that rewrite the
  value already held. Two branches of the L4 exponent select (carry with a
  high or exact sum) are not reached.
- The tile is about a third over its planned cell count, most of it in the
  delay-mapped multiplier.
- The tile's detailed route takes about 31 minutes at 8 threads with M2
  and M3 carrying most of the wire and M6 almost unused (runs/tile-11.rst).
