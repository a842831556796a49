core-16: the core clock gate at the root, the SRAM gates and tile-12
====================================================================

Release 1.0 ran the whole clock distribution of the core, the ten SRAM
clock pins and the eight tiles at every edge, also in idle (runs/power-02.rst).
This run builds the core with the clock gate ``u_gate_core`` at the clock
root, a gate ``u_gate_ram`` in each ``dmma_sram`` (doc/plan.rst, Clock
gating) and the tile of tile-12 (runs/tile-12.rst). The gate's place in the
tree is set in flow/dmma_core/clock.tcl: an ICGx8DC at the ``clk`` port in
place of the register tree's root buffer, which it drives directly, with the
tile branch on its output and the free-running registers of ``clk`` on a
tree of their own, padded to the gated registers' arrival. It took four
builds.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - design
     - result
   * - core-16a (c907336)
     - enable combinational from the busy registers of every unit, tile-11
     - stopped after the clock stage: setup -595.9 ps at SS, all of it at the
       gate's enable
   * - core-16b (4e7e7c7)
     - enable registered beside the gate, tile-11
     - routed: insertion 579.7 ps and skew 98.4 ps at SS on the extracted
       wires; the ECO stage stopped with hold at FF held at 1.9 ps for two
       rounds (FLW-0991)
   * - core-16c (8854dcc)
     - as core-16b with SRAM gates open through reset, tile-12, ECO fallback
     - final: setup +134.0 ps at SS, hold +3.9 ps at FF, insertion 583.6 ps
       and skew 76.2 ps at SS; sign-off failed on hold at FF, -8.9 ps on
       ``ld_data``
   * - core-16d (12180a3, judged at 1459bbf)
     - as core-16c, the ECO stage reading the constraints again after each
       extraction
     - SIGNOFF PASS with 29 checks, setup +121.0 ps at SS, hold +6.7 ps at
       FF, insertion 583.4 ps and skew 75.9 ps at SS

core-16a: an enable from the whole die at the root
--------------------------------------------------

With the gate at the root its enable is captured about 20 ps after the
clock edge, while the busy registers that make it are launched about
650 ps after it, at the far end of the tree. The drain's valid register on
the east side reached the enable over five long buffered wires:

.. code-block:: text

   651.2  651.2   clock network delay (propagated)
          703.7 v u_drain.dr_valid$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_SL)
          994.3 v place9383/Y (BUFx12f_ASAP7_75t_SL)
   592.4  1720.2 ^ u_gate_core.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
                  1124.3   data required time
   [WARNING RSZ-0062] Unable to repair all setup violations.

The enable is now registered in ``core_clock_request`` on the free-running
clock, next to the gate, and a command taken at an edge sets it, so the
gate still passes the next edge and the command is decoded at the same edge
as without the gate. The synchronized reset also opens the gate directly.
The locked bench passes all 15 items on this RTL (``signoff run --only
bench``), and the gating testbench fails with the command terms removed
(fault ``command_term``).

core-16b: a hold endpoint that repair_timing would not touch
------------------------------------------------------------

core-16b routed with 579.7 ps of insertion and 98.4 ps of skew at SS
(clock tree check on 5_route.odb with its SPEF). Its ECO stage stopped:

.. code-block:: text

   [INFO FLW-0990] ECO round 3: hold at FF 1.9 ps on the extracted wires
      0 |  0 |  0 |  0 | +0.0% |  1.940 | 0.000 | u_slice_6.fd_data[18]$_DFF_P_/SI
   final | 0 |  0 |  0 | +0.0% |  8.041 | 0.000 | u_gather.g_word[10].value[3]$_DFF_P_/SI
   [ERROR FLW-0991] hold at FF is still 1.9402535211634095 ps after three rounds

repair_timing reported the scan input as repaired without a change. In the
last round, the ECO stage now puts a kit hold cell (HB1xp67) in front of
every pin still under 2 ps with ``insert_buffer`` before the round's repair.
core-16c did not need it: hold at FF was 3.9 ps after the first round.

core-16c
--------

The clock stage padded 121 groups of the gated tree and 17 of the
free-running one (388 and 81 delay stages; core-15e 389 in one tree). The
tile branch took two delay stages, as on core-15e. At routing the clock
tree check read 609.2 ps of insertion and 102.3 ps of skew at SS. The ECO
stage removed five delay stages whose latest sinks were over its goal
(614.2 ps with the late derate), and hold at FF was 3.9 ps after its first
round. The layout has 3,646 hold buffers (core-15e 4,046, by
flow/sta/hold_buffers.tcl), of which 247 feed SRAM inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - core-15e
     - core-16c
   * - setup at SS, core with tile views (final report)
     - +91.2 ps
     - +134.0 ps
   * - hold at FF
     - +3.6 ps
     - +3.9 ps
   * - insertion at SS
     - 576.2 ps
     - 583.6 ps
   * - skew at SS / TT / FF
     - 67.3 / 59.7 / 62.9 ps
     - 76.2 / 59.6 / 56.2 ps
   * - tile clock pins at SS
     - 304.5 to 311.8 ps
     - 317.6 to 331.6 ps
   * - tile internal latency at SS (view)
     - 204.4 to 261.9 ps
     - 189.7 to 248.9 ps
   * - hold buffers
     - 4,046
     - 3,646

core-16d: port budgets on the extracted wires
---------------------------------------------

The sign-off command failed core-16c on hold at FF alone:

.. code-block:: text

   fail hold/func/FF: -0.008921 ns (at least 0), ld_data[148] to u_load.input_data[148]$_DFF_P_/D; 41 of 11228 endpoints miss, by 0.08158 ns in all

The constraints set the port delays against the mean clock arrival at the
registers, taken when they are read. The ECO stage read them with the
database, before the extracted wires, and repaired hold against budgets
from that estimate; read after the SPEF, the same session gave -8.92 ps
(against +0.65 ps) on the final layout, as sign-off did. The ECO stage now
reads the constraints again after every ``read_spef``. On core-16d it took
out the same five delay stages and added 145 hold buffers in its first
round, the router stopped on a pin without access (DRT-1231) and routed
every signal net again, and two more rounds left hold at FF at +4.5 ps.
``make signoff`` at 1459bbf then gave SIGNOFF PASS on both levels (tile-12
with 27 checks, core-16d with 29, runs/excerpts/core-16_signoff.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - core-15e
     - core-16d
   * - setup at SS, with tile views / flat
     - +91.2 / +68.0 ps
     - +121.0 / +38.3 ps
   * - hold at FF / TT / SS
     - +3.6 / +13.8 / +24.5 ps
     - +6.7 / +15.1 / +21.0 ps
   * - insertion, skew at SS
     - 576.2, 67.3 ps
     - 583.4, 75.9 ps
   * - hold buffers
     - 4,046
     - 3,786
   * - power on the workload at TT
     - 155.8 mW
     - 134.4 mW
   * - idle standard-cell power at SS
     - 6.137 mW
     - 1.938 mW (runs/power-03.rst)
   * - static IR drop
     - 1.62%
     - 1.30%

Of the project's own checks in the same run, 22 of 23 pass. views_vs_flat
fails on the setup of ``u_tile_0``'s ``dr_in_valid``, ``dr_in_open`` and
``dr_in_tag`` pins, where the tile's view is pessimistic by up to 92.4 ps at
SS, because the core ties that tile's ``dr_in_data`` low
(signoff/pending at the time). The comparison at the tile pins was then
changed to judge them against flat timing without the core's tie cells
(runs/views-04.rst), and the next section's run passed it.

Rebuilt from an empty build folder
----------------------------------

``make handoff RUN=clean-1.1`` ran on a fresh clone of commit 1501b71 with
an empty build folder and the default thread counts, and rebuilt both
levels in 79.8 minutes. Its netlists, DEF files, ECO database and views
are those of tile-12 and core-16d byte for byte, apart from time stamps
and the order of two ``scan_en`` arcs in the core's SS and FF models
(doc/handoff.rst, Views). The same clone, updated to commit 6642450 with
no flow stage out of date by content, then ran ``make signoff`` in 41.1
minutes: SIGNOFF PASS on both levels, the tile with 27 checks and the core
with 29, 23 of 23 own checks passed, and runs/signoff.csv came out
unchanged (runs/excerpts/core-16_signoff.txt,
runs/excerpts/core-16_views_vs_flat.txt; the gating testbench failed on
each of its 8 fault patches).

Clock path stage by stage
-------------------------

flow/sta/clock_stages.tcl gives each stage's arrival at SS without derates
on the final layouts of core-15e and core-16c (``SINKS='u_tile_0/clk ...'``). The tile branch, to
``u_tile_0/clk``:

.. list-table::
   :header-rows: 1

   * - stage
     - core-15e
     - core-16c
   * - ``clk`` port to the first cell
     - 12.2 ps (delay buffer)
     - 20.7 ps (the gate, ICGx8DC)
   * - the gate
     - none
     - 26.8 ps
   * - two BUFx4 delay stages to the branch root
     - 55.7 ps
     - 53.3 ps
   * - branch root to the tile pin (8 BUFx12 stages)
     - 243.9 ps
     - 230.8 ps
   * - tile pin
     - 311.8 ps
     - 331.6 ps

The gate sits ahead of both the tile branch and the register tree, so it
delays both. The tile branch keeps its two delay stages, which set the tile
registers' middle against the core registers' middle as before, and the
gate's 27 ps are paid by the lower internal latency of tile-12 (14.7 ps at
the earliest register, 13.0 ps at the latest) and by the register tree's
placement. In the register tree the gate replaces the root buffer: 29.1 ps
from the gate's input to the first repeater, against 37.1 ps for the
BUFx12 root of core-15e, after 8.5 ps more from the port to its input. The
latest register, ``u_spine_1.out_data[12]``, sees the clock at 583.6 ps
after eleven BUFx2 padding stages above its gate. An SRAM clock pin
(``u_bank_a0``) sees it at 555.1 ps through its own gate and leaf buffer.

What was not checked
--------------------

The clock stage was not repeated to separate the gate's effect from the new
placement, which changed with each netlist: at the first padding round the
core's register groups spread from 491 to 572 ps on core-16b and from 531
to 629 ps on core-16a, whose RTL differed only in the enable.
