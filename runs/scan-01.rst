scan-01: chains stitched by placement
=====================================

After global placement each flop's clock is traced back through the clock
gates to ``clk`` or ``hclk``, and the scan flops of each domain are ordered
by location into balanced chains. The tile uses a serpentine over vertical
strips, two strips a chain, so every chain starts and ends near the south
edge. The core's scan ports stand together near x = 40 um, so each core
chain takes an equal angle around them and runs out and back; a serpentine
there left the chain ends far from the ports and gave -7.7 ps on
``scan_out[36]``. The last flop of a chain drives the buffer that held
``scan_out`` low, and the tie cells on the SI pins are removed.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - chains
     - length
   * - dmma_tile
     - clk
     - 0 to 3
     - 667
   * - dmma_core
     - clk
     - 32 to 38
     - 608 and 609
   * - dmma_core
     - hclk
     - 39
     - 113

Chains 0 to 31 of the core pass through the tiles. No lockup latch is
needed, because each chain stays on one clock and ``scan_en`` opens every
clock gate.

``make scan_sim`` shifts a walking one, a walking zero and random bits at
10 ns through every chain of the placed netlist in Icarus Verilog and
expects each pattern at ``scan_out`` exactly the chain length later,
inverted once a flop. On the clean checkout of 1361688 it gives
``dmma_tile: 4 passed, 0 failed`` and ``dmma_core: 40 passed, 0 failed``.
The core run checks chains 0 to 31 only as wires through a stub of the tile,
whose own run covers their contents. With one SI reconnected in a scratch
database the tile run gave ``3 passed, 1 failed`` and the floorplan check
``chain 1 breaks after 298 flops``; a core chain ending on
``u_reset_sync.stage1`` gave ``chain 32 ends on the synchronizer stage``.

.. list-table::
   :header-rows: 1

   * - figure at SS and FF, ideal clocks
     - tile before (tile-08)
     - tile after (tile-09)
     - core before (core-05)
     - core after (core-06)
   * - setup WNS
     - +121.3 ps
     - +73.4 ps
     - +272.2 ps
     - +249.3 ps
   * - hold WNS
     - +2.6 ps
     - -7.8 ps
     - -17.1 ps
     - -13.5 ps

The tile's worst setup path is still the functional one into
``u_fma.m2_partial_0``. The new tile hold misses run from the ``scan_in``
ports straight to the first SI, whose minimum input delay is 0, and are left
with the core's SRAM input misses to hold repair after the clock tree. One
slew miss remains in the core (343 ps against 320 ps on a repair buffer).
