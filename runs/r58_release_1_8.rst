Release 1.8
===========

Run r58 is ``make signoff PART_SIGNOFF_FLAGS=--record FAST_SIGNOFF_FLAGS=--record COMPACT_SIGNOFF_FLAGS=--record`` on a clean checkout of commit acf52c7 with an empty build folder, then ``make signoff-release`` on the same build.

It built the part, the grade and the derivative side by side on four, eight and six threads, and their DEF and GDS are byte for byte those of run r57's last layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - 6_final.def (SHA-256, first 12 digits)
     - 6_final.gds
   * - ``buller_ioc``
     - 780406fe2a5b
     - ebc201b2cc27
   * - ``buller_ioc_fast``
     - ab5eea1f653c
     - d46702806de7
   * - ``buller_ioc_compact``
     - 9f4795550d67
     - fc3c4382acea

Each level then ran its chain check and its bad-notes test, the register reset sweep, the ring promise check and its bad copy, the whole sign-off run with ``--record``, the clock report, the project's own checks with their bad inputs and the routed floorplan, scan and spare check, and the grade and the derivative the lateness test.
The run ended with exit 0 after 57 min 52 s:

::

    SIGNOFF PASS buller_ioc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS buller_ioc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS buller_ioc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own-checks: 0 of 5 failed

The routed checks passed 25 (part), 33 (grade) and 35 (derivative) items.
``make signoff-release`` then passed the release bars in 39 min 10 s, each level with 29 checks passed and its figures within the record:

::

    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Part
     - Grade
     - Derivative
   * - Setup at SS, func / shift
     - +29.4 / +468.4 ps
     - +7.4 / +476.7 ps
     - +23.9 / +486.5 ps
   * - Hold at SS / TT / FF
     - +36.8 / +25.7 / +12.7 ps
     - +7.4 / +8.5 / +4.4 ps
     - +13.9 / +14.0 / +6.1 ps
   * - Cells, standard-cell area
     - 40,656, 5,470.58 um2
     - 40,776, 5,622.35 um2
     - 41,337, 5,617.60 um2
   * - Power, drop VDD / VSS (sign-off basis)
     - 109.67 mW, 1.83% / 1.60%
     - 123.06 mW, 1.83% / 1.86%
     - 109.50 mW, 1.73% / 1.82%
   * - Throughput
     - 34.0 GB/s each
     - 38.4 GB/s each
     - 34.0 GB/s each

Against release 1.6 (run r52) the part has 2.0 ps less setup slack at SS (+29.4 against +31.4 ps), and its ring outputs meet the hold promise by 41.1, 27.2 and 23.1 ps against 3.6, 1.2 and 3.4 ps.
Against release 1.5 (run r49) the grade has 5.1 ps more setup slack (+7.4 against +2.3 ps), and its worst hold at SS, TT and FF is +7.4, +8.5 and +4.4 ps against +1.2, +0.1 and +3.3 ps.
Each level's register reset sweep caught all 48 cases.

A CI run (``.ci/run`` on a clean clone of commit a63a699 with ``HOME`` empty, which has the design files of acf52c7) passed its 29 steps in 19 min 24 s while this run's sign-offs shared the machine.
Later commits change records, documents and the chain check's code, whose checks of the three levels pass on this build as before.
A second CI run on a clean clone of commit e5ab8fc, with ``HOME`` empty and the machine otherwise idle, passed its 29 steps in 16 min 12 s.

Not run: ``make prove-mutants`` on release 1.8's survivors, and the ECO stages of releases 1.2, 1.5 and 1.6, which run from commit 17e2325.
