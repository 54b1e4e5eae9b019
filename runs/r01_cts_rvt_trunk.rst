Clock trunk and tree on RVT buffers
===================================

The first clock tree used a trunk of four BUFx16f RVT buffers, 45 um apart, and let the tree builder pick RVT buffers for the four trees below the clock gates.
The macro clock pins were detached before the tree was built and joined to the nearest leaf net afterwards.

The trunk alone took 132 ps at SS, the ICG 28 ps and each root buffer 40 to 55 ps, so the tree roots started at 200 to 215 ps.
The ring_clk trees, 3,861 crossing and 1,708 local registers, then ended near 361 and 368 ps before any padding, above the 342 ps aim of the ring_clk mean.
Each macro pin loads 25 fF, as much as a leaf's registers, and the leaf nets that took them slowed their whole subtree.

::

    clock_trunk_08337  A   9.2 ps   Y  40.8 ps
    clock_trunk_38334  A 104.1 ps   Y 131.9 ps
    u_gate_ring.u_icg  CLK 132.3 ps GCLK 160.1 ps
    Clock tree ring_clk_local  1707 sinks, mean 428.5 ps, from 365.8 to 681.1 ps

The trunk was cut to two buffers 70 um apart, since the M6 and M7 wire adds only about 2 ps over 45 um, and the trunk, root and tree buffers were taken from the LVT library.

.. list-table::
   :header-rows: 1

   * - SS arrival
     - RVT, four trunk buffers
     - LVT, two trunk buffers
   * - ICG output
     - 160 ps
     - 104 ps
   * - ring_clk crossing tree, before padding
     - 320 ps
     - 246 ps
   * - ring_clk local tree, before padding
     - 347 ps
     - 271 ps
