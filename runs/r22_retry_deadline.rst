Retry deadline from the injection rules
=======================================

The bench's retry deadline failed any retried request injected more than 900 cycles after it was due, with 1,024 cycles of slot history behind it.
The Buller-IOC interface specification lets a request wait much longer (section Injection and slot reservation), because a stop behind a flooding upstream stop injects only once in every ``STARVE_LIMIT`` + *N* + 2 *C* cycles and a request can wait behind 47 turns of other entries.
Every failure of the random run came from that cap, on the released RTL too.
Over seeds 1 to 50 the four-state simulator failed 11 seeds and Verilator 5, seed 28 in both, with 80 errors in all, each of the form below, at waits of 938 to 1,546 cycles.

::

    BENCH ERROR cycle 2298: tag 0001 write line 0c0000000045 injected again 1546 cycles after its retry, RETRY_DELAY 13

The check now takes its bound from the specification alone, with the 6-cycle pipeline of the Buller-IOC design plan, as the Buller-IOC verification document derives in section Retry deadline.
From ``RETRY_DELAY`` + 6 cycles after the return, no free request slot may leave the block empty while the request waits, and the request must be on ``ring_out_req`` within *B* = ``RETRY_DELAY`` + 6 + 48 (``STARVE_LIMIT`` + 72) cycles of its return on the bench's ring of 8 stops and 32 cycles.
A slot marked with the block's own number may leave empty, which the old count of lost slots did not allow.
The check judges each cycle, so it keeps no history and also fails a request that never goes again.
Each run prints its longest retry wait with that request's bound.

``make bench-seeds`` ran seeds 1 to 50 of ``+test=random`` in the four-state simulator and in Verilator 5.046, four at a time, in 123 s on commit 1531371.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Simulator
     - Bench
     - Seeds passed
     - Longest retry wait
   * - Four-state
     - 900-cycle cap
     - 39 of 50 (3, 5, 9, 20, 21, 26, 27, 28, 30, 32 and 37 fail)
     - not reported
   * - Four-state
     - Bound *B*
     - 50 of 50
     - 1,546 cycles against 5,203 (seed 21)
   * - Verilator
     - 900-cycle cap
     - 45 of 50 (22, 28, 29, 31 and 48 fail)
     - not reported
   * - Verilator
     - Bound *B*
     - 50 of 50
     - 1,516 cycles against 5,113 (seed 28)

::

    four-state: 50 of 50 seeds passed, longest retry wait 1546 cycles, bound 5203 cycles (seed 21)
    verilator: 50 of 50 seeds passed, longest retry wait 1516 cycles, bound 5113 cycles (seed 28)
    seeds: PASS in 123 s, table build/own_checks/bench_seeds/summary.txt

Over the 100 runs, 11,305 retried requests were judged, and none waited longer than 30% of its bound.
The same sweep with the simulator's own Verilator front end gave the four-state verdicts and waits seed for seed, because that build draws the four-state simulator's random numbers.
The earlier note put the failures down to the four-state simulator's random numbers, but Verilator fails other seeds at the same cap.

``make test-bench-retry-deadline`` shows the check failing on a copy of the RTL whose retried entries count their wait only in cycles that end with an io_clk edge.
The intact RTL injects the same request in cycle 653.

::

    bench: +test=retry PASS in 0 s, log build/own_checks/bench_cold/retry-intact/retry.log
    Damage: a retried entry's wait counter holds in every cycle without an io_clk edge, so that its request is held back about RETRY_DELAY cycles past its time
    bench: +test=retry FAIL in 0 s, log build/own_checks/bench_cold/retry-hold/retry.log
    BENCH ERROR cycle 653: retry deadline: tag 0000 read line 040000000000 returned retried in cycle 639 and may go from cycle 653, but the free request slot of cycle 653 left empty (RETRY_DELAY 8)
    PASS: the bench failed on the damaged copy with the retry deadline, as it must

The twelve sign-off runs all pass in the four-state simulator.
The longest retry waits are 261 cycles in retry (bound 4,485), 206 in io_reset (4,430) and 414 in random with seed 1 (4,958).
The sign-off command's bench, coverage and mutant checks pass on commit 1531371 with the figures of r20 (``signoff run --only lock,design,bench,coverage,mutants -j 4``, 4 min 32 s).

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 269 s
    SIGNOFF PARTIAL buller_ioc (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, ...

Lines stay at 98.7% (457 of 463), branches at 99.0% (204 of 206), and 29 of 30 and 18 of 20 mutants are caught, with the same three survivors.

No seed fails, so no miss remains.
The 48-injection term of the bound has not been seen failing on its own, because a request held that long meets a free slot first, and the verification document lists that as a weak spot.
