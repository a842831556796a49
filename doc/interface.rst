Bisoke-DMMA interface
=====================

Bisoke-DMMA computes D = A x B + C on a 4 x 8 block of IEEE 754 binary64
values with K = 64 in one step. The SM writes 64-bit command descriptors to
the command port and operand beats to the load port, and takes result beats
from the result port. An AHB-Lite slave gives configuration and status. This
manual specifies what is seen at the ports and registers of ``dmma_core`` and
at the ports of the partition ``dmma_tile``.

Arithmetic
----------

Every multiply-add is one fused operation, D = A x B + C with a single
rounding to nearest, ties to even. Subnormal inputs and results are kept in
full (no flush to zero). Results follow IEEE 754-2019 for binary64 with these
choices:

* Every NaN result is the canonical quiet NaN ``0x7FF8000000000000``. A NaN
  input gives the canonical NaN; its payload and sign are not propagated.
* Infinity times zero gives the canonical NaN, whatever the addend.
* The sum of infinities of opposite sign gives the canonical NaN.
* An exact zero sum of operands of opposite sign is +0. The sum of two zeros
  of equal sign keeps that sign.
* Overflow gives infinity of the result's sign.
* No exception flags are kept.

For output row r and column j, a step computes, for k = 0 to 63 in order,
``acc = fma(A[r][k], B[k][j], acc)``, where acc starts from C[r][j] when the
command's init bit is set and from the accumulator of row r and column j
otherwise. After a reset of the core domain every accumulator reads as +0.
Each step leaves its result in the accumulators.

Ports of dmma_core
------------------

All ports except those of the AHB-Lite group are synchronous to ``clk``.
Budgets are the external delays in the ``func`` mode, counted from the mean
clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - port
     - side
     - direction
     - width
     - clock
     - budget
   * - ``clk``
     - south
     - in
     - 1
     - 
     - 1.25 ns period
   * - ``rst_n``
     - south
     - in
     - 1
     - asynchronous
     - 
   * - ``cmd_valid``
     - west
     - in
     - 1
     - clk
     - 625 ps input
   * - ``cmd_ready``
     - west
     - out
     - 1
     - clk
     - 560 ps output
   * - ``cmd_data``
     - west
     - in
     - 64
     - clk
     - 625 ps input
   * - ``ld_valid``
     - west
     - in
     - 1
     - clk
     - 500 ps input
   * - ``ld_ready``
     - west
     - out
     - 1
     - clk
     - 560 ps output
   * - ``ld_data``
     - west
     - in
     - 256
     - clk
     - 500 ps input
   * - ``res_valid``
     - east
     - out
     - 1
     - clk
     - 560 ps output
   * - ``res_ready``
     - east
     - in
     - 1
     - clk
     - 625 ps input
   * - ``res_data``
     - east
     - out
     - 256
     - clk
     - 560 ps output
   * - ``hclk``
     - south
     - in
     - 1
     - 
     - 2.5 ns period
   * - ``hresetn``
     - south
     - in
     - 1
     - hclk
     - 1.25 ns input
   * - ``ahb_hsel``
     - south
     - in
     - 1
     - hclk
     - 1.25 ns input
   * - ``ahb_haddr``
     - south
     - in
     - 12
     - hclk
     - 1.25 ns input
   * - ``ahb_htrans``
     - south
     - in
     - 2
     - hclk
     - 1.25 ns input
   * - ``ahb_hwrite``
     - south
     - in
     - 1
     - hclk
     - 1.25 ns input
   * - ``ahb_hsize``
     - south
     - in
     - 3
     - hclk
     - 1.25 ns input
   * - ``ahb_hwdata``
     - south
     - in
     - 32
     - hclk
     - 1.25 ns input
   * - ``ahb_hready``
     - south
     - in
     - 1
     - hclk
     - 1.25 ns input
   * - ``ahb_hreadyout``
     - south
     - out
     - 1
     - hclk
     - 1.25 ns output
   * - ``ahb_hrdata``
     - south
     - out
     - 32
     - hclk
     - 1.25 ns output
   * - ``ahb_hresp``
     - south
     - out
     - 1
     - hclk
     - 1.25 ns output
   * - ``scan_en``
     - south
     - in
     - 1
     - static in ``func``
     - 
   * - ``scan_in``
     - south
     - in
     - 40
     - clk (chains 0 to 38), hclk (chain 39)
     - ``shift`` mode only
   * - ``scan_out``
     - south
     - out
     - 40
     - clk (chains 0 to 38), hclk (chain 39)
     - ``shift`` mode only

The three data ports use valid and ready. A transfer takes place at a rising
edge of ``clk`` where both are high. A source holds valid and data until the
transfer. While ``cmd_valid`` or ``ld_valid`` is low, its data may change at
any time and the core ignores it. ``cmd_ready`` and ``ld_ready`` are driven
directly by registers. ``res_ready`` acts in the cycle it is sampled, so
the next beat can be presented in the cycle after each transfer.

Scan chains 0 to 31 pass through the tiles (tile t holds chains 4t to
4t+3), chains 32 to 38 hold the ``clk`` registers of the top, and chain 39
holds the ``hclk`` registers. ``scan_en`` is held low in ``func``. While it is
high every clock gate is open and every register shifts.

Inside the core, ``clk`` reaches the tiles, the SRAMs and most registers of
the top through a clock gate, which is closed while no command, load beat,
step or result beat is pending. The command port, the reset synchronizer
and the status registers run on ``clk`` itself, so a command is accepted
at any edge, and the gate opens for the edge after it. The gate is not
seen at the ports, which behave the same cycle for cycle. It is open while
the ``clk`` domain is in reset and for eight cycles after, and while
``scan_en`` is high. Each SRAM has a gate of its own that passes only the
edges at which it is accessed.

Commands
--------

A command descriptor is 64 bits. Fields not listed are reserved, ignored by
the core, and written as zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - opcode
     - 1 LOAD_A, 2 LOAD_B, 3 LOAD_C, 4 MMA; every other value is unknown
   * - 7:4
     - target or A bank
     - LOAD_A: A bank (0, 1); LOAD_B: B slot (0 to 2); LOAD_C: C slot (0 to
       15); MMA: A bank (0, 1)
   * - 11:8
     - B slot
     - MMA only: B slot (0 to 2)
   * - 15:12
     - C slot
     - MMA only: C slot (0 to 15)
   * - 16
     - init
     - MMA only: start every row from C
   * - 17
     - drain
     - MMA only: send the step's result on the result port

.. list-table::
   :header-rows: 1

   * - command
     - load beats
     - effect
   * - LOAD_A
     - 64
     - writes A bank; beat k holds A[r][k] in word r
   * - LOAD_B
     - 128
     - writes B slot; beat 2k+h holds B[k][4h+i] in word i
   * - LOAD_C
     - 8
     - writes C slot; beat 2r+h holds C[r][4h+i] in word i
   * - MMA
     - 0
     - one step of 4 x 8 x 64 multiply-adds, with 8 result beats if drain
       is set

Word i of a 256-bit beat is bits 64i+63 to 64i. A result beat j holds D[r][j]
in word r, and a drained step gives beats j = 0 to 7 in that order.

Error cases
~~~~~~~~~~~

Each of these sets the sticky ``ERROR`` bit and a cause bit in ``STATUS``:

* An unknown opcode. The command has no other effect and takes no load
  beats.
* A LOAD with an out-of-range bank or slot. The command still takes its 64,
  128 or 8 load beats, in order with the other LOADs, and discards them, so
  that later loads stay aligned.
* An MMA with an out-of-range A bank or B slot. The command has no other
  effect: it reads no operand, changes no accumulator and sends no result
  beat.

Order
-----

The core executes commands as if one at a time, in the order accepted.
Load beats belong to the LOADs in the order those were accepted, a fixed
number to each. Loads and steps overlap in time, and these rules keep the
results equal to one-at-a-time execution.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - an MMA after a LOAD of one of its operands
     - the MMA uses the loaded data; it reads no operand until every earlier
       LOAD has written its last beat
   * - a LOAD into a region (one A bank, B slot or C slot) that an earlier MMA
       still reads
     - the MMA reads the old data; ``ld_ready`` stays low until the LOAD may
       write
   * - two LOADs into one region
     - the later one's data remains
   * - two MMAs
     - in command order; the later one continues from the accumulators that
       the earlier one left unless it is init
   * - result beats of several drained steps
     - leave in command order, with no gap required between steps
   * - a write of ``CTRL`` while commands run
     - takes effect in the ``clk`` domain within 4 ``clk`` cycles after the
       data phase; commands already accepted are not affected
   * - a read of ``STATUS``, ``STEPS``, ``COMMANDS`` or ``RESULTS`` while
       commands run
     - returns a snapshot of the ``clk`` domain taken at most 16 ``hclk``
       cycles before the data phase
   * - an error command among other commands
     - the error command has the effect stated under error cases; the others
       are not affected

A command is accepted at its transfer on the command port. ``cmd_ready`` is
low while the command FIFO is full, while ``CTRL.ENABLE`` reads 0 in the
``clk`` domain, and during reset. ``ld_ready`` is low when no accepted LOAD
is waiting for beats, while the interlock holds the current LOAD, and during
reset. Commands leave the command FIFO in order, so ``ld_ready`` is also low
while an earlier MMA waits there for room in the compute engine, which holds
four steps besides one that is draining. A drained step stops before its
last k until the beats of the drained step before it fit in the result FIFO
and result register (five beats). While result beats are not taken, a LOAD
after six drained MMAs therefore gets no beats, and the SM must take result
beats for it to proceed.

AHB-Lite registers
------------------

The slave takes word accesses (``ahb_hsize`` 2) at addresses aligned to 4.
Narrower writes are ignored, and narrower reads return the whole word. Every
transfer completes with no wait state
and an OKAY response. Reads of unmapped addresses return 0, and writes to
them or to read-only registers are ignored. ``ahb_haddr`` bits 1:0 are
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x444D4D41
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``ENABLE``: commands are accepted; bit 1 ``CLEAR_ERROR``:
       while set, ``ERROR`` and its causes are held at 0; bits 31:2 read 0
       and ignore writes
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``ERROR``; bit 1 ``BUSY``; bit 2 ``ENABLED``; bit 8 unknown
       opcode; bit 9 LOAD slot out of range; bit 10 MMA slot out of range;
       each cause bit is sticky like ``ERROR``, so causes gather, and
       ``CLEAR_ERROR`` clears them all
   * - 0x00C
     - ``STEPS``
     - RO
     - 0
     - MMA commands executed, modulo 2^32
   * - 0x010
     - ``COMMANDS``
     - RO
     - 0
     - commands accepted, modulo 2^32
   * - 0x014
     - ``RESULTS``
     - RO
     - 0
     - result beats taken, modulo 2^32 (release 1.2; reads 0 in 1.1)

``STATUS``, ``STEPS``, ``COMMANDS`` and ``RESULTS`` are snapshots of
``clk``-domain state, refreshed continuously by a request and acknowledge
handshake. ``BUSY`` is 1 while an accepted command has not finished or a
result beat has not been taken. ``ENABLED`` is ``CTRL.ENABLE`` as seen in
the ``clk`` domain. An MMA is counted in ``STEPS`` once its last operand is
issued to the tiles. ``COMMANDS`` counts a command at the ``clk`` edge after
its transfer. ``ERROR`` and its cause bit set at the edge at which the
failing command leaves the command FIFO, in command order, and stay set
until reset or ``CLEAR_ERROR``. A snapshot that reads ``BUSY`` 0 therefore
shows the errors of every command accepted before it, unless
``CLEAR_ERROR`` has cleared them.

``RESULTS`` is new in release 1.2. It counts result beats, that is ``clk``
edges at which ``res_valid`` and ``res_ready`` are both high. A beat is
added to the count at the second ``clk`` edge after the edge of its
transfer, so a snapshot taken at any later edge includes it. In release
1.2 ``BUSY`` is also 1 while a beat is on its way to the count. Once a
snapshot reads ``BUSY`` 0, its ``RESULTS`` therefore counts every beat
transferred since ``rst_n`` last rose. The count wraps from 2^32 - 1 to 0;
the wrap is not simulated.

Resets
------

``rst_n`` resets the ``clk`` domain. It may assert and release at any time:
it passes a two-register synchronizer and then acts synchronously.
``hresetn`` resets the ``hclk`` domain. Its release is synchronous to
``hclk``, as AHB-Lite requires, and its assertion may come at any time: the
domain is held in reset while both ``hresetn`` and its copy through two
``hclk`` registers are low. The assertion therefore acts at the third
``hclk`` edge after ``hresetn`` falls, or the fourth where the copy's first
register resolves late, and transfers whose address phase is sampled at the
first or second edge complete. Release acts at once, and a transfer whose
address phase falls in the first cycle after ``hresetn`` rises is taken.
With ``CTRL.ENABLE`` 1, ``cmd_ready`` rises at the third ``clk`` edge after
``rst_n`` rises, or the fourth where the synchronizer resolves late. Either
reset may assert again at any time after its release. Both clocks must run
during either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - own domain
     - other domain
   * - ``rst_n``
     - the longer of 8 ``clk`` and 6 ``hclk`` cycles
     - commands, pending beats and result beats are discarded; every
       accumulator reads +0; ``ERROR``, causes and counters are cleared;
       from 1.2 the ``RESULTS`` count and every beat on its way to it are
       cleared, so that beats transferred before ``rst_n`` rises are not
       counted;
       tile pipelines and B queues are emptied; SRAM contents and C
       registers are kept, and a LOAD cut by the reset leaves each word of
       its region old or new
     - ``CTRL`` keeps its value; ``STATUS``, ``STEPS``, ``COMMANDS`` and
       ``RESULTS`` read 0 until the first snapshot after the reset, at most
       16 ``hclk`` cycles after ``rst_n`` rises
   * - ``hresetn``
     - the longer of 6 ``hclk`` and 8 ``clk`` cycles
     - ``CTRL`` returns to its reset value; snapshots read 0 until the first
       snapshot after the reset, at most 16 ``hclk`` cycles after
       ``hresetn`` rises; the handshake returns to idle
     - runs on, the ``RESULTS`` count too; sees ``CTRL`` at its reset value
       within 4 ``clk`` cycles after the edge at which the assertion acts

While the logic behind a port is in reset the port takes no transfer:
``cmd_ready``, ``ld_ready`` and ``res_valid`` are low, and ``ahb_hreadyout``
is high with no transfer taken (reads return 0, writes are ignored). Both
resets together leave the core in the state after power-up.

Ports of dmma_tile
------------------

Eight copies of ``dmma_tile`` stand in one row. Tile j computes column j of
D. The A stream and the drain enter each tile from the west and leave from
the east through one register each. The feeder bus enters from the south.
Every port is synchronous to ``clk``. The budgets are derived in the plan.

.. list-table::
   :header-rows: 1

   * - port
     - side
     - direction
     - width
     - meaning
   * - ``clk``
     - south
     - in
     - 1
     - core clock
   * - ``rst_n``
     - south
     - in
     - 1
     - synchronous reset from the core, registered once in the tile
   * - ``a_in_valid``, ``a_out_valid``
     - west, east
     - in, out
     - 1
     - element present
   * - ``a_in_row``, ``a_out_row``
     - west, east
     - in, out
     - 2
     - output row r
   * - ``a_in_init``, ``a_out_init``
     - west, east
     - in, out
     - 1
     - add to C[r] in place of the accumulator
   * - ``a_in_drain``, ``a_out_drain``
     - west, east
     - in, out
     - 1
     - last k of a drained step: also write the result buffer
   * - ``a_in_pop``, ``a_out_pop``
     - west, east
     - in, out
     - 1
     - pop the B queue after this element
   * - ``a_in_data``, ``a_out_data``
     - west, east
     - in, out
     - 64
     - A[r][k]
   * - ``dr_in_valid``, ``dr_out_valid``
     - west, east
     - in, out
     - 1
     - slot present
   * - ``dr_in_open``, ``dr_out_open``
     - west, east
     - in, out
     - 1
     - slot still to be filled
   * - ``dr_in_tag``, ``dr_out_tag``
     - west, east
     - in, out
     - 3
     - tiles still to pass before the one that fills the slot
   * - ``dr_in_data``, ``dr_out_data``
     - west, east
     - in, out
     - 64
     - result D[r][j] in a filled slot
   * - ``fd_valid``
     - south
     - in
     - 1
     - feeder write
   * - ``fd_kind``
     - south
     - in
     - 1
     - 0 pushes ``fd_data`` into the B queue, 1 writes C[``fd_row``]
   * - ``fd_row``
     - south
     - in
     - 2
     - row of a C write
   * - ``fd_data``
     - south
     - in
     - 64
     - B[k][j] or C[r][j]
   * - ``scan_en``
     - south
     - in
     - 1
     - scan shift
   * - ``scan_in``, ``scan_out``
     - south
     - in, out
     - 4
     - scan chains of the tile

Tile timing
~~~~~~~~~~~

Times below are rising edges of ``clk``, and an element is said to be
captured at edge e when the A pass register takes it at e.

* The pass registers take ``a_in_*`` and the drain at every edge, so an
  element captured at edge e appears at ``a_out_*`` after e and at the next
  tile at e+1.
* An element captured at e multiplies its A value by the head of the B
  queue. A B value pushed at edge p can be used by an element captured at
  p+1 or later. An element with ``pop`` advances the head at e+1. The
  sequencer issues pushes only against free entries, so the queue never
  overflows and the head is always present when used.
* An init element of row r captured at e reads C[r] between e+3 and e+4. A C
  write at an edge up to e+3 is seen by it, and one at e+4 or later is not.
  A write of C[r] at e+1, e+2 or e+3 is a protocol error, which a tile
  assertion reports.
* The result of an element captured at e is written to the accumulator of
  its row at e+7, so the next element of the same row may be captured at e+4
  or later. An element with ``drain`` also writes the result, in row order,
  into a four-entry result buffer at e+7.
* A drain slot taken at edge s with ``dr_in_valid`` and ``dr_in_open`` high
  and ``dr_in_tag`` 0 is filled from the result buffer's oldest entry, which
  must have been written at s-1 or earlier: it leaves with open low. An open
  slot with a nonzero tag leaves with its tag less one. Filled slots and
  empty cycles pass unchanged. A slot that reaches a tile with an empty
  result buffer and tag 0 is a protocol error, which a tile assertion
  reports.
* ``rst_n`` low at an edge is registered once; from the next edge the tile
  clears its valid bits, its B queue pointers and its result buffer, and
  sets the empty flags of all four rows. A row with its empty flag set reads
  as +0 when an element without init reads it. Data registers, the C
  registers included, are not reset.

Timing views
------------

Each level is handed over with an abstract and a Liberty view for each of
the SS, TT and FF corners, written with its extracted wires and the
constraints in ``constraints/``, one corner and mode in a session of its
own. The views of ``dmma_tile`` are written from its final database. Those
of ``dmma_core`` are written from flat timing, the core's netlist with the
netlists and extracted wires of its eight tiles (flow/sta/views_flat.tcl),
so that its paths through the tiles follow the transitions at the tiles'
pins. ``dmma_core`` is built with the views of ``dmma_tile``.

The setup and hold arcs of a view carry the on-chip variation derates that
the constraints set for its corner, 5% early and late on cells and wires:
each folds a late data path and an early clock path into one number, which
no derate applied later to the view could restore. The clock-to-output arcs
carry no derate: the user's cell delay derate of 5%, which the sign-off
command requires on every cell, the views' included, derates them as flat
timing derates every cell and wire behind them. The user therefore keeps
its own derates as they are and sets no cell check derate, as the
constraints of ``dmma_core`` do for ``dmma_tile``: they set cell and net
delay derates only.

.. list-table::
   :header-rows: 1

   * - arc
     - value
   * - setup of an input
     - the latest path delay to a register, less that register's earliest
       clock latency, plus its library setup, as a table over the data and
       the clock transition at the pins (``dmma_tile``)
   * - hold of an input
     - the latest clock latency of a register, less the earliest path delay
       to it, plus its library hold, as a table over the same two
       transitions (``dmma_tile``)
   * - setup of ``rst_n`` (``dmma_core``)
     - the latest path delay to the first synchronizer register plus its
       library setup, without clock latency; there is no hold arc
   * - clock to output, late
     - the latest arrival at the output from the clock edge at the clock
       pin, as a table over the output load, and for ``dmma_tile`` over
       the clock transition too, with the output transition beside it
   * - clock to output, early
     - the earliest arrival, in a second arc on the same pin
   * - internal clock latency
     - the earliest and the latest clock arrival at the registers in
       ``func``, without derates, as the clock tree is measured

The tables of ``dmma_tile`` are indexed at clock transitions of 0, 30, 60
and 120 ps, data transitions of 0, 40, 100, 200 and 400 ps and output
loads of 1, 4, 10, 20 and 40 fF, which cover what the core presents at
every corner (clock pins 28 to 51 ps, data pins up to 296 ps, loads up to
17.6 fF on tile-11 in core-15e). Each point is one timing update of the
tile's final database with these transitions and loads at its ports.

Setup figures carry the late derate on the data path and the early one on
the clock path, hold figures the reverse; the clock-to-output figures and
the internal clock latency carry none, and STA does not add the latency to
the arcs. An output pin has no capacitance in the view: the model gives
it that of the block's own net behind the port, which its clock-to-output
tables carry already, indexed by the external load alone, and STA would
count it again as load. The early clock-to-output arc differs from the late one only in its
``sdf_cond``, since OpenSTA takes arcs alike in all else for one arc. STA
uses the later of the two for maximum delays and the earlier for minimum
delays.

``rst_n`` has no clock. The constraints of ``dmma_core`` bound it with
``set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]``, which
limits the path delay to the first synchronizer register, library setup
included, to one ``clk`` period. Its setup arc holds that quantity, so the
same bound at the user's side gives the slack of flat timing. Any input
that the constraints bound this way takes this form. A user who times
``rst_n`` against ``clk`` instead finds its setup larger by the internal
clock latency, which is pessimistic.

Each arc holds in one mode, by a ``when`` condition on ``scan_en``: the
``func`` arcs with ``scan_en`` low and the ``shift`` arcs with it high. The
constraints of both modes hold ``scan_en`` constant, so STA takes the arcs
of the mode timed. With ``scan_en`` free it takes the arcs of both.

OpenSTA passes no rising clock edge through a clock gate whose test enable
is held at 1, which would leave every register behind a gate without a
clock under the ``shift`` constraints. The ``shift`` arcs are therefore
measured with the value of ``scan_en`` held at the scan flops' selects
and, in the core, at the tiles' ``scan_en`` pins, while the clock gates'
test enables stay free (flow/sta/shift_case.tcl). The same case analysis
serves the project's flat timing and views_vs_flat in ``shift``. The
``shift`` view then has setup and hold arcs from ``scan_en`` to the clock
gates, which a user who holds ``scan_en`` at 1 does not time; they carry
no derate, since the path search of the view session finds no path from
``scan_en`` to a register.

Up to release 1.0 the tile views were measured with ideal transitions at
their inputs and clock, while in the core the tile pins see larger ones,
such as 42.5 ps at the clock pin and 67.3 ps at ``scan_in[1]`` of
``u_tile_0`` at SS (core-13b): a core view written over them differed from
flat timing by up to 14.3 ps on the scan ports, whose paths pass through
the tiles (runs/views-01.rst), and at the tile pins the views were
optimistic by up to 90.2 ps of setup (runs/views-03.rst). Since release
1.1 they are the tables above. The core's views come from flat timing and
do not depend on the tile views.

In a flat session a path search from one input port took from 0.3 s to
minutes on the 300,000 cells of the core and its tiles. There the derates
are put into the arcs from the ports' slacks with the derates and without:
a figure is a constant of the constraints less the slack of its worst path,
so the difference of the two slacks is the arc's derate offset, exact for
a port whose paths meet one clock. Ports bounded by ``set_max_delay`` and
ports with arcs to more than one clock get the path search instead.

``views_vs_flat`` in ``make signoff`` compares each view with flat timing
at every port, corner and mode, and requires agreement within 10 ps. Its
reports give the reason for every port that neither side times. It also
compares the core as the sign-off command times it, through the tile
views, with flat timing at every tile pin of the core. There the core's
tie cells on ``u_tile_0``'s ``dr_in_data`` (the head of the drain chain)
block the tile's worst paths from ``dr_in_valid``, ``dr_in_open`` and
``dr_in_tag`` in flat timing, which a view of the tile cannot know, so the
view is up to 92.4 ps pessimistic there at SS. The tile pins are therefore
judged within 10 ps against flat timing without those tie cells, and
against flat timing with them for optimism alone (runs/views-04.rst).
