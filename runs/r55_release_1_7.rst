Release 1.7: six levels from a clean checkout
=============================================

Run r55 is ``make signoff THREADS=6`` on a clean clone of commit b4b5f6e with an empty build folder.
It rebuilt release 1.1's database, made the ECOs of releases 1.2 and 1.6 on it, on six threads, and beside them the 1.2 GHz grade with release 1.5's metal-only ECO, on eight, and the compact derivative of release 1.7, on six.
It then signed off four levels side by side, release 1.6 once the first of them had ended and release 1.7 once the second had, in 119 min 39 s.
A CI run (``.ci/run`` on a clean clone of commit 52fa060, 32 steps passed in 30 min 40 s) shared the machine from its 15th to its 45th minute.

::

    ECO start: release 1.1's routed block from build/flow/orfs/results/asap7/buller_ioc/base
    6_final.def: OK
    ECO start: release 1.2's routed block from build/eco/flow/orfs/results/asap7/buller_ioc/base
    6_final.gds: OK
    ECO start: release 1.4's routed grade from build/fast/flow/orfs/results/asap7/buller_ioc/base
    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    The sign-off of release 1.2 ended, and release 1.6's starts
    The sign-off of release 1.4 ended, and release 1.7's starts
    SIGNOFF PASS buller_ioc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS buller_ioc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every rebuilt database has its recorded sums: release 1.1's DEF and netlist (run r37's), release 1.2's, release 1.4's and release 1.5's (run r49's), and release 1.6's DEF, netlist and GDS byte for byte run r52's.
Release 1.7's DEF, netlist and GDS are byte for byte those of its development build of record r54, made on the same six threads, from which its views, pictures and integration figures were taken:

::

    dbfe5bfff96592f1acc6ebfafff2e4e65d586945c02d8c358f65fe3ea1a845d6  release 1.7   6_final.def
    d930ef66aa3bec7673579af56db178a74a3dd0fb07bcf983cb004f849e0a3a09  release 1.7   6_final.v
    5ddd274b15a659761e33985131b8ef539231c91ba864a241827b2aecdd922f1d  release 1.7   6_final.gds

Release 1.7 and release 1.6 recorded their figures; release 1.6's rows came out unchanged, and release 1.7's 18 rows are new in ``runs/signoff.csv``.

The failing test
----------------

The run ended with an error although every level passed, because one test of a check failed on the derivative:

::

    Ring hold promise with the R4 flip-flops in SLVT (must fail)
    FAIL: the check passed a block with faster R4 flip-flops

The test times a copy of the routed block whose R4 flip-flops are SLVT and expects the ring hold promise to fail at TT, as it does on the part and the grade, whose outputs meet the promise by 1.2 and 0.1 ps.
The derivative's outputs meet it by 38.2 ps, so the faster flip-flops alone left the copy inside the promise, and ``make signoff-compact`` stopped before the lateness test and the routed floorplan check.
Commit fc59bfc lets a level name a fast cell for the ring output port buffers of the copy (the derivative names BUFx2 SLVT), and the check then fails 76 outputs at TT, worst -3.3 ps.
The lateness test had the same fault: with fast hold buffers the derivative still allowed 56.6 ps at FF against the published 41.8 ps, 42.1 ps with the port buffers fast too, and commit 3648123 makes its copy take the fast ring outputs of the promise test as well, so that it fails at 30.5 ps.
Other levels run both tests as before.
On run r55's build, at commit 3648123, both tests fail their bad copies as they must, and the routed floorplan, scan and spare check passes:

::

    FAIL  ring hold promise at TT: 400 outputs, 76 failing, worst -3.3 ps at ring_out_data[5]
    PASS: the check failed on the faster R4, as it must
    FAIL  clock lateness allowed between two stops at FF: 30.5 ps, published 41.8 ps
    PASS: the check failed on the fast hold buffers, as it must
      pass  die 159.948 x 99.900 um inside the slot of 160.000 x 100.000 um
      pass  utilization after routing 67.6%, the level states 67.6%
    Check of 6_final.odb: 35 passed, 0 failed

The design, constraint, layout and sign-off files of the six levels are the same at both commits.
No clean ``make signoff`` has run at commit 3648123.

Release bars
------------

``make signoff-release`` then ran the release bars on the six configurations of the same build, four at a time, release 1.6's from the end of release 1.1's run and release 1.7's from the end of release 1.5's, in 101 min 44 s.
Each compared its figures with the record and gave ``SIGNOFF PASS``:

::

    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A CI run on a clean clone of commit 4c98ef8, with ``HOME`` empty, passed its 32 steps in 24 min 3 s while the release runs of releases 1.6 and 1.7 shared the machine.

Release 1.7
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.7 (r55)
   * - Setup at SS, func / shift
     - +26.6 / +292.8 ps
   * - Hold, worst endpoint, SS / TT / FF
     - +19.4 / +13.2 / +3.6 ps
   * - Ring hold promise, SS / TT / FF; lateness allowed between two derivative stops
     - +44.5 / +38.2 / +33.4 ps; 179.6 / 119.6 / 82.4 ps
   * - Insertion delay ring_clk, io_clk, cfg_clk; skew; largest crossing difference, SS
     - 336.4, 414.8, 405.5 ps; 48.1, 51.7, 31.0 ps; 79.6 ps
   * - Die, cells, standard-cell area, wire length, vias
     - 159.948 x 99.900 um; 41,002; 5,664.99 um2; 379,505 um; 418,273
   * - Power, drop on the sign-off basis VDD / VSS, drop at 0.4 mW a macro
     - 109.71 mW; 1.76% / 1.82%; 1.14% / 0.98%
   * - SLVT share, scan shift, four-state simulation
     - 0.24%; 16 chains of 51 to 467 flip-flops; no control output unknown after each reset
   * - Register reset sweep (``make bench-cfg-reset-sweep-compact``)
     - 48 cases, none missed
   * - Chain table (``make check-compact-chain-notes``) and its bad notes
     - 16 chains as the notes give them; the changed digest fails

``make compact-views`` on run r55's build wrote the derivative's views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of both modes at each corner, clock report, chain list and spare list), and their open check passed; the LEF (SHA-256 27dd954f4cf1...) and the spare list are byte for byte those of the development build.

``drc`` reported no violation, ``equiv`` proved the routed netlist equal to the synthesis of the patched RTL, and ``mutants`` passed with release 1.1's three survivors.
