core-02: floorplan and placement of dmma_core
=============================================

The core was floorplanned around the tile views of core-01 and placed at
1.25 ns with the flow of the tile: timing-driven and routability-driven
global placement, ``repair_design``, detailed placement and
``repair_timing``. Clocks are ideal and nothing is routed.

Outline
-------

The tile is 51.408 x 155.250 um, 33.7 um taller and 10.9 um wider than the
planned 40.5 x 121.6 um, so the die grows from the planned 480 x 180 um.

.. list-table::
   :header-rows: 1

   * - width
     - um
   * - core margins, west and east
     - 2 x 2.160
   * - west block: logic strip, A banks (16.720), A feeder strip (8.640)
     - 40.608
   * - tile row: 8 x 51.408 + 7 channels of 8.208
     - 468.720
   * - east block: gather and result port
     - 17.280
   * - die
     - 530.928

.. list-table::
   :header-rows: 1

   * - height
     - um
   * - core margin, south
     - 2.160
   * - B/C bank, upright
     - 42.000
   * - band for the clock trunk and the load spine, to the M4 and M6 track
       grid (0.192 um) at 53.760
     - 9.600
   * - tile
     - 155.250
   * - rounding of the core to whole rows, core margin north
     - 0.240 + 2.160
   * - die
     - 211.410

The channels are 8.208 um (19 columns of 0.432 um, the M5 and site grid),
so that every tile lies on the same track grids and each east pin faces its
partner across a straight channel on the same layer and track. The rows in
the channels were removed, since only the pass connections cross them.

Each bank slice holds its B/C bank in R0 at the east end of the slice, under
the east part of its tile (bank 0 at x 77.436 um), with its pins on the
west edge facing the feeder and write logic, which has the channel and the
western 34.7 um of the tile width under the tile's south pins. The two A
banks stand mirrored (MY) in the west block at x 17.408 um, one above the
other around the middle of tile 0's A pins (y 49.68 and 93.84 um), with
their pins facing the A feeder strip next to tile 0. Every macro has a halo
of 1.08 um, which also cuts the rows.

The power grid has the rails and a lower grid for the core's own cells, a
grid over every SRAM, M7 straps that reach the tile supply pins on M6 and
the mesh on M8 and M9, whose straps are the core's supply pins. Vias above
M6 use a cut pitch of 0.078 um (V6, V7) and 0.114 um (V8).

.. list-table::
   :header-rows: 1

   * - layers
     - straps
     - width
     - pitch
   * - M1, M2
     - rails
     - 0.018 um
     - 0.54 um
   * - M5, M6
     - lower grid of the core
     - 0.120, 0.288 um
     - 5.4 um
   * - M5, M6 over each SRAM
     - macro grid, joined to the SRAM pins on M4
     - 0.120, 0.288 um
     - 2.16, 5.4 um
   * - M7
     - to the tile pins (V6) and the mesh (V7)
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh
     - 1.6 um
     - 21.6 um

``cmd_*`` and ``ld_*`` pins are spread over the west edge and ``res_*`` over
the east edge, alternating M4 and M6. On the south edge (M5) the AHB-Lite
pins, ``hclk``, ``hresetn`` and the chains 32 to 39 lie under the west
block, each tile's chains under the logic of its slice, and ``clk``,
``rst_n`` and ``scan_en`` in the middle of the row.

.. code-block:: text

   die                      530.928 x 211.410 um
   tile row                 468.720 x 155.250 um at (42.768, 53.760), channels 8.208 um
   free area                27167.0 um2
   cell area                2092.4 um2
   utilization of free area 7.70%

Placement
---------

The placement was run twice. The first run took the RTL at full size as
first committed. The second took the later RTL, in which the compute engine
reads the next step's C once the current step has issued 16 elements
(11,539 cells, 10,920 without buffers and ties, 4,374 flops), and a second
``repair_design`` after ``repair_timing``, since the first flow had left one
slew 2 ps over its limit on a long net from the load input register to the
spine. The figures below are those of the second run.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - placed
     - placed, first run
   * - setup WNS, TNS at SS
     - +275.6, 0 ps
     - +272.2, 0 ps
     - +111.5, 0 ps
   * - hold WNS, TNS at FF
     - -16.8, -4,290.1 ps
     - -17.1, -4,269.9 ps
     - -21.1, -4,593.9 ps
   * - slew violations
     - 4,442
     - 0
     - 0
   * - standard cells, taps and ties included
     - 24,516
     - 24,619
     - 24,645
   * - their area, of the rows
     -
     - 2,675.4 um2 (9.8%)
     - 2,666.0 um2 (9.8%)
   * - SLVT cells
     - 91 (0.4%)
     - 91 (0.4%)
     - 93 (0.4%)
   * - global route overflow
     -
     - 0
     - 0

Setup is timed at SS with the tile's SS view and the SRAM's typical view
derated by 10%, hold at FF with the FF view, and clocks are ideal.
``repair_timing`` found no violation. The global route that is not kept used
7.5% of M2, 8.7% of M3, 7.4% of M4, 4.1% of M5, 15.7% of M6 and 0.4% of M7,
so no soft blockage was needed at any macro mouth.

The worst setup path comes from the result port's ready, which the interface
specification gives 625 ps outside and which acts in its own cycle:

.. code-block:: text

                 625.0  625.0 ^ input external delay
     1    5.3   29.3   11.6  636.6 ^ res_ready (in)
     2   11.7   77.9   50.9  687.5 ^ input4745/Y (BUFx2_ASAP7_75t_L)
     6    5.0   44.4   77.6  765.1 ^ _12441_/Y (OR2x2_ASAP7_75t_R)
     1    0.9   35.0   24.4  789.5 v _12451_/Y (NOR2x1_ASAP7_75t_R)
     1    1.1   20.8   43.1  832.5 v _12452_/Y (AO21x1_ASAP7_75t_R)
     1    0.9   16.1   47.3  879.8 ^ _12453_/Y (XNOR2x2_ASAP7_75t_R)
     1    0.7   14.7   30.3  910.2 ^ _12454_/Y (AND2x2_ASAP7_75t_R)
                14.7    0.0  910.2 ^ u_gather.count[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                             272.2   slack (MET)

In the first run the placer put ``u_gather.result_pop``, the register
through which the credit returns to the drain a cycle late, at x 240.8 um,
halfway between the gather and the drain in the west block, so that
``res_ready`` crossed about 270 um through three buffers in its own cycle
(+111.5 ps). In the second run the register sits beside the gather
(x 512.7 um, +360.3 ps). Should the margin shrink once the tree exists, a
region that holds it there moves the long wire into the credit's full cycle.

.. list-table::
   :header-rows: 1

   * - path class at SS
     - worst endpoint
     - slack
   * - from ``res_ready``
     - ``u_gather.count[0]``
     - +272.2 ps
   * - register to register
     - ``u_command.cmd_ready``
     - +338.3 ps
   * - outputs
     - ``res_valid``
     - +448.9 ps
   * - into SRAM pins
     - ``u_bank_a1.u_ram/wd_in[12]``
     - +486.8 ps
   * - into tile pins
     - ``u_tile_0/dr_in_valid``
     - +574.0 ps
   * - from tile pins
     - ``u_tile_1/dr_in_tag[0]``
     - +689.5 ps
   * - from SRAM pins
     - ``u_a_feeder.element_data[59]``
     - +837.2 ps

No long path comes from the RTL. Every one of the 307 hold violations at FF
is an SRAM input (296 ``wd_in``, 10 ``addr_in``, 1 ``ce_in``), which needs
50 ps of hold after an ideal clock. The worst, -17.1 ps, runs from
``u_spine_1.out_data[40]`` through one inverter to
``u_bank_bc2.u_ram/wd_in[40]``. Hold is repaired once the tree exists.

.. list-table::
   :header-rows: 1

   * - registers
     - x (um)
     - y (um)
   * - ``u_load.input_data`` (256)
     - 3.1 to 8.0
     - 32.1 to 169.3
   * - ``u_a_feeder.element_data`` (64)
     - 36.3 to 38.1
     - 58.0 to 113.4
   * - ``u_gather.res_data`` (256)
     - 520.1 to 527.3
     - 21.3 to 189.0
   * - ``u_gather.g_word`` (1,024)
     - 515.9 to 526.8
     - 57.0 to 187.4
   * - ``u_slice_0.fd_data`` (64)
     - 69.8 to 83.4
     - 47.8 to 51.8
   * - ``u_spine_0`` to ``u_spine_3`` data (1,280)
     - 74.2 to 312.0
     - 23.2 to 47.0

The port, feeder and gather registers lie beside their pins. The four
spine stages lie in the band between their sources and their banks rather
than at their slices (``u_spine_3``, which feeds banks 6 and 7 at x 435 and
495 um, at x 188 to 292 um), since no path asks for more: into the SRAM
pins the slack is +486.8 ps.

A second run of the whole flow from the floorplan gave the same placed DEF
and report. ``signoff run signoff/dmma_core.toml --early
build/dmma_core/3_place.odb`` gave SIGNOFF PARTIAL, with lock, placement
(taps), constrained, exceptions and sdc passed. It notes that the 32 tile
scan outputs have no driver in the views yet and that ``rst_n`` is timed by
its ``set_max_delay`` alone. The layout is in ``dmma_core_place.png``
(macros light grey, M5 and M6 straps blue).

Not done or unchecked: the clock trees, hold repair, routing and scan
stitching; the drop on the grid (M8 and M9 have no resistance in the
platform) and the design rules of its vias, which only sign-off reads;
the views are those of the placed tile.
