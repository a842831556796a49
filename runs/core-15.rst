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
   * - core-15a
     - internal latency with derates
     - as core-14b
     - final stage setup +102.3 ps at SS, hold +5.5 ps at FF; the clock tree check read
       612.5 ps of insertion and 98.0 ps of skew at SS, the latest sink a tile register
   * - core-15b
     - internal latency without derates, ECO scaling it by the late derate again
     - as core-14b
     - final stage setup +76.4 ps, hold +3.2 ps; the clock tree check read 627.8 ps of
       insertion and 123.6 ps of skew at SS, the latest sink
       ``u_gather.g_word[3].value[0]``
   * - core-15c
     - as core-15b
     - tree nodes at the point of their children's box nearest the parent, the tile branch
       included
     - final stage setup +133.3 ps at SS, hold +4.4 ps at FF; the clock tree check read
       642.1 ps of insertion and 134.9 ps of skew at SS, the tile pins spread from 302.8 to
       380.2 ps
   * - core-15d
     - as core-15b
     - as core-15c, the tile branch's nodes at their children's mean again
     - stopped during routing: the sign-off command's ``sdc`` check failed on the constraints'
       derate of 1.0 on the tile cells (runs/views-02.rst, section Derates on the views' cells)
   * - core-15e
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
