Release 1.1 from a clean checkout
=================================

Release 1.1 recovers the area and power of the hold buffers of release 1.0.1 on the same RTL and testbench: the ring hold promise, the kit's hold buffers, the hold repair's options, the scan chains ordered by clock tree leaf, the trees landed again on the legal placement and the threshold recovery after routing (record r26).

Run r36, ``make signoff THREADS=6`` in a clean clone of commit f024228 with an empty build folder, rebuilt the layout of r35 exactly (same DEF and netlist) and failed one check:

::

    FAIL  sdc          21 of 22 items passed, 2448 s
            fail input_delay/shift: ring_in_data[0], ring_in_data[100], ring_in_data[101] and 397 more:
            [0.085, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)
    SIGNOFF FAIL buller_ioc (not signed off): 27 passed; failed: sdc

The sign-off configuration's shift mode entry for every port allowed no minimum input delay, and ring_in carries the ring hold promise in both modes.
An entry for ``ring_in_*`` in shift mode, ahead of it, now allows the SS promise of 85 ps (commit 4d4ac49).
A run of the same command at that commit was stopped during its flow, when two repeated pieces of the clock scripts were joined into shared procedures that give the same layout (commit e441bbb).

Run r37, the same command in a clean clone of commit e441bbb, took 50 min 33 s, rebuilt the layout of r35 and r36 again (the same DEF and netlist), and gave:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 206 s
    PASS  slack        36 of 36 items passed, 406 s
    PASS  bench        15 of 15 items passed, 885 s
    PASS  drc          3 of 3 items passed, 1231 s
    PASS  ir           2 of 2 items passed, 1296 s
    PASS  mutants      2 of 2 items passed, 1402 s
    PASS  clocks       22 of 22 items passed, 2386 s
    PASS  sdc          22 of 22 items passed, 2390 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buller_ioc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: 0 of 5 failed
    PASS: the check failed on both bad inputs, as it must
    elapsed 3032.63 s

The lock check compared the held testbench, and the bench ran its 13 tests in 12 runs with the figures of release 1.0.1 (34.00 GB/s on every stream, 9,812 cycles).
The run wrote ``runs/signoff.csv`` anew: setup slack 47.6 to 35.0 ps, hold slack 9.4 to 1.2 ps (the ring outputs against their promise at TT), cell area 5,749 to 5,380 um2, power 110.44 to 109.16 mW and wire length 390,450 to 375,373 um, with every other figure unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (r25)
     - Release 1.1 (r37)
   * - Hold buffers, area
     - 6,288, 508.8 um2
     - 2,561, 178.4 um2
   * - Hub / ring / register port / scan port inputs
     - 2,891 / 1,634 / 40 / 106
     - 1,601 / 67 / 20 / 79
   * - Shift paths / register file inputs / between registers
     - 905 / 573 / 139
     - 134 / 553 / 107
   * - Routed cells, standard-cell area (sign-off)
     - 43,233, 5,749 um2
     - 39,307, 5,380 um2
   * - Standard-cell power, total power with 0.4 mW a macro (sign-off, TT, workload)
     - 20.12 mW, 110.44 mW
     - 18.84 mW, 109.16 mW
   * - Setup func SS / TT / FF
     - +47.6 / +213.3 / +267.2 ps
     - +35.0 / +218.2 / +275.5 ps
   * - Setup shift SS / TT / FF
     - +453.1 / +615.6 / +705.1 ps
     - +376.4 / +562.9 / +665.9 ps
   * - Hold, both modes, SS / TT / FF
     - +13.0 / +12.3 / +9.4 ps
     - +3.6 / +1.2 / +3.4 ps (ring outputs against the promise)
   * - Insertion delay ring / io / cfg at SS (clock report)
     - 337.8 / 408.5 / 416.6 ps
     - 337.1 / 403.4 / 407.6 ps
   * - Skew ring / io / cfg at SS
     - 46.9 / 34.9 / 15.6 ps
     - 48.9 / 27.4 / 24.1 ps
   * - Largest crossing difference SS / FF
     - 77.9 / 44.9 ps
     - 70.5 / 29.8 ps
   * - Static drop, sign-off basis VDD / VSS
     - 1.57 / 1.61%
     - 1.70 / 1.60%
   * - Static drop at 0.4 mW a macro VDD / VSS
     - 1.04 / 0.75%
     - 1.06 / 0.91%
   * - Wire length
     - 390,450 um
     - 375,373 um
   * - SLVT cells
     - 120 (0.28%)
     - 446 (1.13%)

Hold away from the ring outputs is +31.4 ps at SS and +9.3 ps at FF, at a shift path and at a register file input.
The ring outputs are the tightest hold checks by design, since the promise is set at their own slack.

``make power-groups`` on the sign-off run's power table:

.. list-table::
   :header-rows: 1

   * - Group
     - r25 cells, mW
     - r37 cells, mW
   * - Clock network
     - 349, 4.203
     - 320, 4.197
   * - Registers
     - 6,829, 9.440
     - 6,829, 9.332
   * - Combinational logic
     - 29,767, 5.199
     - 29,597, 4.953
   * - Hold buffers
     - 6,288, 1.265
     - 2,561, 0.342
   * - Leakage of all standard cells
     - 0.010
     - 0.012
   * - Standard cells
     - 20.116
     - 18.837

Hand-off views
--------------

``make views THREADS=6`` on the same build first failed its own check of the timing models: all 400 ring output hold checks missed the promise by up to 36.2 ps at SS.
The router writes the timing models, and its timer reads an output's hold check against the reference register's late arrival less the reconvergence credit, where OpenSTA, which the sign-off timing runs, reads it against the early arrival:

::

    router:   369.97  u_tracker.line[22][44]$_DFFE_PP_/CLK   -16.57 reconvergence   85.00 output external delay   slack -36.21
    OpenSTA:  313.69  u_tracker.line[22][44]$_DFFE_PP_/CLK     0.00 reconvergence   85.00 output external delay   slack  +3.59

Both timers picked the same reference register once the models were written from each corner's hand-off constraints, which OpenROAD writes.
The views now list the ring outputs' hold checks as left to the sign-off timing, still fail a model that is optimistic there, and check every other port as before (commit 0a41814).

On the build of r37, ``make views THREADS=6`` then passed: 4,193 port checks a corner with no fault, one pessimistic check at FF (``scan_en`` setup, 239.6 ps in the model against 307.9 ps in the block) and the 400 ring hold promises left to the sign-off timing.
The open check repeated the flat timing of run r23 on the hand-off netlist, SPEF and SDC in OpenROAD:

::

    PASS  22911 of 22980 endpoints timed, 0 untimed; left out 21 clock pins, 48 unconnected outputs, 0 held by case analysis
          timing func ss ring_clk: 17720 endpoints, worst setup 35.0 ps, 17717 hold endpoints, worst hold 3.6 ps
          timing func tt ring_clk: 17720 endpoints, worst setup 218.2 ps, 17717 hold endpoints, worst hold 1.2 ps
          timing func ff ring_clk: 17720 endpoints, worst setup 275.5 ps, 17717 hold endpoints, worst hold 3.4 ps
          timing shift ss ring_clk: 12164 endpoints, worst setup 376.4 ps, 12161 hold endpoints, worst hold 3.6 ps
          timing shift ff ring_clk: 12164 endpoints, worst setup 665.9 ps, 12161 hold endpoints, worst hold 3.4 ps

It timed 22,911 functional and 16,079 shift endpoints, the sign-off run's 38,990, and the worst setup and hold of every mode and corner equal the sign-off run's.
The endpoint-by-endpoint comparison of r23 was not repeated.
``make test-open-views`` failed the open check on each of its bad inputs, as it must, and ``make hold-classes`` on the same build gave the classes of record r26.

Not run for this release: ``signoff run --release``, and ``make model``, since the protocol and the RTL are those of release 1.0.1 (record r24).
