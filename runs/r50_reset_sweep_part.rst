Register reset sweep on release 1.6's function
==============================================

Release 1.6 brings release 1.5's register reset fix to the 1.0625 GHz part.
Its RTL and bench are release 1.2's with ``eco/cfg_reset.patch`` and ``eco/cfg_reset_bench.patch`` applied, in ``build/eco2/src``.
Run r50 runs release 1.6's register reset sweep at the part's periods of 941.176 ps, 1882.353 ps and 3764.706 ps for ring_clk, io_clk and cfg_clk.
The sweep runs first on release 1.2's RTL, where it must miss the same 18 cases as on the grade, and then on release 1.6's RTL, where it must catch all 48.

Sweep on release 1.2's RTL
--------------------------

``make test-bench-cfg-reset-sweep-eco2`` runs release 1.6's bench with the probe on release 1.2's RTL in ``build/eco/src``.
The sweep missed 18 of its 48 cases, exactly the listed ones, in each of the idle, traffic and held variants:

::

    test cfg_reset_sweep, seed 1, stop 5, ring_clk 0.941176 ns
    SWEEP pulse 1 phase 0 idle: MISSED (CTRL 00081000), synchronizer low in phases 2
    SWEEP pulse 1 phase 2 idle: MISSED (CTRL 00030100), synchronizer low in phases 0
    SWEEP pulse 2 phase 2 idle: MISSED (CTRL 00104000), synchronizer low in phases 0 1
    SWEEP pulse 3 phase 2 idle: MISSED (CTRL 00081000), synchronizer low in phases 0 1 2
    SWEEP pulse 4 phase 2 idle: caught, synchronizer low in phases 0 1 2 3, sampled by a cfg_clk edge
    SWEEP pulse 2 phase 2 held: MISSED (CTRL 00104000), synchronizer low in phases 0 1
    BENCH ERROR cycle 2895: register reset sweep, pulse 2 phase 2 held: cfg_ack high in 4 cycles from cycle 2883 to 2890, in the reset
    SWEEP 48 cases, 18 missed
    PASS: the sweep missed exactly the 18 listed cases on release 1.2's RTL, as it must

Every ``SWEEP`` line is the same as in the grade's run on release 1.4's RTL at 833.333 ps.
This is expected because release 1.4's RTL is byte for byte release 1.2's and the sweep places its pulses in ring_clk cycles, not in time.
In the held variant the register port also acknowledged the held request inside the lost reset.

Sweep on release 1.6's RTL
--------------------------

``make bench-cfg-reset-sweep-eco2`` caught all 48 cases.
The 18 cases that release 1.2 missed are exactly the cases that release 1.6 catches by holding the request for the next cfg_clk edge.
The other 30 are sampled by a cfg_clk edge, as before.

::

    SWEEP pulse 1 phase 0 idle: caught, synchronizer low in phases 2, held for the next cfg_clk edge
    SWEEP pulse 2 phase 2 idle: caught, synchronizer low in phases 0 1, held for the next cfg_clk edge
    SWEEP pulse 4 phase 2 idle: caught, synchronizer low in phases 0 1 2 3, sampled by a cfg_clk edge
    SWEEP 48 cases, 0 missed
    bench: +test=cfg_reset_sweep +cfg_reset_probe PASS in 1 s, log build/eco2/sweep/release_1_6/cfg_reset_sweep.log

The phases at which each pulse length is missed are the same in the three variants:

.. list-table::
   :header-rows: 1

   * - Pulse (ring_clk cycles)
     - Phases missed on release 1.2
     - Phases missed on release 1.6
   * - 1
     - 0, 2, 3
     - none
   * - 2
     - 2, 3
     - none
   * - 3
     - 2
     - none
   * - 4
     - none
     - none
   * - Cases missed of 48
     - 18
     - 0

Proof
-----

The proof of the reset logic (``make prove-cfg-reset``) runs on release 1.5's RTL in ``build/fast_eco1/src`` and was not run again.
After ``make fast-eco1-sources eco2-sources``, ``cmp`` found each of the 11 files in ``build/fast_eco1/src/rtl`` identical to its copy in ``build/eco2/src/rtl``, and ``diff -rq`` found no other file in either folder.
The proof therefore holds for release 1.6's RTL unchanged.
The two releases differ only in the bench, where release 1.6 has no ``+home_latency`` argument from ``fast/bench.patch``.

Runs
----

The part's two sweeps ran side by side at two simulator threads each, and the grade's two after them at four.
Each make run includes the source check and the bench's verdict.

.. list-table::
   :header-rows: 1

   * - Target
     - RTL
     - Result
     - Time
   * - ``make test-bench-cfg-reset-sweep-eco2``
     - release 1.2
     - 18 of 48 missed, exactly the listed cases, PASS
     - 4 s
   * - ``make bench-cfg-reset-sweep-eco2``
     - release 1.6
     - 0 of 48 missed, PASS
     - 4 s
   * - ``make test-bench-cfg-reset-sweep``
     - release 1.4
     - 18 of 48 missed, exactly the listed cases, PASS
     - 3 s
   * - ``make bench-cfg-reset-sweep``
     - release 1.5
     - 0 of 48 missed, PASS
     - 3 s

The grade's two targets were run with ``SWEEP_DIR=build/sweep_fast_eco1`` to leave the grade's build folders untouched while layout runs shared the machine.
Their output matched that of the recipe before the part's targets were added, line for line apart from the folder and the seconds.
The source stamps in ``build/eco/flow``, ``build/fast`` and ``build/fast_eco1`` were checked against the current inputs and then held with make's ``-o`` option, so none of those folders was written.
The part's must-fail target was also seen failing when given release 1.6's RTL in place of release 1.2's, and when given a wrong list of cases.
The new targets are not yet in CI.
