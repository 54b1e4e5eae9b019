Stop number kept through a ring reset
=====================================

Run r56 built the RTL fix for a ``stop_id`` change under a ring reset and the bench test that shows it, and judged both with the bench, the sign-off command's coverage and mutant checks on ``signoff/buller_ioc.toml`` (``make bench THREADS=3``) and a review of the plan.
It ran no layout. The three layouts of the fix are run r57.

Cause
-----

``stop_id`` may change while ``rst_ring_n`` is low.
Up to release 1.7 the ring stop named itself by the live pin: in the notice's origin, in the R1 decode of its own request and data flits and of its own marks, and in the flits and marks that it made.
After a change under a ring reset the notice carried the new number, so the home kept its record of the old one and the line stayed busy, and flits and marks of the old number were sunk by no stop.
The bench's new test showed it on release 1.7's function (seed 1, four-state simulator):

::

    BENCH ERROR cycle 1227: stop_id change: home still holds records of stop 21 after the quiet period: [stop 21 entry 0 op 2 line 110000000040 halves 00 sent 00]
    BENCH ERROR cycle 1227: stop_id change: 1 stop reset notices with origin 22 and 0 with origin 21, expected one of each
    BENCH ERROR cycle 1227: stop_id change, end of the quiet period: the ring still holds stop 21: [request opcode 1 in slot 28] [data kind 1 in slot 36] [request mark in slot 44] [data mark in slot 44]
    BENCH ERROR cycle 1992: stop_id change: read of line 110000000040 not completed within 748 cycles, retried 11 times at the home

Fix, in three steps
-------------------

The first fix (commit 9223a50) kept three numbers: the one in use, taken from the pin in every quiet cycle, the number of the last ready period, and the number of a quiet period cut short by a ring reset, and sent a second notice with the old number.
It passed the first test, but a review of the plan worked eight cases through it (review items N1 to N8).
Two of them lost a number for good: a pin changed at the fall of ``rst_ring_n`` reached the number in the three cycles before the synchronizer showed the reset (N1), and with three resets close together only the latest cut number was kept (N2).
Commit d4bd80f takes the pin once, in the first quiet cycle, keeps the numbers of the last three cut quiet periods, and claims no number after a cold reset until it takes one.

The test then gained a busy ring and nested resets, and on d4bd80f its third phase found the stop holding two reservations: a slot marked with the cut period's number came back while the stop held a reservation under its new number, was taken for that reservation, and the stop reserved a second slot.
Commit 5c49532 always clears a mark of a number other than the current one and never takes it for the held reservation.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL under ``+test=stop_id_change`` (seed 1)
     - Result
   * - Release 1.7's function
     - Fails (lines above)
   * - 9223a50, number taken in every quiet cycle
     - Fails in phase 3: ``request slot mark of stop 26 passed the stop in the quiet period``, and the mark stays on the ring
   * - d4bd80f, stale mark taken for the reservation
     - Fails in phase 3: ``2 request slot reservations of this stop on the ring`` from cycle 2,350
   * - 5c49532
     - Passes in both simulators, seeds 1 to 10, on the part's and the grade's stacks

The sign-off command takes twelve bench runs at most, so the snoop run now also runs the same-line cases, and ``+test=stop_id_change`` takes the freed run.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench and RTL
     - All logic
     - Control logic
     - Survivors
   * - First test, RTL 9223a50, before the test was among the runs
     - 26 of 30
     - 15 of 20
     - 1, 17, 24, 28, 93, 96, 101, 105, 106
   * - First test among the runs, RTL 9223a50
     - 26 of 30
     - 17 of 20
     - 1, 17, 24, 28, 96, 101, 105
   * - Final test and RTL 5c49532
     - 28 of 30
     - 18 of 20
     - 1, 17, 97, 106

The draw follows the RTL, so its numbers differ between the rows.
Mutants 17, 97 and 106 of the last row make the changes of release 1.1's three survivors, and mutant 1 (``~ring_reset`` stuck at 1 in the read decode) reaches only entries that the ring reset frees in the same cycle, as the verification document reasons.
Lines were 99.4% covered (505 of 508) and branches 99.6% (228 of 229).

Not run
-------

No bench run cuts three quiet periods short in a row, changes the pin between a cold reset and the first quiet period, or gives a given-up number to another stop.
``make prove-mutants`` was not run on release 1.8's survivors.
