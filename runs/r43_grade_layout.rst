1.2 GHz grade: first layouts
============================

The grade was laid out with release 1.1's flow and the settings of ``fast/fast.mk``, from the threshold plan of record r42, in ``build/fast`` at eight threads.

Run r43a: clock trees off their windows
---------------------------------------

The first run closed timing at every stage.
The gate to detailed routing read +10.4 ps of setup at SS with no overflow, and the flow's final timing +19.9 ps.
The sign-off command's slack and electrical checks (``--only slack,electrical``) gave setup +24.1 ps and hold +9.0 ps, with the low threshold on 6.6% of the cells and SLVT on 0.8%.
The ring hold promise check passed at +17.5, +14.7 and +15.0 ps at SS, TT and FF.
Three things failed:

::

    FAIL  func ss  ring_clk mean insertion delay 327.8 ps, window 332.5-350.0 ps
    FAIL  func ss  ring to cfg (ring_clk to cfg_clk): 983 register pairs, largest launch to capture difference 81.3 ps
          (u_tracker.reads[22]$_DFF_P_/CLK to u_reg_port.cfg_rdata[22]$_SDFF_PP0_/CLK), limit 80 ps
    fail slew/func/SS: 2 pins over; worst clkbuf_leaf_9_clock_io_clk_crossing8184/A 0.2018 ns (at most 0.2),
         clkbuf_1_2__f_clock_io_clk_crossing8184/A 0.2012 ns (at most 0.2)

The landing step reported the ring_clk crossing tree at 354.3 ps after its last sizing and at 340.4 ps at the end of the step, against a target of 351.6 ps.
A run of the step with the trees measured after each sizing showed the cause: the ring_clk local tree is sized after the crossing tree, its root went from BUFx12f to BUFx4, and the two trees share the cells above their roots, so the lighter load made the crossing tree 14 ps earlier.
The whole of ring_clk then came out 8 ps low, and the crossing registers' lead over the local ones shrank, which took the ring_clk to cfg_clk pair over 80 ps.
In release 1.1 the local tree's root did not change size at this step, so the same order did no harm there.

The two slow pins are on the top net of the io_clk crossing tree, driven by the pad nearest the tree, a BUFx2 that the landing had chosen for its delay, across about 41 by 75 um to four buffers.

Run r43b: landing passes and stronger pads
------------------------------------------

The landing now runs up to three passes, and a later pass lands again only the trees that a sibling moved off their targets by more than the 3 ps tolerance (``CLOCK_REFINE_PASSES``, which stays 1 for release 1.1).
The grade's pads are BUFx3, BUFx4 and BUFx6f, so no tree's top net is driven by a BUFx2 (``CLOCK_PAD_BUFFERS``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (r41)
     - r43a
     - r43b
   * - Flow setup at SS, gate to detailed routing
     -
     - +10.4 ps
     - +11.3 ps
   * - Sign-off setup at SS
     - +31.4 ps at 941 ps
     - +24.1 ps
     - +9.8 ps
   * - Sign-off hold
     - +1.2 ps
     - +9.0 ps
     - +6.8 ps
   * - Clock pin slew over 200 ps
     - 0
     - 2
     - 0
   * - ring_clk mean insertion delay
     - 337.4 ps
     - 327.8 ps
     - 337.6 ps
   * - io_clk, cfg_clk mean insertion delay
     - 403.4, 407.9 ps
     - 403.5, 407.9 ps
     - 404.1, 402.7 ps
   * - Largest crossing pair difference
     - 70.5 ps
     - 81.3 ps
     - 68.2 ps
   * - Ring hold promise slack at SS, TT, FF
     - +3.6, +1.2, +3.4 ps
     - +17.5, +14.7, +15.0 ps
     - +6.8, +8.2, +10.6 ps
   * - Standard cells
     - 39,476
     - 39,930
     - 39,586
   * - RVT, LVT, SLVT
     - 93.8%, 5.0%, 1.2%
     - 92.6%, 6.6%, 0.8%
     - 91.7%, 6.9%, 1.4%

With the trees on their targets the ring_clk crossing registers sit later, which moves every ring_clk launch into the divided clocks later too, and the setup margin fell from +24.1 to +9.8 ps.
The cfg_clk trees swapped places over the three passes, and the crossing tree ended 9.6 ps under its target (388.7 against 398.3 ps), which the clock report reads as a cfg_clk mean of 402.7 ps, inside its window.

Run r43b is the grade's database.
Its setup margin is thin, so its whole sign-off (record r44) is the test of it.
