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
