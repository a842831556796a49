tile-10: clock tree, routing and the first full sign-off of dmma_tile
=====================================================================

``make final BLOCK=dmma_tile`` took the placed tile of tile-09 through the
clock tree, global and detailed routing, fill and extraction to GDS, and
wrote its views. ``signoff run signoff/dmma_tile.toml --record`` then gave
SIGNOFF PASS on commit 8cccfd4 with 26 checks passed (frozen, macros,
antenna, rebuilt, levels, goals, faults and record not applicable).

Clock tree
----------

The tree is built from the south clock pin in LVT buffers (BUFx4 to BUFx12)
with wires estimated on M5, balanced across the 25 clock gates by the tree
builder. Setup is repaired at SS, then hold at FF with a margin of 15 ps
while ``scan_en`` is left free, so that the shift paths between neighbouring
scan flops are repaired in the same pass. That pass inserted 3,764 hold
buffers, most of them on the scan paths, and took the utilization from
56.6% to 61.8%.

Measured by flow/checks/clock_tree.tcl on the final layout with its SPEF,
without OCV derates, over all 2,668 registers:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest ps
     - latest ps
     - skew ps
     - worst clock slew ps
   * - SS
     - 257.0
     - 302.9
     - 45.9
     - 72.6
   * - TT
     - 186.2
     - 220.6
     - 34.3
     - 51.1
   * - FF
     - 147.0
     - 175.2
     - 28.2
     - 44.6

The figures are the same in ``func`` and ``shift``. Insertion at SS is 2.9 ps
over the 300 ps target and within the 350 ps limit. Skew is within the 60 ps
target. Sign-off's own clock check reads 47.0 ps of skew against its bar of
60 ps.

Routing
-------

Global routing (layers M2 to M6, adjustment 0.25) had no overflow, 256,514
um of estimated wire. Design and timing repair on its parasitics left setup
at +65.9 ps and hold at +11.5 ps with three more hold buffers. The detailed
router converged in five passes at 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14800.
   [INFO DRT-0199]   Number of violations = 3060.
   ...
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 196512 um.
   Total wire length on LAYER M2 = 47772 um.
   Total wire length on LAYER M3 = 94792 um.
   Total wire length on LAYER M4 = 30240 um.
   Total wire length on LAYER M5 = 23527 um.
   Total wire length on LAYER M6 = 178 um.

It took 33 minutes, most of it in the first pass. M6 is almost unused and M2
and M3 carry three quarters of the wire, so the layer adjustments are the
first thing to change for a faster route. ASAP7 has no antenna rules, and
``repair_antennas`` finds no diode cell in the kit.

Two faults seen on the way
--------------------------

The first sign-off run failed ``routing`` with 5,844 minimum-area markers on
M2 and 3,400 corner-spacing markers. The final stage had written the
database after ``extract_parasitics``, which drops the router's patches. The
database and the DEF are now written before extraction, and ``routing``
reports 0 violations.

The same run failed ``lvs`` on three M2 wires missing from the GDS. Each ends
in a stub shorter than half the wire width with no extension, such as
``( 13110 * ) ( 13113 * 0 )``. KLayout's DEF reader split such a wire
wrongly, and with joined paths it ended the wire at the stub and lost the
extension of the segment before it. flow/gds/trim_short_ends.py drops those
stub points from a copy of the DEF before streaming (three on this tile),
which leaves the union of the shapes unchanged. ``lvs`` then passed.

Sign-off figures
----------------

.. code-block:: text

   PASS  slack        30 of 30 items passed
         0.055951 ns, u_fma.l2_shift_select[3]$_DFF_P_/QN to u_fma.l3_normalize_shift[4]$_DFF_P_/D
         hold 0.007317 ns
   PASS  routing      0 violations, 0 shorts, 0 of 36580 signal nets open
   PASS  drc          ran 258 rules
   PASS  lvs          7 of 7 items passed (no LVS deck for asap7: metal and vias traced to the cells' pins)
   PASS  ir           0.176 % (at most 1), 1.23 mV
   PASS  power        8.674 mW on test=workload, TT, 100 % of 133434 pins annotated
   SIGNOFF PASS dmma_tile: 26 passed

.. list-table::
   :header-rows: 1

   * - figure
     - placed (tile-09)
     - final
   * - setup WNS at SS
     - +73.4 ps, ideal clocks
     - +56.0 ps
   * - hold WNS at FF
     - -7.8 ps
     - +7.3 ps
   * - standard-cell utilization
     - 56.6%
     - 61.9%
   * - SLVT share of cells
     - 2.6%
     - 2.7%
   * - cells, without fill
     - 36,241
     - 36,617

The layout picture is runs/dmma_tile_final.png. Not checked here: flat
timing at the top, the views against flat timing, and the idle power on
the final netlist, which are recorded with the core's runs.
