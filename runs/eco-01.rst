eco-01: the RESULTS register by functional ECO on core-16d
=========================================================

Release 1.2 adds ``RESULTS`` (doc/interface.rst, AHB-Lite registers) as a
functional ECO on the routed 1.1 core, core-16d, whose tile, tile-12, is not
touched. eco/results_count.patch holds the RTL, model, bench, case and
four-state check changes; ``make results`` applies it to a copy in
build/dmma_core_results/src, synthesizes the copy with the frozen script
(files.synth) and runs flow/dmma_core_results/eco.tcl on
build/dmma_core/5_eco.odb, the routed 1.1 database before fill. The final
stage, GDS and views then follow as for the core.

The stage in order:

1. flow/eco/cones.py compares the two synthesized netlists by simulation
   (65,536 patterns in chunks that lean to ones or zeros) and finds 98 new
   registers and 33 changed ones: ``u_host.ahb_hrdata[31:0]`` (word 5 of
   the read multiplexer) and ``u_status.snapshot[65]`` (BUSY). Their cones
   are copied under new names, ending early at 25 nets whose function the
   layout already has, such as the core's busy term, which the copied cone
   would otherwise rebuild across the die. 88 gates of the old cones lose
   their loads and are removed.
2. New cells go to the mean of their connected pins; each input is then
   hung on the nearest net of the buffered tree that it was given (a reset
   tree, say), and twelve start nets with four or more new loads, or loads
   more than 25 um away, feed them through a buffer of their own.
3. Each new register hangs on the nearest leaf of its clock group with fewer
   than 16 pins; beside a full leaf a copy of the leaf buffer is added on
   the same input net. Six leaves were added.
4. The new registers of ``clk`` are chained among themselves and cut into
   seven segments of 9 or 10, one a chain 32 to 38, and the 32 shadow bits
   form one segment in chain 39, each opening its chain at one place.
5. Start cells are locked in every legalization and marked do-not-touch
   for the repairs; slew and setup are repaired, then hold on the change's
   endpoints only. After routing, rounds on the extraction of the routed
   result put a kit hold cell ahead of every pin of the change under 5 ps
   of hold at FF until none is under 2 ps.
6. Only nets whose pins changed, and new nets, are routed. A stop on
   DRT-1231 removes only the named nets' wires; after five rounds the stage
   fails (FLW-1021) instead of routing every net again.

Estimate and goals
------------------

The estimate below was written when three development runs had stopped
ahead of routing and given the cone counts, before any run reached routing.
It went unchanged into the goals of signoff/dmma_core_results.toml at
a6140c3, ahead of eco-01a, the first build judged by the sign-off command.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - eco-01a
     - eco-01b
   * - cells_added
     - 525: 98 registers, 326 cone cells, 85 hold cells at the 1.1 rate of
       0.864 a register, 10 repeaters on the pulse path and busy term, 6
       leaves
     - at most 600
     - 441
     - 436
   * - cells_removed
     - 98 (the sweep of the development runs)
     - at most 150
     - 88
     - 88
   * - cells_resized
     - 0
     - none set
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
     - 0
   * - nets_rerouted
     - about 300 nets of the start whose pins change, and as many again
       that the router may move
     - at most 600
     - 683
     - 668

The estimate of ``nets_rerouted`` was wrong in kind. It counted the nets of
the start whose pins change (123 on eco-01a, 118 on eco-01b) with room for
the router's neighbours, but the sign-off figure also counts every new net
and every removed one: on eco-01b 145 changed, 436 new and 88 removed nets
(a comparison of the start's and the final DEF's routing). The router moved
27 nets whose pins did not change. The goal stays at 600 and the miss
stands in signoff/pending.

Builds
------

eco-01a (a6140c3) stitched each new register into a chain on its own, in
the middle of the shortest chain step near it, which opens the start's
chains at 98 places. eco-01b (f8b461e) chains the new registers among
themselves and opens each chain once. That took the figure from 683 to 668
only, because most changed nets are the start points of the new cones. A
third way was looked at without a build: the 32 read registers' old
functions lie inside the new ones, so each could keep its old cone and OR
in a term for word 5, but the new netlist has no net smaller than the whole
cone that makes up the difference, so every candidate was the full cone.

Development runs before eco-01a found these faults, each fixed before the
next run:

- The copied busy term rebuilt core_busy from the registers of every unit,
  with ``u_gather.res_valid`` driving a new wire across the die (670 ps of
  slew) and 331 ps of negative setup at SS into ``u_status.snapshot[65]``.
  The cones now end at nets of the layout with the same function.
- The stage read the constraints without the built-tree switch, so its
  repairs saw ideal clocks: it found no hold miss, and the final report
  then showed -19.1 ps at FF on new scan inputs.
- repair_design could not split start nets that gained new loads, since the
  old loads are do-not-touch (RSZ-3006); the new loads now sit behind
  buffers of their own. The same held for scan enables, which broke the
  320 ps slew limit on 17 new flops until their new loads were buffered.
- Hold repair stopped with RSZ-3009 on a scan input port's net and on new
  flops whose other loads are start cells; chain starts are no longer taken,
  and after routing the kit's hold cells go in front of the pins directly.
- One run was killed by the kernel when the machine ran out of memory.

Sign-off of eco-01b from an empty build folder (clean-1.2)
----------------------------------------------------------

A fresh clone whose build folder started empty built the tile and the 1.1
core (``make BLOCK=dmma_tile final`` and ``make BLOCK=dmma_core final`` at
9e45629): their final netlists, the core's routed database and the tile's
views are byte for byte those of tile-12 and core-16d. ``make signoff`` at
e640aaa then ran the ECO and every check. The ECO of this build added 438
cells where the development build of the same commit added 436; its hold
rounds found 9 misses on the first extraction against 10, so the repair
rounds are not exactly repeatable between runs.

.. code-block:: text

   SIGNOFF PASS dmma_tile: 27 passed
   SIGNOFF PASS dmma_core: 29 passed
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 88 changes
           note: clock_tree: frozen.except allows 104 changes
   PASS  equiv        6 of 6 items passed
   OPEN  goals        6 of 7 items passed
           fail nets_rerouted: 671 (at most 600)
   SIGNOFF OPEN dmma_core_results (not signed off): 29 passed; open: goals

.. list-table::
   :header-rows: 1

   * - figure
     - core-16d (1.1)
     - clean-1.2 (ECO)
   * - setup slack at SS, with the tile views
     - +121.0 ps
     - +84.1 ps
   * - hold slack at FF, TT, SS
     - +6.7, +15.1, +21.0 ps
     - +5.3, +11.5, +22.4 ps
   * - flat timing of both levels, setup at SS and hold at FF
     - +38.3 ps, +6.7 ps
     - +38.3 ps, +5.3 ps
   * - ``clk`` insertion and skew at SS
     - 583.4 ps, 75.9 ps
     - 593.8 ps, 86.3 ps
   * - clock slew at TT (sign-off)
     - 30.9 ps
     - 32.6 ps
   * - power on the workload at TT
     - 134.4 mW
     - 134.5 mW
   * - idle standard-cell power at SS (core and tiles)
     - 1.938 mW
     - 1.993 mW
   * - static IR drop
     - 1.30%
     - 1.30%
   * - standard-cell area
     - 2,760.1 um2
     - 2,819.1 um2

The latest ``clk`` sink is ``u_status.snapshot[70]`` at 593.8 ps, under a
leaf added beside the snapshot gate's copy (flow/checks/eco_clock_cells.tcl
on this build):

.. code-block:: text

   eco_results_leaf_0 sinks 16 arrival 141.9 ps  beside eco_results_leaf_1 138.3, ..._split_1_leaf_3 141.6
   eco_results_leaf_1 sinks  9 arrival 138.3 ps  beside ..._split_1_leaf_0 137.4
   eco_results_leaf_2 sinks 16 arrival 603.4 ps  beside eco_results_leaf_3 596.5, clkbuf_clk_leaf_7 603.8
   eco_results_leaf_3 sinks  5 arrival 596.5 ps  beside clkbuf_clk_leaf_7 603.8
   eco_results_leaf_4 sinks 16 arrival 613.4 ps  beside ..._split_1_leaf_3 614.8, ..._split_1_leaf_0 608.7
   eco_results_leaf_5 sinks  9 arrival 610.5 ps  beside ..._split_1_leaf_1 607.8
   66 new registers of clk: clock arrival 574.2 to 623.5 ps at SS
   32 new registers of hclk: clock arrival 139.2 to 143.0 ps at SS

Leaf arrivals are taken at the buffer outputs; the clock tree check reads
the arrivals at the register pins, from which its 593.8 ps latest sink
comes (the two scripts differ in derates). Leaves 0 and 1 are ``hclk``.

``make signoff`` took 97.4 minutes and reported 36 of its 38 steps
passed; the two failures are the ECO's sign-off verdict (OPEN) and its
scan shift simulation. Own checks on the ECO's layout: clock tree, SLVT
share, channels, flat timing in ``func`` and ``shift`` at SS and FF,
views_vs_flat (core ports within 0.05 ps, tile pins within 7.4 ps of flat
timing without the 64 tie cells), the four-state reset check
(6 of 6), the gating testbench on the final netlist (4 of 4) and with its
8 fault patches, and the idle power pass. The scan shift simulation passes
38 of 40 chains: chains 32 and 36 hold 619 and 620 flops, and
flow/scan/netlist.tcl expects the spare flop of ``clk`` on the
lowest-numbered chain. The same compiled simulation run once with those
two lengths swapped passed all 40. Both misses stand in signoff/pending,
and ``make release`` was not run on the ECO.

The layout picture of this build is runs/eco-01_final.png
(flow/layout_image.py, as for the core).

What was not done: a third routed attempt on ``nets_rerouted``, the
release run, and a repeat of the ECO to measure how far its figures move
between runs.

Superseded
----------

The ECO's layout does not ship. Once ``BUSY`` in the snapshot was widened
to the drain slots in the tile row and the slice read registers, release
1.2 was placed and routed in full from the patched sources instead
(runs/core-17.rst), so no third routed attempt on ``nets_rerouted`` was
made. The ECO stage stays in flow/dmma_core_results and flow/eco and runs
at commit 6152017.
