Port hold in shift mode
=======================

The first sign-off run on a routed block (``--only slack,electrical,clocks``, on r12) passed the electrical and clock checks and setup and hold in the functional mode at every corner, but hold failed in shift mode at SS, TT and FF.

::

    PASS  electrical   13 of 13 items passed, 370 s
    PASS  clocks       16 of 16 items passed, 2331 s
    figures: period_ns=0.94118 setup_slack_ns=0.044759 hold_slack_ns=-0.021911

::

    fail hold/shift/SS: -0.021911 ns (at least 0), io_req_cmd[26] to u_ingress.command_line[26]$_DFF_P_/D; 87 of 15087 endpoints miss
    fail hold/shift/TT: -0.012159 ns (at least 0), io_req_cmd[26] to u_ingress.command_line[26]$_DFF_P_/D; 454 of 15087 endpoints miss
    fail hold/shift/FF: -0.014086 ns (at least 0), io_req_data[501] to u_ingress.line_data[501]$_DFF_P_/D; 610 of 15087 endpoints miss

In shift mode the shift constraints time every port against the mean ring_clk arrival, also the hub and register port inputs, whose registers sit on the io_clk and cfg_clk trees about 70 ps later.
The flow repairs against the functional constraints alone, where those inputs count from their own clock's mean, so it never padded the 70 ps.

After the constraints are read again behind the tree, each input whose fanout reaches a register of a divided clock now gets a second minimum input delay on ring_clk, from the same reference pin as in shift mode (``flow/shift_hold.tcl``).
The written constraints carry it on, so the repairs at global route see it too.
It touched 701 inputs, and the hold repair behind the tree added 7,200 buffers, against about 2,200 in the earlier runs.

.. list-table::
   :header-rows: 1

   * - Routed block
     - Before (r12)
     - After (r13)
   * - Hold buffers behind the tree
     - about 2,200
     - 7,200
   * - Design area
     - 10,250 um2
     - 10,418 um2
   * - Setup SS, hold SS, hold FF, by the flow
     - 37.6, 29.7, 8.9 ps
     - 37.7, 32.3, 9.6 ps
   * - Clock report
     - every target met
     - every target met

Sign-off of the new block (``--only slack,electrical``) then passed every slack item.

::

    PASS  slack        36 of 36 items passed, 321 s
    figures: period_ns=0.94118 setup_slack_ns=0.041456 hold_slack_ns=0.008971

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ps)
     - SS
     - TT
     - FF
   * - Setup, func
     - +41.5
     - +210.2
     - +265.6
   * - Hold, func
     - +31.3
     - +17.7
     - +9.0
   * - Hold, shift, before (r12)
     - -21.9
     - -12.2
     - -14.1
   * - Hold, shift, after (r13)
     - +31.3
     - +17.7
     - +9.0

A build of the updated RTL (r16, commit 17b2d49) then passed sign-off with the clock check as well.

::

    PASS  electrical   13 of 13 items passed, 381 s
    PASS  slack        36 of 36 items passed, 382 s
    PASS  clocks       16 of 16 items passed, 2324 s
    figures: period_ns=0.94118 setup_slack_ns=0.028663 hold_slack_ns=0.008617
