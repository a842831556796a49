tile-12: power recovery of dmma_tile in the clock tree and by threshold voltage
================================================================================

``make final BLOCK=dmma_tile THREADS=4`` rebuilt the tile from the placed
database of tile-11 on commit 9e1c9f9. The floorplan and placement are those
of tile-11, unchanged, so every change below comes from the clock stage on.
``signoff run signoff/dmma_tile.toml --only power,timing -j 4`` then passed
all 9 checks of those groups (SIGNOFF PARTIAL, since the other groups were
not run), with 7.67 mW on the workload at TT against the goal of 8.0 mW.

Cause
-----

The workload power of tile-11 was 8.475 mW at TT, of which 1.39 mW was the
clock tree. clock_tree_synthesis had built seven to nine buffer levels from
the port to the registers, with 450 buffers, 251 dummy loads (CKINVDC and
INV cells on leaf nets) and delay buffers to balance the gates' subtrees.
A replay of the workload on the clock-stage netlist of tile-11 put 1.91 mW
in the tree buffers and 0.21 mW in the dummy loads, out of 13.70 mW on that
replay's own scale. The hold cells drew 0.035 mW, so their number does not
matter for power. At SS, 82% of the cells were RVT, but every register, the
tree and the repair buffers were LVT and 925 cells SLVT, and they carried
most of the leakage.

Fix
---

The clock stage builds the tree itself (flow/dmma_tile/clock.tcl):

- The registers of the port and of each clock gate are clustered into
  leaves of at most 32 registers within 30 um, each on a BUFx12 at their
  centre. The leaves of a gate hang from one BUFx24 trunk, or from BUFx16f
  branches of up to 20 leaves each under it.
- Each clock gate moves to the centre of its leaves, so that its weak output
  drives a short wire. detailed_placement legalizes the moved cells.
- A BUFx24 root next to the clk pin drives BUFx12 taps, one for each group of
  gates within 25 um in y. The top is built twice. The second pass puts the
  gates whose registers saw the clock a stage (30 ps) or two earlier than
  the latest behind BUFx16f branch buffers and BUFx12 delay stages.
- Every tree net is timed with M5 wire, on which the router places it.

The copies of leaf buffers for registers over 40 um from their leaf (from
tile-11) are no longer needed, since no leaf spans more than 30 um.

The route stage repairs setup at SS to 30 ps of margin. After hold and
antenna repair, it swaps cells to a slower threshold voltage by slack,
first SLVT to LVT and then LVT to RVT, on the same footprints. Every data
cell, registers included, whose pins keep 40 ps of setup is swapped in one
pass. A swap is then undone if one of the cell's pins falls below 30 ps of
setup, or if the cell sits on the net of a register input that falls below
8 ps of hold. The parasitics are estimated again after every change,
because the timer otherwise keeps the delays of the old masters. The
clock tree and the gates keep their flavor.

Two problems were found before the kept run. On tile-11's global-route
database, the swap left hold at -11.9 ps on a shift path that holds no swapped
cell. The slower cells' smaller input pins had sped up the other loads of
the net. In the first full run, the swap ran before hold repair and checked
slack without estimating parasitics again. Global routing then ended at
-126.6 ps of setup, and that run was stopped before the detailed route.

.. code-block:: text

   [INFO FLW-0932] clock top: 4 taps, 0 branches, 26 endpoints, latest 0.0 ps
   [INFO FLW-0932] clock top: 4 taps, 2 branches, 26 endpoints, latest 280.6 ps
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 10 hold buffers.
   [INFO FLW-0941] SL to L: 927 of 927 cells kept, 0 rounds of undoing
   [INFO FLW-0941] L to R: 4379 of 5646 cells kept, 1 rounds of undoing

At the clock stage, timed on placement parasitics with the tree on M5 and
without derates, the new tree gave 220.4 to 270.4 ps at SS against 275.5 to
320.2 ps for tile-11's 4_cts.odb. A replay of the workload on each clock-stage
netlist (the project's tile replay, run on 4_cts.odb with placement
parasitics, by a script kept outside the repository) gave 12.563 mW against
13.628 mW at TT under full load. Its clock part was 1.113 mW against 2.169 mW.
The global-route estimate of leakage at SS, with default activity, fell from
0.177 to 0.076 mW with the swap (reports/5_leakage_before.rpt and
5_leakage_after.rpt).

Results
-------

Tile-11 figures are those of its record. Tile-12 figures are from the
sign-off run above and from the project's own checks on the final layout.
Insertion and skew are the clock tree check's (SS, no derates, extracted
parasitics).

.. list-table::
   :header-rows: 1

   * - figure
     - tile-11
     - tile-12
   * - power on the workload at TT
     - 8.475 mW
     - 7.670 mW
   * - clock, sequential, combinational, leakage
     - 1.39, 1.68, 5.41, 0.02 mW
     - 0.716, 1.618, 5.336, 0.007 mW
   * - tree buffers (and dummy loads)
     - 450 (251)
     - 160 (27 BUFx24, 2 BUFx16f, 131 BUFx12) (0)
   * - insertion and skew at SS
     - 256.2 to 302.2 ps, 46.0 ps
     - 221.9 to 271.3 ps, 49.4 ps
   * - insertion and skew at TT, FF
     - not recorded
     - 170.0 to 210.2 ps, 40.2 ps; 138.9 to 176.0 ps, 37.1 ps
   * - register clock slew at TT
     - 24.5 ps
     - 39.1 ps
   * - port skew at SS
     - 22.4 ps
     - 26.9 ps
   * - setup WNS at SS
     - +68.0 ps
     - +38.3 ps
   * - hold WNS at FF, TT, SS
     - +6.0, +14.4, +27.6 ps
     - +7.6, +17.6, +28.4 ps
   * - hold cells
     - 437
     - 320
   * - LVT, RVT, SLVT cells
     - not recorded
     - 1,439 (4.4%), 31,194, 0
   * - utilization placed, final
     - 56.56%, 58.81%
     - 56.56%, 57.57%
   * - wire, vias
     - 196,160 um, 392,600
     - 193,032 um, 387,848
   * - replay at SS idle, one tile: total, leakage
     - 0.484 mW, 0.270 mW
     - 0.241 mW, 0.107 mW

The last row comes from the same replay script on each tile's final netlist
and SPEF, not from the core's idle power run. Times eight, the tiles'
leakage in idle would fall from about 2.16 to 0.86 mW. The timing figures are
those of ``func``. Hold is the same in ``shift``, and setup there is +8,788
ps at SS. The worst setup path runs from ``u_fma.l2_shift_select[1]`` to
``u_fma.l3_normalize_shift[4]``.

The project's own checks, run the way flow/signoff.sh runs them, pass:
the clock tree check, the threshold voltage share (SLVT 0.0% of cells,
within 35%), and utilization of 56.56% placed (within 59%) and 57.57% final.

Open
----

- The tile's insertion at SS is 271.3 ps. This is 31 ps less than tile-11,
  but above the 250 ps that the core's new root clock gate needs. From the
  pin to the root, then to a tap and the gate, the tree already takes 120 to
  140 ps at SS, because the taps are up to 130 um from the pin at the south
  edge.
- The worst clock slew anywhere in the tree is 120.8 ps at SS and 119.4 ps at
  TT, at the input of a tap (``clkbuf_top_tap_1/A``). That is on the root's
  long net, between clock buffers. Sign-off limits only the register clock
  pins (39.1 ps at TT), and the clock tree check reports this figure without
  a limit. Tile-11 had 56.6 ps at such a pin.
- Setup at SS is +38.3 ps on the tile alone. The 25 ps goal leaves 13.3 ps of
  room for the core's flat timing.

Not checked
-----------

Sign-off ran only the power and timing groups. The layout, logic, function
and project groups did not run, so DRC, LVS, antennas, IR drop, equivalence
and gate-level simulation were not checked on this layout. The detailed
route ended with 0 violations. scan_sim, pin pairing and
flow/check_floorplan.tcl were not run. The core was not rebuilt with this
tile, so its flat timing, its clock tree and the core's idle power run were
not checked. ``repair_timing -recover_power 100`` at the clock stage stopped
on signal 11 and is not used.

Sign-off in make signoff
------------------------

``make signoff`` at 1459bbf judged this layout with core-16d
(runs/core-16.rst). The tile is SIGNOFF PASS with 27 checks, among them
DRC, LVS, equivalence, gate-level simulation and IR drop (0.18%), with
7.618 mW on the workload at TT (clock 0.673, sequential 1.609,
combinational 5.336, leakage 0.007 mW). The project's own checks on it
pass: the shift simulation of its four chains, pin pairing (139 of 139),
utilization, the clock tree check, and its views against flat timing
within 2.5 ps at every port, corner and mode. The floorplan check holds on
the final database. In the core, flat timing reads +38.3 ps of setup at
SS, the same as the tile alone, and +6.7 ps of hold at FF
(runs/excerpts/tile-12_signoff.txt).
