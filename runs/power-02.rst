power-02: where the power of release 1.0 goes
==============================================

Release 1.0 (tile-11 and core-15e, judged by ``make signoff`` at 47183d4) draws 8.475 mW a tile
and 155.8 mW for the core on the workload at TT, and its standard cells draw 6.137 mW in idle at
SS. This run splits those figures by unit and by clock-tree stage, and traces the core's padding
and hold buffers to their causes. The idle figure is that of release 1.0's own replay; power-01
measured 6.303 mW on core-13b. No layout, constraint or flow file was changed. Every figure
below comes from the final databases of release 1.0 and the scripts of commit 6ff84e7.

Method
------

The power of each instance on the workload at TT is the sign-off command's own table
(``power/instances.tsv`` of the sign-off runs of both levels in ``make signoff`` at 47183d4). For
SS, the dumps of full load and idle that the idle check of the same ``make signoff`` left
(``flow/power/idle_power_core.sh``, method in power-01) were read again onto the final databases
of the core and of ``u_tile_0``, one OpenROAD 26Q2 session each at ``-threads 2``, with the power
of every instance written out:

.. code-block:: text

   BLOCK=dmma_tile THREADS=2 CORNER=SS VCD=build/power_core/tile_0.idle.vcd POWER_SCOPE=dmma_tile_replay/dut \
     TABLE=build/power_analysis/tile_0.idle.ss.tsv openroad -no_init -no_splash -exit -threads 2 flow/power/instance_power.tcl
   (the same for tile_0.load, and for core.idle and core.load with BLOCK=dmma_core,
    POWER_SCOPE=dmma_core_replay/dut and UNKNOWN_LIMIT=800)

   python3 flow/power/breakdown.py dmma_tile build/dmma_tile/6_final.v \
     "workload TT=build/signoff/dmma_tile/power/instances.tsv" \
     "load SS=build/power_analysis/tile_0.load.ss.tsv" "idle SS=build/power_analysis/tile_0.idle.ss.tsv" \
     --units build/power_analysis/tile.units.tsv
   (the same for dmma_core with its own tables)

The session totals equal those of the idle check to the last digit (tile_0 11.121 mW under full
load and 0.484 mW in idle, the core 28.519 and 25.077 mW with its SRAMs). Every pin of the tile
takes its activity from the dump, or from the clock for 122 clock pins on the ungated ``clk``.
In the core, 778 pins take none: 739 on the SRAMs' read data, which the dump
does not carry, and 39 further down the same cones (``u_gather.u_gate_slot.u_icg/ENA`` among
them). The idle check has the same gap, so the switching of those pins is missing from both.

The netlists keep the RTL hierarchy in their instance names (``u_fma.u_stage_m1/``,
``gen_queue[2].entry[5]``, ``u_spine_1.out_data[12]``). ``breakdown.py`` takes every instance
reached from a clock port through buffers, inverters and clock gates as clock tree, every
``hold*`` as a hold cell, and every other named instance by its prefix. An instance without a
telling name (``_1234_``, ``place*``, ``input*``, ties) takes the unit that most of the named
cells in its fan-out belong to. Logic whose fan-out ends at the SRAMs or the tiles is shown
apart.

Power by unit
-------------

The tile, on the sign-off workload at TT and on ``u_tile_0``'s full-load and idle windows at SS.
The FMA registers are named after the stage they feed: the ``m1_*`` registers hold the results
of stage s0.

.. list-table::
   :header-rows: 1

   * - tile part (mW)
     - cells
     - TT workload
     - SS full load
     - SS idle
   * - FMA stage s0, logic
     - 1,615
     - 0.182
     - 0.247
     - 0.012
   * - FMA stage m1, logic (multiplier)
     - 11,917
     - 2.528
     - 3.294
     - 0.055
   * - FMA stage m2, logic
     - 2,258
     - 0.421
     - 0.545
     - 0.009
   * - FMA stage l1, logic
     - 1,796
     - 0.312
     - 0.411
     - 0.010
   * - FMA stage l2, logic
     - 6,093
     - 1.140
     - 1.508
     - 0.033
   * - FMA stage l3, logic
     - 3,258
     - 0.561
     - 0.755
     - 0.026
   * - FMA stage l4, logic
     - 715
     - 0.145
     - 0.191
     - 0.004
   * - FMA registers m1, m2, l1, l2, l3, l4
     - 1,626
     - 0.123, 0.411, 0.138, 0.269, 0.369, 0.082
     - 1.854
     - 0.043
   * - B queue (four entries, head, pointers)
     - 1,018
     - 0.113
     - 0.160
     - 0.023
   * - C registers
     - 294
     - 0.014
     - 0.026
     - 0.008
   * - accumulators
     - 282
     - 0.096
     - 0.131
     - 0.011
   * - A pass registers
     - 145
     - 0.102
     - 0.136
     - 0.004
   * - drain pass registers and multiplexer
     - 818
     - 0.010
     - 0.017
     - 0.006
   * - result buffer
     - 300
     - 0.048
     - 0.068
     - 0.011
   * - clock tree
     - 717
     - 1.389
     - 1.748
     - 0.231
   * - hold cells
     - 437
     - 0.021
     - 0.028
     - 0.000
   * - all
     - 33,291
     - 8.475
     - 11.121
     - 0.484

The multiplier of stage m1 takes 30% of the tile on the workload, and the clock tree 16%. The
clock tree figure includes its leakage, and in idle it is nearly half of the tile (0.231 of
0.484 mW), leakage of the logic most of the rest.

The core's own cells and its SRAMs (the tiles count with their own figure, 8.475 mW each at TT):

.. list-table::
   :header-rows: 1

   * - core part (mW)
     - cells
     - TT workload
     - SS full load
     - SS idle
   * - sequencer (``u_command``)
     - 161
     - 0.024
     - 0.017
     - 0.030
   * - load
     - 1,899
     - 0.897
     - 1.152
     - 0.209
   * - compute
     - 525
     - 0.095
     - 0.099
     - 0.060
   * - A feeder
     - 229
     - 0.112
     - 0.140
     - 0.040
   * - slices (B and C feeders)
     - 660
     - 0.222
     - 0.234
     - 0.032
   * - spine
     - 2,596
     - 0.558
     - 0.854
     - 0.043
   * - logic into the SRAMs
     - 1,485
     - 0.352
     - 0.475
     - 0.019
   * - logic into the tiles
     - 746
     - 0.043
     - 0.057
     - 0.001
   * - drain
     - 81
     - 0.020
     - 0.018
     - 0.015
   * - gather
     - 3,948
     - 0.094
     - 0.154
     - 0.057
   * - host
     - 394
     - 0.015
     - 0.016
     - 0.016
   * - status
     - 470
     - 0.089
     - 0.082
     - 0.073
   * - clock tree
     - 1,034
     - 2.047
     - 1.927
     - 1.335
   * - hold cells
     - 4,046
     - 0.468
     - 0.414
     - 0.335
   * - standard cells, with reset and ties
     - 18,283
     - 5.037
     - 5.643
     - 2.268
   * - ten SRAMs, Liberty
     - 10
     - 22.981
     - 22.876
     - 22.809

On the workload at TT the sign-off command adds 6.0 mW for each SRAM from the limits
(``macro_mw``), so the SRAMs count 83.0 mW, the eight tiles 67.8 mW and the core's own cells
5.0 mW. Of the SRAM view's 2.3 mW, 2.15 mW is the internal power of its clock pin (1.345 pJ for
each edge at 800 MHz), which is drawn whether the SRAM is accessed or not. The load unit draws 0.324 mW at TT in its
registers and 0.573 mW in the logic and port buffers ahead of them, and in idle its port data
keeps changing.

Leakage by threshold voltage
----------------------------

Leakage of ``u_tile_0`` in idle at SS (0.270 mW a tile, 2.159 mW for eight, against 0.211 mW in
the top):

.. list-table::
   :header-rows: 1

   * - tile cells
     - SLVT cells, mW
     - LVT cells, mW
     - RVT cells, mW
   * - logic
     - 931, 0.071
     - 2,063, 0.033
     - 26,475, 0.053
   * - registers
     - 0
     - 2,668, 0.071
     - 0
   * - clock tree
     - 60, 0.005
     - 617, 0.036
     - 40, 0.000
   * - hold cells
     - 0
     - 0
     - 437, 0.000
   * - share of the tile's leakage
     - 28.2%
     - 52.0%
     - 19.8%

At SS an LVT cell leaks 5 to 8 times as much as its RVT twin, and an SLVT cell 5 to 11 times as
much as its LVT twin (means over the placed cells, for example INVx1 at 0.72, 5.86 and
31.0 nW, SDFHx2 at 4.2 nW in RVT against 28.6 nW in LVT). The 931 SLVT cells are 3% of the
tile's cells and 26% of its leakage, and sit in the FMA stages (l2 249, l3 203, m1 202, s0 110).
The registers are LVT, and the flow builds the clock trees in the registers' threshold voltage,
the first of the list. The top's leakage is 88% LVT, mostly its 4,367 registers (0.116 mW). At TT
all leakage is small (0.023 mW a tile).

The tile's clock tree
---------------------

The tile's tree was walked from the ``clk`` port on the final database, level by level, with
arrivals at SS on the extracted wires without derates, as in the clock tree check:

.. code-block:: text

   BLOCK=dmma_tile THREADS=2 CLOCK_PORTS=clk CELLS=build/power_analysis/tile.clock_cells.tsv \
     openroad -no_init -no_splash -exit -threads 2 flow/power/clock_cells.tcl
   python3 flow/power/clock_levels.py build/power_analysis/tile.clock_cells.tsv \
     "workload TT=build/signoff/dmma_tile/power/instances.tsv" \
     "load SS=build/power_analysis/tile_0.load.ss.tsv" "idle SS=build/power_analysis/tile_0.idle.ss.tsv"

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - wire (um)
     - input arrival, mean and max (ps)
     - registers below, arrival mean and max (ps)
     - TT workload (mW)
   * - 1
     - root buffer, 1 delay buffer
     - 66
     - 31.5, 34.3
     -
     - 0.015
   * - 2
     - 2 tree, 1 delay buffer
     - 62
     - 73.4, 76.8
     -
     - 0.021
   * - 3
     - 2 tree, 3 delay buffers, 1 dummy load
     - 160
     - 103.8, 107.4
     -
     - 0.038
   * - 4
     - 2 tree, 5 delay buffers, 5 clock gates
     - 99
     - 137.1, 145.0
     -
     - 0.052
   * - 5
     - 7 tree, 3 delay buffers, 10 clock gates
     - 365
     - 165.6, 175.4
     -
     - 0.068
   * - 6
     - 43 tree buffers, 10 clock gates
     - 1,440
     - 200.5, 213.0
     -
     - 0.187
   * - 7
     - 35 tree, 179 leaf buffers, 8 dummy loads
     - 3,282
     - 237.6, 252.3
     -
     - 0.663
   * - 8
     - 14 tree, 122 leaf buffers, 133 dummy loads
     - 2,628
     - 261.5, 285.7
     - 1,453, 273.1, 291.9
     - 0.232
   * - 9
     - 1 tree, 29 leaf buffers, 86 dummy loads
     - 502
     - 277.7, 290.9
     - 986, 282.4, 300.4
     - 0.100
   * - 10
     - 14 dummy loads
     - 0
     - 293.9, 300.7
     - 229, 295.1, 302.2
     - 0.014

The tree and delay buffers are BUFx12 but for six BUFx8, the leaves BUFx8 and BUFx12, the gates
ICGx2 and the dummy loads inverters and buffers from INVx2 to BUFx8.

By kind of cell:

.. list-table::
   :header-rows: 1

   * - tile clock cells
     - cells
     - wire (um)
     - TT workload (mW)
     - SS full load (mW)
     - SS idle (mW)
   * - leaf buffers
     - 330
     - 5,089
     - 0.795
     - 1.045
     - 0.052
   * - tree buffers
     - 107
     - 3,249
     - 0.369
     - 0.439
     - 0.090
   * - dummy loads of the tree builder
     - 242
     - 0
     - 0.125
     - 0.181
     - 0.015
   * - delay buffers ahead of the clock gates (``delaybuf_*``)
     - 13
     - 229
     - 0.084
     - 0.069
     - 0.069
   * - clock gates
     - 25
     - 37
     - 0.016
     - 0.016
     - 0.006
   * - all
     - 717
     - 8,604
     - 1.389
     - 1.748
     - 0.231

The registers see their clock from 256.2 to 302.2 ps at SS (mean 278.4 ps). Of that, about
31 ps is the port and the wire to the root buffer. The tree above the 25 clock gates takes them
to 140 to 194 ps, in three to five stages, up to three of them delay buffers that balance the
gates against each other (a chain of five delays the tree of the ungated registers). Each gate
adds 25 to 30 ps, and the tree below it takes two stages (582 registers) or three (2,056), 63 to
125 ps from the gate's output to the register. The latest register,
``gen_row[0].value[4]``, passes nine cells: two tree buffers, two delay buffers, a leaf, its
gate and three buffers below the gate.

The 330 leaves drive 8.1 registers each (median 8, from 1 to 16), fewer than the core's leaves
(12.0, median 14, up to 16), and 242 clock nets carry a dummy load each that the tree builder
hangs on them to even out their loads. The dummy loads draw 0.125 mW of the tile's 1.389 mW at
TT, more than the 25 gates and 13 delay buffers together (0.100 mW). Above the gates sit 60
cells (13 delay buffers, 14 tree buffers, the 5 leaves of the ungated registers, 3 dummy loads
and the gates), and they run in idle: 0.191 mW a tile at SS, 1.53 mW for the eight tiles, a
quarter of the idle figure.

The core's padding
------------------

The same walk on the core (``CLOCK_PORTS="clk hclk"``, with ``--units
build/power_analysis/core.units.tsv`` to name what each chain feeds) finds 387 BUFx2 stages of
padding in 158 chains, 10 stages the longest (184 ps at SS, ahead of the tree node
``clkbuf_clk_1``). The chains run ungated, so their power is the same in idle and under load at
SS.

.. list-table::
   :header-rows: 1

   * - padding, by the unit below it
     - chains
     - stages
     - delay at SS (ps)
     - TT workload (mW)
     - SS idle (mW)
   * - spine
     - 34
     - 77
     - 1,588
     - 0.103
     - 0.082
   * - slices (feeders)
     - 29
     - 78
     - 1,551
     - 0.098
     - 0.079
   * - gather
     - 31
     - 54
     - 1,136
     - 0.075
     - 0.060
   * - SRAM clock pins
     - 10
     - 45
     - 843
     - 0.051
     - 0.041
   * - compute
     - 14
     - 36
     - 711
     - 0.044
     - 0.035
   * - status
     - 8
     - 25
     - 472
     - 0.029
     - 0.024
   * - load
     - 14
     - 19
     - 432
     - 0.029
     - 0.023
   * - A feeder, drain, reset, sequencer, host
     - 18
     - 53
     - 1,040
     - 0.061
     - 0.049
   * - all
     - 158
     - 387
     - 7,772
     - 0.490
     - 0.393

A stage adds 18 to 26 ps at SS. Before padding, the clock stage measured the 133 groups of
``clk`` from
243.4 ps (``clkbuf_clk_leaf_33``, a leaf near the port) to 587.8 ps (``u_slice_6``'s feeder gate)
at SS on placement parasitics (``4_cts_groups.txt``), and the padding brings every group to the
latest. The padding is therefore set by the spread of the register tree itself. The tiles'
latency does not enter it, because the tile branch is aimed at the middle of the core registers
afterwards (19 cells, 0.170 mW at TT). The padding is 24% of the core's clock power at TT and 29% in idle at SS.

The core's hold buffers
-----------------------

Each of the 4,046 hold buffers was followed through the netlist to the registers, SRAM and tile
inputs and ports at both ends of its path (``breakdown.py``, last table). The paths were then
timed with sta on the core's final netlist and SPEF with the eight tiles in full at FF, scan_en
free as in hold repair, under the constraints' derates, with the clock derates alone and
without derates, for every endpoint outside the tiles within 30 ps of hold slack (6,675 paths):

.. code-block:: text

   CORNER=FF SLACK_LIMIT=30 REPORT=build/power_analysis/core.hold_paths.tsv \
     sta -no_init -no_splash -exit -threads 2 flow/power/hold_paths_core.tcl
   python3 flow/power/hold_summary.py build/power_analysis/core.hold_paths.tsv build/power_analysis/core.units.tsv

.. list-table::
   :header-rows: 1

   * - hold buffers, by the ends of their paths
     - buffers
     - TT workload (mW)
     - SS idle (mW)
   * - spine (and compute, load) to SRAM inputs
     - 1,792
     - 0.116
     - 0.003
   * - input port ``ld_data`` to the load's input registers
     - 1,259
     - 0.300
     - 0.307
   * - input ports ``cmd_*`` to the sequencer, and other ports
     - 136
     - 0.015
     - 0.023
   * - register to register, scan input only (shift paths)
     - 499
     - 0.020
     - 0.001
   * - register to register, data input
     - 328
     - 0.013
     - 0.001
   * - core registers to tile inputs
     - 32
     - 0.005
     - 0.000

Medians of the timed paths of the three largest groups, in ps at FF. Skew is the capture clock
less the launch clock past their common point; derated, the same under the constraints'
derates. For an input port the launch clock is the clock path of the register that the port
delays refer to (``at_mean_arrival``), and the timer credits no common path between that
reference and the capturing register. Data is the data path without derates and without its
hold buffers.

.. list-table::
   :header-rows: 1

   * - paths
     - count
     - skew
     - derated
     - library hold
     - data
     - hold buffer delay
     - slack
   * - spine to SRAM inputs
     - 466
     - 8.3
     - 24.0
     - 50.0
     - 39.9
     - 53.9
     - 17.6
   * - ``ld_data`` to load registers
     - 214
     - 8.9
     - 41.6
     - 5.3
     - 15.2
     - 69.5
     - 25.1
   * - ``cmd_*`` to sequencer registers
     - 65
     - 5.2
     - 37.7
     - 4.4
     - 15.8
     - 64.1
     - 27.0

The SRAM view asks for a flat 50 ps of hold on every input, against a data path of 40 ps from
the spine registers, so every SRAM input path needs about 54 ps of buffers (four BUFx2). The
port paths are short (15 ps from the pin to the register), and the derates on two clock paths of
about 330 ps each, neither credited against the other, turn 9 ps of skew into 42 ps. With the
10 ps uncertainty and the hold time that asks for 57 ps, 42 ps more than the path has, which
took 1,259 buffers on the 256 bits of ``ld_data``. The register paths carry few buffers. The worst
hold path of the core, ``u_spine_0.out_data[48]`` to the SI of ``u_spine_1.out_data[154]``,
has none: of its 42.7 ps requirement, 13.2 ps is skew, 16.0 ps the derates on the uncommon clock
path, 3.5 ps the hold time and 10 ps the uncertainty, against 46.3 ps of derated data path. The
worst paths all lie between registers of the core, with the same make-up:

.. code-block:: text

     slack   skew derated  hold   data   bare buffers  endpoint, startpoint
       3.6   13.2    29.2   3.5   48.7    3.6       0  u_spine_1.out_data[154]$_DFF_P_/SI, u_spine_0.out_data[48]$_DFF_P_
       4.3   16.3    28.7   6.1   51.7    4.3       0  u_spine_1.out_data[141]$_DFF_P_/D, u_spine_0.out_data[269]$_DFF_P_
       8.1   12.6    21.3   6.6   31.6   -8.0       1  u_gather.res_data[155]$_DFF_P_/SI, u_gather.res_data[166]$_DFF_P_
       8.3   13.8    27.5   6.5   39.8   -6.1       1  u_spine_2.out_data[131]$_DFF_P_/D, u_spine_1.out_data[259]$_DFF_P_
       8.3    4.8    11.9   5.8   38.0    8.3       0  u_spine_1.out_data[181]$_DFF_P_/SI, u_load.hold_data[252]$_DFF_P_

On these the derates on the uncommon clock path (7 to 16 ps) weigh about as much as the skew
itself, and the data paths (31 to 52 ps) are short because they are single register-to-register
hops, most of them scan shift paths.

Causes and savings
------------------

The savings are estimates from the tables above, each the power of the cells that would go. None
was built or timed, so none is a result.

.. list-table::
   :header-rows: 1

   * - cause
     - fix
     - TT workload (mW)
     - SS idle (mW)
   * - SRAM clock pins run every cycle (view: 2.15 mW each)
     - a clock gate on each SRAM's clock, enabled by its access
     - up to 21.5, in proportion to the cycles without access
     - up to 21.5 (outside the idle share)
   * - tiles: 242 dummy loads a tile
     - ``-dont_use_dummy_load`` in the tile's tree
     - 1.00 (0.125 a tile)
     - 0.12
   * - tiles: the 60 clock cells above the gates run in idle
     - a gate on the whole tile clock while the tile is not running
     - none
     - up to 1.5
   * - tiles: leaves of 8 registers (330 leaves)
     - larger sink clusters, 16 registers a leaf as in the core
     - up to 1.8 (half the leaves' internal power, 0.451 mW a tile)
     - small
   * - core: 1,259 hold buffers on ``ld_data`` and 136 on other ports
     - a port hold budget that holds the sender's clock-to-output delay, or no derates on the
       reference's clock path
     - 0.32
     - 0.33
   * - core: padding, 387 BUFx2 stages ungated
     - a tree with its root at the centre of the registers, or a gate at the top of each chain
       (power-01)
     - up to 0.49
     - up to 0.39
   * - tiles and core: registers and clock trees in LVT
     - RVT registers where setup allows
     - 0.06
     - 0.57 (0.47 tiles, 0.10 top)
   * - tiles: 931 SLVT logic cells
     - LVT in their place where setup allows
     - 0.06
     - 0.47
   * - core: 1,792 hold buffers at SRAM inputs
     - none in the design: the view's flat 50 ps hold is the kit's
     - 0.12
     - 0.00

The rows rest on: the SRAM view's clock pin internal power; the clock cells by kind of the tile,
times eight; the hold buffers by path with their power from the sign-off table and the idle
dump; the padding table; and the leakage tables, taking an RVT register at a sixth of an LVT
one and an LVT cell at a sixth of an SLVT one. The leaf estimate assumes that a leaf's internal
power scales with the number of leaves, which larger clusters with a heavier load each would
not quite keep. The threshold-voltage swaps cost setup margin (the tile has +68.0 ps at SS and
the core +91.2 ps), so their share can only come from a build. Without the SRAM gate the rows
add up to about 3.7 mW at TT (1.9 mW without the leaves), against the 7.8 mW between 155.8 mW
and the goal of 148.0 mW. A tile alone would gain up to 0.35 mW from its dummy loads and leaves
(0.43 mW with its delay buffers), against the 0.475 mW between 8.475 mW and its goal of
8.0 mW. In idle at SS the rows add up to about 3.4 mW, 1.5 mW of it from the tile clock gate,
against the 1.7 mW between the 6.137 mW of release 1.0 and the goal of 4.4 mW.

Not checked
-----------

* The SS figures of the tiles are those of ``u_tile_0``; the eight tiles differ by less than
  0.3% (power-01).
* The replays have no delays, so glitch power is left out, as in the sign-off figure.
* The switching of the 778 core pins without activity in the dumps (SRAM read data) is missing.
* The hold analysis covers endpoints within 30 ps of hold slack and one path each; the buffer
  counts by path come from the netlist walk, where a buffer shared by several endpoints counts
  once.
* Arrivals are without derates, from the extracted SPEF of each block used at SS.
* No fix was built, timed or simulated.

The scripts' checks were seen to fail once on bad input: ``breakdown.py`` and
``clock_levels.py`` on a power table cut to its first 1,000 lines (``32292 instances of the
netlist missing``, ``no power for 717 clock cells``), ``hold_summary.py`` on a table with a
broken line (``unparsed line``), and ``instance_power.tcl`` on the core's idle dump without
``UNKNOWN_LIMIT`` (``FLW-0962 778 pins without activity, more than 0``). The checks of
``clock_cells.tcl`` on unrouted clock nets and of ``hold_paths_core.tcl`` on an unparsed report
were not seen to fail.
