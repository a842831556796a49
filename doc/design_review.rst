Bisoke-DMMA design review
=========================

The plan was reviewed before design work by working concrete cases through it. Each finding gives its
failing case and the fix now in the plan, or in the interface specification where stated.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 30 16

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1, undrained step fills the result buffer
     - For K = 128 as MMA with init and without drain, then MMA with drain, a last-k tag on every step makes the first step write partial sums into every result buffer with no slots sent for them. The second step then waits for empty buffers forever or drains the partial sums.
     - high
     - The drain tag marks only the last k of a drained step, and only those elements write the result buffer.
     - bench run test=chain
   * - R2, subnormal operand rounds wrongly
     - For A = 2^-1074, B = 1.5 x 2^1000 and C = 1.5 x 2^-127, the unnormalized product has its leading one low in its 106 bits, and C falls below the 161-bit window into sticky. The sum, 0.75 ulp above the product, rounds down instead of up.
     - high
     - Subnormal A and B are normalized in S0, so the product's leading one is always in its top two bits.
     - bench run test=ieee and the model test suite (model/)
   * - R3, accumulators not +0 after reset
     - After a drained step, ``rst_n`` pulses at its minimum length, and an MMA without init and with A = 0 returns the old D (or X after power-up) instead of +0.
     - medium
     - One ungated empty flag per row, set by reset and cleared by the row's first write, makes the row read as +0.
     - bench run test=reset_core,seed=4 and test=reset_min,seed=3
   * - R4, a dropped LOAD leaves its beats on the port
     - A LOAD_B with slot 3 is dropped while the SM still sends its beats. The next LOAD_C takes some of them as C, every later load is shifted, and the last LOAD waits for beats that never come, which hangs every MMA behind it.
     - medium
     - A LOAD with an out-of-range slot takes and discards its beats, and an unknown opcode takes none.
     - bench run test=errors
   * - R5, first AHB transfer after reset lost
     - ``hresetn`` rises and the master issues a NONSEQ write in the next cycle. A synchronizer still holds the slave in reset, so the address phase is ignored and the data phase ends OKAY with the write lost, which AHB-Lite gives the slave no way to refuse.
     - medium
     - The release of ``hresetn`` acts at once, and only its assertion is synchronized (see R12).
     - bench run test=reset_ahb,seed=5
   * - R6, C register overwritten before use
     - Under the rule that C may be written once the init element has passed the tile, C[2] or C[3] of the next step can land before rows 2 and 3 have read C in L1. The sustained workload then silently uses the next step's C.
     - medium
     - A write of C[r] lands only after the init element of row r has read C[r] in L1, and an earlier write is a protocol error.
     - the tile assertion on C writes (dmma_tile), active in the tile unit test (tests/tile), and bench run test=workload
   * - R7, L1 and L3 do not fit the cycle
     - Scan flop setup and clock-to-QN of 130 to 200 ps at SS and the tile skew leave about 0.9 ns for logic. L1 as first planned took about 17 multiplexer delays (0.94 to 1.14 ns) and L3 about 16, and the loop cannot take a fifth stage while four rows interleave.
     - high
     - Every stage is planned at 0.9 ns before the tree. The last alignment levels and the subtract inversion move into L2, the accumulators keep a zero-exponent flag, the subnormal limit is forced into the leading-zero anticipation in L2, and the one-bit leading-zero correction moves into L4.
     - placed timing of dmma_tile at SS in runs/ (worst path of each loop stage)
   * - R8, registered ready shows a beat twice
     - ``res_valid`` is high with column 0 and ``res_ready`` is high at an edge. If ``res_ready`` only enters a register there, the result register cannot load column 1 at that edge, so column 0 is taken twice and every later beat is one late.
     - medium
     - ``res_ready`` drives the result register's load enable and the gather FIFO pop in the same cycle, within the commands' input budget.
     - bench run test=stall,seed=2
   * - R9, unit estimates short of the tile size
     - The tile units summed to 23,600 cells, so the rule for ``BQ_DEPTH`` would have gone to 16 on the plan's own numbers.
     - low
     - Operand normalization, clock gates and control were added to the table, which now sums to the tile size. ``BQ_DEPTH`` is still set by the first synthesis, and the planned size is corrected if the tile stays off.
     - the first synthesis record in runs/ (tile cells at each BQ_DEPTH tried)
   * - R10, idle share not visible at placement
     - Placement has no clock buffers, so neither the tree above the gates, which counts in idle, nor the leaf buffers appear, and a miss found after clock tree synthesis brings the per-tile gate in late.
     - low
     - The idle share is measured on a trial clock tree on the first placed database, and the per-tile gate is added if the share is over 10%, with its delay in the insertion budget.
     - the trial clock tree record in runs/
   * - R11, MMA with an out-of-range B slot
     - Such an MMA had no defined effect on results or order, so the model and the RTL could differ in the accumulators and the result beats that follow it.
     - medium
     - The interface specification now gives it no effect besides the error bit. It reads no operand, changes no accumulator and sends no result beat.
     - bench run test=errors and the model test suite
   * - R12, hresetn used directly as a synchronous reset
     - AHB-Lite lets ``hresetn`` assert asynchronously, so clock-gated control registers could load stray ``hwdata`` or go metastable, and pass to the running core a value that was never written.
     - medium
     - The ``hclk`` domain is reset only while both ``hresetn`` and its two-register copy are low, and the synchronizer delay is counted in the minimum reset length.
     - bench run test=reset_ahb,seed=5 and test=reset_min,seed=3
   * - R13, a reset during idle never reaches the tiles
     - At power-up the sequencer is idle, so a tile clock gated on "no step in flight" never opens. The tiles' synchronous reset is never clocked, ``res_valid`` comes out unknown, and after ``rst_n`` alone the next MMA without init continues from old accumulators instead of +0.
     - high
     - The reset synchronizer and ``reset_n`` stay on the free-running clock. The core gate is open while the synchronized reset is asserted and for eight edges after, and each SRAM gate for the reset and two edges after. Raw ``rst_n`` drives no enable.
     - four-state reset check (tests/xcheck), bench runs test=reset_core, reset_ahb and reset_min, gating testbench case r13_resets on the RTL and the final netlists, fault patches reset_term and sram_reset_window
   * - R14, the hclk crossings stop while the top's root is gated
     - The host clears CTRL.ENABLE, the core idles behind its gates, then ``hresetn`` pulses. With the CTRL synchronizer behind the gate, ENABLE stays 0 in ``clk``, ``cmd_ready`` stays low and no command can wake the core, and a status snapshot taken as busy falls keeps BUSY set.
     - high
     - The synchronizers from ``hclk``, the snapshot request, acknowledge and register and the whole status unit, and the command port's write side stay on ``clk``.
     - gating testbench case r14_crossings on the RTL and the final netlists, fault patch command_term
   * - R15, the drain outlives the step
     - The last MMA drains with ``res_ready`` low. Beats 0 to 3 leave, tiles 4 to 7 hold their results, and a gate on "no step in flight" closes, so beats 4 to 7 never arrive.
     - high
     - The enable includes the drain, gather and row busy terms and a hold of eight edges after the last of them, which covers the drain slots still crossing the tile pass registers. The gate closes once the core is idle (fault patches hold_stuck, hold_bit2 and hold_term_open).
     - gating testbench case r15_drain on the RTL and the final netlists, fault patches result_term and hold_edges_3 (a hold of three edges loses the last beat; four passes)
   * - R16, the tile-branch gate earns nothing as measured
     - The idle replay clocked each tile netlist freely and sign-off counts each tile at its own run's power, so a gate on the tile branch saved nothing measured while its ICGx4 cost 38 to 54 ps of insertion at SS against 19 ps of room.
     - medium
     - One gate at the clock root stops the top, the SRAMs and the tiles, an ICGx8DC in place of the root buffer. The idle replay clocks each tile netlist only where its clock pin rose in the RTL.
     - clock stage and final clock tree of core-16 (runs/core-16.rst), idle replay (flow/power/idle_power_core.sh) in make signoff
   * - R17, the proposed tile register gates already exist
     - The tile already gates its A pass, B queue entries, accumulator rows, result entries and drain data (25 gates), and in idle none is open, so new tile register gates would save nothing.
     - medium
     - No tile register gate is added. The tile's saving comes from its clock tree, hold cells and threshold voltages.
     - power by unit and clock stage (runs/power-02.rst) and the tile's rebuilt tree (runs/tile-12.rst)
   * - R18, the counter's own clock gate stops its reset
     - After a drained step the count is 8 and ``rst_n`` is held low for its minimum length with no traffic. A gate enabled by the beat pulse alone passes no edge, so the synchronous clear never acts and the first snapshot reads 8; after power-up the count stays unknown until the first beat.
     - high
     - The count has no gate of its own and runs on ``clk`` beside ``STEPS`` and ``COMMANDS``, so its clear acts in every reset cycle. The pulse registers are cleared by the core's synchronized reset.
     - patched bench run test=reset_core,seed=4 (``rst_n`` after a drained step with no traffic, and five resets in mid-drain, each followed by a read of ``RESULTS``), the four-state reset check with ``RESULTS`` read after reset (6 checks, fails on a copy whose count has no reset)
   * - R19, BUSY reads 0 while RESULTS is still short
     - The last beats of a drained step leave at edges e-2 to e; after e the gather is empty, so a snapshot at e+1 holds BUSY 0 with ``RESULTS`` short, and the shadow keeps it for a handshake round. Likewise, when ``res_ready`` drops after 0 to 2 beats of a drained step for 60 to 160 cycles, the slots of the last beat leave the drain unit only after the pause and cross the eight tile pass registers while the gather is empty, so a snapshot in those edges holds BUSY 0 with a beat still to come.
     - medium
     - BUSY in the snapshot also covers both beat pulse registers, a copy of the valid bits of the drain slots in the tile row, kept in the drain unit, and the read and feeder registers of the eight slices, the work that only the core gate's hold counter covers. The gate's enable keeps the 1.1 busy term. The specification states that a snapshot with BUSY 0 counts every beat sent.
     - patched bench run test=busy_poll,seed=6 (60 drained steps, each stalled after 0 to 2 beats for 60 to 160 cycles, STATUS read back to back until BUSY reads 0 and then ``RESULTS``, which must be 8 per step; 10 of 60 rounds fail without the slot copy), and test=chain, test=stall,seed=2 and test=ahb (tight STATUS and ``RESULTS`` polls after drained steps with ``res_ready`` stalls; in test=ahb a ``hresetn`` pulse around the last beat so that the first snapshot falls on each edge after it). No test shows the slice term: a one-off bench run of the patched RTL without it passed all 16 items.
   * - R20, the frozen clock tree rejects the new clock cells
     - Adding 32 snapshot, 32 shadow and 32 count registers passes 16 pins on some leaves, and a frozen list that names only removed cells and new sinks fails on the added leaves.
     - medium
     - In the ECO of the first release 1.2 layout, ``except`` named each new clock sink and each added leaf with its reason, and no clock gate was added. The release 1.2 core is now a full run, whose tree is built with the new registers.
     - frozen check of the ECO's configuration in ``make signoff`` clean-1.2 at e640aaa, with the added leaves and their arrivals in runs/eco-01.rst; the ECO runs at 6152017
   * - R21, ECO goals from the logic estimate alone cannot be met
     - About 100 new registers at the 1.1 rate of 0.86 hold cells each and the repeaters of the 450 um pulse path come on top of the logic; the 1.1 ECO route also routed every signal net again after DRT-1231 and left resized start cells free in detailed placement.
     - medium
     - The estimate counts hold cells and repeaters. Start cells stay locked in every legalization and are not touched by the repairs. After DRT-1231 only the nets named are routed again, and five such rounds end the stage with an error (FLW-1021). The ECO still missed its ``nets_rerouted`` goal (671 against 600), and release 1.2 was then placed and routed in full (runs/core-17.rst).
     - estimate beside the ``[frozen]`` figures in runs/eco-01.rst (runs eco-01a, eco-01b and clean-1.2, at 6152017 and before)

Results
-------

Every bench run named above passes on the RTL (``signoff run --only
bench`` on both levels), the model test suite passes (91 tests), and the
tile unit test passes with its assertions enabled (5,496 results, none of
the five assertions fired). The gating testbench (tests/gating) passes its
four cases r13_resets, r14_crossings, r15_drain and mixed on the RTL in CI
and on the final netlists in ``make signoff`` at 6642450, and fails on each
of its eight fault patches there (seven at 1459bbf, before ``hold_bit2``). R7 rests on the routed tile: sign-off
reads +38.3 ps of setup at SS (tile-12), and flat timing of both levels
+38.3 ps at SS (core-16d, runs/core-16.rst). R9 is recorded in
runs/tile-05.rst (``BQ_DEPTH`` 4). R10 was measured on a trial tree
(runs/tile-07.rst, 2.2%) and again on the final tile netlist, 2.0% of full
load (runs/core-09.rst), so no per-tile gate is added; with the core gate
of release 1.1 the tiles draw no dynamic power in idle. The core with its
eight tiles draws 1.938 mW of standard-cell power in idle at SS, 2.3% of
full load (core-16d, runs/power-03.rst). The tile assertions are immediate
assertions, which Verilator evaluates in the bench runs too, and none fired
there. They fired in the core's gate-level runs from a random start, before
reset had reached the tiles (runs/core-08.rst); the bench now holds
assertions until the power-up reset, and those runs pass (runs/core-10.rst,
runs/core-12.rst).
