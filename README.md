# Bisoke-DMMA

Bisoke-DMMA is an FP64 matrix-multiply core for ASAP7 at 800 MHz. One step
computes D = A x B + C on a 4 x 8 block of IEEE binary64 values with K = 64,
as 2,048 fused multiply-adds that each round once to nearest even, with full
subnormals and one canonical NaN. The top level `dmma_core` holds eight
copies of the hardened partition `dmma_tile` in one row (tile j computes
column j), ten `fakeram_256x64` SRAMs, the sequencer, feeders, load path,
gather and an AHB-Lite slave. A step takes 256 cycles, back to back.

<img src="runs/dmma_tile_final.png" alt="dmma_tile, routed" width="120">

`dmma_tile` routed (run tile-10), 51.4 x 155.3 um, with its A and
drain pins on the west and east edges and its feeder, clock, reset and scan
pins on the south edge. The core's picture is runs/dmma_core_final.png
(run core-14b). In both, flow/layout_image.py draws scan flops blue, clock
gates red, buffers and inverters (hold buffers included) orange, other
logic grey, the routed clock nets pink and the pins green, and leaves out
fill, decap and tap cells. The core's tiles are blue-grey boxes and its
SRAMs green boxes. The placement pictures in runs/ come from an earlier
version of the script (runs/tile-02.rst).

## Status

The flow of this commit has not been signed off as a whole yet: the tile
is now built as tile-11 (chains by clock leaf, the kit's hold cells), the
Liberty views as in runs/views-02.rst, and the core on them without the
12% hold derate and with the clock changes of runs/core-15.rst, whose
final build was running when this was written. The figures below are
those of the earlier builds named in each row.

Both levels were routed to GDS and both were SIGNOFF PASS in one `make
signoff` at commit 6def3c3 (core-14b): `signoff run signoff/dmma_tile.toml`
on the tile-10 databases with 27 checks and `signoff run
signoff/dmma_core.toml` with 29, both die-area goals included. Of the
project's own checks in the same run, 19 pass and one misses, listed in
signoff/pending: the Liberty views against flat timing (up to 32.7 ps at
the tile's ports, 534.2 ps on the core's rst_n). The design as a whole is
therefore not yet signed off against every target of the specification.
RTL freeze is declared from commit e3c6770 (doc/plan.rst, section
Implementation status): an RTL change from then on names its reason, a
report, a review finding or a failing test, in its commit message.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput | 256 cycles a step at most | 256 (`FIGURE step_cycles`, sign-off goal) | core-12 | e0752ac |
| results against the model | bit-exact | every bench run passes on both levels (bench, 14 and 15 items), 5,496 tile unit checks, 91 model tests | tile-10, core-12 | e0752ac |
| gate-level runs | pass on the synthesized and final netlists | tile passes (22 of 22); core passes (22 of 22) | tile-10, core-12 | e0752ac |
| coverage, all runs | 90% of lines and branches | tile 100% / 95.3%, core 100% / 98.5% | tile-10, core-12 | e0752ac |
| mutants, all modules / control | 85% / 70% | tile 30 of 30 / 17 of 20, core 29 of 30 / 18 of 20 | tile-10, core-12 | e0752ac |
| tile size | 26,000 cells planned | 34,688 synthesized, 36,617 final without fill | tile-10 | 8cccfd4 |
| core size | 14,000 cells planned | 11,539 synthesized, 17,832 final with the trees and hold buffers, without fill and taps | core-14b | 6def3c3 |
| setup slack at SS | not negative | tile +56.0 ps; core +112.9 ps with the tile views, +56.0 ps flat | tile-10, core-14b | 6def3c3 |
| hold slack | not negative | tile +7.3 ps; core +4.6 ps at FF, +14.7 ps at TT, +24.7 ps at SS; flat +1.7 ps at func FF | tile-10, core-14b | 6def3c3 |
| tile insertion and skew | 350 ps (plan 300), 80 ps (plan 60) at SS | 302.9 ps, 45.9 ps | tile-10 | 8cccfd4 |
| core insertion and skew | 595 ps (plan 520), 100 ps (plan 90) | 581.5 ps, 80.5 ps at SS (57.7 ps at TT, 45.1 ps at FF) | core-14b | 6def3c3 |
| clock slew | 60 ps at TT (sign-off) | tile passes; core 40.7 ps | tile-10, core-14b | 6def3c3 |
| tile utilization and aspect | 58%, 3:1 | 58.6% at floorplan, 61.9% final, 51.408 x 155.250 um | tile-10 | 8cccfd4 |
| channels | 10 um at most | 8.208 um between tiles, 9.600 um to the banks | core-12 | e0752ac |
| west and east tile pins paired | same offset and layer | 139 of 139 pairs on the tile's LEF; the check fails on copies with one east pin moved by one track or to M5 (tests/cases/pin_pairing_faults.sh, runs/excerpts/pin_pairing_faults.txt) | core-14b | 6def3c3 |
| SLVT share | 35% per block at most | tile 2.7%, core 0.4% | core-12 | e0752ac |
| idle standard-cell power | 15% of full load at most | core with its eight tiles 6.3% at SS (4.0% at TT), the top's own cells 39.4% at SS; tile alone 2.0% at TT, on the final netlists | core-14b | 6def3c3 |
| static IR drop | tile 1%, core 2% | tile 0.18%; core 1.75% (VDD, at a repair buffer), 1.54% (VSS) | tile-10, core-14b | 6def3c3 |
| DRC, LVS, routing | clean | both levels: 0 DRC and 0 router violations, LVS (metal traced to cell pins) passes | tile-10, core-14b | 6def3c3 |
| power on the workload | reported | tile 8.674 mW, core 157.3 mW at TT | tile-10, core-14b | 6def3c3 |
| Liberty views against flat timing | within 10 ps | `func`: tile 0.6 ps; core 14.3 ps at SS (30 scan figures over 10 ps), 10.0 ps at TT, 8.1 ps at FF; `shift`: tile 0.6 ps, core 1.9 ps on the paths timed, most registers without a clock | views-01 | c2ecab2 |
| scan chains | balanced, every chain shifts | tile 4 x 667, core 7 x 608 or 609 and 1 x 113; 4 and 40 chains pass on the final netlists | core-12 | e0752ac |
| four-state reset | no X after reset | passes (5 of 5) | core-12 | e0752ac |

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

rebuilds both levels to GDS and views, runs `signoff run --release
--record` on the tile and then on the core, and runs the project's own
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
  registers come late on the extracted wires. Insertion is 581.5 ps at SS
  against 595 and the plan's 520, since the core's registers are padded to
  meet the tiles' registers, 205 to 262 ps behind their clock pins
  (runs/core-14.rst).
- Hold repair puts 2,663 buffers into the core at the clock stage, 613 at
  the route stage and 346 in the ECO stage, 3,622 in all, most of them on
  the input and SRAM hold requirements (runs/core-14.rst). Flat hold at
  func FF is 1.7 ps.
- The clock distribution above the gates never stops, so the top's own
  standard cells draw 39.4% of their full load in idle at SS. The core as a
  whole, tiles included, draws 6.3%, where the tiles' leakage is the largest
  part (core-14b; the parts in runs/power-01.rst). In the core's idle
  replay the tiles play back their RTL outputs, and each tile netlist runs on its own with its recorded
  ports. The bench keeps changing the command, load and AHB-Lite data in
  idle, and the cells behind those ports drew 0.507 of the 6.303 mW at SS
  on power-01.
- The `shift` constraints hold `scan_en` at 1, which reaches the clock
  gates' test enables, and OpenSTA then counts a gate's rising clock arc as
  disabled by that constant. 2,638 of the tile's 2,668 register clock pins
  and 25,233 of the core's 25,728 have no clock in `shift`, so flat timing
  and the views of `shift` time only the registers that no clock gate
  drives, and views_vs_flat fails in `shift`. With the scan
  flops' selects held at 1 instead of `scan_en`, every register of the tile
  is clocked (views-01).
- The views are measured with ideal transitions at their inputs and clock.
  In the core the tile pins see more, 42.5 ps at the clock pin and 67.3 ps
  at `scan_in[1]` of `u_tile_0` at SS, so the core's scan ports, whose
  paths pass through the tiles, differ from flat timing by up to 14.3 ps
  at SS. Views measured over input and clock transitions set at
  the tile's ports moved those figures about twice as far as flat timing
  and were not kept (views-01).
- The core flow still takes the tile views' hold constraints 12% larger in
  hold repair, which made up for the views that carried no derates, and
  its ECO stage scales the tile's internal clock latency by the late
  derate, which the views now carry.
- The core's static drop is 1.75% against 2% (core-14b), with the worst
  point at a repair buffer in the west block.
- Leaf clock nets route on the signal layers: the global router applies
  the M4 to M7 clock range only to clock nets that drive no register.
- Mutants that no test catches: the core's compute queue counter bit 2
  (the count never passes 3), the drain's group start, which only delays
  result beats, the early C read's condition, and in the tile a B queue
  entry written without a push and two C register writes that rewrite the
  value already held. Two branches of the L4 exponent select (carry with a
  high or exact sum) are not reached.
- The tile is about a third over its planned cell count, most of it in the
  delay-mapped multiplier, and 3,767 hold buffers, most on scan paths, took
  its utilization from 56.6% to 61.9%.
- The tile's detailed route takes 33 minutes at 8 threads with M2 and M3
  carrying three quarters of the wire and M6 unused.
