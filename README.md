# Bisoke-DMMA

Bisoke-DMMA is an FP64 matrix-multiply core for ASAP7 at 800 MHz. One step
computes D = A x B + C on a 4 x 8 block of IEEE binary64 values with K = 64,
as 2,048 fused multiply-adds that each round once to nearest even, with full
subnormals and one canonical NaN. The top level `dmma_core` holds eight
copies of the hardened partition `dmma_tile` in one row (tile j computes
column j), ten `fakeram_256x64` SRAMs, the sequencer, feeders, load path,
gather and an AHB-Lite slave. A step takes 256 cycles, back to back.

<img src="runs/dmma_tile_final.png" alt="dmma_tile, routed" width="120">

`dmma_tile` routed (run tile-12), 51.4 x 155.3 um, with its A and
drain pins on the west and east edges and its feeder, clock, reset and scan
pins on the south edge. The core's picture is
runs/dmma_core_results_final.png (release 1.2, run core-17), and release
1.1's is runs/dmma_core_final.png (core-16d). In each, flow/layout_image.py draws scan flops blue, clock
gates red, buffers and inverters (hold buffers included) orange, other
logic grey, the routed clock nets pink and the pins green, and leaves out
fill, decap and tap cells. The core's tiles are blue-grey boxes and its
SRAMs green boxes. The placement pictures in runs/ come from an earlier
version of the script (runs/tile-02.rst).

## Status

Release 1.2 adds the `RESULTS` register (0x014, the count of result beats)
and makes `BUSY` in the snapshot cover every result beat still inside the
core (doc/plan.rst, Release 1.2). eco/results_count.patch holds the change,
and the patched core is placed and routed in full by the core's own flow
(run core-17, runs/core-17.rst), with the tile of release 1.1.

**Release 1.2 is signed off.** In one `make signoff` on a fresh clone whose
build folder started empty (run clean-1.3, commit aa5ab81; 86 min after
the builds), the tile and the 1.1 core were SIGNOFF PASS with 27 and 29
checks, and all of the project's own checks passed on every layout, 37 of
the run's 38 steps. `signoff run signoff/dmma_core_results.toml` failed
only on a row of signoff/pending left from the ECO of the first 1.2
layout, under which nothing failed. With that row and the ECO's scan row
removed, the same configuration on the same layout gave SIGNOFF PASS with
29 checks (commit 132f91e), and `make release` then gave SIGNOFF PASS on
the tile (28 checks) and the release 1.2 core (30), their `record` checks
within 2% of runs/signoff.csv (runs/excerpts/release-1.2.txt). `make
handoff RUN=clean-1.3` packaged the views from the same build, with the
core's pins unchanged from release 1.1. signoff/pending is empty.

| target (release 1.2) | specification | measured | run | commit |
|---|---|---|---|---|
| results against the model, `RESULTS` against the bench's own count | bit-exact, exact | every bench run passes (16 items, `busy_poll` included), gate-level runs 24 of 24; the `RESULTS` runs fail on the 1.1 RTL (runs/eco-01.rst), and `busy_poll` in 10 of 60 rounds without the widened `BUSY` | core-17 | aa5ab81 |
| coverage, mutants | 90%, 85% / 70% | lines 100%, branches 98.5%; mutants 96.7% / 85.0% | core-17 | aa5ab81 |
| core size | 14,000 cells planned | 11,903 synthesized (4,487 flops), 18,656 final with the trees and 3,927 hold buffers, without fill and taps | core-17 | aa5ab81 |
| setup slack at SS | not negative | +46.6 ps with the tile views (`res_ready` to the result gate's enable), +37.0 ps flat | core-17 | aa5ab81 |
| hold slack | not negative | +5.0 ps at FF, +14.1 ps at TT, +19.6 ps at SS; flat +5.0 ps at FF in `func` and `shift` | core-17 | aa5ab81 |
| core insertion and skew | 595 ps, 100 ps | 591.1 ps, 80.0 ps at SS (66.6 ps at TT, 64.0 ps at FF) | core-17 | aa5ab81 |
| clock slew | 60 ps at TT (sign-off) | 50.1 ps at a register of `u_spine_0` (sign-off); the project's check reports 58.0 ps at SS at the same register | core-17 | 132f91e |
| power on the workload | 148.0 mW at TT | 134.4 mW | core-17 | aa5ab81 |
| idle standard-cell power | 4.4 mW at SS | 1.918 mW (1.135 mW at TT), 2.3% of full load at SS | core-17 | aa5ab81 |
| static IR drop | 2% | 1.30% | core-17 | aa5ab81 |
| DRC, LVS, routing | clean | 0 DRC and 0 router violations, LVS passes | core-17 | aa5ab81 |
| views against flat timing | within 10 ps | core ports within 0.05 ps; tile pins within 7.8 ps of flat timing without the 64 tie cells, as in 1.1 | core-17 | aa5ab81 |
| scan chains | balanced, every chain shifts | 5 x 620, 2 x 621 and 1 x 145 in the top; 40 of 40 pass the shift simulation | core-17 | aa5ab81 |
| four-state reset, gating testbench | no X after reset; passes, fails on each fault patch | 6 of 6 (`RESULTS` reads 0); 4 of 4 on the final netlist, 8 of 8 faults seen | core-17 | aa5ab81 |
| pins, outline, channels, SLVT | as release 1.1; 10 um; 35% | every pin of the 1.1 abstract unchanged (flow/patched/lef_pins.py, and it fails on a pin moved by a track or a layer), 530.928 x 211.410 um, 9.6 um, 0.6% | core-17 | aa5ab81 |

The rest of this section and the table below are release 1.1.

Release 1.1 adds clock gating for power. A gate at the core's clock root
stops the top's registers, the eight tiles and the ten SRAMs while the core
is idle, each SRAM has a gate of its own that passes only the edges at
which it is accessed, and the tile has a clock tree of its own design and
threshold voltages chosen by slack (doc/plan.rst, Clock gating;
runs/power-02.rst, runs/tile-12.rst, runs/core-16.rst).

Both levels are routed to GDS and both are SIGNOFF PASS in one `make
signoff` at commit 6642450 (tile-12, core-16d): `signoff run
signoff/dmma_tile.toml --record` with 27 checks and `signoff run
signoff/dmma_core.toml --record` with 29, the power goals included (tile
7.618 mW against 8.0 mW, core 134.4 mW against 148.0 mW at TT), and all 23
of the project's own checks pass; signoff/pending is empty. It ran on a
fresh clone whose build folder `make handoff RUN=clean-1.1` had filled from
empty at commit 1501b71 in 79.8 minutes, rebuilding both levels to the same
netlists, DEF files and views as the build first judged at 1459bbf, time
stamps and the order of two arcs apart (doc/handoff.rst; runs/core-16.rst,
Rebuilt from an empty build folder); between the two commits only checks,
records and documents changed, and no flow stage ran again. The release
run of both levels on the same layouts (`make release`, `signoff run
--release`) then gave SIGNOFF PASS on both levels, the tile with 28 checks
and the core with 30, their `record` checks within 2% of the figures of
the `make signoff` run, which left runs/signoff.csv unchanged
(runs/excerpts/release-1.1.txt). The first `make signoff` of these layouts,
at 1459bbf, gave the same figures, with views_vs_flat failing on five pins
of `u_tile_0` before its tile-pin rules changed (runs/views-04.rst).
Release 1.0 (tile-11, core-15e, `make signoff` at 47183d4) stays buildable
from b16f69a.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput | 256 cycles a step at most | 256 (`bench_step_cycles`, sign-off goal) | tile-12, core-16d | 6642450 |
| results against the model | bit-exact | every bench run passes on both levels (14 and 15 items); the gating testbench passes its 4 cases on the RTL (CI) and the final netlists, and fails on each of its 8 fault patches; 5,496 tile unit checks, 91 model tests | tile-12, core-16d | 6642450 |
| gate-level runs | pass on the synthesized and final netlists | tile 22 of 22, core 22 of 22 | tile-12, core-16d | 6642450 |
| coverage, all runs | 90% of lines and branches | tile 100% / 95.3%, core 100% / 98.5% | tile-12, core-16d | 6642450 |
| mutants, all modules / control | 85% / 70% | tile 30 of 30 / 17 of 20, core 28 of 30 / 17 of 20 | tile-12, core-16d | 6642450 |
| tile size | 26,000 cells planned | 34,688 synthesized, 32,633 final without fill and taps | tile-12 | 6642450 |
| core size | 14,000 cells planned | 11,622 synthesized, 18,349 final with the trees and 3,786 hold buffers, without fill and taps | tile-12, core-16d | 6642450 |
| setup slack at SS | not negative | tile +38.3 ps; core +121.0 ps with the tile views, +38.3 ps flat | tile-12, core-16d | 6642450 |
| hold slack | not negative | tile +7.6 ps at FF, +17.6 ps at TT, +28.4 ps at SS; core +6.7 ps at FF, +15.1 ps at TT, +21.0 ps at SS; flat +6.7 ps at FF in `func` and `shift` | tile-12, core-16d | 6642450 |
| tile insertion and skew | 350 ps (plan 300), 80 ps (plan 60) at SS | 271.3 ps, 49.4 ps (40.2 ps at TT, 37.1 ps at FF) | tile-12 | 6642450 |
| core insertion and skew | 595 ps (plan 520), 100 ps (plan 90) | 583.4 ps, 75.9 ps at SS (59.4 ps at TT, 56.2 ps at FF); tile clock pins within 13.7 ps at SS | tile-12, core-16d | 6642450 |
| clock slew | 60 ps at TT (sign-off) | tile 39.1 ps, core 30.9 ps at TT (sign-off); the project's check reports 61.7 ps at SS in the core at a leaf buffer's input and 120.8 ps in the tile at a tap buffer's input | tile-12, core-16d | 6642450 |
| tile utilization and aspect | 58%, 3:1 | 56.6% placed, 57.6% final, 51.408 x 155.250 um | tile-12 | 6642450 |
| channels | 10 um at most | 8.208 um between tiles, 9.600 um to the banks | tile-12, core-16d | 6642450 |
| west and east tile pins paired | same offset and layer | 139 of 139 pairs on the tile's LEF; the check fails on copies with one east pin moved by one track or to M5 (tests/cases/pin_pairing_faults.sh, in `make signoff`) | tile-12 | 6642450 |
| SLVT share | 35% per block at most | tile 0.0%, core 0.6% of cells | tile-12, core-16d | 6642450 |
| idle standard-cell power | 15% of full load at most; the project's goal 4.4 mW at SS | core with its eight tiles 1.938 mW at SS (1.168 mW at TT), 2.3% of full load at SS (1.1% at TT); release 1.0 6.137 mW (runs/power-03.rst) | tile-12, core-16d | 6642450 |
| power on the workload | goals: tile 8.0 mW, core 148.0 mW at TT | tile 7.618 mW, core 134.4 mW (129.7 mW of it in the macros: tiles and SRAMs, the SRAMs' share an estimate); release 1.0 8.475 and 155.8 mW | tile-12, core-16d | 6642450 |
| static IR drop | tile 1%, core 2% | tile 0.18%, core 1.30% | tile-12, core-16d | 6642450 |
| DRC, LVS, routing | clean | both levels: 0 DRC and 0 router violations, LVS (metal traced to cell pins) passes | tile-12, core-16d | 6642450 |
| Liberty views against flat timing | within 10 ps | every port in `func` and `shift` at SS, TT and FF: tile within 2.5 ps, core within 0.05 ps; every tile pin in the core within 7.4 ps of flat timing without the core's 64 tie cells; with them, pessimistic by up to 92.4 ps on the setup of five pins of `u_tile_0` and optimistic by 7.4 ps at most (runs/views-04.rst) | tile-12, core-16d | 6642450 |
| scan chains | balanced, every chain shifts | tile 4 x 667, core 7 x 609 or 610 and 1 x 113; 4 and 40 chains pass the shift simulation on the final netlists | tile-12, core-16d | 6642450 |
| four-state reset | no X after reset | passes (5 of 5) | tile-12, core-16d | 6642450 |

Figures come from the runs named; their records are in runs/, with the table
of all runs in runs/runs.csv and the sign-off figures in runs/signoff.csv.

## Layout of the repository

| path | contents |
|---|---|
| doc/ | plan.rst (the specification and its floorplan and clocking), interface.rst (ports, commands, registers, resets), design_review.rst, handoff.rst (integration notes), release-notes.rst |
| rtl/ | Verilog: rtl/tile (the partition), rtl/core (the top), the wrappers `dmma_sram`, `dmma_clock_gate`, `dmma_sync`, and `dmma_config.vh` with `BQ_DEPTH` |
| model/ | the binary64 reference and the command-level model, with their tests |
| tb/ | the self-checking testbench of `dmma_core` and models for the project's own simulations |
| tests/ | case generator and cases, the tile unit test, the four-state reset check, the gating testbench with its fault patches, the landing checks, the views' OpenSTA test and generators of a shifted view and a moved pin |
| constraints/ | SDC of each level by mode (`func`, `shift`) |
| flow/ | the Tcl flow over Yosys and OpenROAD, the floorplan check and the power replay; flow/patched has the release 1.2 copy's design file writer, the comparison of its configuration's tables and the pin comparison of its abstract; flow/dmma_core_results and flow/eco hold the ECO stage of the first release 1.2 layout, which runs at 6152017 |
| signoff/ | sign-off configurations and the specification's limits |
| eco/ | results_count.patch, the release 1.2 change to the RTL, model, testbench and cases |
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
the gating testbench on the RTL (tests/gating/run.sh),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
tile flow through global placement with its constraint, supply and macro
checks and the floorplan check, and `signoff run --early` on both levels.
For release 1.2 it also checks that signoff/dmma_core_results.toml repeats
the 1.1 core's modes, port budgets, macros, `[[inserted]]`, `[[allow]]` and
`[[crossing]]` entries (flow/patched/same_tables.py), makes the patched
copy (`make results_copy`, below) and runs the copy's model tests, its
four-state reset check and `signoff run signoff/dmma_core_results.toml
--only lock,design,bench,coverage,mutants`, and synthesizes the patched
core for `signoff run --early` on its netlist.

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
SDC files in constraints/. `make handoff RUN=name` builds the levels with
`make results` and the 1.1 core's abstract, and copies the views of the tile
and of the release 1.2 core, each text view with a header line, into build/handoff/
with a manifest of checksums, the commit, the release and the patch with
its checksum (doc/handoff.rst). It writes nothing when a pin of the release 1.2
abstract differs from build/dmma_core/views/dmma_core.lef in name,
direction, use, layer or rectangles, or the abstract's size differs
(flow/patched/lef_pins.py).

### Release 1.2

Release 1.2 adds the `RESULTS` register and widens `BUSY` in the snapshot
(doc/plan.rst, Release 1.2). The 1.1 sources, cases and flow scripts stay
as they are, so `make` still builds tile-12 and core-16d, and
eco/results_count.patch (for `patch -p1`) holds every change to the RTL,
model, testbench, cases and bench arguments. The release 1.2 core is built
in build/dmma_core_results by

    make results

which brings the tile up to date and then runs these steps, each again
only when the content of its inputs changes:

| step | target | output in build/dmma_core_results |
|---|---|---|
| copy of the Makefile, rtl, tb, tests, model, flow, constraints and design.json, with the patch applied (a hunk that fails stops make); its build folder links build/dmma_tile and core/ | `make results_copy` | src/ |
| the sign-off's design file: sources, bench, cases and model in src/, specification and flow the repository's, `+cases=` on every bench run (flow/patched/design_json.py) | `make results_copy` | design.json |
| the core's flow on the copy, every stage of the table above, by the copy's own make | `make results` | core/ |

The copy is made again only when a file of the repository or the patch
changes, so an edit inside src/ stays until then, and the stages in core/
outlive a new copy. The checks with fixed paths run on the release 1.2
core from inside the copy. Its sign-off configuration is
signoff/dmma_core_results.toml, with the 1.1 core's limits and tables.

The first release 1.2 layout was a functional ECO on the routed 1.1 core
(runs/eco-01.rst). Its stage, flow/dmma_core_results (setup, ECO and final
scripts), flow/eco (cone copy, netlist writer and SPEF filter) and the
clock cell report flow/checks/eco_clock_cells.tcl, stays in the tree, but
neither make nor CI runs it any more. It runs at commit 6152017, with
`make results` there.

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

rebuilds the tile and then the 1.1 and release 1.2 cores side by side to
GDS and views, runs `signoff run --record` on the tile and then on both
cores side by side, and runs the project's own checks on the final layouts: clock insertion, skew and clock slew at SS,
TT and FF in both modes (flow/checks/clock_tree.tcl), SLVT share, tile
utilization before the tree and at the end, channel widths, west and east
pin pairing on the tile's abstract and its failure on two faulty copies
(tests/cases/pin_pairing_faults.sh), flat timing of both levels with each
tile copy's SPEF in `func` and `shift` at SS and FF (flow/sta/flat.tcl),
the Liberty views against flat timing at every port, and the tile views
at every tile pin of the core, within 10 ps in `func` and `shift` at SS,
TT and FF (flow/sta/views_vs_flat.sh, after tests/views/early_arc.tcl; the
tile pins against flat timing without the core's tie cells on tile inputs,
and for optimism alone with them, runs/views-04.rst), the scan shift simulation, the four-state
reset simulation, the gating testbench on the final netlists and its fault
patches on the RTL (tests/gating), and the idle power of each level: the
share of full load within 15%, and for the core with its eight tiles at
most 4.4 mW of standard-cell power at SS (flow/power/idle_power_core.sh).
Every check of the 1.1 core runs on the release 1.2 layout too: clock tree,
SLVT share and channels on its database, flat timing and views_vs_flat
with its netlist, SPEF and views, and the scan shift simulation, the
four-state reset check and the gating testbench (final netlists and fault
patches) and the core's idle power inside the patched copy, on its RTL
and testbench. These start once the 1.1 checks are done, the timing checks
first and the simulations after them, because all of them side by side
with the sign-off runs ran a 47 GB machine out of memory. The release 1.2
abstract must keep every pin of release 1.1, and
the comparison must fail on copies with one pin moved by a track or a
layer (tests/cases/lef_pins_faults.sh). It exits with an error while any
of them fails; signoff/pending lists what is open.

    make release

runs `signoff run --release` on the tile and on the release 1.2 core
(signoff/dmma_core_results.toml), not on the 1.1 core, side by side, on
the layouts that `make signoff` judged, each into a folder of its own under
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

- Release 1.2: the bench does not check that a beat is counted exactly
  two edges after its transfer; a count one edge early, or one edge late
  with BUSY widened to match, passes every run, since a snapshot is only
  about 3 `hclk` cycles old against the 16 allowed. Removing the reset of
  either beat pulse register also passes every run. The wrap of the count
  at 2^32 is tested in the model only.
- No test shows the slice term of release 1.2's `BUSY`: a one-off bench
  run of the patched RTL without it passed all 16 items. The test
  `busy_poll` reads `RESULTS` two `hclk` cycles after the STATUS read that
  returned `BUSY` 0, so a fresh snapshot in between can hide a short count
  in one round; it relies on the rate over 60 rounds. It covers single
  drained steps from idle, stalled after at most 2 beats.
- Release 1.1, built from the sources outside the patch, keeps the `BUSY`
  gap that release 1.2 closes: its `BUSY` can read 0 while a drained
  step's last beat is still in the tile row (runs/core-17.rst).
- The ECO stage of the first release 1.2 layout (flow/dmma_core_results,
  flow/eco, at 6152017) was not exactly repeatable: two runs of one commit
  added 436 and 438 cells. It finds the changed registers by random
  simulation of the two netlists, and only the equivalence check proved
  its result (runs/eco-01.rst).
- The core's clock trees are built by bisection in the flow script, with
  padding to a common arrival on placement parasitics, not as the planned
  trunk. The result is sensitive to placement: builds of one flow read 576
  to 628 ps of insertion at SS on release 1.0, core-16d reads 583.4 ps and
  core-17 591.1 ps against 595 and the plan's 520. The core gate at the root adds about
  8.5 ps from the port to its input and replaces the root buffer
  (runs/core-16.rst). The tile's insertion is 271.3 ps against the plan's
  300 ps and the 250 ps aimed at for the core.
- The tile's own tree has 120.8 ps of slew at the input of a tap buffer
  next to its root (tile-11: 56.6 ps anywhere in the tree). No limit
  applies there: the specification's clock slew limit is judged at the
  register clock pins, where the tile reads 39.1 ps at TT.
- The tile leaves its setup slack at +38.3 ps at SS after the threshold
  voltage swap (tile-11: +68.0 ps), so flat timing of the core has less
  room above it.
- The core's view of the tile is pessimistic by up to 93.4 ps at SS (52.8
  at TT, 41.6 at FF) in core-17, and 92.4 ps in core-16d, on the setup of
  `u_tile_0`'s `dr_in_valid`, `dr_in_open` and `dr_in_tag` pins, since the core ties that tile's
  `dr_in_data` low and flat timing drops the paths that the constants
  block. views_vs_flat judges the tile pins within 10 ps against flat
  timing without those 64 tie cells, where every pin is within 7.8 ps
  (core-17), and lets a view be pessimistic against flat timing with them; there it
  fails only on optimism over 10 ps (runs/views-04.rst). A constant that
  the core made by other logic than a tie cell would not be removed.
- The tile's views come from OpenROAD's timing of its database, whose
  clock-to-output figures are up to 2.5 ps under OpenSTA's flat timing of
  the same netlist and SPEF (`a_out_data[61]` at SS).
- In the views' `shift` sessions `scan_en` is free and reaches only the
  clock gates' test enables. Its setup and hold arcs there carry no
  derate, since the path search finds no path from it.
- The idle replay charges a stopped tile clock through a clock whose
  period is stretched by the ratio of cycles to edges in the window, since
  OpenSTA takes a clock network's activity from the SDC clock and not from
  the dump. The SRAM figures rest on the typical-only SRAM view and are
  estimates, and so is the SRAM clock gates' saving.
- The gating testbench runs in Verilator with random initial state in
  place of X. With the hold of eight edges, four was the shortest that
  passed its drain case, so the margin is four edges. Removing the drain
  busy term alone from the enable is not caught, since the compute and
  gather terms cover the same cycles.
- Mutants that no test of the sign-off bench catches: the core's compute
  queue counter bit 2 (the count never passes 3), the early C read's
  condition, and three in the core gate's hold counter, which only keep
  the gate open: its top bit stuck at 1 (mutant 25), bit 2 of its next
  value inverted (94) and its non-zero test stuck at 1 (95). The gating
  testbench catches the behaviour of each of the three, with the fault
  patches `hold_stuck`, `hold_bit2` and `hold_term_open` applied to the
  RTL; the sign-off command's mutants themselves are not run against
  it. In the tile, a B queue entry written without
  a push and two C register writes that rewrite the value already held
  survive. Two branches of the tile's L4 exponent select (carry with a
  high or exact sum) are not reached.
- The core's timing models are not byte for byte repeatable: rebuilt from
  an empty build folder, the SS and FF models list the setup and hold arcs
  of `scan_en` for `hclk` and `clk` in the other order, with the same
  values (doc/handoff.rst, Views). Everything else that the rebuild wrote
  matched, time stamps apart.
- The tile is about a third over its planned cell count, most of it in the
  delay-mapped multiplier.
- Leaf clock nets route on the signal layers: the global router applies
  the M4 to M7 clock range only to clock nets that drive no register.
