views-02: every register clocked in shift, the core's views from flat timing
=============================================================================

views-01 left the views of both levels against flat timing with two misses:
in ``func`` 30 figures of the core over 10 ps at SS (scan ports), and in
``shift`` most registers of both levels without a clock. This run finds the
cause of each, changes the views and the checks at that cause, and measures
them on the final layouts of tile-11 and core-15.

The comparisons below were run by hand on the databases named with the
scripts of the commit named; the figures of the final layouts are those of
the ``make signoff`` run recorded in runs/core-15.rst.

Shift: registers behind the clock gates
---------------------------------------

With ``scan_en`` held at 1 by case analysis, OpenSTA disables the rising
``CLK`` to ``GCLK`` arc of every clock gate, whose test enable ``SE`` is
then constant, and leaves the registers behind the gates without a clock
(runs/views-01.rst, section Shift mode). flow/sta/shift_case.tcl now holds
the value of ``scan_en`` at the selects (``SE``) of the scan flops and, in
the core, at the ``scan_en`` pins of hardened tiles, and frees ``scan_en``
itself, so that the clock gates' test enables stay free and open to the
tree. The clock tree check (flow/checks/clock_tree.tcl) did so already.
The views' ``shift`` sessions (flow/views.tcl, flow/sta/views_flat.tcl),
flat timing (flow/sta/flat.tcl) and views_vs_flat in ``shift`` use it.

.. code-block:: text

   [INFO FLW-0964] 2668 scan selects held at 1 in place of scan_en      (tile, view session)
   [INFO FLW-0964] 25718 scan selects held at 1 in place of scan_en     (core with its tiles, flat)

views_vs_flat counts the register clock pins without a clock and fails on
any. On tile-11 in ``shift`` it now compares 710 figures at each corner
with 0 failures, as in ``func``; before, 26 figures with 2,638 of 2,668
clock pins unclocked.

``scan_en`` itself is free in these ``shift`` sessions and reaches the clock
gates' test enables only. The views' ``shift`` sessions find no path from
it in their path search and leave its model arcs as written, without
derates; views_vs_flat holds it at the view's pin, where the user holds it
too, and lists it as untimed in ``shift`` with that reason.

The core's views from flat timing
---------------------------------

A core view written over the tiles' views follows neither the transitions
at the tiles' pins nor their paths more closely than the tile views do: at
SS the buffer ahead of ``u_tile_0/scan_in[1]`` drives it with 67.3 ps and
the tile's clock pin sees 42.5 ps, against ideal edges when the tile views
were written (views-01). views-01 tried views measured over input and clock
transitions set at the tile's ports, which overshot (-30.2 ps at SS) and
were not kept.

flow/sta/views_flat.tcl now writes each corner and mode of the core's views
from flat timing in OpenSTA: the core's netlist with the netlists of its
eight tiles, the core's SPEF and the tile's SPEF on each copy, as
flow/sta/flat.tcl times them. ``write_timing_model`` gives the model in
about 30 s there. A path search from one input port took from 0.3 s to
more than a minute and a half on these 300,000 cells (one-off probe at SS,
stopped in its fourth input), so the derates are put back
from the ports' timing properties instead, which one timing update gives
for all ports:

* an output's figures are its latest and earliest arrival, absolute;
* an input's setup figure is a constant of the constraints less its
  required time at the port (slack plus arrival), its hold figure the
  required time for hold less a constant, so the difference of the two
  with the derates and without is the arc's derate offset.

The start arrival has to be left out: the constraints give the input delays
against a reference register's clock pin (``at_mean_arrival``), whose
arrival the derates move too. A first version took the slack alone and was
off by 11.3 to 11.9 ps on every input of the tile (one-off runs on tile-11,
SS: the derated slack moved by 28.72 ps where the path search's figure
moved by 16.80 ps on ``a_in_drain``). Inputs bounded by ``set_max_delay``
(``rst_n``) and ports with arcs to more than one clock (``scan_en`` in
``shift``) keep the path search.

The same script on the tile (``BLOCK=dmma_tile``, SS, one-off) wrote every
setup and hold arc within 0.005 ps of the tile's own view from flow/views.tcl,
which measures each figure by path search, and the clock-to-output arcs
within 0.3 to 1.8 ps.

Output pin capacitance
----------------------

On core-14b's layout with tile-11's netlist, the first core view from flat
timing still missed 41 figures at SS, all of them clock-to-output delays
of ``scan_out`` ports, by up to 33.7 ps (``scan_out[28]``, view 851.8 ps,
flat 818.0 ps). ``write_timing_model`` gives each output pin the
capacitance of the block's own net behind the port, 12.07 fF on
``scan_out[28]``, whose load the clock-to-output table carries already,
indexed by the external load alone: the table reads 818.3 ps at the 4 fF
of ``set_load``. STA adds a pin's capacitance to the load of the net that
the pin drives, so the user of the view counted that net twice. The views
of both levels now give output pins no capacitance (flow/views_model.tcl).
On the same databases, with that change alone, views_vs_flat gave at SS in
``func``:

.. code-block:: text

   views_vs_flat dmma_core func SS: 1337 figures, 0 failures, largest difference -0.0 ps (ahb_hsize[1] setup)

The tile's nets behind its outputs are short (up to 0.83 fF). On tile-11 at
SS in ``func`` its largest difference moved from 0.6 ps to 1.8 ps
(``dr_out_valid`` max, view 447.4 ps, flat 449.2 ps): the tile's views come
from OpenROAD's timing of its database, whose clock-to-output figure there
is 1.8 ps under OpenSTA's flat timing of the same netlist and SPEF.

Internal clock latency
----------------------

views-01 wrote the internal clock latency with its derates (the late one
on the latest, the early one on the earliest register). On core-15, first
built with such tile views, the ECO stage, which compares late arrivals,
took the tiles' earliest register 21 ps earlier than under the late derate
and left the tile branch one more delay stage; the clock tree check, which
measures without derates and adds the view's latency, then read 612.5 ps
of insertion against 595 and 98.0 ps of skew at SS (one-off run of
flow/checks/clock_tree.tcl on that database). The views now carry the
latency without derates, as the check and the ECO read it, and the ECO
scales it by the late derate as before. The latency does not enter the
views' arcs: views_vs_flat on the tile gave the same 1.8 ps with either.
core-15 was then built again on those views.

Derates on the views' cells
---------------------------

views-01 derated every arc of a view and had its user set the view cell's
derates to 1.0 (constraints/dmma_core.*.sdc). The sign-off command's
``sdc`` check requires a derate of 5% on every cell and failed on that
setting in CI (``signoff run --early`` of the core):

.. code-block:: text

   fail derate/func: dmma_tile -early, dmma_tile -late: under 5% (depth-based derates need timing.depth_derates)
   fail derate/shift: dmma_tile -early, dmma_tile -late: under 5% (depth-based derates need timing.depth_derates)

A clock-to-output arc is a sum of cell and wire delays, each derated by the
same 5% in flat timing, so the user's cell delay derate on the plain arc
gives the flat figure. A setup or hold arc folds a late data path and an
early clock path into one number, which no derate of the user's restores,
and the constraints set no cell check derate. The views therefore carry the
derates in their setup and hold arcs only, and the core's constraints derate
the tile cells as every other cell. views_vs_flat times the view's wrapper
under the constraints' derates as they are.

Failing input
-------------

tests/views/shift_view.py moved every setup, hold and clock-to-output value
of tile-11's SS view by 11 ps; views_vs_flat on it (``func``, SS) failed:

.. code-block:: text

   views_vs_flat dmma_tile func SS: 710 figures, 698 failures, largest difference -11.0 ps (dr_in_data[11] setup)
   a_in_drain hold: view 181.7, flat 170.7, difference -11.0 ps
   dr_out_open max: view 465.3, flat 454.8, difference -10.4 ps

The 12 figures that stayed within 10 ps are clock-to-output delays whose
view was already up to 1.8 ps under flat timing.

Attempts at the core's scan ports
---------------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - run
     - largest difference at SS, ``func``
   * - derates, early arcs and per-mode arcs in views written over the
       tile views
     - views-01
     - 14.3 ps (30 figures over 10 ps)
   * - the same, tile views measured over input and clock transitions
     - views-01, not kept
     - -30.2 ps
   * - core views from flat timing, output pins without capacitance
     - views-02, core-15e
     - under 0.05 ps at SS, TT and FF in both modes, 0 of 1,337 figures over 10 ps
