core-07: clock tree of the core
===============================

Three trees were built on the placed core and measured with
flow/checks/clock_tree.tcl at SS in ``func``, with placement parasitics and
without OCV derates. A tile's registers count at its clock pin's arrival
plus the internal latency of its SS view (204.8 ps minimum, 262.3 ps
maximum, from the routed tile of tile-10).

Builder's tree with the tiles and SRAMs on it
---------------------------------------------

With every clock pin on the tree builder and its insertion-delay balancing
on, the builder put the 8 tiles and 57 clock gates on one macro tree and
the 236 ungated registers on another. It then balanced them with a chain of
about twenty BUFx12 delay buffers ahead of the clock gates:

.. code-block:: text

   ^ clkbuf_1_0_2_clk/Y (BUFx12_ASAP7_75t_L)               163.0
   ^ delaybuf_92_clk/A (BUFx12_ASAP7_75t_L)                179.3
   ...
   ^ delaybuf_75_clk/Y (BUFx12_ASAP7_75t_L)                725.3
   ^ u_spine_1.u_gate_data.u_icg_split_4/CLK (ICGx2_ASAP7_75t_R)  790.0

The core's registers reached 951 ps with 377 ps of skew, and hold repair
stopped at its buffer limit after 4,290 buffers with -227.7 ps left
(RSZ-0060). Splitting the spine's clock gates (one gate had 512 registers
along the whole width) into copies of at most 64 registers changed little
(946 ps, 358 ps), so the cause is the balancing and not the subtrees.

Without insertion delay
-----------------------

With ``-no_insertion_delay`` the registers ran from 328 to 618 ps. The
ungated registers sat at about 330 to 400 ps and the gated ones up to 618
ps, since a gate's subtree now adds to its branch. Hold repair inserted
10,714 buffers and still stopped at its limit with -98.2 ps.

Tiles on a branch of their own
------------------------------

The tiles' and SRAMs' clock pins are now taken off before the build. The
builder balances the clock gates (with insertion delay) as it does in the
tile, the SRAMs hang on the nearest register leaf, and the tiles get a
binary tree of BUFx12 from ``clk`` in the band, each buffer at the middle of
the pins it drives. Delay buffers are added ahead of that branch, one at a
time, until the mean arrival of the tile registers is within 12 ps of the
mean of the core's registers:

.. code-block:: text

   [INFO FLW-0943] tile branch: 3 delay buffers, core registers at 544.0 ps, tile registers at 552.8 ps (mean, SS)

.. list-table::
   :header-rows: 1

   * - tree
     - core registers ps
     - tile clock pins ps
     - insertion ps
     - skew ps
     - hold buffers
   * - builder, tiles on it
     - 588 to 951
     - 384 to 444
     - 951
     - 377
     - 4,290, stopped at -227.7 ps
   * - builder, no insertion delay
     - 328 to 618
     - 269 to 367
     - 630
     - 302
     - 10,714, stopped at -98.2 ps
   * - tile branch of its own
     - 491 to 728
     - 340.7 to 343.1
     - 728
     - 237
     - 8,783, +15.0 ps with the 15 ps margin

The tile branch does what it is meant to do: the eight clock pins lie within
2.4 ps of each other. The core's own registers still spread over 237 ps,
the worst clock slew is 365.7 ps at the input of a leaf of the ungated
register tree, and the spread costs 8,783 hold buffers. Insertion is 133 ps
over the 595 ps limit and skew 137 ps over the 100 ps limit. The trunk of
the plan, with the registers' clusters on taps of one balanced line, is the
next step for the core's tree.
