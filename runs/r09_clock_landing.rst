Landing the clocks on the routed block
======================================

The trees are landed on their aims at the slow corner with placement estimates, before routing.
The first routed block showed how far the extracted arrivals fall from those estimates, and the next three runs set the aims, the crossing lead and the crossing branches from what the clock report of each routed block gave.

With aims of 342, 405 and 405 ps, io_clk came down 10 ps to 395.1 ps, under its 399 ps floor, while ring_clk and cfg_clk came down 0.4 and 2 ps.

::

    FAIL  io_clk mean insertion delay 395.1 ps, window 399.0 to 420.0 ps
    PASS  ring_clk skew 65.9 ps, limit 80 ps

Raising the io_clk aim to 415 ps passed every target, but the ring_clk skew reached 79.1 ps, because the macros fed one level up stood up to 50 ps ahead, and the largest io_clk to ring_clk difference reached 73.2 ps.
A smaller lead for the macros (10 ps) and for the crossing registers (25 ps) cut the skew to 48.9 ps, but with the io_clk aim back at 410 ps the crossing difference grew to 76.0 ps and io_clk sat 2.6 ps over its floor.

::

    PASS  io_clk to ring_clk: 3356 capture pins, largest launch to capture difference -76.0 ps
          (u_ingress.command_line[23]$_DFF_P_/CLK to u_tracker.line[18][23]$_DFFE_PP_/CLK)

Only 67 io_clk registers, most of them ``command_line``, launch into ring_clk registers, and they sat in the late half of their tree.
Every clock now gets the same split as ring_clk: the divided clocks' registers that launch into ring_clk have a root of their own and land 25 ps earlier than the rest of their clock, while ring_clk's crossing registers land 25 ps later than its others.
With aims of 344, 415 and 415 ps every target passes with at least 8.6 ps to spare.

.. list-table::
   :header-rows: 1

   * - Routed, SS
     - r09
     - r10
     - r11
     - r12
   * - Aims ring / io / cfg (ps)
     - 342 / 405 / 405
     - 342 / 415 / 410
     - 342 / 410 / 410
     - 344 / 415 / 415
   * - ring_clk mean, skew (ps)
     - 341.6, 65.9
     - 342.3, 79.1
     - 340.6, 48.9
     - 341.4, 50.4
   * - io_clk mean, skew (ps)
     - 395.1, 28.1
     - 411.6, 46.0
     - 401.6, 34.5
     - 408.7, 40.9
   * - cfg_clk mean, skew (ps)
     - 403.1, 2.3
     - 402.8, 1.0
     - 400.5, 1.3
     - 410.9, 16.1
   * - Largest crossing difference (ps)
     - 51.7
     - 73.2
     - 76.0
     - 67.4
   * - Setup SS, hold SS, hold FF (ps)
     - 21.1, 31.1, 4.5
     - 37.4, 32.5, 8.2
     - 34.9, 32.7, 5.6
     - 37.6, 29.7, 8.9

The hold figures come from one session with both corners loaded, where a divided clock takes the slow corner's latency up to its gate at the fast corner too, so the sign-off figures at FF are the ones to trust.
Landing takes about three minutes of the clock tree stage, most of it in measuring every sink's arrival.
