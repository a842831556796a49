core-03: checks of the core flow fed bad inputs
===============================================

Each check that the core flow added was run once on a scratch copy of a bad
input, made from the databases of core-01 and core-02.

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - message
   * - ``u_tile_3`` moved 3 um east
     - ``flow/check_floorplan.tcl``
     - ``FAIL channel between u_tile_2 and u_tile_3 is 11.208 um``
   * - ``u_tile_5`` moved 0.192 um north
     - ``flow/check_floorplan.tcl``
     - ``FAIL u_tile_5 is not level with u_tile_4`` and ``FAIL 139 pins of
       u_tile_4 do not face their partners, first u_tile_4/a_out_data[0] on
       M4 at 55.872 um faces u_tile_5/a_in_data[0] on M4 at 56.064 um``
   * - ``u_tile_2`` in MX
     - ``flow/check_floorplan.tcl``
     - ``FAIL u_tile_2 is in MX``, then the level and facing faults
   * - ``u_bank_bc4.u_ram`` in R90
     - ``flow/check_floorplan.tcl``
     - ``FAIL u_bank_bc4.u_ram is in R90``
   * - halo of ``u_bank_a0.u_ram`` removed
     - ``flow/check_floorplan.tcl``
     - ``FAIL u_bank_a0.u_ram has no halo``
   * - SDC without the output delays of ``res_valid`` and ``res_data``
     - ``check_setup`` with the allowed tile scan outputs and reset
       synchronizer
     - ``There are 257 output ports missing set_output_delay.``, the 257 of
       290 unconstrained endpoints that are not allowed, then ``[ERROR
       FLW-0930] check_setup is not clean``
   * - tile database with its clock net cut
     - clearing of the latency in the tile views
     - ``[ERROR FLW-0961] the model of dmma_tile has no clock tree latency
       to clear``
   * - tile database without cells, wires or pins
     - obstructions of the tile abstract
     - ``[ERROR FLW-0960] no obstructions in the abstract of dmma_tile``

On the placed core the floorplan check reports ``8 tiles in the row, 973
pins facing their partners`` and passes. The tile views were written again
after the two view cases and equal those of core-01 byte for byte.

The tile flow reads the changed flow library too. The tile was placed once
with the library as committed and once with the changed one, on the same
RTL: the netlists, the placed DEF and ``reports/3_place.rpt`` are identical.
