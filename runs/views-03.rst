views-03: tile views over the core's transitions and loads
==========================================================

The tile's Liberty views of views-02 give each setup and hold constraint as
one value, and each clock-to-output delay and output transition as a table
over the load only, all measured with ideal edges at the tile's inputs and
clock. In the core the tile pins see far larger transitions, and the
sign-off command times the core through these views. This run writes the
views with tables over the transitions and loads that the core presents,
and compares them with flat timing at every tile pin of the core.

The figures below come from the final layouts of tile-11 and core-15e,
which were not rebuilt. The views were written with flow/views.tcl and
flow/views_model.tcl of commit b229909 (the FF view was written again at
748d415, which changes comments and the order of two lines, and came out
byte for byte the same), and the comparisons ran with flow/sta/views_vs_flat.sh of commit ca63aed
into build/sta/before (``TILE_VIEWS`` set to tile-11's views) and
build/sta/after.

Cause
-----

A view measured with ideal edges leaves out the delay that a slow edge adds
to the first cells behind an input and to the tile's clock tree. At SS the
core drives ``u_tile_0/dr_in_tag[2]`` with a transition of 295.7 ps, and
the tiles' clock pins with 44.2 to 51.4 ps. On the views of tile-11 the
setup of ``u_tile_0/dr_in_tag[2]`` came out 90.2 ps smaller than flat
timing gives (the view optimistic), and its hold 76.5 ps larger. Of the
6,920 figures compared at SS in ``func``, 1,303 were off by more than
10 ps. Every worst difference was a setup or hold constraint. The
clock-to-output delays, which do not follow the clock transition, missed
by up to 13.8 ps (``u_tile_7/dr_out_valid`` at SS).

The transitions and loads at the tile pins, from the core with the tile
views (core-15e), are these:

.. list-table::
   :header-rows: 1

   * - corner
     - clock pins ps
     - data pins, largest ps
     - output loads, largest fF
   * - SS
     - 44.2 to 51.4
     - 295.7 (``u_tile_0/dr_in_tag[2]``)
     - 17.53 (``u_tile_0/scan_out[1]``)
   * - TT
     - 33.5 to 41.1
     - 251.1
     - 17.56
   * - FF
     - 28.4 to 36.6
     - 229.9
     - 17.61

Tables
------

Every setup and hold constraint of the tile's views is now a table over
the clock pin's transition (0, 30, 60, 120 ps) and the data pin's
transition (0, 40, 100, 200, 400 ps). Every clock-to-output delay and
output transition is a table over the clock pin's transition (the same
four points) and the output load (1, 4, 10, 20, 40 fF). The indexes reach
past the ranges above by at least a third, and they hold the
session's own ideal edges and 4 fF load, at which the tables repeat the
model's figures, so the tile's own comparison with flat timing stays as it
was.

Each point is a timing update of the tile's final database with its SPEF,
with ``set_input_transition`` on the clock port and on the data ports and
``set_load`` on the outputs. Setup and hold are read from the ports'
required times with the derates, which is exact for a port whose paths
meet one clock, as every port of the tile does. They enter the table as
the offset from the ideal-edge point, added to the figure that the path
search gives there with the derates, so the setup and hold arcs keep the
derates as before (views-02, section Derates on the views' cells). At the
point of the largest transitions the path search is run again and the
session stops if a table misses it by more than 0.5 ps. Clock-to-output
delays and output transitions are the latest and earliest arrivals and
their transitions at the output ports without derates, and are checked
against the path search at the ideal-edge point and 4 fF. The early arcs
and the ``when`` conditions on ``scan_en`` stay as they were.

.. code-block:: text

   dmma_tile SS func: 848 setup and hold arcs derated, largest offset 33.57 ps, 848 plain figures within 0.0002 ps of the model; 572 clock-to-output arcs without derates
   tables over clock transitions 0/30/60/120 ps, data transitions 0/40/100/200/400 ps, loads 1/4/10/20/40 fF: 1992 tables
   setup and hold tables at 120/400 ps against the path search: 848 figures, largest difference 0.0003 ps ({a_in_data[36]} rise max clk)
   clock-to-output tables at the session's transition and load against the path search: 572 figures, largest difference 0.0000 ps

The first version missed the path search at the far point by 3.09 ps on
``fd_data[63]`` at SS (FLW-0967, session stopped). With the constraints'
4 fF load on the input ports, the delays recalculated after
``write_timing_model``, as at every table point, came out that far from
those before it, and timing the design before the model instead put the
4 fF into the model's input pin capacitance (4.7780 fF on
``a_in_data[5]``). The view sessions now remove that load before the model
is written, as the user of a view loads its input pins in any case. The
pin capacitances stay those of tile-11's views (0.7780 fF on
``a_in_data[5]``), and the ideal-edge points of the new SS view equal
tile-11's constraints at all 1,700 constraint tables (one-off comparison
of the two files).

In a one-off copy of flow/views_model.tcl that added 1 ps to every
clock-to-output point, the FF ``shift`` session stopped with
``FLW-0968 clock-to-output tables of dmma_tile: 572 figures, -1.00 ps off
the path search``.

A session takes about 2 minutes at 2 threads, against about 1 minute
before, 12 minutes for the tile's six sessions. The Makefile's views rules
are unchanged, as both scripts are among their inputs already.

Views against flat timing
-------------------------

flow/sta/views_vs_flat.sh compares, besides each level's view in a
wrapper, the core as the sign-off command times it (the core's netlist,
the tile views and the core's SPEF) with the flat netlist (core and tile
netlists with both SPEFs), at every tile pin of the core, in both modes
and at every corner:

* each tile input: its setup and hold slack for each edge, in the flat
  netlist the worst slack of the cells that the pin drives in the tile;
* each tile output: the latest and earliest arrival at the core's cells on
  its net. An output that drives another tile alone (an ``a_out`` to the
  next tile's ``a_in``, for instance) is compared through that tile's
  input.

Both sides are timed without clock reconvergence pessimism removal. With
it, OpenSTA's slack at a pin that paths pass through carries an
approximate credit: 215.7 ps for hold on ``u_tile_0/input2981/A`` at SS,
where the path search gives 151.9 ps; without it the two agree. A path
from the core into a tile leaves the tile's clock before the tile's clock
pin, so it has no credit to lose. In ``shift`` the core with the tile
views holds ``scan_en`` at its scan flops and the tiles' pins, as flat
timing does. Of each run's 11,392 tile figures, 4,472 are timed on
neither side: the outputs that drive no core cell and ``scan_en``, held
constant.

Largest difference in ps of the 6,920 tile figures compared (flat less
view, in the constraint or the arrival), with the number over 10 ps,
before (the views of tile-11) and after:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - before
     - after
   * - ``func``
     - SS
     - 90.2 (1,303 over)
     - -20.3 (2 over)
   * - ``func``
     - TT
     - 71.9 (667 over)
     - -6.4 (0 over)
   * - ``func``
     - FF
     - 57.1 (444 over)
     - -13.4 (2 over)
   * - ``shift``
     - SS
     - 90.2 (1,303 over)
     - -20.3 (2 over)
   * - ``shift``
     - TT
     - 71.9 (667 over)
     - -6.4 (0 over)
   * - ``shift``
     - FF
     - 57.1 (444 over)
     - -13.4 (2 over)

The four failures at SS and FF are the setup of ``u_tile_0/dr_in_open``
and ``u_tile_0/dr_in_valid``, where the view is pessimistic. The tile's
worst path from them runs through ``_5883_``, ``place5009`` and
``place5008`` to ``dr_out_data[4]``, whose last gate ``_6416_`` is an AO21.
In the core, ``u_tile_0`` heads the drain chain and its ``dr_in_data``
inputs are tied low, so flat timing holds ``u_tile_0/_6416_/A1`` at 0 and
finds no path through ``u_tile_0/place5008/Y``. A view cannot know the
constants at the tile's other pins. Without these two pins every figure is
within 5.9 ps at SS (``u_tile_2/fd_data[4]`` setup), 4.4 ps at TT and
3.2 ps at FF. The clock-to-output figures are within 2.8 ps at every
corner.

The tile's own comparison in its wrapper and the core's views did not
change: the tile within 1.8 ps (SS), 1.4 ps (TT) and 1.1 ps (FF) in both
modes, 710 figures, and the core within 0.05 ps, 1,337 figures, before and
after.

At the pins with the largest transitions at SS in ``func`` (the check
columns of build/sta/after/dmma_tile_in_core_func_SS.rpt; ``view`` is the
view's constraint at the pin's transitions, ``flat`` the constraint that
flat timing implies):

.. list-table::
   :header-rows: 1

   * - pin and check
     - data ps
     - clock ps
     - view ps
     - flat ps
     - tile-11 view ps
   * - ``u_tile_0/dr_in_tag[2]`` setup, rise
     - 295.6
     - 51.4
     - 275.9
     - 278.9
     - 188.7
   * - ``u_tile_0/dr_in_tag[2]`` hold, rise
     - 295.7
     - 51.4
     - 12.5
     - 12.5
     - 89.0
   * - ``u_tile_0/fd_valid`` setup, rise
     - 254.2
     - 51.4
     - 161.1
     - 164.0
     - 141.1
   * - ``u_tile_0/fd_valid`` hold, rise
     - 254.1
     - 51.4
     - 116.4
     - 116.2
     - 131.0
   * - ``u_tile_0/dr_in_tag[0]`` hold, rise
     - 231.1
     - 51.4
     - 57.8
     - 57.8
     - 118.3
   * - ``u_tile_0/dr_in_tag[0]`` setup, rise
     - 231.4
     - 51.4
     - 268.2
     - 271.2
     - 198.7

Liberty and sign-off
--------------------

The three views load in OpenSTA and in OpenROAD without a message. A copy
of the SS view with one row taken out of a constraint table gave
``Warning 1261: ... rise_constraint has 3 rows but axis has 4`` in both.

``signoff run signoff/dmma_core.toml --only timing -j 2 --out
build/signoff/views_slew_timing`` on core-15e with the new tile views
passed all eight timing checks (SIGNOFF PARTIAL, as ``--only`` leaves the
rest out). Its worst slacks, setup 91.2 ps at SS and hold 3.6 ps at FF,
are those of release 1.0, so the new views moved no path of the core below
them.

Not checked
-----------

The core was not built again on the new views, so its clock tree and hold
repair still saw the old ones. Neither ``make`` with the views rules nor
``make signoff`` ran; the views were written by running flow/views.tcl for
each corner and mode as the Makefile does. The table at the far point is
checked against the path search for setup and hold only; the
clock-to-output tables are checked at one point. views_vs_flat reads the
core's constraints without a built clock tree, so its port budgets count
from the ideal clock edge (a hold slack of -423 ps at
``u_tile_4/scan_in[2]`` at SS on both sides); the comparison is not
affected, but its slacks are not the sign-off's. The tile-pin comparison
failed on the views of tile-11 (above), and on a tile list of the 32
``scan_en`` figures alone (FF, ``func``, commit ced9105, one-off):

.. code-block:: text

   views_vs_flat dmma_tile in dmma_core func FF: 0 figures, 1 failures, largest difference 0.0 ps, 32 untimed
   no tile pin is timed on both sides
