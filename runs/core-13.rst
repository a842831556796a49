core-13: an ECO stage on the routed core, and tile input hold taken larger in repair
=====================================================================================

The core rebuilt from its clock stage on commit 0024d76 and then 8e9fbd1: the tile branch
aimed 24 ps earlier, hold repair at the clock and route stages taking the tile views' input hold
constraints 12% larger, and a new ECO stage (flow/dmma_core/eco.tcl, ``make eco``) between the
route and the final stage. Two ECOs ran on the same routed database: core-13a with the first
rule for the tile branch, core-13b with the rule that landed. ``make signoff`` ran on both; the
one on core-13a was stopped during ``drc`` once its other results were in, to rebuild core-13b.

Diagnosis from core-12
----------------------

The core's clock groups are padded to a common arrival on placement parasitics (clock.tcl).
On the routed core-12 the core registers spread from 529.4 to 604.7 ps at SS, while the same
groups read 587 to 658 ps on the placement estimate of the same database. The two paths below
share the root; the farther one runs through 14 repeated BUFx12 stages, the nearer one through 11
and four BUFx2 padding stages (SS, no derates, ps):

.. list-table::
   :header-rows: 1

   * - register
     - extracted
     - placement estimate
   * - u_slice_6.fd_data[5] (far)
     - 529.4
     - 597.7
   * - u_slice_0.fd_data[5] (near)
     - 595.1
     - 616.4

Each long repeated stage of the far path came 3 to 9 ps faster than estimated (the estimate
takes clock wires at the platform's 51.4 mOhm/um), while on the near path the tree nodes'
routed capacitance came above the estimate (19.5 fF against 14.3 fF on clkbuf_clk_0) and the
padding stages kept their delay. No single layer's RC matched both: estimates with
``set_wire_rc -clock -layer`` put the group ranges at (slice 0, slice 6, spine 0):

.. code-block:: text

   estimate  u_slice_0     u_slice_6     u_spine_0
   stock     615.7-620.7   597.6-617.9   601.3-617.6
   M4        592.3-598.0   581.9-598.8   579.7-600.7
   M5        577.5-584.8   565.8-583.9   566.8-587.8
   M6        565.2-574.7   555.3-573.0   556.0-578.4
   M7        546.3-557.0   533.2-553.1   539.3-561.4
   GR        606.5-612.2   588.6-608.0   594.3-619.4   (global route of 5_1_global_route.odb)
   extracted 590.1-595.5   529.4-545.7   556.2-604.7

So the groups are corrected after routing, on the extracted wires, where the padded groups that
came late lose whole stages.

The tile views' input hold constraints read 10 to 11 ps under flat timing at FF
(views_vs_flat, core-12). Views written with the SDC's derates left in place came out byte for
byte equal to those without: write_timing_model ignores derates, so the views were not changed.
Instead the core's hold repair takes the views' check arcs 12% larger
(``set_timing_derate -cell_check -early 1.12`` on the tile cell, in the flow only). On core-12's
final layout that moved the hold check at ``u_tile_6/fd_data[23]`` from +3.3 to -9.0 ps at FF,
against -7.0 ps in flat timing.

The ECO on core-12's database
-----------------------------

The first version of eco.tcl ran in a scratch copy on core-12's routed database: 43 stages
removed, 31 hold buffers for 47 endpoints, detailed route to 0 violations in about 10 minutes,
no pin access failure. Its clock check read insertion 601.3 ps and skew 91.9 ps at SS: two tile
stages had gone (tile registers from 509.4 ps), and ``u_spine_1``'s only padding stage had
been kept as a chain's last stage. The landed version removes any BUFx2 stage. Its count of nets
routed again read 0 there and 68 on core-13 with the same code; the reason was not looked into,
and the detailed route ended clean in both.

core-13a
--------

.. code-block:: text

   [INFO FLW-0943] tile branch: 3 delay buffers, core registers at 610.7 ps (middle of their range), tile registers at 595.9 ps (mean, SS)
   [INFO RSZ-0032] Inserted 2062 hold buffers.                       (route, 2,167 endpoints under 20 ps)
   [INFO FLW-0983] 25 clock delay stages removed, goal 614.2 ps at SS with the late derate
   [INFO RSZ-0046] Found 55 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 61 hold buffers.
   [INFO FLW-0985] 68 nets routed again

Global route had no overflow; setup +65.2 ps and hold +11.0 ps at FF after its repair, and the
detailed route ended with 0 violations. The ECO's detailed route ended with 0 violations. The
final stage read setup +115.3 ps at SS and hold +5.1 ps at FF.

The sign-off command passed every group it finished but ``slack``, whose only failure was the
pending hold row with nothing left under it (removed). ``drc`` was stopped at about window 143
of the core. Own checks: flat timing passed in all four runs (hold +30.0 / +6.4 ps func SS / FF,
+42.6 / +16.5 ps shift SS / FF); the clock check failed on insertion, 597.8 ps at SS at tile 0's
internal maximum, with skew 78.0 / 61.2 / 51.7 ps: the ECO's floor (the tiles' earliest register
no earlier than 5 ps before the earliest core register) had kept all three tile stages.
views_vs_flat failed as before (tile 32.7 ps at SS, core rst_n 518.8 ps), and the core's idle
share read 38.3%.

core-13b
--------

.. code-block:: text

   [INFO FLW-0982] clk_tile_delay_0: latest sink 627.7 ps at SS with the late derate, 1 of its stages removed
   [INFO FLW-0983] 26 clock delay stages removed, goal 614.2 ps at SS with the late derate
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0046] Found 54 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   [INFO FLW-0985] 68 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The same routed database with the landed rule: the 25 group stages of core-13a and one of the
three tile stages. The ECO's detailed route ended with 0 violations and no pin access failure,
so its retry and the fallback to a full route from the guides did not run. The final stage read
setup +115.3 ps at SS and hold +5.1 ps at FF.

``make signoff`` (runs/excerpts/core-13_signoff.txt, worst paths in runs/excerpts/core-13_worst_paths.txt): the tile stays SIGNOFF PASS (26 checks),
and ``signoff run signoff/dmma_core.toml --record`` gave **SIGNOFF PASS** with 29 checks.

.. list-table::
   :header-rows: 1

   * - figure
     - core-12
     - core-13b
   * - setup, with tile views, SS
     - +124.3 ps
     - +112.1 ps (res_ready to a gather clock gate)
   * - hold, worst
     - -6.3 ps at FF (ld_data[234])
     - +6.4 ps at FF, +17.0 ps at TT, +28.0 ps at SS
   * - clock slew at TT / port skew at SS
     - 39.0 / 34.0 ps
     - 40.2 / 42.9 ps
   * - worst data slew at SS
     - 319.5 ps
     - 311.6 ps (limit 320)
   * - static drop VDD / VSS
     - 1.71%
     - 1.71% / 1.55%
   * - power on the workload, TT
     - 157.8 mW
     - 157.8 mW
   * - DRC, LVS
     - pass
     - pass

Own checks (runs/excerpts/core-13_clock_tree.txt, runs/excerpts/core-13_flat.txt):

- Clock tree: insertion 584.8 ps at SS (limit 595), skew 81.2 / 58.1 / 44.7 ps at SS / TT / FF
  (limit 100); tile clock pins 298.8 to 311.2 ps at SS; clock slew 41.2 ps at TT. Passes.
- Flat timing passes in all four runs: func SS +56.0 / +14.3 ps (setup / hold), func FF
  +331.6 / +5.3 ps, shift SS +662.8 / +42.6 ps, shift FF +905.9 / +16.5 ps.
- views_vs_flat fails as before: the tile up to 32.7 ps at SS (dr_in_tag[0] setup), the core's
  rst_n setup 518.8 ps under its -ignore_clock_latency bound.
- The core's idle share is 38.3% (2.786 of 7.272 mW; the clock tree 1.830 mW of it), against
  15%. The 26 stages taken out lowered it by 0.3 points.
- Scan shift simulation, four-state reset, SLVT share, utilization, channels and pin pairing
  pass as on core-12.

signoff/pending loses the rows of ``dmma_core:slack:hold/*``, ``clock_tree_dmma_core`` and
``flat_timing``; ``views_vs_flat`` and ``idle_power_dmma_core`` stay open.
