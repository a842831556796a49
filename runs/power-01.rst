power-01: idle share of the whole core, tiles included, at SS and TT
====================================================================

The idle share of the core had been taken over the top's own standard cells
only (38.3% at TT on core-13b), with the tiles playing back their RTL
outputs. The specification's limit covers the whole core, so
flow/power/idle_power_core.sh now also simulates the final netlist of every
tile and adds its power. The run used commit 99b2d1d on the final databases
of tile-10 and core-13b (8e9fbd1):

.. code-block:: text

   POWER_CORE_OUT=build/power_core bash flow/power/idle_power_core.sh

It took 16 min 3 s of wall time with four jobs at a time, and 19 min 52 s on
a first run that also built the Verilator bench. A second run gave the same
figures.

Method
------

The workload runs on the RTL under Verilator 5.046 and records the core's
ports at every input change, and the ports of each tile instance, with its
scan inputs, at every falling edge of ``clk``. Icarus Verilog 13.0 then runs
two kinds of replay on the final netlists:

- the core's netlist, whose tiles play back their recorded outputs, with the
  core's outputs compared with the RTL at every falling edge and the tiles'
  inputs from the load window on;
- each tile's netlist on its own, driven by that tile's recorded inputs, with
  its outputs compared at every falling edge.

Each window of each replay is dumped and read onto its block's final
database and SPEF in one OpenROAD 26Q2 session, which reports power with the
kit's SS (0.63 V, 100 C) and TT (0.7 V, 25 C) Liberty. The parasitics are
read once for each corner, because ``read_spef`` without ``-corner``
annotates the first corner only. Without that, the TT figures of a tile came
out 3% lower in clock switching than in a session of TT alone.

.. code-block:: text

   core load replay: 3831 cycles, outputs checked on 3831, 0 mismatches
   core load replay: tile inputs checked on 2047, 0 mismatches
   core idle replay: 6707 cycles, outputs checked on 6707, 0 mismatches
   core idle replay: tile inputs checked on 4923, 0 mismatches
   core idle annotated pins 71607
   core idle registers        385 of  4374 clocked
   core idle clock gates        4 of    90 open
   core idle tree buffers     719 of  1112 toggling
   tile_7 idle replay: 6707 cycles, outputs checked on 6707, 0 mismatches
   tile_7 idle annotated pins 134042
   tile_7 idle registers         30 of  2668 clocked
   tile_7 idle clock gates        0 of    25 open
   tile_7 idle tree buffers      32 of   544 toggling

Every replay passed, and every pin of all 18 sessions took its activity
from its window's dump.

Results
-------

.. list-table::
   :header-rows: 1

   * - part (mW)
     - SS full load
     - SS idle
     - TT full load
     - TT idle
   * - top, clock tree
     - 2.085
     - 1.476
     - 2.590
     - 1.830
   * - top, sequential
     - 1.576
     - 0.287
     - 1.922
     - 0.352
   * - top, combinational
     - 2.187
     - 0.459
     - 2.740
     - 0.582
   * - top, leakage
     - 0.192
     - 0.223
     - 0.020
     - 0.023
   * - eight tiles, clock tree
     - 13.653
     - 1.456
     - 16.852
     - 1.800
   * - eight tiles, sequential
     - 17.248
     - 0.199
     - 21.046
     - 0.243
   * - eight tiles, combinational
     - 58.747
     - 0.000
     - 74.356
     - 0.000
   * - eight tiles, leakage
     - 1.591
     - 2.205
     - 0.181
     - 0.250
   * - all standard cells
     - 97.279
     - 6.303
     - 119.706
     - 5.079
   * - SRAMs (left out)
     - 22.876
     - 22.809
     - 22.876
     - 22.809

.. code-block:: text

   idle share at SS 6.5% (all standard cells of the core and its eight tiles), top alone 40.5%, tiles alone 4.2%
   idle share at TT 4.2% (all standard cells of the core and its eight tiles), top alone 38.3%, tiles alone 2.0%

The idle share is 6.5% at SS against the specification's 15%, so
``idle_power_dmma_core`` passes. The top's own figures at TT are those of
core-13b. The eight tiles differ by less than 0.3% from each other (11.383
to 11.416 mW under full load and 0.481 to 0.484 mW in idle at SS). The
SRAM figures come from the kit's typical-only SRAM view and are estimates.

Where idle power goes
---------------------

At SS the tiles' leakage is the largest part of the idle figure, 2.205 of
6.303 mW (35%). Leakage of all cells is 2.428 mW (39%), and it is higher in
idle than under full load because it depends on the cells' states. The two
clock distributions come next, 1.476 mW in the top and 1.456 mW in the
tiles, where only the 32 buffers above each tile's closed gates still
switch. Combinational power of the top, 0.459 mW, comes mostly from the
command, load and AHB-Lite data that keep changing in idle. The cells from
those inputs up to and including their first registers draw 0.507 mW of
dynamic power in idle.

The top's clock cells were split by their place in the tree, from the
per-instance power of the core's idle dump at SS (one session on this run's
dump with a script that is not kept in the repository). A cell counts as
idle below when no register under it sees a clock edge in the window and
every clock gate under it stays closed. SRAM and tile clock pins count as
busy.

.. list-table::
   :header-rows: 1

   * - top clock cells, SS idle (mW)
     - idle below
     - busy below
     - total
   * - padding chains (551 BUFx2 stages)
     - 0.259
     - 0.279
     - 0.538
   * - tree from the ``clk`` port
     - 0.077
     - 0.434
     - 0.510
   * - ungated leaves
     - 0.000
     - 0.251
     - 0.251
   * - tile branch
     - 0.000
     - 0.135
     - 0.135
   * - clock gates and the trees below them
     - 0.043
     - 0.008
     - 0.051
   * - other repeaters and ``hclk``
     - 0.000
     - 0.023
     - 0.023
   * - total
     - 0.379
     - 1.130
     - 1.509

Gating was not implemented. A gate at the top of each of the 39 padding
chains and 7 tree branches whose cells are all idle below would stop their
dynamic power, 0.353 mW at SS (0.440 mW at TT), while their leakage stays.
This would take the share to about 6.1% at SS (3.9% at TT) and the top's
own share from 40.5% to 35% at SS, before the cost of the new gates and of
their enables, which would be the OR of the enables of the gates below.
With the SRAM clock pins also stopped in idle the same rule finds 0.537 mW
(5.9% at SS). The rest of the top's tree feeds the 385 registers that are
clocked in idle, the SRAMs and the tiles, and could only be cut by gating
those registers or adding a per-tile gate.

What the figure leaves out
--------------------------

- The replays have no delays and show no glitches, so combinational power
  under full load is low. This raises the share.
- The tiles' replays apply their inputs at the falling edge, and the tiles in
  the core's replay change their outputs 20 ps after the rising edge. This
  moves transitions but does not change their number.
- The core's nets that the tiles' outputs drive count only through the
  4 fF port load in the tile's SDC, since the core's session puts them on
  the tile view, which has no power.
- The SPEF of each block is one extraction, used at both corners.

The check was seen to fail on bad inputs: with a limit of 5% it stopped on
``idle share 6.5% at SS is over 5%``, with one tile's idle SS report removed
it stopped on the missing file, and a tile replay with one output bit of
its port record flipped ended with ``REPLAY FAIL`` (1 mismatch).
