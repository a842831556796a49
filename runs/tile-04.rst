tile-04: flow checks fed bad inputs
===================================

Each check of the tile flow was run once on a scratch copy of a bad input,
on the floorplan or placed database of tile-02.

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - message
   * - SDC names a port ``rst_in``
     - constraints read by every stage
     - ``[ERROR FLW-0901] constraint names a missing object: port 'rst_in' not found.``
   * - SDC without output delays on ``dr_out_*``
     - ``check_setup`` at global placement
     - ``There are 69 unconstrained endpoints.`` then ``[ERROR FLW-0930] check_setup is not clean``
   * - port buffers inserted without ``global_connect``
     - supply connection
     - ``[ERROR FLW-0932] 694 supply pins are not connected``
   * - an SRAM placed outside the core in R90
     - macro placement
     - ``[ERROR FLW-0940] 2 macro placement faults``
   * - ``a_out_data[5]`` moved up 0.48 um
     - ``flow/check_floorplan.tcl``
     - ``FAIL a_in_data[5] is at 7.632 um on M6, its partner a_out_data[5] at 8.112 um on M6``
   * - no placed database
     - ``flow/check_floorplan.tcl``
     - ``[ERROR FLW-0950] no floorplan or placed database in build/dmma_tile``

With the shift constraints, OpenSTA leaves 1,776 endpoints behind clock
gates untimed, because no edge passes a gate whose SE is held high. The
shift mode is therefore checked for every fault except unconstrained
endpoints, and those registers are left to sign-off.
