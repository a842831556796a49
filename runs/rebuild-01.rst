rebuild-01: both levels from a clean checkout
=============================================

Commit 4e07005 was cloned into an empty folder with an empty build folder,
and ``make place BLOCK=dmma_tile``, ``make views BLOCK=dmma_tile``, ``make
place BLOCK=dmma_core`` and ``make check_floorplan`` for both levels were run
at four threads. The run took 12 min 49 s.

.. list-table::
   :header-rows: 1

   * - figure
     - dmma_tile (tile-08)
     - dmma_core (core-05)
   * - synthesized cells, without buffers and ties
     - 34,688, 30,362
     - 11,539, 10,920
   * - die
     - 51.408 x 155.250 um
     - 530.928 x 211.410 um
   * - setup WNS and TNS at SS, ideal clocks
     - +121.3 ps, 0 ps
     - +272.2 ps, 0 ps
   * - hold WNS at FF, ideal clocks
     - +2.6 ps
     - -17.1 ps (SRAM inputs, before hold repair)
   * - SLVT share after placement
     - 2.6%
     - 0.4%

Both floorplan checks print ``floorplan and scan targets hold``: 139 west
and east pin pairs on the tile, eight tiles in the row with 973 pins facing
their partners, every flop a scan flop. The figures equal those of the
working tree (tile after its RTL change, core-04), so the placed databases
are rebuilt from committed files alone.

The worst tile paths end in the multiplier's M2 partial sums (+121.3 ps) and
the L3 normalize shift (+137.8 ps), the worst core path runs from
``res_ready`` to the gather's count (+272.2 ps). Not run: clock trees, hold
repair, routing, parasitic extraction.
