Release 1.0.1 from a clean checkout
===================================

Release 1.0.1 closes two defects of what release 1.0 handed over: the ring_clk registers that OpenROAD left untimed in the hand-off views (record r23), and the bench's retry deadline, which was stricter than the specification (record r22).
No design, constraint or layout script changed, so this run had to rebuild the block of release 1.0 and sign it off again.

``make signoff THREADS=6`` ran in a clean clone of commit 8a90d2b with an empty build folder and took 46 min 38 s.
The flow gave the final timing of r20 (+41.5 ps setup and +16.0 ps hold at SS), and the sign-off command passed:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 462 s
    PASS  bench        15 of 15 items passed, 1077 s
    PASS  mutants      2 of 2 items passed, 1287 s
    PASS  constrained  19 of 19 items passed, 2294 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buller_ioc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: 0 of 5 failed
    PASS: the check failed on both bad inputs, as it must
    rc=0 elapsed=2798s

The run wrote ``runs/signoff.csv`` again, and the file came out the same as r20's, so no recorded figure moved, and the retry bound left the bench's cycle count at 9,812.
The clock report and the project's own checks gave the figures of r20, the drop check failed on its two bad inputs as it must, and the mutant check found the same three survivors (16, 94 and 102).

``make views THREADS=6`` then built the hand-off views on the same build, and the open check passed in both modes at SS and FF with the figures of record r23, 22,911 functional and 16,079 shift endpoints timed and none untimed.
``make test-open-views`` failed the check on its three bad inputs, as it must.

The scan check's log showed one weakness that r20 also had.
Its static trace stopped in chain 13 at a clock inverter cell (``CKINVDCx16``) that repair had put into the chain, and reported a fault there, while the shift simulation, which gives the verdict, passed all 16 chains.
The trace now counts that cell as an inverter, and ``make scan-sim`` on this build traced every chain with no fault (chain 13 with its 408 flip-flops), while ``make test-scan-sim`` still failed on the cut chain.

Every figure of the README's table was compared with this run and is unchanged.
One wording was corrected there: 29,368 is the sign-off count of synthesized cells with buffers and ties aside, and the netlist holds 29,386 standard cells and the 19 macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (release 1.0)
     - r25 (release 1.0.1)
   * - Setup at SS, func / shift (sign-off)
     - +47.6 / +453.1 ps
     - +47.6 / +453.1 ps
   * - Hold at SS / FF (sign-off)
     - +13.0 / +9.4 ps
     - +13.0 / +9.4 ps
   * - Insertion delay ring / io / cfg at SS
     - 337.8 / 408.5 / 416.6 ps
     - 337.8 / 408.5 / 416.6 ps
   * - Largest crossing difference, SS / FF
     - 77.9 / 44.9 ps
     - 77.9 / 44.9 ps
   * - Static drop, sign-off / 0.4 mW a macro
     - 1.57, 1.61 / 1.04, 0.75%
     - 1.57, 1.61 / 1.04, 0.75%
   * - Cells routed, SLVT
     - 43,233, 0.28%
     - 43,233, 0.28%
   * - Lines, branches, mutants
     - 98.7%, 99.0%, 29/30 and 18/20
     - 98.7%, 99.0%, 29/30 and 18/20
   * - Hand-off views timed in OpenROAD
     - ring_clk captures nothing
     - 38,990 endpoints, sign-off's slack

``signoff run --release`` was not run for this release.
