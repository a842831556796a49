views-04: tile pins in the core without the core's tie cells
=============================================================

In the ``make signoff`` of release 1.1 at commit 1459bbf (tile-12,
core-16d), views_vs_flat failed on the setup of ``u_tile_0``'s
``dr_in_valid``, ``dr_in_open`` and ``dr_in_tag[2:0]`` pins: the tile's view
was pessimistic against flat timing by up to 92.4 ps at SS, 52.7 ps at TT
and 42.1 ps at FF, in both modes. Every other port and tile pin was within
10 ps (runs/core-16.rst). This run finds the cause in flat timing, changes
the comparison at the tile pins, and runs it again on the same layouts,
which were not rebuilt.

Cause
-----

``u_tile_0`` heads the drain chain, and the core ties its ``dr_in_data``
low (``rtl/core/dmma_core.v``, ``.dr_in_data (64'd0)``). The core's netlist
has 64 ``TIELOx1_ASAP7_75t_R`` cells for it (``u_tile_0_10`` and on).
OpenSTA carries their constants into the tile. In a one-off OpenSTA session
at commit 1501b71 on the flat netlist at SS in ``func``:

* ``u_tile_0/_6416_/A1`` (an ``AO21x1``, the drain data register's input
  multiplexer for bit 4) has the logic value 0, ``u_tile_1/_6416_/A1`` has
  none;
* ``report_checks -through u_tile_0/_6416_/A2`` finds no path, while
  through ``u_tile_1/_6416_/A2`` the path from ``u_tile_0/dr_out_open`` runs
  through ``_5883_``, ``place5009`` and ``place5008`` to
  ``u_tile_1/dr_out_data[4]`` with 373.7 ps of slack. This is the tile's
  worst path from ``dr_in_valid`` and ``dr_in_open``, which the view keeps.

With the 64 tie cells removed before the first timing update, the same
session gave 354.8 and 356.0 ps of setup slack at ``u_tile_0/dr_in_valid``
(fall, rise) against the view's 357.4 and 358.7 ps, and 255.9 and 277.5 ps
at ``dr_in_open`` against 258.8 and 281.5 ps. The view is right for the
tile; flat timing of the core drops paths that the core's constants block,
which no view of the tile can know.

Removing the cells, or disconnecting their outputs, after a timing update
left the constant in place (``_6416_/A1`` still 0, every slack unchanged):
OpenSTA does not propagate constants again after such an edit. The cells
must go before anything is timed.

Change
------

flow/sta/views_vs_flat.tcl has a fourth side for the core, ``open``: the
flat netlist with every tie cell of the core that drives a tile pin
deleted right after linking, then the same parasitics and constraints as
the flat side. It writes the flat figure of each tile pin, and the list
of the cells it removed with the pins they drove. The flat side then
judges each tile pin twice:

* against the open side, within 10 ps either way: the view's tables
  against the tile's own timing at the core's transitions, loads and clock
  arrivals;
* against the flat netlist with the tie cells, for optimism alone: a view
  whose slack is larger, or whose latest arrival is earlier or earliest
  arrival later, by more than 10 ps fails. Constants only take paths away,
  so pessimism there is allowed, and reported in the columns ``tied flat``
  and ``tied diff``.

The core's own ports are judged as before, against the flat netlist with
the tie cells, since the core's views are written from it. A tile pin that
neither the view nor the open side times and that the tied netlist times
fails. flow/sta/views_vs_flat.sh runs the sides in the order view, tiles,
open, flat; the open side adds one flat session a corner and mode (about
2 to 5 minutes each).

flow/excerpts.py ranked the tile-pin rows of these reports by their clock
slew column (runs/excerpts/core-16_views_vs_flat.txt lists rows of
``u_tile_0`` with 27.7 ps in that column as the largest); it now ranks them
by the difference, and by the difference with the tie cells.

Results
-------

``OUT=/var/cache/bisoke-dmma/scratch/vvf_all THREADS=2 bash
flow/sta/views_vs_flat.sh`` at commit dc92dec, on the tile-12 and core-16d
layouts, passed in every mode and corner. The tile's own view (710
figures) and the core's (1,337 figures) read as in core-16: within 2.5
and 0.05 ps. At the 6,920 tile pin figures in the core (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - largest difference, open side
     - largest pessimism with the tie cells
     - largest optimism with the tie cells
     - failures
   * - ``func``
     - SS
     - 7.4 (``u_tile_0/a_in_data[12]`` hold, rise)
     - 92.4 (``u_tile_0/dr_in_valid`` setup, fall)
     - 7.4
     - 0
   * - ``func``
     - TT
     - 4.9 (``u_tile_0/a_in_data[10]`` hold, rise)
     - 52.7 (``u_tile_0/dr_in_valid`` setup, rise)
     - 4.9
     - 0
   * - ``func``
     - FF
     - 3.9 (``u_tile_0/a_in_data[10]`` hold, fall)
     - 42.1 (``u_tile_0/dr_in_valid`` setup, rise)
     - 3.9
     - 0
   * - ``shift``
     - SS
     - 7.4
     - 92.4
     - 7.4
     - 0
   * - ``shift``
     - TT
     - 4.9
     - 52.7
     - 4.9
     - 0
   * - ``shift``
     - FF
     - 3.9
     - 42.1
     - 3.9
     - 0

The largest differences on the open side are hold constraints of
``u_tile_0``'s ``a_in_data`` pins, where the view's hold slack is larger than
flat timing's by up to 7.4 ps at SS; their transitions there are about
57 ps, against about 23 ps at the same pins of the other tiles, which read
within 2.5 ps. Flat hold of the core stays +6.7 ps at FF (runs/core-16.rst).
With the tie cells, 10 figures at SS and TT and 9 at FF differ by more than
10 ps, all of them setup of ``u_tile_0``'s ``dr_in_valid``, ``dr_in_open``
and ``dr_in_tag`` pins, on the pessimistic side.

On a bad input, the tile-11 views (release 1.0) against the tile-12
netlist (``TILE_VIEWS`` set to them, ``BLOCKS=dmma_core MODES=func
CORNERS=SS``), the check failed, with 9,949 failures from both rules, for
instance:

.. code-block:: text

   u_tile_0/a_in_drain setup rise: view 925.6, flat 818.7, difference 106.9 ps
   u_tile_0/a_in_drain setup rise: view 925.6, flat with the core's tie cells 818.7, optimistic by 106.9 ps

Not checked
-----------

The open side deletes only tie cells whose output reaches a tile pin. A
constant that the core makes by other logic would still reach the flat
side and the open side alike; the check does not look for one, and
no search for one was made here beyond the tie cells. The sessions that
found the cause were one-off scripts and are not in the repository.
