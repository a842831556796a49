Bisoke-DMMA integration notes
=============================

``dmma_core`` is a hard macro of 530.928 x 211.410 um for ASAP7 at 800 MHz.
It contains eight copies of the hard partition ``dmma_tile`` (51.408 x
155.250 um) in one row and ten ``fakeram_256x64`` SRAMs from the kit. Its
ports, commands, registers and resets are specified in the interface
specification. This manual describes the views that the chip-level team
receives, how they were made, and what the core expects from its
surroundings.

From release 1.2, ``make handoff`` ships the views of the core built from
the sources with eco/results_count.patch, which adds ``RESULTS`` and widens
``BUSY`` (build/dmma_core_results/core, run core-17, runs/core-17.rst), with
the tile's views of release 1.1. The manifest names the release, the patch
and its checksum, and the package is not written when a pin of the release
1.2 abstract differs from the 1.1 abstract (flow/patched/lef_pins.py). The
core keeps the outline and pins of release 1.1; its cells are placed and
routed again, and its figures are in the release notes.

Unless a figure names another run, the figures below are of run core-17
for the core, judged in ``make signoff`` at commit aa5ab81 (run clean-1.3),
and of run tile-12 for the tile, judged at commit 1459bbf and again in
clean-1.3 with the same figures. Their records are in runs/.

Views
-----

``make handoff`` builds both levels to their final stage, then
flow/handoff.sh copies the views into build/handoff/, one folder a level.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents and origin
   * - ``LEVEL.gds``
     - Layout, streamed out by KLayout from the final DEF with the kit's
       cell GDS (Makefile, rule of 6_final.gds). The core's GDS contains the
       tile's. The kit has only an abstract of ``fakeram_256x64``, so the
       ten SRAM cells in the core's GDS are empty, and the SRAM layout must
       be merged by the chip team.
   * - ``LEVEL.lef``
     - Abstract, written by ``write_abstract_lef`` in flow/views.tcl. The
       obstructions cover the whole outline on every routing layer of the
       level (M1 to M6 for the tile, M1 to M7 for the core). Supply pins are
       on M6 for the tile and on M9 for the core.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing models, one a corner, each corner and mode written by
       ``write_timing_model`` in a session of its own, ``shift`` first, with
       the final SPEF and the constraints of the mode with propagated
       clocks. The tile's come from its final database (flow/views.tcl);
       the core's from flat timing of the core's netlist with the netlists
       and SPEF of its eight tiles (flow/sta/views_flat.tcl). The arcs
       carry the corner's derates; see the section on corners and margins
       and the interface specification, section Timing views. They contain
       no power data, and their area is the area of the cells inside, not
       that of the outline.
   * - ``LEVEL.v``
     - Final netlist without power pins, fill or tap cells
       (flow/LEVEL/final.tcl). The core's netlist instantiates
       ``dmma_tile`` and ``fakeram_256x64``.
   * - ``LEVEL_pg.v``
     - Final netlist with power pins and tap cells, without fill.
   * - ``LEVEL.spef``
     - Parasitics of the level's own nets, extracted by OpenRCX with the
       kit's rcx_patterns.rules (flow/LEVEL/final.tcl). The core's SPEF
       stops at the tile pins. Each tile copy takes the tile's SPEF.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the two modes, copied from constraints/.
   * - ``MANIFEST.txt``
     - Commit of the checkout with its state (clean or dirty), run name,
       tool versions, and size, SHA-256 and source of every file. It also
       lists the kit's SRAM LEF and Liberty, which the views need but which
       are not copied.
   * - ``SHA256SUMS``
     - Checksums in the format of ``sha256sum -c``.

Every text view starts with one comment line, added when packaging, that
names the file's generator, its source in the build, the commit and its
state, and the run. The run is given as ``make handoff RUN=name``. The
script stops before writing anything if a view is missing or empty, and
reads the text views of each level back in OpenROAD
(flow/handoff_read.tcl): the LEFs, the three models, the netlist linked
against the kit and the tile's views, and the SPEF. The netlist with power
pins and the SDC files are not read back.

``make handoff RUN=clean-1.1`` ran on a fresh clone of commit 1501b71
whose build folder was empty, with the default thread counts (``THREADS``
4, ``ROUTE_THREADS`` 8). It rebuilt both levels from synthesis and packaged
their views in 79.8 minutes, with the manifest ``clean`` and the read-back
of both levels passed. The rebuild is that of runs tile-12 and core-16d:
their synthesized and final netlists, final DEF, the core's ECO database
and the tile's three timing models and both abstracts are byte for byte
the same as the build that ``make signoff`` judged at 1459bbf. The SPEF
files differ only in their ``*DATE`` line and the GDS files only in the
time stamps of their library and structure records. The core's SS and FF
timing models list the two clocks' setup and hold arcs of ``scan_en`` in
the other order (hclk before clk), with the same values; its TT model is
the same. (One-off comparison with ``cmp`` and a record-by-record reading
of the GDS files.)

``make handoff RUN=clean-1.3`` packaged release 1.2 at commit f8cd01c with
the manifest ``clean``, from the build of run clean-1.3: a fresh clone
whose build folder started empty, where the tile and the 1.1 core were
built at 6152017 and core-17 at aa5ab81, and which ``make signoff`` and
``make release`` judged. The read-back of both levels passed, and every
pin of the core's abstract is that of release 1.1. The 1.2 build was not
compared with a second one.

Corners and margins
-------------------

.. list-table::
   :header-rows: 1

   * - corner
     - voltage
     - temperature
     - used for
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold, insertion delay, views
   * - TT
     - 0.70 V
     - 25 C
     - clock slew, power, static IR drop, views
   * - FF
     - 0.77 V
     - 0 C
     - hold and setup, views

Both modes carry 5% OCV, early 0.95 and late 1.05 on cell and net delays.
The SRAM has only a typical model, so its cells are derated by 10% at every
corner. Clock uncertainty is 40 ps for setup and 10 ps for hold on ``clk``
and ``hclk`` in both modes.

The kit provides one extraction rule set (rcx_patterns.rules, a single
model) and no RC corners, so one SPEF serves SS, TT and FF. Its setRC.tcl
holds one set of layer resistances and capacitances, which the flow uses
only for estimates before extraction. Wire
capacitance is the same at the slow and the fast corner (49.7 pF in the
core), and only the cells differ between corners.

``write_timing_model`` writes no derate into a model, so flow/views_model.tcl
puts the constraints' derates back into every setup and hold arc: each
figure is measured with the derates and without, and the difference is
added to the model's arc. The clock-to-output arcs stay without derates,
and each output also gets an early clock-to-output arc, for hold at the
user's side. At the chip level the 5% cell delay derate applies to the
views' cells as to every other cell; it derates the clock-to-output arcs as
flat timing derates the cells and wires behind them, and no cell check
derate is set, so the setup and hold arcs are taken as they are. The
internal clock latency in the views carries no derate. How each arc is
measured is in the interface specification, section Timing views.

Port drivers and loads
----------------------

.. list-table::
   :header-rows: 1

   * - assumption
     - value
     - where
   * - driver of every input, the clocks included
     - ``BUFx4_ASAP7_75t_R``, pin Y
     - ``set_driving_cell`` in both SDC files of each level
   * - load on every input and output
     - 4 fF
     - ``set_load``
   * - driver in the Liberty views
     - none
     - flow/views.tcl sets ``::port_driver none``

The input pin capacitance of the core is 0.66 to 4.27 fF at SS, 1.89 fF on
``clk`` and 1.31 fF on ``hclk``. The tile's inputs are 0.59 to 3.80 fF, and
its ``clk`` pin is 11.10 fF. A weaker driver or a larger load than the
above must be timed with the views, which carry the pin capacitances and
the output load tables.

Port budgets count from the mean clock arrival at the registers behind the
ports, not from the clock pin. The SDC files compute that reference with
``at_mean_arrival``, which they take from the sign-off tool's
/opt/signoff/sdc.tcl. A flow without that tool replaces ``{*}$core``,
``{*}$fabric`` and ``{*}$outside`` by ``-clock clk`` or ``-clock hclk``,
adds the mean arrival below to every input delay and subtracts it from
every output delay.

.. note::

   Mean clock arrival at the port registers of the final databases of
   tile-12, by flow/sta/mean_arrival.tcl, which calls the same
   ``mean_clock_arrival`` as the SDC files, and of core-17, from the
   sign-off ``clocks`` check (runs/excerpts/core-17_signoff.txt), which
   gave core-16d's figures within 0.1 ps of that script's
   (runs/excerpts/core-16_mean_arrival.txt).

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - SS
     - TT
     - FF
   * - ``dmma_core``
     - ``clk``
     - 545.7 ps
     - 401.3 ps
     - 318.5 ps
   * - ``dmma_core``
     - ``hclk``
     - 129.0 ps
     - 92.9 ps
     - 72.8 ps
   * - ``dmma_tile``
     - ``clk``
     - 243.9 ps
     - 186.4 ps
     - 153.9 ps

Clocks at the pins
------------------

``clk`` runs at 1.25 ns and ``hclk`` at 2.5 ns in ``func``, and both at
10 ns in ``shift``. The two clocks are asynchronous, and every crossing
between them passes a synchronizer or handshake inside the core. The trees
are built from the clock pins and are complete. No clock leaves the core.

.. note::

   Insertion delay and skew from the clock pins, without OCV derates, from
   flow/checks/clock_tree.tcl in the ``make signoff`` of tile-12 and
   core-17 (runs/excerpts/core-17_clock_tree.txt and
   runs/excerpts/tile-12_clock_tree.txt).

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - corner
     - earliest
     - latest
     - skew
   * - ``dmma_core``
     - ``clk``
     - SS
     - 511.1 ps
     - 591.1 ps
     - 80.0 ps
   * - ``dmma_core``
     - ``clk``
     - TT
     - 384.7 ps
     - 451.4 ps
     - 66.6 ps
   * - ``dmma_core``
     - ``clk``
     - FF
     - 308.1 ps
     - 372.2 ps
     - 64.0 ps
   * - ``dmma_core``
     - ``hclk``
     - SS
     - 122.5 ps
     - 135.3 ps
     - 12.7 ps
   * - ``dmma_tile``
     - ``clk``
     - SS
     - 221.9 ps
     - 271.3 ps
     - 49.4 ps
   * - ``dmma_tile``
     - ``clk``
     - TT
     - 170.0 ps
     - 210.2 ps
     - 40.2 ps
   * - ``dmma_tile``
     - ``clk``
     - FF
     - 138.9 ps
     - 176.0 ps
     - 37.1 ps

The core's figures include the tiles' registers, reached through the tile
clock pins at 321.4 to 342.2 ps at SS, behind the core clock gate at the
clock root. The tile's own figures are measured from its ``clk`` port with
the BUFx4 driver of its SDC. Its SS view gives 189.7 to 248.9 ps as the
internal latency from the pin.

The worst clock transition is 50.1 ps at TT in the core (sign-off ``clocks``
check, limit 60 ps, at a register of ``u_spine_0``); the project's check,
which also reads the nets between clock buffers, reports 58.0 ps at SS at
the same register. In the tile it is
39.1 ps at TT at a register (sign-off); the project's check reports
120.8 ps at SS and 119.4 ps at TT at the input of a tap buffer on the net
of the tree's root.

The integrator must provide:

* ``clk`` and ``hclk`` at their periods, both running during either
  reset, with a transition at the pin no slower than that of a
  ``BUFx4_ASAP7_75t_R`` driving the pin alone;
* a clock at ``clk`` early enough that the registers on the other side of
  the core's ports see their edge at the core's mean arrival above, or
  budgets that allow for the difference;
* for a design that places ``dmma_tile`` itself, clock pins of neighbouring
  tiles within the skew that the A and drain pass paths allow. In the core
  they are within 20.8 ps at SS, and flat timing leaves at least 187.2 ps
  of setup at SS and 10.9 ps of hold at FF on the paths into and out of
  the tiles (runs/excerpts/core-17_flat.txt).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - level
     - timing
     - minimum length
   * - ``rst_n``
     - core
     - asynchronous; ``set_max_delay 1250 -ignore_clock_latency`` from
       the pin to the first synchronizer stage
     - the longer of 8 ``clk`` and 6 ``hclk`` cycles
   * - ``hresetn``
     - core
     - assertion at any time, release synchronous to ``hclk``; timed as an
       ``hclk`` input with 1.25 ns
     - the longer of 6 ``hclk`` and 8 ``clk`` cycles
   * - ``rst_n``
     - tile
     - synchronous to ``clk`` from the core's reset synchronizer; 450 ps
       input budget, registered once in the tile
     - one ``clk`` cycle

Both clocks must run during either reset. While the logic behind a port is
in reset the port takes no transfer. The rest is specified in the interface
specification, section Resets.

Scan
----

Every flop is a scan flop, and each chain stays within one clock.
``scan_en`` is held low in ``func`` and high in ``shift``, where every
clock gate is open and both clocks run at 10 ns. The design has no test
compression and no test controller, and the hand-off contains no scan DEF
or test protocol file. The chain order is that of the final netlist.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - length
     - port timing in ``shift``
   * - ``dmma_core``
     - 0 to 31, through the tiles
     - ``clk``
     - 667 each, in the tile
     - 625 ps input, 560 ps output
   * - ``dmma_core``
     - 32 to 38
     - ``clk``
     - 621 on chains 32 and 33, 620 on the others
     - 625 ps input, 560 ps output
   * - ``dmma_core``
     - 39
     - ``hclk``
     - 145
     - 1.25 ns input and output
   * - ``dmma_tile``
     - 0 to 3
     - ``clk``
     - 667
     - 450 ps input, 800 ps output

The shift simulation (flow/scan/shift_sim.sh) passes every chain on the
final netlists, 4 in the tile and 40 in the core, in the ``make signoff``
of tile-12 and core-17 (clean-1.3). The floorplan check (``make check_floorplan``
with ``PLACED_DB`` set to the final database) holds on the final databases
of tile-12 and core-16d: the chains, pin sides, pin pairs, macro
orientations and the tile row are as planned.

Power
-----

Power is computed by the sign-off ``power`` check at TT on the sustained
workload of the testbench (8,419 ns, clocks at their ``func`` periods),
with activity from a simulation without cell delays, so glitch power is
left out.

.. list-table::
   :header-rows: 1

   * - part
     - power at TT
   * - core's own standard cells (clock 1.83, sequential 1.37,
       combinational 1.58 mW)
     - 4.8 mW
   * - eight tiles, each at the 7.618 mW of the tile's run
     - 60.9 mW
   * - ten SRAMs, the rest of the macro power
     - 68.7 mW
   * - ``dmma_core`` in all
     - 134.4 mW

The SRAM figure rests on the kit's abstract SRAM model and on the 6 mW per
SRAM that signoff/dmma_core.limits.toml states, so it is an estimate. Each
SRAM's clock pin sees an edge only when the bank is accessed.

In idle, with the clock running at the core's ``clk`` pin, the core gate
stops the top's registers, the tiles and the SRAMs, and all standard cells
of the core and its eight tiles draw 1.918 mW at SS, 2.3% of their full
load (85.117 mW), and 1.135 mW at TT (flow/power/idle_power_core.sh, each
tile netlist replayed with its recorded ports and clock edges;
runs/power-03.rst for the method). The idle figures leave out the SRAMs. A chip design
that keeps ``clk`` running to an idle core therefore pays for the tree
from the ``clk`` pin to the core gate and the free-running logic beside
it, 0.280 mW of clock power at SS, and for leakage.

The static IR drop is analysed at TT with 6 mW per SRAM, as
signoff/dmma_core.limits.toml states. The core is fed at 100 points on its
M9 straps, about 50 um apart, which stand in for the chip grid. The tile
is fed over its 29 supply pin shapes on M6.

.. list-table::
   :header-rows: 1

   * - rail
     - core
     - tile
     - sum
     - limit
   * - VDD
     - 1.30%, at the clock buffer ``clkbuf_long_2``
     - 0.18%
     - 1.48%
     - 3%
   * - VSS
     - 1.30%, at ``u_bank_a1.u_ram``
     - 0.18%
     - 1.48%
     - 3%

The chip grid must feed the core's M9 straps at least as densely as the
analysis assumes.

ECO on the routed core
----------------------

The core has an ECO stage between routing and the final stage,
flow/dmma_core/eco.tcl (``make eco BLOCK=dmma_core``, 8 threads). It works
on the routed database 5_route.odb as follows.

#. Extract the routed wires in a session of its own
   (flow/dmma_core/extract.tcl), since extraction drops the router's
   patches from the database it runs on.
#. Take whole BUFx2 delay stages out of every padded clock group whose
   latest register comes after 585 ps at SS, and delay stages out of the
   tile branch while the tiles' earliest register stays within 90 ps of
   the core's latest.
#. Repair slew and capacitance, then hold with 8 ps of margin, with
   ``scan_en`` left free so that shift paths are repaired too. The tile
   views' hold checks carry their derates and are taken as they are.
   A delay chain that serves several groups loses only what each of its
   branches can lose, and the chains below it the rest.
#. Lock every unchanged cell, legalize the new and resized ones, and
   remove the wires of the nets they touch.
#. Route those nets again by incremental global route and detailed route.
   A pin that loses its access point gets its net routed again. After five
   such rounds, or when the router names no pin, every signal wire is
   removed and the design is routed again from its guides.
#. Extract the routed result again in a session of its own and, while hold
   at FF is under 2 ps on it, repeat the repair and route, at most three
   more times.
#. Save 5_eco.odb, from which ``make final`` builds the final views.

The constraints are read again after each extraction, so that the port
budgets count from the mean clock arrival on the extracted wires, as in
sign-off. On core-17 the stage took out 3 delay stages and added 53 hold
buffers in its first round, the extraction then read hold at FF -0.9 ps, a
second round added 4 hold buffers, and the third extraction read +3.1 ps.
No router violation remained. On core-16d the first round's route stopped
on a pin without access (DRT-1231), and every signal wire was removed and
routed again.

The tile has no ECO stage. The functional ECO of the first release 1.2
layout stays in flow/dmma_core_results and flow/eco and runs at commit
6152017 (runs/eco-01.rst); the release 1.2 core is a full run. A later
functional change made as an ECO would follow the same pattern: the RTL and scripts of the
released design stay as they are, so that ``make`` rebuilds its database,
the change is a script on the routed database with any RTL or test change
as a patch that make applies to a copy, and it is signed off with a
configuration of its own that includes the same limits and names what is
frozen.

Open items and weaknesses
-------------------------

Both levels are SIGNOFF PASS, every check of the project's own passes, and
signoff/pending is empty. What the integrator should know:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - figure
     - effect on integration
   * - tile views and transitions
     - The tile's setup and hold arcs are tables over data and clock
       transition (0 to 400 ps and 0 to 120 ps), its clock-to-output arcs
       over load and clock transition. In the core they agree with flat
       timing within 7.8 ps at every tile pin once the core's tie cells are
       left out; with them, the view of ``u_tile_0``'s ``dr_in_valid``,
       ``dr_in_open`` and ``dr_in_tag`` is pessimistic by up to 93.4 ps of
       setup at SS (runs/excerpts/core-17_views_vs_flat.txt;
       runs/views-04.rst for the cause). The core's views come from flat
       timing and agree with it within 0.05 ps; the tile's agree with flat
       timing of the tile within 2.5 ps.
     - A design that ties tile inputs reads those pins' setup pessimistic
       through the views; flat timing gives the real figure.
   * - SRAM views
     - The kit's ``fakeram_256x64`` has an abstract, one typical Liberty
       model and no layout.
     - The SRAM layout must be merged into the GDS, and SRAM timing, power
       and IR drop are estimates.
   * - one extraction corner
     - The kit's rules have one model.
     - The same parasitics are used at SS, TT and FF.
   * - SDC dependency
     - The SDC files source /opt/signoff/sdc.tcl.
     - See the section on port drivers and loads.
   * - hold margin
     - +5.0 ps at FF with the views and in flat timing
     - Little room for a later clock edge at the receiving registers.
   * - clock insertion
     - 591.1 ps at SS against 595 ps, set by the tiles' registers behind
       the tile branch
     - The mean arrival at the port registers above is what the chip's
       budgets must allow for.
   * - static IR drop
     - 1.30% against 2% in the core
     - A chip grid sparser than the analysed feed points can exceed the
       core's share.
   * - clock routing
     - Leaf clock nets route on the signal layers, because the global
       router keeps the M4 to M7 clock range only for nets that drive no
       register.
     - None at the pins.
   * - test
     - No scan DEF or test protocol file, and no ATPG run.
     - Pattern generation starts from the netlist.

The gaps of the testbench (mutants that no test catches and two unreached
branches of the L4 exponent select) are listed in the README.
