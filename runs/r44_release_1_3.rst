Release 1.3: three levels from a clean checkout
===============================================

Run r44 is ``make signoff THREADS=6`` on a clean clone of commit 3ffd513 with an empty build folder.
It built release 1.1's database and the ECO of release 1.2 on six threads while the 1.2 GHz grade built beside them on eight, then signed off the three levels side by side, in 61 min 53 s.

::

    ECO start: release 1.1's routed block from build/flow/orfs/results/asap7/buller_ioc/base
    6_final.def: OK
    6_final.v: OK
    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1's rebuild has the sums of run r37's DEF and netlist, and the ECO database is byte for byte run r41's.
The grade's database is byte for byte that of run r43b (record r43), so the figures of that record hold.
Only the grade recorded its figures: its 18 rows are new in ``runs/signoff.csv``, and the other two levels' figures lie within 2% of their rows (the check ``record`` passed on both).

Each level also ran the ring hold promise check with its bad input, the clock report, the project's own checks and their bad inputs, and the ECO level and the grade their chain checks against the integration notes:

::

    PASS  ring hold promise at SS: 400 outputs, 0 failing, worst +6.8 ps at ring_out_req[87]
    PASS  ring hold promise at TT: 400 outputs, 0 failing, worst +8.2 ps at ring_out_req[87]
    PASS  ring hold promise at FF: 400 outputs, 0 failing, worst +10.6 ps at ring_out_data[137]
    FAIL  ring hold promise at TT: 400 outputs, 395 failing, worst -11.5 ps at ring_out_req[87]
    PASS: the check failed on the faster R4, as it must
    chain-notes: PASS: 16 chains of the grade as the notes give them
    own-checks: 0 of 5 failed
    PASS  drop/VDD 1.07 % (7.5 mV) at clkbuf_leaf_5_clock_io_clk_local8185 (35.7480, 69.9300), limit 3 %
    PASS  drop/VSS 0.85 % (6.0 mV) at clkbuf_leaf_17_clock_ring_clk_local8187 (37.4760, 69.6600), limit 3 %

The last two lines are the grade's drop at 0.452 mW a macro.
On release 1.1 and the ECO the ring promise check gives +3.6, +1.2 and +3.4 ps, as sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Release 1.2 (``buller_ioc_eco1``)
     - 1.2 GHz grade (``buller_ioc_fast``)
   * - ring_clk period
     - 941.176 ps
     - 833.333 ps
   * - Setup at SS, func / shift
     - +31.4 / +313.8 ps
     - +9.8 / +262.3 ps
   * - Hold at SS / TT / FF
     - +3.6 / +1.2 / +3.4 ps
     - +6.8 / +8.2 / +9.2 ps
   * - Placed cells, cell area
     - 39,476, 5,405 um2
     - 39,586, 5,375 um2
   * - Power, typical corner, workload
     - 109.23 mW
     - 122.70 mW
   * - Static drop, sign-off basis
     - 1.70%
     - 1.80%
   * - Wire length
     - 379,536 um
     - 369,431 um
   * - Clock pin slew at TT, clock skew (sign-off figures)
     - 45.7 ps, 53.2 ps
     - 27.6 ps, 40.1 ps
   * - Lines, branches covered; mutants caught
     - 99.4%, 99.5%; 29 of 30, 18 of 20
     - 99.4%, 99.5%; 29 of 30, 18 of 20
   * - Throughput, write / read / mixed
     - 34.0 GB/s each
     - 38.4 GB/s each, home latency 46 cycles

``make signoff-release THREADS=6`` then ran the release bars on the three configurations of the same build, side by side, in 55 min 46 s:

::

    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the check ``record`` compares each level's figures with ``runs/signoff.csv``, the grade's included, and passed on all three.

What was not run
----------------

The protocol models were not run again, since the protocol is untouched.
``make test-bench-hub-stalls`` (about 4 minutes outside CI) was run on the ECO's sources during the work and is not part of ``make signoff``.
The grade's hand-off views, hold-buffer and minimum input delay tables and power groups in the integration notes come from the same layout built in ``build/fast`` of the working checkout (run r43b), which this run rebuilt byte for byte.
