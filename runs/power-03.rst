power-03: idle power of the core with the core clock gate, 1.0 against 1.1
==========================================================================

The idle figure of the project is the standard-cell power of the core and
its eight tiles in the workload's idle window (5,986 to 8,385 ns), at SS,
by the method of runs/power-01.rst, and it must be at most 4.4 mW. Release
1.0 drew 6.137 mW (make signoff at 47183d4, tile-11 and core-15e). This
record compares it with release 1.1 (make signoff at 1459bbf, tile-12 and
core-16d), where ``flow/power/idle_power_core.sh`` ran as
``idle_power_dmma_core`` and passed:

.. code-block:: text

   tile_7 idle replay: window of 1919 cycles, 0 clock edges
   tile_7 idle registers          0 of  2668 clocked
   tile_7 idle tree buffers       0 of   160 toggling
   idle share at SS 2.3% (all standard cells of the core and its eight tiles), top alone 18.4%, tiles alone 1.1%
   idle standard-cell power at SS 1.938 mW against 4.4 mW, at TT 1.168 mW (the core and its eight tiles)

Two changes to the method came with the gate. The RTL trace records, for
each tile, whether its clock pin rose in each cycle, and each tile's
netlist replay takes a clock edge only in those cycles; the core's replay
checks the edges at the eight tile pins against the RTL at every cycle.
OpenSTA takes the activity of a clock network from the SDC clock and not
from the dump, so each tile's power session stretches the clock's period
by the ratio of cycles to edges in its window, and a clock without an edge
gets a period beyond the report's resolution. The tile's own idle replay
(``flow/power/idle_power.sh``) does the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - part (mW)
     - 1.0 SS idle
     - 1.1 SS idle
     - 1.0 TT idle
     - 1.1 TT idle
   * - top, clock tree
     - 1.303
     - 0.280
     - 1.616
     - 0.347
   * - top, sequential
     - 0.287
     - 0.146
     - 0.352
     - 0.180
   * - top, combinational
     - 0.467
     - 0.430
     - 0.593
     - 0.548
   * - top, leakage
     - 0.211
     - 0.220
     - 0.022
     - 0.023
   * - eight tiles, clock tree
     - 1.518
     - 0.000
     - 1.877
     - 0.000
   * - eight tiles, sequential
     - 0.198
     - 0.000
     - 0.241
     - 0.000
   * - eight tiles, leakage
     - 2.153
     - 0.861
     - 0.247
     - 0.071
   * - all standard cells
     - 6.137
     - 1.938
     - 4.947
     - 1.168
   * - SRAMs (excluded, estimate)
     - 22.809
     - 1.289
     - 22.809
     - 1.289

Under full load the standard cells draw 85.025 mW at SS (1.0: 94.764) and
106.778 mW at TT (1.0: 116.527), so the idle share is 2.3% at SS and 1.1%
at TT (1.0: 6.5% and 4.2%).

Where the saving comes from
---------------------------

The tiles' clock trees, 1.518 mW at SS in 1.0, stop entirely: no tile
clock pin rises in the 1,919 cycles of the window. Their leakage falls from
2.153 to 0.861 mW through the threshold voltage swap of tile-12. The top's
clock tree falls from 1.303 to 0.280 mW: what remains is the tree from the
``clk`` port to the core gate and to the free-running logic (reset
synchronizer, status, command write side and the gate's enable), which
still clocks in idle, and the ``hclk`` tree. The top's combinational power
stays, since the bench keeps changing the command, load and AHB-Lite data
in idle. The SRAMs' figure, from the typical-only SRAM view, falls from
22.809 to 1.289 mW because their clock pins see no edge.

What was not checked
--------------------

- The replays have no delays and show no glitches.
- The stretched tile clock is an average over the window; the tile's
  internal gates are judged by their enables' duty, not cycle by cycle.
- Each tile's SPEF is one extraction used at both corners, as in power-01.
- The limit check was seen to fail on release 1.0's reports
  (``idle standard-cell power 6.137 mW at SS is over 4.4 mW``).
