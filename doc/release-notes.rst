Bisoke-DMMA 1.0 release notes
==============================

Bisoke-DMMA 1.0 is the FP64 matrix-multiply core ``dmma_core`` for ASAP7 at
800 MHz, with its hard partition ``dmma_tile``, routed to GDS at both
levels. These notes are the draft for 1.0: ``signoff run --release`` has
not been run, and one target of the specification is still missed, the
match of the Liberty views to flat timing. The current build is run
tile-10 (commit 8cccfd4) for the tile and run core-14b (commit 6def3c3)
for the core, both SIGNOFF PASS. Figures without a run name below are of
core-13b (commit 8e9fbd1), the build before core-14b.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - contents
   * - RTL
     - rtl/: the tile, the core and the wrappers of SRAM, clock gate and
       synchronizer, with ``BQ_DEPTH`` set to 4
   * - reference model
     - model/: binary64 arithmetic and the command-level model, with their
       tests
   * - verification
     - tb/: the self-checking testbench of ``dmma_core``; tests/: the case
       generator and cases, the tile unit test, the four-state reset check
       and the landing checks
   * - constraints
     - constraints/: ``func`` and ``shift`` of each level
   * - flow
     - flow/: synthesis, floorplan, placement, scan, clock trees, routing,
       the core's ECO stage, fill, extraction, GDS, views, the project's own
       checks and the hand-off script
   * - sign-off
     - signoff/: configurations, the specification's limits and the list
       of open items
   * - documents
     - doc/: the plan, the interface specification, the design review, the
       integration notes and these notes
   * - records
     - runs/: the run records, the table of runs and the layout pictures
   * - hand-off views
     - not in the repository; ``make handoff`` writes GDS, LEF, Liberty at
       SS, TT and FF, netlists, SPEF and SDC of both levels with a manifest
       into build/handoff/ (integration notes, section Views)

Results against the specification
---------------------------------

.. note::

   Figures of runs tile-10 and core-13b, as recorded in runs/ and the
   README. They will be updated from the final sign-off run.

Timing figures are at SS with 5% OCV for setup and at FF for hold unless
stated. "Views" means the core timed with the tile's Liberty views, "flat"
means both levels timed with their netlists and SPEF (flow/sta/flat.tcl).

.. list-table::
   :header-rows: 1
   :widths: 22 20 40 18

   * - target
     - specification
     - result
     - run
   * - core clock
     - 800 MHz
     - setup +112.1 ps (views), +56.0 ps (flat); tile +56.0 ps
     - core-13b, tile-10
   * - fabric clock ``hclk``
     - 400 MHz, asynchronous
     - setup +733.1 ps (flat); crossings check passes
     - core-13b
   * - scan shift
     - 100 MHz
     - ``clk`` setup +8,863.7 ps at SS, hold +16.5 ps at FF (flat,
       ``shift``)
     - core-13b
   * - hold
     - met at FF and SS
     - core +6.4 ps at FF, +17.0 ps at TT, +28.0 ps at SS; tile +7.3 ps;
       flat +5.3 ps (``func`` FF)
     - core-13b, tile-10
   * - uncertainty, port delays
     - setup 40 ps, hold 10 ps; 625 ps on commands, 500 ps on loads,
       560 ps on results, 1.25 ns on AHB-Lite
     - as constrained; the sign-off ``sdc`` check passes
     - core-13b
   * - throughput
     - 256 cycles a step
     - 256 cycles (``bench_step_cycles``)
     - core-13b
   * - results
     - bit-exact against the model
     - every bench item passes (15 on the core, 14 on the tile), 5,496
       tile unit checks, 91 model tests
     - core-13b, tile-10, core-12
   * - gate-level runs
     - pass on the synthesized and final netlists
     - 22 of 22 on each level
     - core-13b
   * - coverage
     - 90% of lines and branches
     - tile 100% and 95.3%, core 100% and 98.5%
     - core-13b
   * - mutants
     - 85% of all, 70% of control
     - tile 30 of 30 and 17 of 20, core 29 of 30 and 18 of 20
     - core-13b
   * - tile size
     - about 26,000 cells, B queue 8 entries (4 to 16 acceptable)
     - 34,688 cells synthesized at 4 entries, 36,617 final without fill;
       the plan's estimate is corrected to the measured count
     - tile-10
   * - top size
     - about 14,000 cells
     - 11,539 synthesized, 24,133 final standard cells with the clock
       trees and hold buffers, without fill and taps
     - core-13b
   * - tile floorplan
     - 58% starting utilization, three times as tall as wide
     - 58.6% at floorplan, 61.9% final, 51.408 x 155.250 um
     - tile-10
   * - tile pins
     - A and drain pins west and east at matching offsets, feeder pins
       south
     - 139 of 139 west and east pairs at the same offset and layer; pin
       sides as planned
     - core-13b, tile-10
   * - tile routing
     - M1 to M6
     - routing check passes with M6 as top layer, 0 violations
     - tile-10
   * - channels
     - at most 10 um
     - 8.208 um between tiles, 9.600 um to the banks
     - core-12, core-13b
   * - core pins
     - commands and loads west, results east, AHB-Lite and clocks south
     - floorplan check holds on the final database
     - core-13b
   * - core routing
     - M1 to M7, power on M8 and M9
     - routing check passes with M7 as top layer and M9 as top supply
       layer, 0 violations
     - core-13b
   * - insertion delay
     - 350 ps in a tile, 595 ps from the core clock pin
     - 302.9 ps, 581.5 ps
     - tile-10, core-14b
   * - skew
     - 80 ps in a tile, 100 ps across the core
     - 45.9 ps, 80.5 ps
     - tile-10, core-14b
   * - clock slew
     - 60 ps at TT (sign-off limit)
     - tile 47.0 ps, core 40.2 ps
     - core-13b
   * - SLVT share
     - at most 35% of cells per block
     - tile 2.7%, core 0.4%
     - core-12, core-13b
   * - idle power
     - 15% of full load at most
     - core with its eight tiles 6.3% at SS (4.0% at TT); the top's own
       cells 39.4% at SS; tile alone 2.0% at TT
     - core-14b
   * - static IR drop
     - 3% per rail with 6 mW per SRAM, shared as 1% in the tile and 2% in
       the core
     - VDD 0.12% + 1.71% = 1.83%, VSS 0.18% + 1.55% = 1.73%
     - core-13b
   * - pin pairing
     - every west tile pin has its east partner at the same offset and
       layer
     - 139 of 139
     - core-13b
   * - Liberty views against flat timing
     - within 10 ps at SS, TT and FF
     - **missed**: tile up to 32.7 ps, core up to 534.2 ps on ``rst_n``
     - core-14b
   * - DRC, LVS, routing
     - clean
     - 0 DRC and 0 router violations on both levels, LVS passes
     - tile-10, core-13b
   * - scan
     - full scan, every chain shifts
     - every flop a scan flop; 4 tile chains of 667, core chains of 608
       or 609 and 113; 4 and 40 chains pass the shift simulation
     - core-12, core-13b
   * - reset
     - no unknown control output after reset
     - four-state simulation passes (5 of 5)
     - core-12, core-13b
   * - die area (locked goals)
     - tile 7,850 to 8,150 um2, core at most 113,000 um2
     - 7,981.1 um2 and 112,243 um2; both goals pass
     - tile-10, core-14b
   * - power on the workload
     - reported
     - core 157.8 mW at TT, of which about 83 mW is the SRAMs' estimate;
       tile 8.674 mW
     - core-13b, tile-10

The plan's own budgets are tighter than the specification in places. The
core's insertion delay (plan 520 ps) and skew (plan 90 ps) are within the
specification but not the plan, and so is the tile's insertion delay (plan
300 ps). The plan also asks for the registers behind the core's ports to
lie within 30 ps of their mean clock arrival. The sign-off ``clocks``
check holds them to 62.5 ps, and the farthest, ``u_gather.res_data[138]``,
is 42.9 ps early at SS (core-13b).

Known weaknesses
----------------

* The core's clock trees are built by bisection and padded to a common
  arrival on placement parasitics, and the ECO stage takes stages out of
  groups that come late on the extracted wires. Insertion delay has 13.5 ps
  left against its limit (core-14b).
* Hold repair leaves 3,622 buffers in the core (core-14b) and 3,767 in the
  tile, the tile's mostly on scan paths. Flat hold at func FF is 1.7 ps.
* The Liberty views carry no OCV derate and keep the late clock to output
  only. The core's hold repair takes the tile views' hold checks 12%
  larger to make up for it.
* The core's static drop is 1.71% against its 2% share, with its worst
  point at a clock repeater.
* Leaf clock nets route on the signal layers.
* The tile is a third over its planned cell count, most of it in the
  multiplier, and its detailed route takes 33 minutes at 8 threads with M6
  almost unused.
* The SRAM has only an abstract, a typical timing model and no layout, so
  its timing, power and IR figures are estimates and its layout must be
  merged at the chip level.
* The kit has one extraction corner, so SS, TT and FF use the same
  parasitics.
* The SDC files take ``at_mean_arrival`` from the sign-off tool.
* Mutants that no test catches: the core's compute queue counter bit 2,
  the drain's group start, the early C read's condition, and in the tile a
  B queue entry written without a push and two C register writes that
  rewrite the value already held. Two branches of the L4 exponent select
  are not reached.

Open items
----------

.. note::

   This list follows signoff/pending on the date of core-13b and will be
   updated from the final sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - ``views_vs_flat``
     - The views differ from flat timing by up to 32.7 ps on the tile and
       518.8 ps on the core's ``rst_n``, against 10 ps.
       ``write_timing_model`` writes no derate into the views.
   * - hand-off from a clean checkout
     - ``make handoff`` has run only on the existing build of tile-10 and
       core-13b.
   * - test patterns
     - No ATPG has been run, and the hand-off has no scan DEF.
