tile-07: idle share of the tile's power on the trial clock tree
===============================================================

The trial tree was built again on the current placed ``dmma_tile``
(``make cts_trial``), with the same script as tile-03 and no timing repair.
It has 544 buffers above 2,668 registers and 25 clock gates. Its latency
runs from 142 to 335 ps (rising edge) with 193 ps of skew, setup WNS at SS is
+110.4 ps and hold WNS at FF is -31.8 ps.

The power of the tile was estimated on this tree for the two windows of the
workload, full load from 2,231 to 4,790 ns and idle with clocks running from
5,986 to 8,385 ns. ``make idle_power`` runs every step below.

Method
------

The workload (``+test=workload``) was run on the RTL under Verilator 5.046
inside a top of its own, which records the ports of tile 0 at every falling
clock edge. The trial tree netlist was then simulated in Icarus Verilog 13.0,
with the recorded inputs applied at the same falling edges and the tile
outputs compared with the RTL at every edge. Each window was dumped at the
pins of every cell, read with ``read_vcd`` onto the trial tree database and
reported with ``report_power`` in OpenROAD 26Q2 at TT (0.7 V, 25 C), with
placement parasitics (``estimate_parasitics -placement``, tree wires on M5 as
in the tree build).

The kit's simulation models were used for the combinational cells. The kit
has them for RVT only, so LVT and SLVT cells were simulated with the RVT model
of the same function, while power uses the liberty of each cell's own
threshold voltage. The scan flop is a behavioural model kept with the power
scripts, whose output moves 20 ps after the clock edge, and the clock gate is
the testbench's model.

Every one of the 129,176 pins took its activity from its window's dump, so
no pin was left to default activity or to propagation. The dumps carry the
netlist's own names. An RTL dump could not have covered the 432 tree nets or
the 7,407 nets named in synthesis and placement (``_NNNNN_``, ``netNNNN``),
which have no RTL counterpart, and the remaining names are flattened
(``u_fma.l2_aligned[70]``).

.. code-block:: text

   replay: 3831 cycles, outputs checked on 3831, 0 mismatches
   replay: 6707 cycles, outputs checked on 6707, 0 mismatches
   load annotated pins 129176
   idle annotated pins 129176
   idle registers         30 of  2668 clocked
   idle clock gates        0 of    25 open
   idle tree buffers      32 of   544 toggling

Results
-------

All figures are estimates from placement parasitics.

.. list-table::
   :header-rows: 1

   * - part
     - full load
     - idle
   * - clock tree (dynamic)
     - 2.148 mW
     - 0.235 mW
   * - sequential (dynamic)
     - 2.542 mW
     - 0.030 mW
   * - combinational (dynamic)
     - 8.732 mW
     - 0.000 mW
   * - leakage
     - 0.022 mW
     - 0.031 mW
   * - total standard-cell power
     - 13.445 mW
     - 0.296 mW

The idle share is 0.296 / 13.445 = 2.2%.

The clock tree part contains the tree buffers, the clock gates and the tree
nets, while the clock pin power of the registers is counted as sequential.
In idle, every gate stays closed. Only the 32 buffers above the gates and on
the way to the 30 ungated registers still switch, and these registers with
leakage make up the rest. Leakage depends on the state of the cells, which
is why it is higher in idle.

Decision
--------

The idle share of 2.2% is below the 10% of the per-tile gate rule. No
per-tile gate is added in the core, and the trunk's share of the insertion
delay stays as budgeted.

What the figure leaves out
--------------------------

- The tree is a trial without repair. Its latency (up to 359 ps on the
  falling edge) and skew exceed the tile's limits of 350 ps and 80 ps, so the
  final tree will differ. The idle part depends mainly on the buffers above
  the gates.
- Parasitics are placement estimates, and routed wires will add capacitance
  in both windows.
- The replay has no delays, so it shows no glitches. Combinational power
  under full load is therefore low, which raises the share and does not weaken
  the decision. The tile inputs change at the falling edge rather than just
  after the rising edge, which moves transitions but does not change their
  number.
- Leakage is taken at 25 C only. It would have to rise about 38-fold in both
  windows for the share to reach 10%.
- Only tile 0 of eight was measured. It heads the drain chain, with its drain
  data input tied to zero, so the later tiles carry more drain traffic under
  full load.
- The core's own logic, its SRAMs and the trunk of the core's tree are not
  counted. The 15% limit of the specification applies to the whole core and
  is not checked here.
- The run used the uncommitted working tree.

The replay comparison and the annotation check were each fed one bad input
(one flipped output bit in the port record, and a dump with its tile scope
renamed). Both failed as intended.
