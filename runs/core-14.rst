core-14: shift paths within a clock leaf, shared clock padding, smaller hold margins
===================================================================================

core-13b was signed off with 9,700 hold buffers in the core (7,613 from the clock stage) and 571
delay buffers that pad 131 register groups to a common clock arrival. This run finds where the
hold buffers came from, changes the clock stage at that cause, and rebuilds the core.

Where the hold buffers came from
--------------------------------

flow/sta/hold_buffers.tcl follows every hold buffer of a database down to the cells that its
chain feeds. On core-13b's clock stage (build/dmma_core/4_cts.odb at 8e9fbd1):

.. code-block:: text

   hold buffers in build/dmma_core/4_cts.odb: 7613, by the cells that their chain feeds
     3328  register SI
     1641  INVx1 + register SI
      850  BUFx2
      652  register D
      549  INVx1
      403  SRAM input

About two thirds feed a scan input. flow/sta/hold_paths.tcl then takes the clock stage just
before hold repair (the same script stopped there, SS arrivals from placement parasitics) and
counts, at FF with scan_en free as in repair, the endpoints under the margin: with the
constraints' derates, with the derates on clock paths only, and with none. The cost of the clock
derates over 0.05 is the uncommon clock path of the launch and capture clocks.

.. code-block:: text

   class      under 15 ps  clock derates only  no derates  clock derate  uncommon clock path
   register        1068          932               347         23.0 ps        460 ps
   scan            3165         2661              1650          9.3 ps        186 ps
   sram             395          366               313         16.5 ps        330 ps

   class      under 5 ps   clock derates only  no derates  clock derate  uncommon clock path
   register         551          495               278         32.0 ps        641 ps
   scan            1784         1416               254         12.2 ps        243 ps
   sram             341          329               274         16.1 ps        322 ps

So the finding holds for the shift paths. The chains were stitched at global placement, before
the tree existed, and 3,146 of their shift paths crossed from one clock leaf to another. Such a
path carries some 190 to 240 ps of uncommon clock path, 9 to 12 ps of derate, and with the 15 ps
margin almost every one was buffered. Without the derates only 254 scan endpoints were under a
5 ps margin.

The padding chains were tested on their own first. Moving the delay that every group below a
tree node needs ahead of that node, level by level from the port (flow/dmma_core/clock.tcl), cut
the delay buffers from 571 to 386 but left the hold picture as it was (3,116 scan, 1,057
register and 416 SRAM endpoints under 15 ps). The uncommon path of a shift path between two
groups is mostly tree, not padding. The register class is dominated by the ``ld_data`` inputs,
whose capture clock is late against the port budget (-79 ps at FF before repair), and the SRAM
class by the SRAM's own hold requirement. Both are constraints of the design, not of the tree.

The margin was measured, not taken. Between core-13b's clock stage and its extracted final
database, of the endpoints with under 30 ps of hold slack at the clock stage (FF):

.. code-block:: text

   pin   endpoints   1%      5%      median   lowest
   SI       4056    -8.9    -4.5     +5.0     -14.9
   D        1574    -8.4    -6.0    +10.9     -15.1

Changes
-------

* Clock stage: padding shared at tree nodes as above. After the tile branch, each of the core's
  chains is stitched again in its own order of clock leaves (``stitch_by_leaf`` in
  flow/lib/scan.tcl): within a stretch of the chain, flops of one leaf follow each other; steps
  over 60 um, where a chain turns or crosses a macro, stay as they were with their buffers. The
  first try also joined those turns anew, and a scan net ran 485 um across the tile row; the
  route stage's repair_design then placed buffers over the tiles (DPL-0036). Leaf crossings fell
  from 3,146 to 759. Hold repair at the clock stage takes a 5 ps margin instead of 15.
* Route stage: hold margin 10 ps instead of 20. The ECO stage repairs hold on the extracted wires
  with 8 ps after it.
* ECO stage: a delay chain can now sit above other chains. Chains are judged from the port down,
  each losing only what every branch below it can lose, with the stages that its ancestors lose
  taken off. On core-13's routed database the plan is unchanged (26 stages, the same chains).
* ECO stage: further rounds. The first ECO of this run repaired hold to +8.0 ps on its own
  timing, but the extracted result missed hold at FF by 7.7 ps at ``u_bank_bc6.u_ram/wd_in[6]``:
  the nets that it had routed again, the clock nets that lost stages among them, had been timed
  on estimates. The stage now extracts its routed result in a session of its own and repairs
  again, up to three more rounds, until hold at FF holds 2 ps.
* ECO stage: the count of nets routed again read 0 on core-12's database and 68 on core-13's,
  with the same code. It counted only the wires that the script itself removed. On core-12's
  database repair_timing -hold had already removed 73 wires (26,163 wired nets before it, 26,090
  after), on core-13's none. Run again on core-13's database up to that point, the script gave
  the same 68 as the ECO of core-13. The count now covers every net without a wire, which is what the router takes,
  and says how many the script removed.

Clock stage variants
--------------------

Each variant ran the clock stage on the same placed database and stopped before hold repair
(flow/checks/clock_tree.tcl on placement parasitics, no derates; hold from
flow/sta/hold_paths.tcl at FF; hold buffers from the stage's own repair). The insertion figures
are those of the estimate, which routing later makes about 75 ps faster at SS.

.. list-table::
   :header-rows: 1

   * - variant
     - delay buffers
     - insertion / skew at SS
     - skew at TT / FF
     - scan endpoints under 5 ps
     - hold buffers at the clock stage
   * - core-13 (groups padded alone, 15 ps margin)
     - 571
     - 658.2 / 86.7 ps
     - 69.3 / 59.0 ps
     - 1,784
     - 7,613
   * - shared padding
     - 386
     - 676.0 / 79.8 ps
     - 63.0 / 53.3 ps
     - not counted (3,116 under 15 ps)
     - not run
   * - shared padding, chains by leaf, 5 ps margin (landed)
     - 386
     - 676.0 / 79.8 ps
     - 63.0 / 53.3 ps
     - 180
     - 2,663

With the chains by leaf, 529 register and 341 SRAM endpoints stay under 5 ps before repair,
against 551 and 341 before; they are the input and SRAM hold requirements named above. The
idle share was not measured at the clock stage; the padding chains that it counts fell by a third.

Results
-------

The core was rebuilt from its floorplan by ``make signoff`` at commit 6def3c3 (core-14b) on the
tile-10 databases. An earlier build of the same clock and route stages (core-14a, d53431d) gave
identical clock-stage and route-stage results and is the run in which the ECO rounds were added.

.. code-block:: text

   stage          hold buffers   other
   clock              2,663      386 delay buffers, 759 leaf crossings in the chains
   route                613      global route without overflow, M6 the fullest layer at 17.1%
   ECO round 1          304      17 delay stages removed, 619 nets routed again
   ECO round 2           42      hold at FF -7.7 ps on the extracted wires before it, 112 nets
   ECO round 3            0      hold at FF +2.4 ps on the extracted wires
   detailed route  10 min 39 s at 8 threads (about 30 minutes on core-13)

``make signoff`` then gave SIGNOFF PASS on both levels: the tile with 27 checks, the core with 29,
both die-area goals included (runs/excerpts/core-14_signoff.txt). The core's sign-off figures:
setup +112.9 ps at SS, hold +4.6 ps at FF, +14.7 ps at TT and +24.7 ps at SS, clock slew 40.7 ps,
port skew 44.9 ps, static drop 1.75% on VDD and 1.54% on VSS, 157.3 mW on the workload at TT,
and 112,243 um2 of die. Of the project's own checks 19 passed; views against flat timing failed
as before (tile 32.7 ps at SS, the core's rst_n 534.2 ps). The core with its eight tiles idles at
6.3% of full load at SS (4.0% at TT), its own cells at 39.4%, their clock tree drawing 1.305 mW in
idle at SS against 1.476 mW on power-01.

Buffers are counted by name in the databases; the repair's own message gave 206 for the first
ECO round, its count having restarted during the round. The final core holds 3,622 hold buffers
against 9,735 on core-13b (flow/sta/hold_buffers.tcl on
each 6_final.odb); those whose chain feeds a scan input fell from 6,951 to 698.

.. code-block:: text

   clock tree at SS, TT, FF (flow/checks/clock_tree.tcl, no derates)
   corner  earliest   latest    skew
   SS       501.0     581.5     80.5
   TT       375.9     433.6     57.7
   FF       304.4     349.4     45.1

   flat timing (flow/sta/flat.tcl)        setup WNS   hold WNS
   func SS                                   56.0       11.4
   func FF                                  342.5        1.7
   shift SS                                 658.2       27.0
   shift FF                                 903.2        9.1

Insertion stands at 581.5 ps against the plan's 520 and the limit of 595. The tiles set it: their
registers sit 205 to 262 ps behind their clock pins at SS, and the pins are reached after the
core's tree has spread to its latest group, so the core's registers are padded to meet them.
A tree built as the plan's trunk, with the tile pins taken from it and the core's delay below
the taps, was not tried.

The excerpts are in runs/excerpts/core-14_signoff.txt, core-14_clock_tree.txt,
core-14_flat.txt, core-14_worst_paths.txt (the worst setup and hold path of each mode and
corner) and core-14_hold.txt; the picture is runs/dmma_core_final.png.

What was not checked
--------------------

* The tile was not rebuilt here; its hold buffers are unchanged at 3,767.
* The tile views still carry no derates and the core's hold repair still takes their hold
  constraints 12% larger; views against flat timing still fails (see the README).
* Flat hold at func FF is 1.7 ps, less than the 5.3 ps of core-13b.
* The flat ``shift`` figures above are nearly empty. With scan_en held at 1, OpenSTA passes no
  clock edge through the clock gates, so about 25,200 of the core's 25,700 register clock pins
  (tiles included) have no clock in flow/sta/flat.tcl's shift runs. Whether the sign-off tool's
  own shift runs are affected was not checked.
