Bisoke-DMMA release notes
=========================

Release 1.2
-----------

Release 1.2 adds the ``RESULTS`` register at 0x014, the count of result
beats, read with ``STATUS``, ``STEPS`` and ``COMMANDS`` from one snapshot,
and makes ``BUSY`` in that snapshot cover every result beat still inside
the core (interface specification, AHB-Lite registers).
eco/results_count.patch changes the RTL, model, bench and cases in a copy
of the sources, and the core's own flow places and routes the patched core
(run core-17, runs/core-17.rst). The tile is that of release 1.1, and the
core keeps its outline and pins.

Release 1.2 is signed off. ``make signoff`` on a fresh clone whose build
folder started empty (run clean-1.3, commit aa5ab81) gave SIGNOFF PASS on
the tile (27 checks) and the 1.1 core (29), and every own check passed on
all three layouts; the release 1.2 configuration failed there only on a
stale pending row of the first 1.2 layout's ECO. With signoff/pending
emptied, ``signoff run signoff/dmma_core_results.toml`` on the same layout
gave SIGNOFF PASS with 29 checks (commit 132f91e), and ``make release``
gave SIGNOFF PASS on the tile (28 checks) and the release 1.2 core (30)
on the same layouts (runs/excerpts/release-1.2.txt).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - gain
   * - ``RESULTS`` at 0x014, counted two ``clk`` edges after each transfer,
       cleared by ``rst_n``
     - the driver can reconcile the beats it took with the steps it drained
   * - ``BUSY`` also covers both beat pulse registers, the drain slots in
       the tile row and the slice read registers
     - a snapshot that reads ``BUSY`` 0 counts every beat taken; before,
       ``BUSY`` could read 0 while the last beat of a drained step stalled
       at the result port was still in the tile row (bench test
       ``busy_poll``: 10 of 60 rounds)
   * - the patched core placed and routed in full
     - replaces the ECO layout of the first 1.2 build (runs/eco-01.rst),
       which missed its own goal on ``nets_rerouted`` (671 against 600)

Figures of core-17 against core-16d: setup +46.6 ps at SS (+121.0), hold
+5.0 ps at FF (+6.7), insertion 591.1 ps and skew 80.0 ps at SS (583.4 and
75.9), power 134.4 mW at TT (134.4), idle 1.918 mW at SS (1.938), IR drop
1.30% (1.30%), 18,656 cells without fill and taps (18,349). The scan
chains 32 to 38 hold 620 or 621 flops and chain 39 holds 145.

Release 1.1 (the sources outside the patch) keeps the ``BUSY`` gap: its
``BUSY`` can read 0 while a drained step's last beat is in the tile row.

Release 1.1
-----------

Release 1.1 recovers power in the clock distributions of both levels and
in the SRAM clocks. Its figures are those of run tile-12 for the tile and
run core-16d for the core. ``make handoff RUN=clean-1.1`` rebuilt both
levels from an empty build folder on a fresh clone of commit 1501b71 in
79.8 minutes, to the same netlists, DEF files and views, time stamps and
the order of two arcs apart (integration notes, section Views). On that
build, ``make signoff`` at commit 6642450 gave SIGNOFF PASS on both levels,
the tile with 27 checks and the core with 29, the power goals included,
with all 23 of the project's own checks passed and signoff/pending empty.
The release run of both levels (``make release``) then gave SIGNOFF PASS on
the same layouts, the tile with 28 checks and the core with 30. The first
``make signoff`` of these layouts, at 1459bbf, gave the same figures; its
views_vs_flat failed on five pins of ``u_tile_0``, where the tile's view is
pessimistic because the core ties that tile's ``dr_in_data`` low, and the
check now judges the tile pins against flat timing without those tie cells
(runs/views-04.rst).

Changes from 1.0
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - gain
   * - core clock gate ``u_gate_core`` at the clock root, enabled while a
       command, load, step, drain or result beat is pending, through reset
       and for eight edges after (doc/plan.rst, Clock gating)
     - idle standard-cell power of the core with its tiles at SS from
       6.137 to 1.938 mW; the tiles and the top's gated tree draw no
       dynamic power in idle
   * - a gate in each ``dmma_sram``, open only at an access and through reset
     - SRAM power on the workload at TT from about 83.0 to 68.73 mW
       (estimate, typical-only SRAM view)
   * - the tile's clock tree built by its flow: 160 buffers, no dummy loads
       (runs/tile-12.rst)
     - tile clock power on the workload at TT from 1.39 to 0.673 mW
   * - threshold voltage by slack after the tile's routing
     - tile leakage at SS in idle from 0.269 to 0.108 mW a tile
       (runs/power-03.rst); no SLVT cell left in the tile
   * - the tile's views as tables over clock and data transition and
       output load (runs/views-03.rst)
     - the core is timed through the tile at the transitions it presents;
       the release 1.0 views were optimistic by up to 90 ps of setup at slow
       tile input transitions

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

On the sign-off workload at TT (``power_mw``, the sign-off command's
figure; each tile counts at its own run's figure):

.. list-table::
   :header-rows: 1

   * - part (mW)
     - 1.0 (tile-11, core-15e, 47183d4)
     - 1.1 (tile-12, core-16d, 6642450)
   * - tile: clock / sequential / combinational / leakage
     - 1.39 / 1.68 / 5.41 / 0.02
     - 0.673 / 1.609 / 5.336 / 0.007
   * - tile total (goal 8.0)
     - 8.475
     - 7.618
   * - core: eight tiles
     - 67.80
     - 60.94
   * - core: ten SRAMs (estimate)
     - 82.98
     - 68.73
   * - core: top's clock / sequential / combinational
     - 2.047 / 1.320 / 1.670
     - 1.783 / 1.309 / 1.635
   * - core total (goal 148.0)
     - 155.82
     - 134.40

Idle and full load of the core's standard cells with its eight tiles
(flow/power/idle_power_core.sh; SRAMs excluded):

.. list-table::
   :header-rows: 1

   * - standard cells (mW)
     - 1.0 full load
     - 1.0 idle
     - 1.1 full load
     - 1.1 idle
   * - SS, top
     - 5.643
     - 2.268
     - 5.840
     - 1.077
   * - SS, eight tiles
     - 89.121
     - 3.869
     - 79.186
     - 0.861
   * - SS, all (idle goal 4.4)
     - 94.764
     - 6.137
     - 85.025
     - 1.938
   * - TT, all
     - 116.527
     - 4.947
     - 106.778
     - 1.168

runs/power-03.rst splits these figures by part.

Open items of 1.1
~~~~~~~~~~~~~~~~~

Nothing is open: signoff/pending is empty. What was aimed at and not
reached, and what else the README lists among its known weaknesses:

* Clock insertion stays above the plan's: 583.4 ps in the core at SS
  against 520, and 271.3 ps in the tile against the 250 ps aimed at for
  the core's sake (300 in the plan). The core's free-running tree carries
  81 padding stages; padding shared higher in the tree was not tried.
* The tile's tree has 120.8 ps of slew at the input of a tap buffer, where
  no limit applies.
* The tile's setup slack at SS is +38.3 ps (1.0: +68.0 ps) after the
  threshold voltage swap.
* ``repair_timing -recover_power`` stopped with signal 11 on the tile and
  is not used; the threshold voltages are swapped by slack instead.
* The core's SS and FF timing models are not byte for byte repeatable (the
  order of two ``scan_en`` arcs).

Release 1.0
-----------


Bisoke-DMMA 1.0 is the FP64 matrix-multiply core ``dmma_core`` for ASAP7 at
800 MHz, with its hard partition ``dmma_tile``, routed to GDS at both
levels. Its figures are those of run tile-11 for the tile and run core-15e
for the core, judged in one ``make signoff`` at commit 47183d4, and the
release run of both levels (``make release``, ``signoff run --release``)
gave SIGNOFF PASS on both levels on the same layouts, the tile with 28
checks and the core with 30, with nothing open.

Contents
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of the ``make signoff`` run at commit 47183d4 (tile-11, core-15e),
as recorded in runs/ and the README. Timing figures are at SS with 5% OCV
for setup and at FF for hold unless stated. "Views" means the core timed
with the tile's Liberty views, "flat" means both levels timed with their
netlists and SPEF (flow/sta/flat.tcl).

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - target
     - specification
     - result
   * - core clock
     - 800 MHz
     - setup +91.2 ps (views), +68.0 ps (flat); tile +68.0 ps
   * - fabric clock ``hclk``
     - 400 MHz, asynchronous
     - setup +781.9 ps at SS (flat); the crossings check passes
   * - scan shift
     - 100 MHz
     - flat ``shift``: setup +779.6 ps at SS, hold +3.6 ps at FF, every
       register clocked (flow/sta/shift_case.tcl)
   * - hold
     - met at FF and SS
     - core +3.6 ps at FF, +13.8 ps at TT, +24.5 ps at SS; tile +6.0 ps at FF, +14.4 ps at TT, +27.6 ps at SS;
       flat +3.6 ps at FF
   * - uncertainty, port delays
     - setup 40 ps, hold 10 ps; 625 ps on commands, 500 ps on loads,
       560 ps on results, 1.25 ns on AHB-Lite
     - as constrained; the sign-off ``sdc`` check passes
   * - throughput
     - 256 cycles a step
     - 256 cycles (``bench_step_cycles``)
   * - results
     - bit-exact against the model
     - every bench item passes (15 on the core, 14 on the tile), 5,496
       tile unit checks, 91 model tests
   * - gate-level runs
     - pass on the synthesized and final netlists
     - 22 of 22 on each level
   * - coverage
     - 90% of lines and branches
     - tile 100% and 95.3%, core 100% and 98.5%
   * - mutants
     - 85% of all, 70% of control
     - tile 30 of 30 and 17 of 20, core 29 of 30 and 18 of 20
   * - tile size
     - about 26,000 cells, B queue 8 entries (4 to 16 acceptable)
     - 34,688 cells synthesized at 4 entries, 33,291 final without fill
       and taps; the plan's estimate is corrected to the measured count
   * - top size
     - about 14,000 cells
     - 11,539 synthesized, 18,283 final standard cells with the clock
       trees and hold buffers, without fill and taps
   * - tile floorplan
     - 58% starting utilization, three times as tall as wide
     - 56.6% placed, 58.8% final, 51.408 x 155.250 um
   * - tile pins
     - A and drain pins west and east at matching offsets, feeder pins
       south
     - 139 of 139 west and east pairs at the same offset and layer; pin
       sides as planned
   * - tile routing
     - M1 to M6
     - routing check passes with M6 as top layer, 0 violations
   * - channels
     - at most 10 um
     - 8.208 um between tiles, 9.600 um to the banks
   * - core pins
     - commands and loads west, results east, AHB-Lite and clocks south
     - the floorplan check holds on the final database
   * - core routing
     - M1 to M7, power on M8 and M9
     - routing check passes with M7 as top layer and M9 as top supply layer, 0 violations
   * - insertion delay
     - 350 ps in a tile, 595 ps from the core clock pin
     - 302.2 ps, 576.2 ps at SS
   * - skew
     - 80 ps in a tile, 100 ps across the core
     - 46.0 ps, 67.3 ps at SS
   * - clock slew
     - 60 ps at TT (sign-off limit)
     - tile 24.5 ps, core 46.3 ps
   * - SLVT share
     - at most 35% of cells per block
     - tile 3.0%, core 0.5%
   * - idle power
     - 15% of full load at most
     - all standard cells of the core and its eight tiles 6.5% at SS (4.2% at TT); the top's own cells 40.2% at SS; tile alone 2.2% at TT
   * - static IR drop
     - 3% per rail with 6 mW per SRAM, shared as 1% in the tile and 2% in
       the core
     - VDD 0.12% + 1.62% = 1.74%, VSS 0.16% + 1.54% = 1.70%
   * - pin pairing
     - every west tile pin has its east partner at the same offset and
       layer
     - 139 of 139 on the released abstract; the check fails on copies with
       one east pin moved by a track or to M5
   * - Liberty views against flat timing
     - within 10 ps at SS, TT and FF
     - met: tile within 1.8 ps, core within 0.05 ps at every port, in ``func`` and ``shift`` at SS, TT and FF
   * - DRC, LVS, routing
     - clean
     - 0 DRC and 0 router violations on both levels, LVS passes
   * - scan
     - full scan, every chain shifts
     - every flop a scan flop; 4 tile chains of 667, core chains of 608
       or 609 and 113; 4 and 40 chains pass the shift simulation
   * - reset
     - no unknown control output after reset
     - four-state simulation passes (5 of 5)
   * - die area (locked goals)
     - tile 7,850 to 8,150 um2, core at most 113,000 um2
     - 7,981.1 um2 and 112,243 um2; both goals pass
   * - power on the workload
     - reported
     - core 155.8 mW at TT, of which about 83 mW is the SRAMs' estimate; tile 8.475 mW

The plan's own budgets are tighter than the specification in places. The
core's insertion delay (plan 520 ps) is within the specification but not
the plan, and so is the tile's insertion delay (plan 300 ps, 302.2 ps);
both skews meet the plan (core 90 ps, tile 60 ps). The plan also asks for the registers behind the core's ports to
lie within 30 ps of their mean clock arrival. The sign-off ``clocks``
check holds them to 62.5 ps: the farthest is 26.7 ps from the mean at FF (``u_load.input_data[227]``) and 25.4 ps at SS, within the plan's 30 ps.

Known weaknesses
~~~~~~~~~~~~~~~~

* The core's clock trees are built by bisection and padded to a common
  arrival on placement parasitics, and the ECO stage takes stages out of
  groups that come late on the extracted wires. The result depends on
  placement: a build of the same flow read 627.8 ps of insertion before a
  tree node's placement was corrected (runs/core-15.rst). Insertion delay
  has 18.8 ps left against its limit.
* Hold repair leaves 4,046 buffers in the core and 437 hold cells in the
  tile. Flat hold at FF is 3.6 ps.
* The tile's views follow no input or clock transition; the sign-off
  command times the core through them as given, while the core's own views
  and the project's flat timing do not depend on them.
* The core's static drop is 1.62% against its 2% share.
* Leaf clock nets route on the signal layers.
* The tile is a third over its planned cell count, most of it in the
  multiplier, and its detailed route takes about 31 minutes at 8 threads
  with M6 almost unused.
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
~~~~~~~~~~

Nothing is open: signoff/pending is empty, and every check of the project's
own passes in the ``make signoff`` at commit 47183d4. Items that the
specification does not require but that an integrator may expect:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - test patterns
     - No ATPG has been run, and the hand-off has no scan DEF.
   * - hand-off from an empty build folder
     - ``make handoff RUN=core-15e`` ran at commit 3b430f8 on the build
       that ``make signoff`` judged, where no stage was out of date; a
       rebuild of both levels from an empty build folder was not run for
       this release.

