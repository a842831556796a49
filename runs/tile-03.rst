tile-03: trial clock tree on the placed dmma_tile
=================================================

A tree of LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``) was built on the
placed database with M5 clock wire estimates, and the SDC was read again with
the tree marked as built, so port budgets count from the mean arrival. No
timing repair followed.

.. code-block:: text

   153.93         network latency u_fma.l2_product_carry[64]$_DFF_P_/CLK
          362.11 network latency rst_n_registered$_DFF_P_/CLK
          208.18 skew

.. list-table::
   :header-rows: 1

   * - figure
     - placed, ideal clocks
     - trial tree
   * - setup WNS at SS
     - +38.1 ps
     - -8.3 ps
   * - setup TNS at SS
     - 0
     - -16.1 ps
   * - hold WNS at FF
     - +2.6 ps
     - -49.1 ps
   * - hold TNS at FF
     - 0
     - -2,868.8 ps
   * - cells
     - 36,704
     - 37,387

The ungated registers (the reset register among them) sit 200 ps later than
the registers behind the 28 clock gates, which the tree builder balances only
coarsely. The latency exceeds the tile's 350 ps limit and the skew its 80 ps
limit, so the final tree needs its own structure. The trial serves the idle
power estimate only.
