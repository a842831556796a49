tile-05: B queue depth from the first synthesis count
====================================================

The tile was synthesized at each end of the allowed range of ``BQ_DEPTH``
and at the planned depth, with the same RTL, scripts and tool versions
(``make synth BLOCK=dmma_tile`` in a scratch copy for each depth).

.. list-table::
   :header-rows: 1

   * - ``BQ_DEPTH``
     - cells
     - without buffers and ties
     - flops
     - clock gates
     - cell area (um2)
   * - 4
     - 33,030
     - 29,930
     - 2,492
     - 24
     - 3,870.1
   * - 8
     - 34,105
     - 30,921
     - 2,748
     - 28
     - 4,050.2
   * - 16
     - 36,458
     - 33,055
     - 3,260
     - 36
     - 4,374.5

Each step of four entries moves the tile by about 270 cells and 45 um2, so
no depth in the range brings it near the planned 26,000 cells. Depth 4 is
nearest, and ``BQ_DEPTH`` is set to 4. The tile stays about 27% over the
plan (29,930 cells without buffers and ties), almost all of it in the FMA
pipeline, so the planned size of the tile is corrected to the measured count
and nothing is padded or cut.

The whole bench was run at depth 4 (``signoff run signoff/dmma_core.toml
--only bench``): all 11 runs pass and the workload prints
``FIGURE step_cycles 256``, so the sequencer's B queue credit still keeps
the steps back to back with four entries.
