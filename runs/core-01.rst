core-01: tile views and first synthesis of dmma_core
====================================================

The views of ``dmma_tile`` were written from the placed tile
(``build/dmma_tile/3_place.odb``, outline 51.408 x 155.250 um, ``BQ_DEPTH``
4), not from a routed one. They are estimates: wires are placement
estimates and the tile has no clock tree. ``make views BLOCK=dmma_tile``
writes the abstract and one Liberty model for each of SS, TT and FF, each
in an OpenROAD session that loads only that corner, from the functional
constraints read with ``::port_driver`` set to ``none``.

The abstract has 357 signal pins (A and drain pins on M4 and M6 at the west
and east edges, feeder, clock, reset and scan pins on M5 at the south edge)
and its supply pins on M6. The obstructions of ``write_abstract_lef
-bloat_occupied_layers`` stopped at the last shape, about 1 um below the top
edge, and also covered the implant layers. They are replaced by the whole
outline on M1 to M6.

The model of a tile without a tree states the delay of its unbuffered clock
nets as its internal clock latency (``max_clock_tree_path`` 678.8 ps at SS
and 326.2 ps at FF on this database). The core applies that latency as a
macro clock tree delay against its ideal clocks, and in a session with both
corners it took the SS value at FF as well. From the setup check at SS and
the hold check at FF between ``u_tile_6`` and ``u_tile_7``:

.. code-block:: text

    -438.8 -438.8 ^ u_tile_6/a_out_data[5] (dmma_tile)

.. code-block:: text

     678.8 -668.8   macro clock tree delay

.. list-table::
   :header-rows: 1

   * - check in the placed core
     - latency kept
     - latency zeroed
   * - arrival at ``u_tile_6/a_out_data[5]`` at SS
     - -438.8 ps
     - 240.0 ps
   * - hold required at ``u_tile_7/a_in_data[5]`` at FF
     - -675.1 ps
     - 3.8 ps

The latency is therefore set to zero in views written from a placed tile,
so that the core sees the tile as it was timed, with ideal clocks. Views from
the routed tile keep their latency.

.. list-table::
   :header-rows: 1

   * - model figure (pin bit 5, 1.44 fF load)
     - SS
     - TT
     - FF
   * - ``a_out_data`` clock to output
     - 215.5 ps
     - 144.0 ps
     - 104.2 ps
   * - ``a_in_data`` setup, hold
     - 41.8, -24.6 ps
     - 28.9, -17.7 ps
     - 23.4, -14.2 ps
   * - ``fd_data`` setup, hold
     - 114.2, -57.4 ps
     - 77.1, -44.6 ps
     - 58.4, -33.8 ps
   * - ``clk`` capacitance (unbuffered)
     - 65.3 fF
     - 69.5 fF
     - 76.0 fF

Two runs of ``make views`` on the same database gave identical files.

The core was synthesized flat at SS with the flow of the tile. The eight
tiles and the ten SRAMs are black boxes (``u_tile_0`` to ``u_tile_7``, and
``u_ram`` inside ``u_bank_a0``, ``u_bank_a1`` and ``u_bank_bc0`` to
``u_bank_bc7``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 11,541 (planned 14,000)
   * - buffers, ties
     - 617, 2
   * - cells without buffers and ties
     - 10,922
   * - flops
     - 4,371
   * - clock gates
     - 52
   * - SLVT cells
     - 245 (2.1%)
   * - LVT cells (the flops)
     - 4,409 (38.2%)
   * - cell area
     - 1,774.7 um2

By unit, the flops are 1,356 in the gather (16 FIFO words and the result
register), 1,332 in the four spine stages, 573 in the load path, 556 in the
eight slices and 551 in the sequencer, AHB slave, status and A feeder.
A second synthesis gave the same netlist. Synthesis takes 10 s. With the
later compute engine (core-02) the netlist has 11,539 cells, 10,920 without
buffers and ties, 4,374 flops and 219 SLVT cells (1.9%).
