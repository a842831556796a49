core-17: release 1.2 placed and routed in full
==============================================

The first release 1.2 layout added ``RESULTS`` to the routed 1.1 core as a
functional ECO (runs/eco-01.rst). A bench case then showed that ``BUSY`` in
the snapshot could read 0 while the last beat of a drained step was still
inside the core. With ``res_ready`` low after 0 to 2 beats for 60 to 160
cycles, the drain unit sends the slots of the last beat only after the
pause, because it sends a slot only against a free word of the gather
FIFO. Once the last slot has left the unit its busy term is 0, and for
about nine edges the slots cross the eight tile pass registers while the
gather holds nothing, so no term of ``BUSY`` is set. The bench test
``busy_poll`` (60 drained steps, each stalled so, STATUS read back to back
until ``BUSY`` reads 0 and then ``RESULTS``) failed in 10 of 60 rounds on
the patched RTL:

::

   FAIL  bench        15 of 16 items passed, 58 s
     fail run/test=busy_poll,seed=6: BENCH FAIL STATUS.BUSY read 0 before every result beat
     was counted in 10 of 60 rounds (at 34308.423 ns), after: round 1: RESULTS reads 7 after
     STATUS.BUSY read 0 at 1094.373 ns, expected 8

Release 1.1 has the same gap, since its ``BUSY`` is the core's busy term
alone; that was not simulated.

Fix
---

The patch now ORs into the snapshot's ``BUSY`` the work that only the core
gate's hold counter covered: a copy of the slot valid bits of the tile row
in the drain unit (an eight-bit shift register) and the read and feeder
registers of each slice, beside the two beat pulse registers (doc/plan.rst,
Release 1.2). The gate's enable is unchanged. The bench then passed 16 of
16 items, ``busy_poll`` with BUSY 0 at most 32.2 ns after the last beat in
all 60 rounds. A one-off bench run without the slice term also passed all
16, so no test shows that term.

Rather than a second ECO on a layout that already missed its own
``nets_rerouted`` goal (671 against 600) and whose chain order failed the
scan shift check, the patched core was placed and routed by the core's
own flow, unchanged, with the tile of tile-12: ``make results`` now runs
the copy's make for ``dmma_core`` in build/dmma_core_results/core.

Run
---

The build ran on a fresh clone (clean-1.3) whose build folder started
empty: the tile and the 1.1 core at 6152017, the patched core from commit
aa5ab81 beside the 1.1 core, with ``THREADS`` 4 and ``ROUTE_THREADS`` 8.
Tile and 1.1 core gave the sign-off figures of tile-12 and core-16d again.
The core's ECO stage on the routed database took out 3 clock delay stages,
added 53 hold buffers in its first round and 4 in its second, and read
hold at FF +3.1 ps on the extracted wires after the third; no DRT-1231
stop occurred.

.. list-table::
   :header-rows: 1

   * - figure
     - core-16d (1.1)
     - core-17 (1.2)
   * - synthesized cells, flops
     - 11,622, 4,381
     - 11,903, 4,487
   * - flow's setup at SS: clock stage, global route, final
     - +6.0, +4.8, +107.1 ps
     - +13.8, +28.9, +26.2 ps
   * - sign-off setup at SS, hold at FF
     - +121.0, +6.7 ps
     - +46.6, +5.0 ps
   * - flat timing, setup at SS and hold at FF in ``func``
     - +38.3, +6.7 ps
     - +37.0, +5.0 ps
   * - insertion, skew at SS (clock tree check)
     - 583.4, 75.9 ps
     - 591.1, 80.0 ps
   * - hold cells
     - 3,786
     - 3,927
   * - SLVT share, cells without fill and taps
     - 0.6%, 18,349
     - 0.6%, 18,656
   * - power on the workload at TT, idle at SS
     - 134.4, 1.938 mW
     - 134.4, 1.918 mW
   * - scan chains 32 to 38, chain 39
     - 609 or 610, 113
     - 620 or 621, 145

The flow's final report and sign-off read the worst setup path of the
patched core on ``res_ready``, whose three hold buffers before the result
gate's enable leave +26.2 ps in the flow's report (its 40 ps of uncertainty
included). Insertion, set by the tiles' internal latency behind the tile
branch, stays 3.9 ps under the limit of 595 ps. The
layout picture is runs/dmma_core_results_final.png.

Sign-off
--------

In ``make signoff`` at aa5ab81 (run clean-1.3) the tile and the 1.1 core
were SIGNOFF PASS with 27 and 29 checks. ``signoff run
signoff/dmma_core_results.toml`` failed only its goals check, on the
pending row of the ECO's ``nets_rerouted`` goal, under which nothing failed
any more:

::

   FAIL  goals        3 of 4 items passed, 0 s
     fail pending/nets_rerouted: nothing fails under the pending row
     dmma_core_results:goals:nets_rerouted: remove the row

Every own check passed on the patched core: clock tree, SLVT share,
channels, flat timing in ``func`` and ``shift`` at SS and FF, the four-state
reset check (6 of 6), the scan shift simulation (40 of 40 chains), the
gating testbench on the final netlist (4 of 4) and its 8 fault patches, and
the idle power, and views_vs_flat with the core's ports within 0.05 ps and
the tile pins within 7.8 ps of flat timing without the 64 tie cells. Once
the ECO's two rows were removed from signoff/pending (132f91e), the
configuration ran again on the same layout, from a second clone of that
commit whose build folder is the same, and gave SIGNOFF PASS with 29
checks in 33 minutes, writing the same figures to runs/signoff.csv:

::

   PASS  drc          3 of 3 items passed, 2014 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dmma_core_results: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/excerpts/core-17_*.txt are written by flow/excerpts.py from that
run's reports and the own checks of clean-1.3. The sign-off clock slew is
50.1 ps at TT at a register of ``u_spine_0`` (30.9 ps on core-16d), and
port registers lie within 37.3 ps of their mean at SS. ``make release`` at
f8cd01c on the same build gave SIGNOFF PASS on the tile (28 checks) and
on this core (30), each ``record`` check within 2% of runs/signoff.csv
(runs/excerpts/release-1.2.txt), and ``make handoff RUN=clean-1.3``
packaged both levels with the manifest ``clean``, the read-back passed and
every pin of the core as in release 1.1.
