core-09: the core's final sign-off and the project's own checks
================================================================

The routed core of core-08, without the ECO, signed off on commit 18530d9
with the allowances and crossing entries added after core-08.
``signoff run signoff/dmma_core.toml --record`` gave SIGNOFF FAIL with 24
checks passed. The five failures are listed in signoff/pending with their
figures (runs/excerpts/core-09_signoff.txt):

.. code-block:: text

   FAIL  electrical   slew/func/SS: 5 pins over; worst place7662/A 0.419 ns (at most 0.32)
                      port_buffers: scan_in[33], scan_in[35], scan_in[36], scan_in[37]
   FAIL  slack        hold/func/SS: -0.03508 ns, scan_in[35] to u_spine_0.out_data[65]$_DFF_P_/SI
                      hold/func/FF: -0.021177 ns; 46 of 11203 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk: 0.12021 ns (at most 0.0625)
                      slew/func/TT: 92.369 ps (at most 60)
   FAIL  ir           drop/VDD: 3.7893 % (at most 2) at u_bank_a0.u_ram
   FAIL  gatesim      the tile's RTL assertions at the first clock edges
   PASS  structure, crossings, drc (0 violations), lvs, routing, placement, macros, grid, power (157.4 mW),
         equiv, rtl, bench, coverage, mutants (29 of 30, 18 of 20), levels, goals (256 cycles), sdc, ...

The tile's run of tile-10 stays SIGNOFF PASS, and ``levels`` reads it.

Clock tree on the final layout
------------------------------

flow/checks/clock_tree.tcl with the final SPEF, no OCV derates, tile
registers at their clock pin plus the internal latency of their view:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest ps
     - latest ps
     - skew ps
     - tile clock pins ps
   * - SS
     - 386.2
     - 654.7
     - 268.6
     - 295.2 to 309.7
   * - TT
     - 294.0
     - 485.7
     - 191.7
     - 222.8 to 235.5
   * - FF
     - 241.3
     - 391.6
     - 150.3
     - 180.9 to 193.0

Insertion at SS is 59.7 ps over the 595 ps limit and skew is over the
100 ps limit at every corner, in both modes. ``hclk`` spreads 12.6 ps at
SS. The worst clock slew is 170.6 ps at SS at the input of
``clkbuf_leaf_4_clk_regs``, a leaf of the ungated register tree. The tile
branch holds its eight pins within 14.5 ps.

Flat timing
-----------

flow/sta/flat.tcl read both final netlists, the core's SPEF and the tile's
SPEF once for each of the eight copies (98.2% and 99.3% of drivers
annotated), under the core's SDC:

.. code-block:: text

   flat func SS setup_wns 19.6 hold_wns -6.4
   flat func FF setup_wns 272.1 hold_wns -23.5
   flat shift SS setup_wns 679.6 hold_wns 39.3
   flat shift FF setup_wns 922.7 hold_wns 13.4

Hierarchical sign-off read +74.9 ps of setup at SS, flat timing +19.6 ps.
The worst hold path runs from the A feeder into tile 0
(``u_a_feeder.element_row[1]`` to ``u_tile_0/a_out_row[1]``, -23.5 ps at
FF), where the feeder's clock gate copy sits about 240 ps into the tree and
the tile's register later than its view says. The full worst paths are in
runs/excerpts/core-09_flat.txt.

Views against flat timing
-------------------------

flow/sta/views_vs_flat.sh compared each port's setup, hold and clock to
output in the Liberty views with flat timing of the same netlist:

.. code-block:: text

   views_vs_flat dmma_tile SS: 710 figures, 563 failures, largest difference 32.7 ps (dr_in_tag[0] setup)
   views_vs_flat dmma_tile TT: 710 figures, 508 failures, largest difference 24.0 ps (dr_in_tag[0] setup)
   views_vs_flat dmma_tile FF: 710 figures, 369 failures, largest difference 19.5 ps (dr_in_valid setup)
   views_vs_flat dmma_core SS: 1337 figures, 992 failures, largest difference 401.0 ps (rst_n setup)

With the derates removed on both sides the two agree to 0.0 ps, so the
difference is the views' own: ``write_timing_model`` leaves the OCV derate
out of setup and hold arcs, which the top does not derate, and keeps only
the late clock to output. ``rst_n`` of the core is bounded by a
``set_max_delay -ignore_clock_latency``, which the view turns into a setup
arc against the clock latency. The core's TT and FF comparisons were not
finished when this record was written.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (flow/checks/vt_share.tcl)
     - tile 2.7%, core 1.0% of cells
   * - tile utilization (flow/checks/utilization.tcl)
     - 56.6% placed, 61.9% final (floorplan sized at 58.6% with taps)
   * - channels (flow/checks/channels.tcl)
     - 7 x 8.208 um between tiles, 9.600 um from each tile to its bank
   * - pin pairing (flow/checks/pin_pairing.tcl on views/dmma_tile.lef)
     - 139 pairs, 0 faults
   * - scan shift at 10 ns on the final netlists (make scan_sim)
     - tile 4 passed, core 40 passed
   * - four-state reset (tests/xcheck)
     - passed
   * - idle power of the final tile (make idle_power)
     - 2.0% of full load (0.287 of 14.027 mW at TT)

Each own check was seen to fail once on a bad input while it was written
(a tightened limit, a missing file, a reconnected scan input, a renamed
port in a copy of a view). Not run: the core's idle share, which has no
replay of its own, and IR drop by any means other than the sign-off's.
