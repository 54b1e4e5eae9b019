1.2 GHz grade with spare cells: ring-input padding and first layouts
=====================================================================

Release 1.4 lays the grade out again with spare cell groups.
Before the new layout, the ring inputs' hold buffers of release 1.3 were traced on its database (run r44's build), and the flow was changed where the cause was its own.
Both layouts ran ``make fast`` at eight threads, the first in ``build/fast`` and the second in ``build/fast2``.

Trace of the ring inputs' hold buffers
--------------------------------------

The ring-input paths were timed on release 1.3's routed database at SS, TT and FF in the sign-off timer's convention, and the hold buffers on each were matched with the instances of the database after the tree step (``4_cts.odb``) and after global route (``5_1_grt.odb``).
Of the 616 buffers, 277 came from the repair after the clock trees and 339 from the repair after global route.
Release 1.1's 67 all came from the repair after global route.

The repair after the trees aims each end at the 10 ps hold margin.
On ``ring_in_req[70]`` at FF the grade's R1 flip-flop clocks 27.2 ps after the reference register of the input delay, against 22.6 ps in release 1.1, and its hold time is 7.9 ps against 6.8 ps, so the path's slack without a hold buffer is +7.4 ps against +11.1 ps:

::

    release 1.1   reference u_tracker.line[26][16] 173.7 ps   R1 clock 196.3 ps   hold time 6.84 ps   slack +11.09 ps, no buffer
    release 1.3   reference u_tracker.line[25][41] 174.6 ps   R1 clock 201.8 ps   hold time 7.91 ps   slack +20.26 ps with hold10720

After the tree step the ring inputs had +9.7 ps at worst and +17.6 ps at the median at FF in the flow's estimate, and after global route +20.5 and +30.8 ps.
The repair after global route is the stock flow's, which the project had not given the hold options of its tree step's repair (pad no end that meets the margin, and aim a missing end at the margin and no further):

::

    repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
    [INFO RSZ-0046] Found 97 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1087 hold buffers.

It kept slack in hand at ends that already met the margin, and the ring inputs took one more buffer each.
The flow's minimum input delay on the ring inputs is the least promise, 35 ps, the same as sign-off's at FF, and its slow corner kept at least 43 ps of slack on them, so neither the delay nor the corner is the cause.

The padding holds up a published figure: the lateness allowed between two grade stops, 10 ps plus the outputs' and inputs' hold slack, is 110.3, 67.3 and 41.8 ps at SS, TT and FF in release 1.3, and only the padding above it may go.
The fix is therefore in two parts, both variables that release 1.1 leaves off: the repair after global route gets the tree step's hold options (``GLOBAL_ROUTE_HOLD_OPTIONS=1``), and the ring inputs are padded on purpose, timed in the flow against a neighbour that launches ``RING_INPUT_HOLD_RESERVE`` ps ahead of the promise.
``make ring-promise`` gained a check of the lateness against the published figures.

Run r45a: first layout with spare cells
---------------------------------------

The first layout placed 67 spare groups and used a reserve of 14 ps, which aims the ring inputs at 24 ps at FF.
It closed timing in the flow (setup +15.8 ps at the gate to detailed routing, +20.3 ps final), the clock report passed, and the hold buffers fell from 2,562 to 2,109, those of the ring inputs to 536.
Two checks failed:

::

    PASS  ring hold promise at SS: 400 outputs, 0 failing, worst +1.2 ps at ring_out_data[101]
    FAIL  clock lateness allowed between two stops at SS: 98.8 ps, published 110.3 ps
    FAIL  clock lateness allowed between two stops at TT: 62.7 ps, published 67.3 ps
    FAIL  clock lateness allowed between two stops at FF: 37.2 ps, published 41.8 ps
    FAIL  lvs          6 of 7 items passed, 213 s
            fail wells: 272 n-wells reach no tap (fill every row): 86.778,19.71 um, 89.802,93.15 um, ...

The ring outputs kept the promise by only 1.2, 0.3 and 3.5 ps, against 6.8, 8.2 and 10.6 ps in release 1.3, so the inputs had to carry more of the lateness than before.
One input, ``ring_in_req[38]``, had no hold buffer and the worst slack at every corner (+87.6, +52.4 and +23.7 ps), because the flow's estimate had put it above the 24 ps aim.
Over the unbuffered inputs the slack at SS was at least 63.9 ps and at TT at least 25.3 ps above that at FF, so with these outputs the SS floor needs 110.3 - 10 - 1.2 - 63.9 = 35.2 ps at FF, and the TT floor 31.7 ps.
The second layout aims 2 ps past 35.2 ps, a reserve of 27 ps.

The wells failed at the spare groups: the one-site blockages that keep each spare cell's free sites through placement also kept the fill cells out, and an empty site breaks a row's n-well.
The blockages are now removed after the last legalization, in the step after global route, so that fill closes the rows.
The sign-off command's equivalence, rtl, structure, crossings, electrical and slack checks passed with the spares in, with no entry for them.

Run r45b: reserve of 27 ps and filled free sites
------------------------------------------------

The second layout passed every check that r45a failed, and the sign-off command's checks on ``build/fast2`` from lock to mutants, lvs, drc, equiv, rtl, slack and ir among them; that run was stopped before clocks, constrained, sdc, exceptions and goals, which run r46 passed on the same database.
The ring inputs' worst hold slack rose to +111.4, +69.8 and +38.8 ps, and the lateness between two grade stops to 122.7, 79.9 and 52.1 ps.
The ring-input hold buffers are 553, and all hold buffers 2,110.
Setup at SS closed at +2.3 ps in sign-off, on ``scan_en`` into a flip-flop's scan enable in the functional mode, against +9.8 ps in release 1.3; the next class is the snoop responder at +17.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3 (r44)
     - r45a
     - r45b
   * - Spare groups
     - 0
     - 67
     - 67
   * - Reserve on the ring inputs, hold options after global route
     - none, none
     - 14 ps, on
     - 27 ps, on
   * - Flow setup at SS, gate to detailed routing / final
     - +11.3 / +2.0 ps
     - +15.8 / +20.3 ps
     - +5.1 / +10.1 ps
   * - Sign-off setup at SS, func / shift
     - +9.8 / +262.3 ps
     - not run to the end
     - +2.3 / +231.9 ps
   * - Sign-off hold, worst of every endpoint, SS / TT / FF
     - +6.8 / +8.2 / +9.2 ps
     -
     - +1.2 / +0.1 / +3.3 ps, all on ring outputs; +29.9 / +17.3 / +6.4 ps elsewhere
   * - Hold buffers, on the ring inputs
     - 2,562, 616
     - 2,109, 536
     - 2,110, 553
   * - Ring outputs against the promise, SS / TT / FF
     - +6.8 / +8.2 / +10.6 ps
     - +1.2 / +0.3 / +3.5 ps
     - +1.2 / +0.1 / +3.3 ps
   * - Lateness between two grade stops, SS / TT / FF
     - 110.3 / 67.3 / 41.8 ps
     - 98.8 / 62.7 / 37.2 ps
     - 122.7 / 79.9 / 52.1 ps
   * - n-wells without a tap
     - 0
     - 272
     - 0

The sign-off run of r45a was stopped after its LVS failure and before its figures were written, and its own checks were not run.
The floorplan check's loop over routing layers called a method that the database does not have, which went unseen because no wire exists before routing; it stopped the check on the first routed database and was mended before ``make check-routed`` was written.
The ring outputs' margin at TT, +0.1 ps, is a weak point: the outputs keep release 1.1's cells and no flow step holds their clock against the mean.
