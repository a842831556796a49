tile-01: first synthesis of dmma_tile
=====================================

The tile was synthesized flat at the SS corner from its RTL as first
elaborated (``BQ_DEPTH`` 8). Yosys ran without its own ABC pass and without
the kit's adder map, adders were mapped to Kogge-Stone prefix trees, and the
final ABC pass mapped for delay with a target of 900 ps over the LVT, RVT
and SLVT libraries. Flops are LVT (``DFFHQNx*``); ``DFFHQx4`` is barred since
it has no scan twin.

.. code-block:: text

   ABC: ... Gates = 31259 ... Area = 3235.97 ... Delay = 884.73 ps
   ABC: Start-point = pi2208 (... dfflibmap ...).  End-point = po455 (\u_fma.l1_aligned[29]).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 34,105
   * - buffers
     - 3,183
   * - ties
     - 1
   * - cells without buffers and ties
     - 30,921
   * - flops
     - 2,748
   * - clock gates (kit ICG from the RTL)
     - 28
   * - SLVT cells
     - 3,455 (10.1%)
   * - LVT cells
     - 3,136 (9.2%)
   * - cell area
     - 4,050.2 um2

The tile is 30,921 cells without buffers and ties against the planned
26,000, and 4,050 um2 against the planned 2,900 um2, so the outline is
larger than planned (tile-02). Every one of the 28 clock gates survived
synthesis. Synthesis takes 70 s.
