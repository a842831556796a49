tile-02: floorplan and placement of dmma_tile
=============================================

The outline was sized from the synthesized cell area with every flop counted
as its scan twin, at 58% utilization and three times as tall as wide. After
the scan swap (2,748 flops to ``SDFHx*``, scan inputs tied low by 2,753 tie
cells that the chain stitching will remove) the core holds exactly that.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 50.976 x 152.280 um
   * - core
     - 48.816 x 150.120 um
   * - cell area at floorplan, taps and scan ties aside
     - 4,250.5 um2 (58.00%)
   * - with taps, with taps and ties
     - 58.55%, 60.20%
   * - placed cell area, taps and ties included
     - 4,342.3 um2 (59.3%)
   * - setup WNS and TNS at SS, ideal clocks
     - +38.1 ps, 0 ps
   * - hold WNS at FF, ideal clocks
     - +2.6 ps
   * - slew, capacitance, fanout violations
     - 0, 0, 0
   * - global route overflow
     - 0
   * - SLVT cells
     - 842 (2.3%)

Placement runs timing-driven and routability-driven global placement,
``repair_design``, detailed placement and ``repair_timing``, which found no
setup violation. The timing-driven placer resized most SLVT cells of the
netlist to RVT and still met timing.

Worst setup slack at SS by pipeline register, from ``reports/3_place.rpt``:

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - slack
   * - L1 to L2
     - ``u_fma.l2_aligned``
     - +38.1 ps
   * - M1 to M2
     - ``u_fma.m2_partial_0``
     - +66.8 ps
   * - L2 to L3
     - ``u_fma.l3_magnitude``
     - +88.7 ps
   * - L2 to L3
     - ``u_fma.l3_normalize_shift``
     - +109.2 ps
   * - S0 to M1
     - ``u_fma.m1_significand_b``
     - +133.7 ps
   * - L4 to accumulators
     - ``gen_row[*].value``
     - +137.4 ps
   * - drain fill
     - ``dr_out_data``
     - +264.5 ps
   * - pass register to ``a_out_data`` (800 ps outside)
     - port
     - +135.8 ps

The worst path starts at ``u_fma.l1_row[1]``, which selects the row's
accumulator or C register: three buffers carry it to 184 loads (290 ps),
then 16 cells of select and first alignment levels reach
``u_fma.l2_aligned[70]`` at 1,153 ps.

``repair_design`` leaves nets under case analysis alone, so the 2,777 scan
enable pins kept a slew of several nanoseconds. Lifting the case analysis on
``scan_en`` around ``repair_design`` built its tree:

.. list-table::
   :header-rows: 1

   * - repair_design
     - slew violations after it
   * - with ``scan_en`` under case analysis
     - 2,777
   * - with ``scan_en`` free
     - 0 (51 buffers on one net)

A second run from the floorplan gave the same figures to the last digit.
The layout is in ``dmma_tile_place.png``: scan flops blue, clock gates red,
buffers and inverters orange, taps and ties dark grey, other logic light grey,
pins green. Hold is not repaired before the clock tree, and nothing is routed.
