core-08: routing of the core and its first full sign-off
========================================================

The core of core-07 (tile branch of its own) was routed on M2 to M7 with
the views of the routed tile of tile-10, filled, extracted and streamed to
GDS with the tile's GDS and the SRAMs' abstracts, on commit ea5ee39.

Routing
-------

Global routing had no overflow (9.0% of the resources used). Design and
timing repair on its parasitics took setup from -28.8 to +4.0 ps and hold
from -14.5 to -11.8 ps with 545 hold buffers. Five SRAM write-data inputs of
the A banks kept up to -11.8 ps against the SRAMs' 50 ps hold. The detailed
router converged to 0 violations in 38 minutes at 8 threads, with 5,770
markers after the first pass.

After extraction the final stage read setup +38.1 ps and hold -12.3 ps at
FF, TNS -273.0 ps, now on the A stream into tile 0 (``u_tile_0/a_in_*``),
which had held at the global-route estimate. Five pins were over the slew
limit.

First full sign-off
-------------------

``signoff run signoff/dmma_core.toml --record`` on that layout gave SIGNOFF
FAIL with 22 checks passed. The failures and their causes:

.. code-block:: text

   FAIL  structure    fail constant_output: ahb_hreadyout, ahb_hresp
                      fail unread_input: 79 unread inputs (ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:2], cmd_data[63:18])
   FAIL  crossings    fail unlisted/func: 77 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 5 pins over; worst place7662/A 0.419 ns (at most 0.32)
                      fail port_buffers: scan_in[33], scan_in[35], scan_in[36], scan_in[37]
   FAIL  slack        fail hold/func/SS: -0.03508 ns, scan_in[35] to u_spine_0.out_data[65]$_DFF_P_/SI; 6 of 11203 endpoints miss
                      fail hold/func/FF: -0.021177 ns; 46 of 11203 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/clk: 0.12021 ns (at most 0.0625); 519 of 625 port registers over
                      fail slew/func/TT: 92.369 ps (at most 60), u_slice_1.read_row[1]$_DFF_P_/CLK; 33 of 4374 pins over
   FAIL  ir           fail drop/VDD: 3.7893 % (at most 2), 26.5 mV at u_bank_a0.u_ram (25.768, 70.848)
   FAIL  gatesim      fail synth/test=ieee: %Error: dmma_tile.v:360: Assertion failed in dmma_tb.dut.u_u_tile_1
   PASS  drc, lvs, routing, placement, macros, grid, power, equiv, rtl, bench, coverage, mutants, levels, goals, ...

- structure: the AHB-Lite outputs are constant by the interface
  specification, and the unread inputs are the ignored address bits, the
  unused half of ``htrans``, the data bits above the two of ``CTRL`` and
  the reserved command bits. They are now listed under ``[[allow]]`` with
  those reasons, and ``crossings`` has its ``[[crossing]]`` entries (two
  synchronizer groups, the two reset schemes, and the snapshot as held data
  qualified by the synchronized request). A run of these two checks alone
  then passed.
- electrical, slack: four core scan inputs met their first flop without a
  port buffer, and ``scan_in[35]`` missed hold by 35 ps at SS. These and
  the hold misses on the A stream go to the ECO below.
- clocks: the spread of the core's register tree (core-07). Not mended
  here.
- ir: the SRAMs' macro grid has M5 and M6 straps but no connection from M6
  to the core's M7, so the SRAMs are fed only through the M5 and M6 ends.
  The feed points are on the M9 straps, 50 um apart along each, as the plan
  gives. Not mended here, since it needs the floorplan again.
- gatesim: the tile's RTL assertions fire at the first clock edges (1 and
  2 ns) of the gate-level runs of the core, where the tiles are simulated
  as RTL from a random or all-ones start, before ``rst_n`` has reached
  them. The tile's own run uses its netlist, which has no assertions. A
  counter that holds the checks for eight running cycles would mend it,
  but it changes the tile's synthesized netlist (tried in a scratch build:
  52,150 lines of difference after ABC), so it waits for the next rebuild
  of the tile.

Figures of this run, from runs/signoff.csv: setup slack +74.9 ps, power
157.4 mW at TT on the workload (152.4 mW of it in the tiles and SRAMs),
0 DRC violations, 0 router violations, 253,816 cells over both levels.

ECO
---

flow/dmma_core/eco.tcl works on the routed database: extraction in a
session of its own (extraction drops the router's patches from the database
it runs on), a BUFx4 on each scan input that met its flop directly, design
repair and hold repair with a 10 ps margin on the extracted wires, with
every unchanged cell locked, and the nets of new or resized cells routed
again. Its first version also rerouted every net on a tile or SRAM pin
(3,493 nets), because macros keep a placement status other than PLACED,
and was stopped. With cells compared by name and master, 406 nets were
routed again. Repair found 377 endpoints under the margin and ended at
+10.0 ps with 12 hold buffers and 4 slew buffers.
