core-15: the core on tile-11 and views from flat timing, without the tile hold derate
====================================================================================

core-14b was signed off on tile-10 with tile views that carried no derates, and its flow took
the views' hold constraints 12% larger to make up for it. This run builds the core on tile-11
(runs/tile-11.rst) with the views of views-02 (derates in the arcs, early clock-to-output arcs,
no output pin capacitance, internal latency without derates), without the 12% derate in the
clock, route and ECO stages, and with the leaf stitching of the scan chains shared by both
levels in flow/lib/scan.tcl. It took five builds.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - tile views
     - core clock
     - result
   * - core-15a (fe6f69e)
     - internal latency with derates
     - as core-14b
     - final stage setup +102.3 ps at SS, hold +5.5 ps at FF; the clock tree check read
       612.5 ps of insertion and 98.0 ps of skew at SS, the latest sink a tile register
   * - core-15b (58d076d)
     - internal latency without derates, ECO scaling it by the late derate again
     - as core-14b
     - final stage setup +76.4 ps, hold +3.2 ps; the clock tree check read 627.8 ps of
       insertion and 123.6 ps of skew at SS, the latest sink
       ``u_gather.g_word[3].value[0]``
   * - core-15c (1cbd370)
     - as core-15b
     - tree nodes at the point of their children's box nearest the parent, the tile branch
       included
     - final stage setup +133.3 ps at SS, hold +4.4 ps at FF; the clock tree check read
       642.1 ps of insertion and 134.9 ps of skew at SS, the tile pins spread from 302.8 to
       380.2 ps
   * - core-15d (00888dd)
     - as core-15b
     - as core-15c, the tile branch's nodes at their children's mean again
     - stopped during routing: the sign-off command's ``sdc`` check failed on the constraints'
       derate of 1.0 on the tile cells (runs/views-02.rst, section Derates on the views' cells)
   * - core-15e (fdd23f1, judged at 47183d4)
     - setup and hold arcs with derates, clock-to-output arcs without; the core's constraints
       derate the tile cells as every cell
     - as core-15d
     - see Results

core-15a: the ECO stage compares late arrivals and puts the tile registers at the tile pin's
arrival plus the view's internal latency. With the latency derated early on its minimum, the
tiles' earliest register came 21 ps earlier than under the late derate, and the tile branch kept
one delay stage more (the tile pins at 320.3 to 337.5 ps at SS, against 296.1 to 310.9 ps on
core-14b). The views now carry the latency without derates (runs/views-02.rst).

core-15b: the clock stage's groups before padding reached 701.5 ps at SS with the derates
(FLW-0946 round 0), against 623.1 ps on core-15c, and the latest were the four gather groups in
the north-east corner (680.0 to 682.1 ps mean arrival, build/dmma_core/reports/4_cts_groups.txt).
Their clock ran from the branch node ``clkbuf_clk_1_1`` at (512, 90) um down to
``clkbuf_clk_1_1_0`` at (482, 52) um, which flow/dmma_core/clock.tcl had placed at the mean of
its two children, one towards the slice feeders in the south and one towards the gather gates,
and from there back north-east to (518, 154) um: about 130 um of wire more than the direct way.
The ECO stage took 49 delay stages out elsewhere, but the gather groups had no padding to lose,
so the insertion stayed at the gather registers.

core-15c: a tree node now sits at the point of its children's bounding box nearest to its
parent, which for two children is also the point of least wire. At the clock stage on the same
placed database the latest group before padding came at 623.1 ps instead of 701.5 ps, and after
padding the core's registers sat at 642.9 ps (middle of their range) instead of 698.8 ps, with
415 delay buffers instead of 343; the hold repair's message gave 3,000 buffers at the clock
stage against 2,420. The same rule moved the nodes of the tile branch, the tree that feeds the
eight tile clock pins without padding, and unbalanced it: the tile pins spread over 77 ps, and
the west tile's registers set the insertion. core-15d keeps the rule for the register trees and
the mean for the tile branch. core-15e, the build signed off, has the same clock stage as
core-15d on the views and constraints of views-02; its clock stage put the core's registers at
619.9 ps (middle of their range) with 389 delay buffers and the tile branch at 3 delay stages.

Results
-------

``make signoff`` at commit 47183d4 judged tile-11 and core-15e: SIGNOFF PASS on both levels, the
tile with 27 checks and the core with 29, both die-area goals included, and all 21 of the
project's own checks passed (runs/excerpts/core-15_signoff.txt, tile-11_signoff.txt). The core's
sign-off figures: setup +91.2 ps at SS, hold +3.6 ps at FF, +13.8 ps at TT and +24.5 ps at SS,
clock slew 46.3 ps at TT, port skew 26.7 ps, static drop 1.62% on VDD and 1.54% on VSS, 155.8 mW
on the workload at TT, 112,243 um2 of die, coverage 100% of lines and 98.5% of branches, mutants
29 of 30 and 18 of 20. The core with its eight tiles idles at 6.5% of full load at SS (4.2% at
TT), its own cells at 40.2%.

.. code-block:: text

   stage          hold buffers   other
   clock              2,538      389 delay buffers, 748 leaf crossings in the chains (3,102 before)
   route                794      global route without overflow
   ECO, two rounds      714      8 delay stages removed and 1,237 nets routed again in round 1;
                                 hold at FF -7.2 ps on the extracted wires after it, +2.7 ps
                                 after round 2
   final              4,046      18,283 cells without fill and taps

Buffers are counted by name in the databases (flow/sta/hold_buffers.tcl on 4_cts.odb,
5_route.odb and 5_eco.odb); the repair's own messages undercount them, as before. The core
holds 424 more hold buffers than core-14b. Which paths the additional ones serve was not
analysed; the tile views now give an early clock-to-output arc, which core-14b's views lacked,
and no longer take their hold constraints 12% larger, which act in opposite directions.

.. code-block:: text

   clock tree at SS, TT, FF (flow/checks/clock_tree.tcl, no derates)
   corner  earliest   latest    skew
   SS       508.9     576.2     67.3
   TT       372.0     431.8     59.7
   FF       288.4     351.3     62.9

   flat timing (flow/sta/flat.tcl), every register clocked in shift
                                          setup WNS   hold WNS
   func SS                                   68.0       24.5
   func FF                                  315.9        3.6
   shift SS                                 779.6       24.5
   shift FF                                 965.3        3.6

Views against flat timing (flow/sta/views_vs_flat.sh, every port in ``func`` and ``shift``):

.. code-block:: text

   level      mode    SS       TT       FF      figures
   dmma_tile  both    1.8      1.4      1.1     710 a corner and mode
   dmma_core  both    0.0      0.0      0.0     1,337 a corner and mode (each under 0.05 ps)

The core's views come from flat timing, so their agreement shows that the model, its derates
and its tables reproduce that timing at the ports; the tile's come from OpenROAD's timing of its
database.

The excerpts are in runs/excerpts/core-15_*.txt and tile-11_*.txt (flow/excerpts.py: sign-off
lines, worst setup and hold path of each mode and corner, clock tree, views against flat timing,
congestion after global route, buffer counts, and for the core flat timing), with the mean
clock arrivals in runs/excerpts/core-15_mean_arrival.txt; the picture is
runs/dmma_core_final.png.

What was not checked
--------------------

* The core-15b and core-15c figures come from one-off runs of flow/checks/clock_tree.tcl on
  those databases, which were not kept.
* Which paths the 424 additional hold buffers serve was not analysed.
* The idle stimulus is the bench's, which keeps the command, load and AHB-Lite data changing in
  idle (runs/power-01.rst).
* ``make release`` ran the release bars on the same databases after this run; see the README.
