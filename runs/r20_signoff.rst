Whole sign-off from a clean checkout
====================================

``make signoff THREADS=6`` was run once in a fresh clone of commit f595a06, with an empty build folder.
It synthesized, placed, routed and finished the block, ran the whole sign-off command with ``--record``, the clock report, the project's own checks on the routed block and the drop check's bad inputs, and ended with status 0 after 53 min 40 s.
The flow repeated r19 exactly (same thread count): setup +41.5 ps at SS and hold +10.0 ps at FF by the flow, 6,288 hold buffers, 43,233 standard cells.

::

    power sources: current
    PASS  slack        36 of 36 items passed, 315 s
    PASS  ir           2 of 2 items passed, 1269 s
    PASS  drc          3 of 3 items passed, 1680 s
    PASS  mutants      2 of 2 items passed, 1858 s
    PASS  clocks       22 of 22 items passed, 2421 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buller_ioc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: 0 of 5 failed
    PASS: the check failed on both bad inputs, as it must

``runs/signoff.csv`` is the file that this run wrote, and later runs compare with it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - Setup, func
     - +47.6 ps
     - +213.3 ps
     - +267.2 ps
   * - Setup, shift
     - +453.1 ps
     - +615.6 ps
     - +705.1 ps
   * - Hold, func and shift
     - +13.0 ps
     - +12.3 ps
     - +9.4 ps
   * - Mean clock arrival, ring / io / cfg
     - 336.6 / 408.3 / 416.2 ps
     - 240.5 / 295.2 / 291.6 ps
     - 187.7 / 232.2 / 221.3 ps

.. list-table::
   :header-rows: 1

   * - Other figures
     - r20
   * - Static drop, sign-off (Liberty plus 0.4 mW a macro), VDD / VSS
     - 1.57% / 1.61%
   * - Static drop, ``make ir-drop`` (0.4 mW a macro), VDD / VSS
     - 1.04% / 0.75%
   * - Workload power, and the macros' share (Liberty plus 0.4 mW each)
     - 110.4 mW, 90.3 mW
   * - Throughput, write / read / mixed
     - 34.00 / 34.00 / 34.00 GB/s
   * - Coverage, lines / branches
     - 98.7% / 99.0%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
   * - Clock pin slew at TT
     - 28.5 ps
   * - Worst port register skew (ring_clk, SS)
     - 27.4 ps of 47.1
   * - Crossing difference, clock report, SS / FF
     - 77.9 / 44.9 ps
   * - SLVT cells
     - 120 of 43,233 (0.28%)
   * - DRC, router violations
     - 0, 0 (31,536 markers in the 14 rules that stock blocks break, not judged)
   * - Die, cells synthesized, routed
     - 18,291 um2, 29,368 (buffers and ties aside), 43,233

What was not judged, as the run says: DRC ran on 40 of the die's 198 windows, LVS traced metal and vias to the cells' pins (the kit has no LVS deck), antennas have no rules in the kit, glitch power is left out, and every figure that touches the register files rests on their typical-only view and is an estimate.
The three mutant survivors (16, 94 and 102) are those of r15, and ``doc/verification.rst`` says how each is settled.

Release run
-----------

``signoff run signoff/buller_ioc.toml --release`` was then run on the same build, with the ``runs/signoff.csv`` that r20 had written, and took 45 min 13 s:

::

    PASS  slack        36 of 36 items passed, 598 s
    PASS  ir           2 of 2 items passed, 1415 s
    PASS  clocks       22 of 22 items passed, 2684 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of r20, and every figure of the README was checked against them.
The hand-off views of this build are recorded in ``runs/r21_views.rst``.
