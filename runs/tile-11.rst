tile-11: hold buffers of dmma_tile at their cause
=================================================

``make final BLOCK=dmma_tile`` rebuilt the tile from its floorplan on commit
8ec719d. The floorplan, global placement and placement databases came out
byte for byte equal to those of tile-10, so every change below comes from the
clock stage on. ``signoff run signoff/dmma_tile.toml --record`` then gave
SIGNOFF PASS with 26 checks passed (lock, frozen, macros, antenna, rebuilt,
levels, faults and record not applicable; ``lock`` found no locked files to
compare in the checkout that ran it).

Cause
-----

The 3,767 hold buffers of tile-10 were sorted by the path that they sit on.
A buffer whose loads include a scan input counts with the scan paths.

.. list-table::
   :header-rows: 1

   * - path
     - tile-10
     - tile-11
   * - shift path, register to the next SI
     - 3,020
     - 158
   * - ``scan_in`` to the first SI
     - 15
     - 4
   * - input ports (``a_in_*``, ``dr_in_*``, ``fd_*``, ``rst_n``)
     - 648
     - 204
   * - register to register
     - 84
     - 71
   * - all, cell and area
     - 3,767 BUFx2, 274.6 um2
     - 437 HB4xp67, 44.6 um2

The chains were stitched by location at global placement, before the tree
existed, and 2,074 of the 2,664 shift paths ran between registers on
different clock leaves (different buffers driving their CLK pins). The
clock database of tile-10 was timed again with every hold buffer taken out,
on placement parasitics at FF with the SDC's 5% derates and hold
uncertainty of 10 ps:

.. list-table::
   :header-rows: 1

   * - shift paths
     - count
     - CLK to QN
     - SI hold
     - median slack
     - worst slack
     - under 15 ps
     - under 0
   * - same leaf
     - 590
     - 29.2 ps
     - 4.9 ps
     - 14.3 ps
     - 12.7 ps
     - 444
     - 0
   * - different leaves
     - 2,074
     - 29.7 ps
     - 4.9 ps
     - 6.6 ps
     - -24.1 ps
     - 1,859
     - 471

The wire from QN to the next SI adds about 0.1 ps. On a shared leaf the
common path removes the derates' difference, so these paths hold 12.7 ps or
more with no buffer, and the clock stage's 15 ps margin alone buffered 444 of
them. Across leaves the derates cost 8.2 ps at the median and up to 20.2 ps,
against 1.6 ps on a shared leaf.

For the margin, the hold slack of each endpoint was compared between the
repair's parasitics and the extracted layout of tile-10, at FF, for the
endpoints within 20 ps of the repair's target:

.. list-table::
   :header-rows: 1

   * - from
     - endpoints
     - median change
     - largest fall
   * - placement parasitics (clock stage)
     - SI 912, D 86
     - -0.5 ps, -1.0 ps
     - 8.5 ps, 8.4 ps
   * - global-route parasitics (route stage)
     - SI 770, D 128
     - -0.9 ps, -0.6 ps
     - 7.3 ps, 7.1 ps

The platform's dont-use list removes the HB cells with every other cell of
sub-unit drive, so hold repair took BUFx2. From the kit's RVT Liberty at FF,
with a 10 ps input slew and a load of 0.9 fF (one SI pin and a short wire):

.. list-table::
   :header-rows: 1

   * - cell
     - area
     - delay
     - delay per area
   * - BUFx2
     - 0.073 um2
     - 13.5 ps
     - 185 ps/um2
   * - HB1xp67
     - 0.058 um2
     - 15.6 ps
     - 267 ps/um2
   * - HB2xp67
     - 0.073 um2
     - 22.6 ps
     - 310 ps/um2
   * - HB3xp67
     - 0.087 um2
     - 30.4 ps
     - 347 ps/um2
   * - HB4xp67
     - 0.102 um2
     - 38.9 ps
     - 381 ps/um2

HB4xp67 has its A and Y pins at the two edges of a 7-site cell.

Fix
---

After the tree, ``stitch_by_leaf`` stitches each chain again in the same
sequence of clock leaves (flow/lib/scan.tcl, as in the core's flow), with the
same chain count, ports and the rule that a synchronizer flop never ends a
chain. 411 shift paths still cross leaves, and no shift path on a shared
leaf takes a buffer. Both hold repairs use a margin of 8 ps, which covers the
largest fall from global-route parasitics and all but the largest from
placement parasitics, which the route stage takes up. Both repairs may use
the HB cells, and took HB4xp67 throughout.

The first run of this change failed ``clocks`` at TT:

.. code-block:: text

   fail slew/func/TT: 61.307 ps (at most 60), u_fma.l4_row[0]$_DFF_P_/CLK; 1 of 2668 pins over

The tree of ``u_fma.clock_l4`` has 77 registers near its top and three near
y = 50 um, each on a leaf buffer 55 to 69 um away. Leaf nets route on the
signal layers, and this one ran 77 of its 89 um on M3. In tile-10 it had run
61 of its 87 um on M5, and the pin saw 39.2 ps. Two ``clk_regs`` leaves have
the same shape. Since then, every
register more than 40 um from its leaf buffer gets a copy of that buffer next
to it, fed from the buffer's own input net, whose long wire is a net between
clock buffers and routes on M4 to M6. A buffer left without a register is
removed:

.. code-block:: text

   [INFO FLW-0921] 1 registers moved from clknet_3_4__leaf_u_fma.clock_l4 to a copy of its buffer
   [INFO FLW-0921] 2 registers moved from clknet_3_0__leaf_u_fma.clock_l4 to a copy of its buffer
   [INFO FLW-0921] 2 registers moved from clknet_2_2__leaf_clk_regs to a copy of its buffer
   [INFO FLW-0921] 3 registers moved from clknet_2_2__leaf_clk_regs to a copy of its buffer
   [INFO FLW-0921] 7 registers moved from clknet_2_3__leaf_clk_regs to a copy of its buffer
   [INFO FLW-0917] chains 0, 1, 2, 3 stitched by clock leaf: 2074 leaf crossings before, 411 after, 0 buffers without a load removed
   [INFO RSZ-0046] Found 729 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 407 hold buffers.

The route stage added 30 more. A second run ordered the chains with an
order of its own, the leaves taken through strips of equal register count,
which left 329 crossings. It also gave SIGNOFF PASS, with 459 hold cells and
a detailed route of 27 min 53 s. It was not kept, because ``stitch_by_leaf``
does as well and the scan library then keeps one way to stitch by leaf.

Results
-------

Sign-off figures, with the own checks for insertion and skew (SS, no
derates) and the detailed router's own elapsed time at 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - tile-10
     - tile-11
   * - hold cells
     - 3,767
     - 437
   * - shift paths across leaves
     - 2,074 of 2,664
     - 411 of 2,664
   * - cells, without fill
     - 36,617
     - 33,291
   * - standard-cell utilization
     - 61.85%
     - 58.81%
   * - detailed route
     - 30 min 32 s
     - 30 min 57 s
   * - wire, vias
     - 195,270 um, 406,278
     - 196,160 um, 392,600
   * - setup WNS at SS, TT, FF
     - +56.0, +224.1, +274.4 ps
     - +68.0, +221.7, +270.6 ps
   * - hold WNS at SS, TT, FF
     - +29.3, +16.5, +7.3 ps
     - +27.6, +14.4, +6.0 ps
   * - insertion and skew at SS
     - 257.0 to 302.9 ps, 45.9 ps
     - 256.2 to 302.2 ps, 46.0 ps
   * - worst register clock slew at TT
     - 47.0 ps
     - 24.5 ps
   * - power on the workload at TT
     - 8.674 mW
     - 8.475 mW
   * - static IR drop
     - 0.176%
     - 0.158%

The timing figures are those of ``func``. Hold is the same in ``shift``, and
setup there is +8,818 ps at SS. The worst hold at FF is
``u_fma.m2_partial_3[9]`` to the SI of ``u_fma.l1_product[7]``, a shift path
across leaves. From the clock stage to the extracted layout the hold slack of
the SI endpoints within 20 ps of the target fell by 0.9 ps at the median and
by at most 7.8 ps, and that of the D endpoints by at most 2.9 ps.

The detailed route is no faster. Its first pass still leaves about 14,600
violations, and M2 and M3 still carry 70% of the wire, so the hold buffers
were not what made the route slow.

The tile's own checks of flow/signoff.sh pass on the final layout:
utilization 56.56% placed (within 59%) and 58.81% final, the clock tree
check, ``scan_sim`` (``dmma_tile: 4 passed, 0 failed``) and pin pairing (139
pairs). flow/check_floorplan.tcl on the final database finds four chains of
667 and every flop on a chain.

Not checked
-----------

The core was not rebuilt with this tile, so its sign-off, flat timing, the
views against flat timing, the core's scan simulation and the idle power
were not run, and ``make signoff`` was not run as a whole. The project's
clock check reports its worst clock slew at TT as 56.6 ps at the input of
``clkbuf_leaf_38_u_fma.clock_l3`` (51.1 ps in tile-10). It is a net between
clock buffers, which sign-off does not limit, and the check reports it
without a limit. The HB cells passed routing and the DRC deck, which sampled
36 of the die's 96 windows, as in tile-10.

In make signoff at 47183d4
--------------------------

The same tile databases were judged again by ``make signoff`` at commit
47183d4, with the views written anew (runs/views-02.rst) and the core built
on them (core-15e, runs/core-15.rst). ``signoff run signoff/dmma_tile.toml
--record`` gave SIGNOFF PASS with 27 checks: setup +68.0 ps at SS, hold
+6.0 ps at FF, +14.4 ps at TT and +27.6 ps at SS, clock slew 24.5 ps at TT,
port skew 22.4 ps at SS, static drop 0.12% on VDD and 0.16% on VSS, 8.475
mW on the workload at TT, coverage 100% of lines and 95.3% of branches,
mutants 30 of 30 and 17 of 20 (control), gate-level runs 22 of 22
(runs/excerpts/tile-11_signoff.txt). The views against flat timing agree
within 1.8 ps at SS, 1.4 ps at TT and 1.1 ps at FF in both modes
(runs/excerpts/tile-11_views_vs_flat.txt).
