Release 1.8 layouts of the part, the grade and the derivative
=============================================================

Run r57 laid out the part, the grade and the derivative from release 1.8's RTL on the development build, each on its own thread count (4, 8 and 6), and judged each at global route, with the ring promise check, the clock report and the hand-off views, and the grade with a whole sign-off run.
Each fix below went into the next layout, and the last layout of each level is the one that run r58 rebuilt from a clean checkout.
The RTL changed twice under these layouts (record r56), and each change took the three levels through the flow again.

Outline
-------

Synthesis of the new RTL maps 4,627 um\ :sup:`2` of cells with their scan twins (4,638 um\ :sup:`2` on the grade's thresholds), so at 53% the part's and the grade's core rounded up by one row pair, to a die of 171.94 by 107.46 um, and the abstract would have changed for the chip:

::

    Floorplan: cells 4626.9 um2, macros 4447.5 um2, core 167.62 x 103.14 um, die 171.94 x 107.46 um (1.600:1)

Both now take release 1.1's core of 3,088 sites by 190 rows (``CORE_OUTLINE``), at 53.0% and 53.1% starting utilization, and their LEF is byte for byte release 1.2's (SHA-256 e0a9c926899b).
The derivative's outline comes from its slot as before, and its LEF is release 1.7's (27dd954f4cf1).

The grade's hub input
---------------------

The grade's first views stopped on its SS timing model:

::

    FAIL io_req_valid hold: the model misses the budget by 3.3 ps

The flow repairs hold with the neighbour's port buffer counted, which the views leave out, and ``io_req_valid``'s input buffer had become a hold buffer, whose delay depends on the input slew.
A reserve of 4 ps beyond the hold margin (``HUB_INPUT_HOLD_RESERVE``, as the derivative's scan inputs have) left the miss at 3.3 ps, and 20 ps cleared it. The grade's views then passed their open check, and its whole sign-off run gave ``SIGNOFF PASS`` (28 checks), with the own checks, the lateness test and the routed floorplan check passing.

The derivative's crossings
--------------------------

The derivative's trees are landed again after the first pass.
In its first layout, sizing the local ring_clk tree's root moved the crossing tree, which shares its net, 13 ps under its target, and the clock report failed:

::

    FAIL  func ss  ring_clk mean insertion delay 327.2 ps, window 332.5-350.0 ps
    FAIL  func ss  ring to cfg (ring_clk to cfg_clk): 1034 register pairs, largest launch to capture difference 85.4 ps

With the roots kept in the later passes (``CLOCK_REFINE_KEEP_ROOTS``) the ring trees landed, but io_clk's local tree stayed 4.7 ps over its aim, and the ring_clk sequencer to ``io_rsp_valid`` differed by 82.3 ps.
The registers that capture from ring_clk stay on io_clk's local tree by design, so the later passes now size a root where its pads cannot land the tree, and the derivative aims io_clk at 415 ps instead of 420 ps.
The largest crossing difference is then 71.9 ps at SS (ring_clk to cfg_clk), against 79.6 ps in release 1.7.

The part's ring outputs
-----------------------

The part's first layout with the flow's own cells on the ring outputs missed the ring hold promise:

::

    FAIL  ring hold promise at SS: 400 outputs, 220 failing, worst -12.2 ps at ring_out_data[10]

Release 1.1 met it by 1.2 ps at TT, so the part now takes release 1.1's flip-flop and inverter with a hold buffer as the port buffer, as the derivative does.
With HB1xp67 the promise held by 44.1, 39.2 and 35.6 ps, but the sign-off run found the longest output wire at 200.6 ps of slew against the 200 ps limit (``ring_out_req[9]``), so the buffer is HB2xp67.
The next sign-off check (``--only electrical,slack``) then found io_clk's crossing tree at 229.7 ps of slew behind a BUFx2 pad, and the part now takes the grade's pads, BUFx3 and larger.
The last layout passed both checks.

Figures of the last layouts
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Part
     - Grade
     - Derivative
   * - Setup at SS after routing (flow's timer)
     - +24.2 ps
     - +6.6 ps
     - +25.0 ps
   * - Hold at FF after routing (flow's timer)
     - +11.9 ps
     - +5.9 ps
     - +6.2 ps
   * - Overflow at global route
     - 0
     - 0
     - 0
   * - Ring hold promise at SS, TT and FF
     - +41.1, +27.2, +23.1 ps
     - +7.4, +8.5, +7.5 ps
     - +29.8, +19.6, +16.9 ps
   * - Insertion delay at SS, ring_clk, io_clk, cfg_clk
     - 346.6, 413.7, 412.1 ps
     - 334.9, 412.1, 407.6 ps
     - 337.7, 410.2, 406.8 ps
   * - Largest crossing difference at SS
     - 61.5 ps
     - 74.1 ps
     - 71.9 ps

Not run
-------

The part's and the derivative's whole sign-off runs on this build were stopped when the next fix was known, so their last layouts were signed off only in run r58.
