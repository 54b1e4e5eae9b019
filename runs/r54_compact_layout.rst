First layouts of the compact derivative
=======================================

Run r54 took arrangement A of record r53 to the GDS and through a first sign-off of ``buller_ioc_compact``, and fixed the two faults that it found: a clock tree that could not land on its aim, and the ring outputs' hold promise.

Clock trees off their aims
--------------------------

The landing step delays each tree with a chain of pads after its root and then sizes the root and the pad next to it.
In the derivative's first try ``io_clk``'s local tree, 1,179 sinks, came out 6.2 ps over its aim after placement and 7.3 ps over after legalization, at 428.6 ps, above the 420 ps end of its window:

::

    Clock tree io_clk_local       6 pads, root BUFx6f_ASAP7_75t_L, mean  427.5 ps
    [WARNING FLW-0962] Clock tree io_clk_local lands at 427.5 ps, 6.2 ps from its target
    Clock tree io_clk_local        1179 sinks, mean  429.3 ps, from  416.1 to  434.0 ps

Each pad adds about 25 ps, while the root and the pad after it each drive one input, so sizing them moves the tree's mean by a few ps only, and the step cannot land between two pad counts.
The part's trees landed on release 1.1's outline by the pads' spread alone.
The derivative now also sizes the last pad of the chain, the one that drives the tree (``CLOCK_TREE_PAD_BUFFERS``, BUFx3 to BUFx12f), which moves the mean by about 20 ps.
Levels that leave the setting empty size as before.
The next layout landed ``io_clk``'s local tree at 422.6 ps against its aim of 421.3 ps, and every other tree within 3 ps of its aim.

Ring outputs under the hold promise
-----------------------------------

The first sign-off passed every check but the output hold (``slack``), which the project's ring promise check found as well:

::

    fail output_hold/func/SS: -0.003945 ns (at least 0), u_ring_stop.request_r4[87]$_DFF_P_/QN to ring_out_req[87]; 3 of 985 endpoints miss
    fail output_hold/func/TT: -0.004816 ns (at least 0), u_ring_stop.request_r4[87]$_DFF_P_/QN to ring_out_req[87]; 55 of 985 endpoints miss
    fail output_hold/func/FF: -0.001109 ns (at least 0), u_ring_stop.request_r4[87]$_DFF_P_/QN to ring_out_req[87]; 2 of 985 endpoints miss
    FAIL  ring hold promise at TT: 400 outputs, 55 failing, worst -4.8 ps at ring_out_req[87]

The ring outputs carried release 1.1's flip-flop, inverter and port buffer, as the grade's do, with release 1.1's two exceptions (a BUFx3 port buffer on ``ring_out_req[87]`` and ``ring_out_data[283]``).
Release 1.1 meets the promise by 1.2 ps at TT, and the derivative's R4 registers sit on the same local ring_clk tree, about 20 ps ahead of the mean clock arrival, with shorter wires to the east edge, so the outputs changed a few ps earlier.
The flow cannot repair this check, since its timer takes the reference register's late arrival.
The outputs have about 330 ps of setup slack at SS, so the port buffer became a hold buffer, HB1xp67, on every ring output, without exceptions.
Timed on a copy of the routed block with only that cell changed, the worst output met the promise by +21.2, +11.6 and +9.9 ps at SS, TT and FF, and the layout was built again with the new cell.

Scan input under its budget in the timing models
------------------------------------------------

The views of the layout with both fixes (``make compact-views``) stopped at the SS timing model's port check:

::

    Views: /work/main/build/compact_r/flow/handoff/buller_ioc_ss_ports.txt, 4193 checks, 1 faults, 0 pessimistic, 400 ring hold promises left to the sign-off timing
      FAIL scan_in[14] hold: the model misses the budget by 0.3 ps

``scan_in[14]`` feeds the first flip-flop of chain 14, an io_clk register on the late end of its local tree.
The flow and the sign-off command drive every input with BUFx4, whose delay counts into the input's arrival, and the flow repaired the path to its 10 ps hold margin that way.
The hand-off constraints set no driving cell, as the models must not carry one, so in the model the path lost the buffer's 10 ps and missed its budget (a minimum input delay of 0) by 0.3 ps.
Release 1.6's scan inputs kept 11.4 ps there.
The derivative now pads its scan inputs 12 ps beyond the hold margin (``SCAN_INPUT_HOLD_RESERVE``), the buffer's delay and 2 ps, in the same way as the ring inputs' reserve, and the layout was built again.

Layout after the three fixes
----------------------------

The layout with the first two fixes had setup +11.3 ps at SS and hold +1.8 ps at FF in the flow's timing, and its outputs met the promise by +44.5, +37.7 and +32.7 ps.
The layout with all three, on six threads, is the one that run r55 rebuilt from a clean checkout, byte for byte:

::

    Clock tree io_clk_local        1178 sinks, mean  421.5 ps, from  407.0 to  428.2 ps
    overflow: 0 tracks on 0 gcell edges
    setup slow: worst 21.6 ps, total 0.0 ps, 0 endpoints
    hold fast: worst 6.1 ps, total 0.0 ps, 0 endpoints
    PASS  ring hold promise at TT: 400 outputs, 0 failing, worst +38.2 ps at ring_out_data[5]
    PASS  clock lateness allowed between two stops at FF: 82.4 ps, published 41.8 ps
      pass  die 159.948 x 99.900 um inside the slot of 160.000 x 100.000 um
      pass  utilization after routing 67.6%, the level states 67.6%

The outputs meet the promise by +44.5, +38.2 and +33.4 ps at SS, TT and FF, more than the trial on the first block, because the layout placed the new port buffers and landed the ring_clk local tree 5 ps later.
The crossing trees of ``io_clk``, ``cfg_clk`` and ``ring_clk`` landed 8.8, 5.4 and 3.1 ps under their aims, since their roots share the cells above them with the local trees, whose tree pads the last pass sized; the windows and the crossing skew are judged on the routed block in record r55.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - After the three fixes
   * - Worst ring output hold at SS / TT / FF (promise 85 / 55 / 35 ps)
     - -3.9 / -4.8 / -1.1 ps
     - +44.5 / +38.2 / +33.4 ps
   * - Lateness allowed between two derivative stops at SS / TT / FF
     - 127.8 / 83.3 / 51.4 ps
     - 179.6 / 119.6 / 82.4 ps
   * - ``io_clk`` local tree after placement (aim 421.3 ps)
     - 422.6 ps (428.6 ps before the tree pad)
     - 421.5 ps
   * - Setup at SS, hold at FF, flow's timing
     - +17.4 ps, +7.9 ps
     - +21.6 ps, +6.1 ps
   * - Worst scan input hold in the SS timing model
     - not written for this layout; -0.3 ps (``scan_in[14]``) with the first two fixes
     - the scan inputs are no longer the worst inputs; every port meets its budget in the three models
   * - Drop on the sign-off basis, VDD / VSS, and at 0.4 mW a macro
     - 1.74 / 1.82%, and 0.99 / 1.28%
     - 1.76 / 1.82%, and 1.14 / 0.98% (record r55)

The first sign-off ran every check of the command and ended with two failures, the output hold above and ``record``, which fails on a level without recorded figures, since a development run does not record them:

::

    SIGNOFF FAIL buller_ioc_compact (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 0 of 5 failed

Its ``mutants`` check passed, and its survivors, numbered 17, 94 and 102 in the derivative's draw, make the changes of release 1.1's three survivors 16, 94 and 102 (``~send_half`` and ``offer_mark`` stuck at 1 in the tracker, and the first WDB data macro's read enable stuck at 1).
The layouts after the fixes were not signed off apart, since run r55 signs off the last of them.
