Bisoke-DMMA design plan
=======================

Bisoke-DMMA computes D = A x B + C on a 4 x 8 block of binary64 values,
4 x 8 x 64 fused multiply-adds per step. The top level ``dmma_core`` holds
eight copies of the hardened partition ``dmma_tile`` in one row, and tile j
computes column j of D. Around the row, the core holds the sequencer, ten
``fakeram_256x64`` SRAMs behind the wrapper ``dmma_sram``, the feeders, the
load path, the gather stage and an AHB-Lite slave. Two SRAMs hold A as a
ping-pong pair, and each of the other eight holds one column of B and C.

Commands enter at the west and are decoded by the sequencer into load work
and compute work. Load beats pass the load input register and go either
through the A serializer into an A bank or along the row into four B/C
banks at once. During a step the A feeder reads the A bank in address order
and sends one element per cycle into tile 0, and the element passes east
through one register in every tile. The feeder of each bank slice pushes B
and C from its bank into the tile above it. Results leave the tiles on the
drain, which runs through the same row into the gather. The gather packs
four results per beat into a result FIFO of four beats ahead of the result
port. The AHB-Lite slave and its registers are in the ``hclk`` domain.

Ports, commands, registers, ordering and reset behavior are given in the
interface specification and are not repeated here.

Units and planned size
----------------------

====================  =====  ================================  ===============
unit                  level  contents                          planned cells
====================  =====  ================================  ===============
FMA pipeline          tile   operand normalization, 53 x 53    21,000
                             multiplier, 161-bit alignment,
                             add, normalize, round
row registers         tile   accumulators, C registers and     2,000
                             result buffer, four rows of 64
                             bits
B queue               tile   ``BQ_DEPTH`` entries of 64 bits   1,300 (depth 8)
A and drain passes    tile   one register stage each           300
gates and control     tile   clock gates, valid pipeline, row  1,400
                             flags
``dmma_tile``         tile   one copy of eight                 26,000
sequencer             core   command FIFO, decode, load and    3,500
                             compute engines, interlocks,
                             schedules, credits
feeders               core   registers on every bank read,     2,500
                             the A stream and eight feeder
                             buses
load path             core   load input register, A            3,000
                             serializer, B and C write
                             pipeline
gather                core   packing and the result FIFO       2,500
AHB-Lite slave        core   ``hclk`` registers, crossings,    1,500
                             snapshot handshake
gates, synchronizers  core   ``dmma_clock_gate`` and           1,000
                             ``dmma_sync`` instances
``dmma_core``         core   without the tiles and the ten     14,000
                             SRAMs
measured              both   The counts of the first
                             synthesis are recorded in runs/.
====================  =====  ================================  ===============

The planned counts are estimates. The first synthesis counts them, and
``BQ_DEPTH`` is then set within 4 to 16 to bring ``dmma_tile`` nearest
26,000 cells. If the tile is still off with ``BQ_DEPTH`` set, the planned
size is corrected, because no logic is added or removed to reach a size.
The first synthesis gave 33,030, 34,105 and 36,458 tile cells at depths 4,
8 and 16 (runs/tile-05.rst), so ``BQ_DEPTH`` is 4 and the tile's planned
size is corrected to the measured count. The core's own logic synthesizes
to about 11,500 cells (runs/core-01.rst).

Memories
--------

=============== =========== =================================================
bank            words       contents
=============== =========== =================================================
A bank 0 and 1  0 to 255    word 4k+r holds A[r][k]
B/C bank j      0 to 191    three B slots of 64, word 64s+k of slot s holds
                            B[k][j]
B/C bank j      192 to 255  sixteen C slots of four, word 192+4s+r of slot s
                            holds C[r][j]
=============== =========== =================================================

A step issues its elements for k = 0 to 63 with rows 0 to 3 within each k,
so it reads its A bank in address order, one word per cycle. The bank is
therefore busy in every cycle of the step, and the next A is loaded into the
other bank meanwhile. One load beat of B or C carries four words for the
same address of four banks and writes them in one cycle. One beat of A
carries the four rows of one k, which lie at four addresses of one bank, so
the serializer holds two beats and writes one word per cycle.

A step of one FMA per tile per cycle takes 2,048 / 8 = 256 cycles. The
sustained workload keeps A in one bank for four steps while the other bank
loads, loads B and C one step ahead into rotating slots, and initializes
and drains every step with ``res_ready`` high. Its LOAD_A follows the second
MMA of each group of four, since an earlier place stalls the next MMA. The
bench reports its interval between steps as ``step_cycles``. The two tables
show that each B/C bank and the load port have room for this workload.

================================================================  ======
access to one B/C bank in one step                                cycles
================================================================  ======
B reads, one per k                                                64
C reads, one per row                                              4
B writes of the next step's LOAD_B, every other of its 128 beats  64
C writes of the next step's LOAD_C, half of its 8 beats           4
total, of 256                                                     136
================================================================  ======

=============================================  ======
load port use in a group of four steps         cycles
=============================================  ======
one LOAD_A, 64 beats at one per four cycles    256
four LOAD_B of 128 beats                       512
four LOAD_C of 8 beats                         32
total, of 1,024                                800
=============================================  ======

Tile
----

The A stream enters tile 0 from the A feeder with its row, init, drain and
pop tags, and every tile passes it east through one register. The sequencer
may insert a bubble at any element. The tile multiplies each element by the
head of its B queue and adds the product to the accumulator of the
element's row, or to C of that row for an init element. The stages are as
follows.

======  ====================================================================
stage   work
======  ====================================================================
S0      A pass register, B queue head, unpack, normalization of subnormal A
        and B (53-bit leading-zero count and shift, exponent one bit wider)
M1, M2  radix-4 Booth recoding, 27 partial products, compressor tree to a
        carry-save product, product exponent
L1      read of the row's accumulator or C register with its zero-exponent
        flag, exponent difference, first alignment levels
L2      last alignment levels and the subtract inversion, 3:2 compression
        with the product, 161-bit add, leading-zero anticipation with the
        subnormal limit forced in
L3      normalization shift, sticky
L4      one-bit leading-zero correction, rounding to nearest even, exponent
        adjust, special values and the canonical NaN, accumulator write
======  ====================================================================

L1 to L4 form the accumulation loop. A row is read in L1 and written at the
end of L4 three cycles later, so the next element of the same row can enter
L1 four cycles after the previous one. Four interleaved rows keep the loop
full, and a bubble only lengthens the gap. The loop cannot take a fifth
stage without a fifth row.

The adder works in a 161-bit window: the 106-bit product, 53 bits above it
for an addend larger than the product, and two guard bits between them
(53 + 2 + 106). An addend below the window only contributes to sticky.
The window assumes that the product's leading one is in its top two bits,
which holds when both significands lie in [1, 2). Subnormal A and B are
therefore normalized in S0, before the multiplier. Without it, a product
with a subnormal operand has its leading one far down, and an addend just
below the window changes the rounding.

==============  ====================  =============================  ==========
register        size                  written by                     reset
==============  ====================  =============================  ==========
accumulator     4 x 64 bits and a     L4 of every element of the     no
                zero-exponent flag    row
empty flag      4 x 1 bit, ungated    cleared by the row's first     set
                                      accumulator write
C register      4 x 64 bits and a     feeder C write                 no
                zero-exponent flag
B queue         ``BQ_DEPTH`` x 64     feeder push, popped after an   pointers
                bits                  element with ``pop``
result buffer   4 x 64 bits           L4 of an element with          pointers
                                      ``drain``, in row order
pass registers  one stage each for A  every edge                     valid bits
                and drain
==============  ====================  =============================  ==========

A row with its empty flag set reads as +0, so the accumulators need no
reset. A C write for the next step must land after the init element of the
same row in the current step has read C in L1. The edges are given in the
interface specification (section Tile timing), and a tile assertion reports
a write inside the forbidden cycles. The B queue holds the B values of the
coming k so that the feeder can read its bank ahead of use, which leaves
the bank free for the next step's load writes. The result buffer is written
only by elements with ``drain``, which marks the last k of a drained step,
so a step without drain leaves the buffer empty.

The drain passes slots through one register per tile. For each drained step
the sequencer sends 32 open slots into tile 0, four for each column, in
column order, each tagged with its column. A tile decrements the tag of
every open slot that passes and fills an open slot with tag 0 from the
oldest entry of its result buffer. The slots of column j are therefore
filled in tile j, and results reach the gather in column order, four to a
beat, with no tile needing an index.

Sequencer
---------

Accepted commands enter a command FIFO and are decoded in order. Loads go
to a load queue and steps to a compute queue, each at least two deep, so
that loads can run up to two steps ahead of the step in progress. Two
interlocks keep the results equal to one-at-a-time execution:

* An MMA reads no operand until every earlier LOAD has written its last
  beat.
* A LOAD writes no beat into a region (one A bank, one B slot or one C slot)
  that an earlier MMA has still to read, and ``ld_ready`` stays low until it
  may.

The load engine gives each LOAD the beat count of its opcode (section
Commands of the interface specification) and writes each beat to its banks.
The compute engine issues the elements of a step into tile 0 and schedules
the feeder pushes and writes of every bank slice.

Every tile pops its B queue at a cycle that the sequencer knows, because the
element with ``pop`` reaches each tile one cycle after the tile before it.
The sequencer therefore keeps one credit counter of ``BQ_DEPTH`` per tile,
spends a credit on each push and returns it when the pop passes that tile.
No signal returns from a tile. The C registers of a tile are written for the
next init step in the window that the C write rule leaves, counted from the
cycle at which the current init element of each row reaches that tile.

The sequencer sends a drain slot only against a free word of the gather
FIFO, and the words return to it as beats leave the result port. It issues
the ``drain`` elements of a step only when every result buffer will be
empty by the time they are written. The drain therefore never stalls inside
the row. ``res_ready`` drives the load enable of the result register and the
pop of the gather FIFO in the cycle in which it is sampled, since a
registered ready would present a beat twice.

The error rules are those of the interface specification (section Error
cases). An unknown opcode is dropped at decode and takes no load beats. A
LOAD with an out-of-range bank or slot enters the load queue with its
writes disabled, so it takes and discards its beats in order. An MMA with
an out-of-range A bank or B slot has no effect besides its error and cause
bits. It reads no operand, changes no accumulator, and sends no element,
slot or result beat.

Clocks and crossings
--------------------

=========  ===============  ========  =========
clock      domain           ``func``  ``shift``
=========  ===============  ========  =========
``clk``    core and tiles   1.25 ns   10 ns
``hclk``   AHB-Lite slave   2.5 ns    10 ns
=========  ===============  ========  =========

The two clocks are asynchronous. The design has two modes, ``func`` and
``shift``. In ``func`` the scan enable is held low, and in ``shift`` it is
high and every register shifts. A two-register synchronizer passes an
asynchronous edge within three cycles of its clock, and the register that
uses it acts at the next edge.

====================  ===================  ==================================
signal                direction            method
====================  ===================  ==================================
``CTRL`` bits         ``hclk`` to ``clk``  one two-bit ``dmma_sync``; the
                                           bits are independent, so they may
                                           arrive a cycle apart
status and counters   ``clk`` to ``hclk``  snapshot register loaded on
                                           request and held until
                                           acknowledged, with a four-phase
                                           request and acknowledge through
                                           ``dmma_sync``
reset of each domain  both ways            ``dmma_sync``, returning the
                                           handshake side to idle
====================  ===================  ==================================

A write of ``CTRL`` takes effect within four ``clk`` cycles, three to pass
the synchronizer and one to act. One round of the handshake passes four
synchronizers and takes at most 4 ``clk`` + 4 ``hclk`` + 4 ``clk`` +
4 ``hclk`` cycles, which is 12 ``hclk`` cycles. A snapshot is loaded four
``hclk`` cycles after the ``clk`` side takes it and is replaced one round
later, so no read sees one older than 16 ``hclk`` cycles.

Resets
------

``rst_n`` passes a two-register synchronizer in the ``clk`` domain and then
acts as a synchronous reset, because ASAP7 scan flops have no asynchronous
reset. Each tile registers it once more. The synchronizer runs on ``clk``,
and the core clock gate is open while the synchronized reset is asserted and
for eight edges after, so every register behind it sees the reset. The
``hclk`` domain is held in reset only while both ``hresetn`` and its copy
through two ``hclk`` registers are low. An asynchronous assertion thus acts
only after it has been synchronized, and the release, which AHB-Lite makes
synchronous to ``hclk``, acts at once. A transfer whose address phase falls
in the first cycle after the release is therefore taken.
Control state and valid bits are reset, and datapath registers are not.

A reset must stay asserted until the last register behind it has seen it,
in both domains. The chains are these.

===========  ====================================  ======================
reset        chain                                 length
===========  ====================================  ======================
``rst_n``    synchronizer, tile reset register,    3 + 1 + 1 ``clk``
             tile clear
``rst_n``    synchronizer, then the ``hclk``       3 ``clk`` + 4 ``hclk``
             synchronizer and the AHB side of
             the handshake
``hresetn``  ``hclk`` copy, then the ``hclk``      4 ``hclk``
             registers
``hresetn``  ``hclk`` copy, then the ``clk``       3 ``hclk`` + 4 ``clk``
             synchronizer and the core side of
             the handshake
===========  ====================================  ======================

The minimum length of either reset is the longer of 8 ``clk`` and 6 ``hclk``
cycles (interface specification, section Resets). At the functional clocks
the longest chain is 3 ``clk`` + 4 ``hclk``, or 13.75 ns, and 6 ``hclk``
(15 ns) covers it. In ``shift`` both clocks run at 10 ns, the longest chain
is 70 ns, and 8 ``clk`` (80 ns) covers it.

Scan
----

Every flop is a scan flop. The chains are stitched after placement in
placement order and balanced in length within each clock and level. Each
clock has chains of its own, so no chain crosses between domains.

========  ==============================================
chains    registers
========  ==============================================
0 to 31   tiles, four per tile (tile t holds 4t to 4t+3)
32 to 38  ``clk`` registers of the core
39        ``hclk`` registers of the core
========  ==============================================

Scan ports lie on the south edge at both levels.

Clock gating
------------

Every register group with an enable sits behind a ``dmma_clock_gate``,
whose test enable is the scan enable, so every gate is open in ``shift``.
Pipeline stages are gated by their valid bit, accumulators, C registers and
result buffer entries by their write, B queue entries by their push, and
the data bits of the feeder and gather registers by valid. Valid bits,
empty flags, pointers, counters, state machines and synchronizers have no
gate of their own, and neither do the A and drain pass registers, which
take their inputs at every edge.

Above these gates, the core gate ``u_gate_core`` stops the clock of the
whole core while it is idle. Its output ``clock_core`` drives the eight
tiles, the ten ``dmma_sram`` wrappers and every register and gate of the
top except the logic in the table below, which stays on ``clk``.

==================  ===================================  ======================
logic on ``clk``    registers                            reason
==================  ===================================  ======================
reset               ``u_reset_sync``, ``reset_n``        opens the core gate
                                                         in reset
status              ``dmma_core_status`` (CTRL and       follows the ``hclk``
                    request synchronizers, causes,       domain at any time
                    counters, snapshot, acknowledge)
command port        FIFO entries, write pointer, count,  a command can arrive
                    ``cmd_ready``, accepted flag         while the core idles
gate enable         hold counter, reset tail,            opens the gate
                    ``core_clock_request``
==================  ===================================  ======================

The gate sits at the clock root, next to the ``clk`` port. An enable
combined there from the busy registers of the far units arrived about
600 ps too late at SS, so the enable is registered beside the gate in
``core_clock_request``. Its input is the OR of these terms, and a command
taken at an edge opens the gate for the next edge, so the command is
decoded at the same edge as without the gate and every port behaves the
same cycle for cycle:

* the synchronized reset asserted (``port_reset_n`` or ``reset_n`` low),
* a command taken at this edge (``cmd_valid`` and ``cmd_ready``),
* an entry in the command FIFO,
* the busy terms of the load path, the compute engine (including its tail
  of 20 edges for the tile pipeline), the drain, the gather and the row
  spine, which are also the ``BUSY`` bit of ``STATUS``,
* a hold counter on ``clk``, loaded with 8 while reset is asserted or any
  busy term is set, and counting down otherwise.

The hold counter covers the drain slots that still cross the eight tile
pass registers after the drain unit is idle, and the two slice registers
behind the last spine stage. After reset it keeps the gate open for eight
edges. ``port_reset_n`` low also opens the gate directly, without the
register, so the first edge of a reset passes. With ``res_ready`` held low the gather's FIFO and result register
keep the gate open until the last beat has been taken. Once the gate is
closed, ``ld_ready`` and ``res_valid`` are low and every register behind
it holds its value.

Each ``dmma_sram`` has a gate of its own, ``u_gate_ram``, enabled by the
bank's chip enable, so an SRAM sees a clock edge only when it is accessed,
and by ``reset_window``, which covers the synchronized reset and the two
edges after its release, like every other new gate.
Read data are taken only by the feeder registers, in the cycle after a
read, so the output of a bank that was not accessed is never used.
``u_gate_core`` and every ``u_gate_ram`` take the scan enable as test
enable and are open in ``shift``. In idle, only the tree from the ``clk``
port to ``u_gate_core`` and to the logic on ``clk``, that logic and
leakage remain.

Placement has no clock buffers, so the idle share is measured on a trial
clock tree built on the first placed database, with idle and full-load
standard-cell power taken from the workload's two power windows. If the
share is over 10%, a gate per tile is added in the core, driven by the
sequencer, with its delay counted in the trunk's share of the insertion
delay. The trial tree of the tile gave an idle share of 2.2% on the
workload (runs/tile-07.rst), so no per-tile gate is added.

The idle share of the core is the standard-cell power of the top and its
eight tiles in the workload's idle window, divided by that in its full-load
window, taken at SS. The SRAMs are left out, because the limit applies to
standard-cell power. Full load runs from the first result beat of step 4 to
that of step 12 of the sustained workload, which covers two groups of four
steps. The idle window opens 200 ns after the last load and result beats of
the workload and lasts 2,400 ns. Both clocks run and no port takes a
transfer. The inputs that are not valid keep changing, as in the table
below. This is the worst case that the interface allows, since such data
still reaches the port buffers and input registers.

=====================================  ==========================================
input                                  in the idle window
=====================================  ==========================================
``cmd_valid``, ``ld_valid``            low
``cmd_data``, ``ld_data``              a new random value in every ``clk`` cycle
``res_ready``                          high
``ahb_htrans``                         IDLE
``ahb_hsel``, ``ahb_haddr``,           a new random value in every ``hclk`` cycle
``ahb_hwrite``, ``ahb_hsize``,
``ahb_hwdata``
``ahb_hready``, ``rst_n``,             high
``hresetn``
``scan_en``, ``scan_in``               low
=====================================  ==========================================

Timing and power budgets
------------------------

Timing budgets are for the slow corner (SS, 0.63 V, 100 C) with 5% OCV.
The usable cycle is 1.25 ns less 40 ps of uncertainty, about 100 ps of scan
flop setup and clock-to-QN, and 5% OCV on the rest, about 1.05 ns. Every
stage of the multiplier and the loop is planned at 0.9 ns before the tree.
This leaves the tile's 60 ps of skew and up to 100 ps more of flop overhead
on heavily loaded registers.

============================  ======  =====================  ==========
budget                        plan    specification's limit  margin
============================  ======  =====================  ==========
insertion delay in a tile     300 ps  350 ps                 50 ps
trunk to tile clock pins      220 ps
insertion delay from ``clk``  520 ps  595 ps                 75 ps
skew in a tile                60 ps   80 ps                  20 ps
skew across the core          90 ps   100 ps                 10 ps
SLVT cells per block          20%     35%                    15 points
static IR drop in the tile    0.8%    1.0%                   0.2 points
static IR drop in the core    1.8%    2.0%                   0.2 points
idle power, of full load      8%      15%                    7 points
============================  ======  =====================  ==========

The IR drops of the two levels add, so the 3% allowed on each rail is
shared as 1.0% in the tile and 2.0% in the core. Each SRAM is counted at
6 mW.

The A stream and the drain cross from one tile's pass register to the next
tile's pass register in one cycle, so the tile port budgets split the period
between the two tiles.

===============================================  ==================
tile ports                                       budget in ``func``
===============================================  ==================
``a_in_*``, ``dr_in_*``, ``fd_*``, ``rst_n``     450 ps input
``a_out_*``, ``dr_out_*``                        800 ps output
===============================================  ==================

The two budgets sum to the period. The sending tile's register, its output
path and the channel get 450 ps, and the receiving tile's path from pin to
register gets 800 ps less uncertainty and setup. The receiving side gets
the larger share because the drain fills and retags slots there. The feeder
registers in the bank slice under the tile are held to the same input
budget.

Core port budgets are given in the interface specification and count from
the mean clock arrival at the port registers. Those registers must lie
within 30 ps of their mean, so each port's registers are placed beside its
pins, and loads and results pass one register at each port. ``res_ready``
reaches the result register and the gather FIFO in the same cycle within
the commands' input budget, which leaves about 0.5 ns inside the core.

Tile floorplan
--------------

The tile is planned at 26,000 cells of about 0.11 um2, or about 2,900 um2
of cells, and at 58% utilization about 4,930 um2 of core area. Three times
as tall as wide, this gives about 40.5 x 121.6 um. The first synthesized
area sets the outline by the same rule, and the outline in use is recorded
with the first synthesis in runs/.

The A pins (70) lie on the lower half of the west and east edges and the
drain pins (69) on the upper half, on M4 and M6. Every east pin sits at
exactly the offset and layer of its west partner. Over the 60.8 um of each
half edge and two layers this gives a pitch of about 1.7 um. The feeder,
clock, reset and scan pins (79) lie on the south edge, on the vertical
layer M5.

The B queue lies near the south edge beside the feeder pins, with the
multiplier above it. The adder, normalizer and result buffer lie in the
upper half near the drain pins, and each pass register beside its pins.
The tile routes signals on M1 to M6. Its power straps are on M5 and M6, and
its supply pins on M6.

Core floorplan
--------------

The eight tiles stand in one row, all in orientation R0, with 8 um channels
against the specification's limit of 10 um, so every east pin faces its
partner across a straight channel. The row is 8 x 40.5 + 7 x 8, about
380 um wide.

Under each tile lies a bank slice, the same under every tile. It holds one
B/C bank upright (16.72 x 42 um) with its pins facing the slice's feeder
and write logic, and that logic lies under the tile's south pins. The tile
and the slice together take about 164 um of height, which leaves about
16 um of the die's 180 um for the band between them and the margins.

A west block beside tile 0 holds both A banks, the A feeder next to tile 0's
A pins, the command and load ports, the sequencer and the AHB slave. An east
block beside tile 7 holds the gather and the result port. The die is
planned at about 480 x 180 um, which leaves about 100 um of width for the
two blocks and the margins. ``cmd_*`` and ``ld_*`` pins lie on the west
edge, ``res_*`` on the east edge, and the clocks, resets, ``ahb_*`` and
``scan_*`` on the south edge. The core routes signals on M1 to M7.

Clock structure
---------------

``clk`` enters at the middle of the south edge and feeds one trunk along the
band between the tile row and the bank slices. The trunk line is placed at
the median height of its sinks, which minimizes the vertical wire of a
rectilinear Steiner tree built on one free line ("1-line minimum
rectilinear Steiner trees and related problems", Journal of Combinatorial
Optimization, 2022). Short branches reach every tile clock pin, SRAM clock
pin and register cluster. The SRAM clock pins hang on the register tree,
balanced with the feeder registers that take their read data. ``hclk``
reaches the AHB slave in the west block through a tree of its own.

The 256-bit load bus follows the same band as a pipelined spine from the
load input register to the write logic of every slice.

Power grid
----------

The core mesh is on M8 and M9. It reaches the tile supply pins on M6 and
macro grids on M5 and M6 over each SRAM. For static IR analysis the supply
is fed at points on the M9 straps about 50 um apart, standing in for the SM
grid, and not along the whole straps.

Release 1.2: the RESULTS counter
--------------------------------

``RESULTS`` counts result beats for the driver, which reconciles the beats
it took with the steps it drained. The RTL, bench and case changes live in
eco/results_count.patch, which ``make results`` applies to a copy of the
sources in build/dmma_core_results/src. The copy's own make then runs the
core's flow on the patched RTL with the tile of release 1.1 (tile-12), so
the release 1.2 core in build/dmma_core_results/core is a full
place-and-route run (runs/core-17.rst). The rest of this plan and the
sources outside the patch describe release 1.1, which ``make`` still
builds. The first release 1.2 layout was a functional ECO on the routed
1.1 core (runs/eco-01.rst), and its stage, flow/dmma_core_results and
flow/eco, runs at commit 6152017.

The gather registers a beat pulse, ``res_valid`` and ``res_ready`` both
high at an edge, in ``u_gather.result_beat``. One register,
``result_beat_stage``, carries it across the die on the gated core clock,
and the status unit adds it to a 32-bit count on ``clk`` beside ``STEPS``
and ``COMMANDS``, with no clock gate of its own, so that its synchronous
clear acts in every reset cycle. A beat is counted at the second edge after
its transfer. The register across the die keeps each hop near 250 um,
about a fifth of the cycle at SS with repeaters. Both pulse registers are
cleared by the synchronized core reset, so a beat taken as ``rst_n``
asserts is dropped with the count. The snapshot and the shadow grow from 70
to 102 bits, with ``RESULTS`` in the top 32 so that the 1.1 bits keep their
places, and the read multiplexer gains word 5. The crossing keeps its
scheme and bound.

``BUSY`` in the snapshot is the core's busy term ORed with the work that
only the core gate's hold counter covers (section Clock gating): both beat
pulse registers, the drain slots in the eight tile pass registers and the
read and feeder registers of the eight slices. The drain unit keeps a copy
of the valid bits of the slots in the row, an eight-bit shift register
beside the unit, since the drain never stalls inside the row. Each slice
reports its two registers. The core gate's enable keeps the busy term of
release 1.1, so the gate opens and closes at the same edges.

The change adds 106 registers: 32 each for the count, the snapshot and
the shadow, the two beat pulses and the eight slot copies. The patched
core synthesizes to 11,903 cells against 11,622 (core-17). The new
registers of ``clk`` join chains 32 to 38, which then hold 620 or 621
flops, and the shadow bits join chain 39, which holds 145. Every 1.1
target applies to release 1.2 at the same corners and modes.

Implementation status
---------------------

RTL freeze is declared from commit e3c6770, the last commit that changed the
RTL before both levels were routed. From then on a change of the RTL needs a
reason from a report, a review finding or a failing test, and its commit
message names it. Cell counts, outlines and budgets measured on the routed
levels are recorded in runs/ and in the README's table of targets.

The tile's clock tree is built by its flow rather than by the tree builder
(runs/tile-12.rst). Registers are clustered into leaves of at most 32 within
30 um, the leaves of each clock gate hang from one BUFx24 trunk, each gate
sits at the centre of its leaves, and a BUFx24 root next to the ``clk`` pin
drives the gates through BUFx12 taps. After routing, data cells move to a
slower threshold voltage where their slack allows.

The core's clock trees are built by bisection rather than as the trunk
described above (runs/core-10.rst, runs/core-12.rst, runs/core-13.rst). The registers and SRAM
clock pins of each clock net are split in halves across their longer side
until a leaf has at most 16 pins within 40 um, and each SRAM clock pin gets
a leaf of its own, driven by the SRAM's gate. A clock gate of more than 64
registers is first split into copies that each drive a local group. Each
gate is sized to x4 and placed at its leaves, which it drives directly up to
three, else through a tree of its own. The core gate ``u_gate_core`` is an
ICGx8DC at the ``clk`` port, in place of the root buffer of the tree that
it drives (runs/core-16.rst). That tree and the trees from the ``clk`` and
``hclk`` ports, the first of which carries only the free-running logic of
``clk`` beside the core gate, have their root at the port and each node at
the middle of the two it drives, with BUFx12 repeaters on wires over 50 um. Every gate and leaf group is then
padded with BUFx2 stages to the latest group's mean arrival at SS, those of
the free-running tree to the latest group of the gated one. The
delay that every group below a tree node needs is placed ahead of that
node, level by level from the port, and only the rest ahead of each group
(runs/core-14.rst). The tiles' clock pins are fed from the core gate by a binary tree of their own,
whose delay buffers bring the middle of the tile registers' latency (clock
pin plus the internal latency of the SS view) to 24 ps before the middle of
the core registers' range, the offset that routing added on core-12. After
routing, an ECO stage reads the extracted wires and takes whole BUFx2
stages out of every padded group whose latest register comes after 585 ps
at SS, and delay stages out of the tile branch while the tiles' earliest
register stays within 90 ps of the core's latest; it then repairs hold and
routes the changed nets again (runs/core-13.rst). A chain is judged after
the chains above it and loses only what each of its branches can lose. The
stage extracts its routed result and repairs hold again until hold at FF
holds 2 ps (runs/core-14.rst), with a kit hold cell in front of any pin that
the last round's repair leaves under 2 ps (runs/core-16.rst).

The scan chains of both levels are stitched at global placement, before the
clock tree. Once the tree is built, each chain is put in order of clock leaves
between the steps of more than 60 um where it turns, so that most shift
paths launch and capture on one leaf (runs/core-14.rst).
