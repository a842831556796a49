views-01: Liberty views with derates, early clock-to-output arcs and both modes
================================================================================

The views of both levels were written again with flow/views.tcl of commit
c2ecab2 from the final databases of tile-10 and core-13b, which were not
rebuilt, and compared with flat timing by flow/sta/views_vs_flat.sh of the
same commit in ``func`` and ``shift`` at SS, TT and FF. core-13b was built
and signed off with the earlier tile views, so its layout does not reflect
the new ones.

.. code-block:: text

   make BLOCK=dmma_tile THREADS=4 views
   for view in SS TT FF; do for mode in shift func; do
     VIEW=$view MODE=$mode VIEW_STAGE=6_final BLOCK=dmma_core THREADS=4 \
       openroad -no_init -no_splash -exit -threads 4 flow/views.tcl
   done; done
   OUT=build/final/views_vs_flat THREADS=4 bash flow/sta/views_vs_flat.sh

The core's views were written directly, since ``make BLOCK=dmma_core views``
rebuilds the core once the tile's views change. The tile's views take 5
minutes at 4 threads, the core's 19, and the comparison of both levels in
both modes 60.

Views
-----

write_timing_model sets the constraints' derates aside, so flow/views.tcl
measures each figure that the model writes, on the constraints' worst path
for each port, transition and clock, once with the derates and once
without, and puts the difference back into the model's arcs. The figures
measured without derates repeat the model's own values within 0.0005 ps at
every arc of both levels, which the script checks (0.5 ps at most). The
largest setup or hold offsets are 32.7, 24.0 and 19.5 ps on the tile and
49.5, 35.2 and 22.8 ps on the core at SS, TT and FF.

Each output gets an early clock-to-output arc after the late one, each arc
a ``when`` condition on ``scan_en`` for its mode, and the core's ``rst_n``
its path delay plus library setup (41.2 ps at SS) without a hold arc.
doc/interface.rst, section Timing views, gives the rules. Each corner takes
a ``shift`` session and then a ``func`` session.

OpenSTA
-------

tests/views/early_arc.tcl times a small cell with a late and an early
clock-to-output arc under the global derates and then with the cell's
derates at 1.0. With the early arc's ``sdf_cond`` it passes; without it
OpenSTA maps the early arc onto the late one and the test fails:

.. code-block:: text

   pass global derates   max rise, fall, min rise, fall, setup: 105.00 115.50 76.00 85.50 52.50 (expected 105.00 115.50 76.00 85.50 52.50)
   pass cell derate 1.0  max rise, fall, min rise, fall, setup: 100.00 110.00 80.00 90.00 50.00 (expected 100.00 110.00 80.00 90.00 50.00)

   EARLY_SDF_COND=0:
   FAIL global derates   max rise, fall, min rise, fall, setup: 105.00 115.50 95.00 104.50 52.50 (expected 105.00 115.50 76.00 85.50 52.50)
   FAIL cell derate 1.0  max rise, fall, min rise, fall, setup: 100.00 110.00 100.00 110.00 50.00 (expected 100.00 110.00 80.00 90.00 50.00)

A derate set on a library cell takes precedence over the global one of the
same type. On the wrapper of the tile's SS view (``a_out_data[5]`` rising,
propagated clock, 4 fF), one-off run:

.. list-table::
   :header-rows: 1

   * - derates
     - late clock to output ps
     - early clock to output ps
     - setup of ``a_in_data[5]`` ps
   * - none
     - 483.64
     - 418.56
     - -69.15
   * - the constraints' global derates
     - 507.82
     - 397.64
     - -69.15
   * - global derates, view cell at 1.0
     - 483.64
     - 418.56
     - -69.15

With ideal clocks OpenSTA takes a macro's internal clock latency out of its
clock-to-output arcs, so such a wrapper needs propagated clocks.

Views against flat timing
-------------------------

Largest difference of view and flat figures in ps, before (the landed
check on the landed views, ``func`` only) and after:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - dmma_tile
     - func
     - 32.7
     - 0.6
     - 24.0
     - 0.6
     - 19.5
     - 0.6
   * - dmma_tile
     - shift
     - not compared
     - 0.6 (26 figures)
     - not compared
     - 0.6 (26 figures)
     - not compared
     - 0.6 (26 figures)
   * - dmma_core
     - func
     - 518.8
     - 14.3
     - 389.2
     - 10.0
     - 313.2
     - 8.1
   * - dmma_core
     - shift
     - not compared
     - 1.9 (55 figures)
     - not compared
     - 1.8 (55 figures)
     - not compared
     - 1.6 (55 figures)

In ``func`` the tile passes with 710 figures at each corner. The core passes
at FF; at SS 30 of its 1,337 figures are over 10 ps, 10 setup figures of
``scan_in`` and 20 clock-to-output figures of ``scan_out``, and at TT one,
``scan_out[4]`` at 10.0 ps. Every figure of a port that is not a scan port
is within 2.5 ps at SS (``res_data[2]``), ``rst_n`` within 0.1 ps. Before, the core's figures were off by the
missing derates as well (up to 38.1 ps on hold) and ``rst_n`` by its clock
latency.

The scan paths pass through the tiles, whose pins in the core see
transitions that the views, measured with ideal edges, do not follow. At
SS the buffer ahead of ``u_tile_0/scan_in[1]`` drives it with 67.3 ps and
the buffer ahead of the tile's clock pin with 42.5 ps in flat timing,
against 0 when the views were written. Tile views measured over input and clock transitions of 0 to
120 ps set at the tile's ports, with setup, hold and clock-to-output tables
over them, overshot: the core's largest difference became -30.2 ps at SS,
-19.5 at TT and -13.2 at FF (``scan_out[21]``, now pessimistic), with the
tile itself within 1.7 ps. That variant was not kept.

Shift mode
----------

In ``shift`` the tile compares 26 figures and the core 55, and both fail:
2,638 of the tile's 2,668 register clock pins and 25,233 of the core's
25,728 have no clock. The ``shift`` constraints hold ``scan_en`` at 1, which
reaches the test enable ``SE`` of every clock gate. OpenSTA reports the
unconditioned rising arc ``CLK`` to ``GCLK`` of ``ICGx2_ASAP7_75t_R`` as
disabled by the constant ``SE=1``, and the conditioned falling arc
``ENA+(!ENA*SE)`` passes only the falling edge, so no register behind a
gate is clocked. On the tile with the ``shift`` constraints, one-off runs:

.. list-table::
   :header-rows: 1

   * - case analysis
     - register clock pins without a clock
   * - ``scan_en`` at 0 (``func``)
     - 0 of 2,668
   * - ``scan_en`` at 1 (``shift``)
     - 2,638 of 2,668
   * - ``scan_en`` free
     - 0 of 2,668
   * - the 2,668 scan flop ``SE`` pins at 1, ``scan_en`` free
     - 0 of 2,668

The flat timing runs of ``shift`` (core-13, flow/sta/flat.tcl) therefore
cover only the 30 registers of each tile and those of the core that no
clock gate drives. The ``shift`` comparison fails with this count as its
first failure and every port whose paths end there as timed on neither
side for no reason found.

Failing inputs
--------------

tests/views/shift_view.py moved every setup, hold and clock-to-output value
of the tile's SS view by 11 ps; views_vs_flat on it (``func``, SS,
``TILE_VIEWS=build/shifted_views``) failed with 710 failures of 710
figures, from -10.4 to -11.0 ps:

.. code-block:: text

   views_vs_flat dmma_tile func SS: 710 figures, 710 failures, largest difference -11.0 ps (fd_data[57] setup)
   a_in_drain hold: view 144.3, flat 133.3, difference -11.0 ps

flow/checks/pin_pairing.tcl on the tile's abstract passed with 139 pairs
and failed on two abstracts from tests/cases/bad_pin_lef.py, one with
``a_out_data[5]`` moved by one M6 track (0.064 um) and one with it on M4:

.. code-block:: text

   139 pairs at the same offset and layer, 0 faults
   FAIL a_in_data[5] on M6 7.616 um, a_out_data[5] on M6 7.680 um
   FAIL a_in_data[5] on M6 7.616 um, a_out_data[5] on M4 7.616 um

Not run
-------

The core was not rebuilt on the new tile views, and neither ``signoff run``
nor ``make signoff`` ran. The core flow still takes the tile views' hold
constraints 12% larger in hold repair (clock.tcl, route.tcl, eco.tcl), and
its ECO stage scales the tile's internal clock latency by the late derate,
which the views now carry.
