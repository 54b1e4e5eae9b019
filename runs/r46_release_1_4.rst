Release 1.4: three levels from a clean checkout
===============================================

Run r46 is ``make signoff THREADS=6`` on a clean clone of commit 7aaea37 with an empty build folder.
It built release 1.1's database and the ECO of release 1.2 on six threads while the 1.2 GHz grade, now with its spare cell groups, built beside them on eight, then signed off the three levels side by side, in 74 min 11 s.
For its first half the machine also ran the sign-off of run r45b and the grade's views of that run, which slowed it against run r44's 61 min 53 s.

::

    ECO start: release 1.1's routed block from build/flow/orfs/results/asap7/buller_ioc/base
    6_final.def: OK
    6_final.v: OK
    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.1's rebuild has the sums of run r37's DEF and netlist, and the ECO's DEF, netlist and GDS are byte for byte run r41's.
The grade's DEF and netlist are byte for byte those of run r45b (record r45).
Only the grade recorded its figures: its rows in ``runs/signoff.csv`` are new, and the other two levels' figures lie within 2% of their rows (the check ``record`` passed on both).
With the spare cells in, the sign-off command's equiv, rtl, structure, constrained, clocks, crossings and electrical checks passed with no entry for them.

Each level also ran the ring hold promise check with its bad input, the clock report, the project's own checks and their bad inputs, and the ECO level and the grade their chain checks against the integration notes.
The grade ran the lateness check between two grade stops, its bad input, and the floorplan, scan and spare check on its routed database:

::

    PASS  ring hold promise at SS: 400 outputs, 0 failing, worst +1.2 ps at ring_out_data[13]
    PASS  clock lateness allowed between two stops at SS: 122.7 ps, published 110.3 ps
    PASS  ring hold promise at TT: 400 outputs, 0 failing, worst +0.1 ps at ring_out_data[118]
    PASS  clock lateness allowed between two stops at TT: 79.9 ps, published 67.3 ps
    PASS  ring hold promise at FF: 400 outputs, 0 failing, worst +3.3 ps at ring_out_data[118]
    PASS  clock lateness allowed between two stops at FF: 52.1 ps, published 41.8 ps
    FAIL  ring hold promise at TT: 400 outputs, 400 failing, worst -19.4 ps at ring_out_data[118]
    PASS: the check failed on the faster R4, as it must
    Netlist: 40595 cells, 6862 scan flip-flops, 134 spare flip-flops outside the chains
    own-checks: 0 of 5 failed
    PASS  drop/VDD 1.13 % (7.9 mV) at clkbuf_leaf_6_clock_io_clk_local8378 (35.7480, 69.9300), limit 3 %
    PASS  drop/VSS 0.77 % (5.4 mV) at clkbuf_leaf_8_clock_ring_clk_local8380 (15.5520, 69.6600), limit 3 %
    FAIL  clock lateness allowed between two stops at FF: 31.7 ps, published 41.8 ps
    PASS: the check failed on the fast hold buffers, as it must
      pass  67 spare groups, 67 in spare_groups.txt
      info  the nearest 4 groups within 24.71 um of every site outside the corner zones, the nearest 2 within 24.52 um inside them
      pass  every site has 4 spare groups within 25 um, 2 within 10 um of a core corner
    Check of 6_final.odb: 33 passed, 0 failed

The two drop lines are the grade's drop at 0.452 mW a macro.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure of the grade
     - Release 1.3 (r44)
     - Release 1.4 (r46)
   * - Setup at SS, func / shift
     - +9.8 / +262.3 ps
     - +2.3 / +231.9 ps
   * - Hold at SS / TT / FF
     - +6.8 / +8.2 / +9.2 ps
     - +1.2 / +0.1 / +3.3 ps
   * - Placed cells, cell area, utilization with the macros
     - 39,586, 5,375 um2, 57.4%
     - 40,576, 5,559 um2, 59.1%
   * - Power, typical corner, workload
     - 122.70 mW
     - 122.76 mW
   * - Static drop, sign-off basis
     - 1.80%
     - 1.80%
   * - Wire length
     - 369,431 um
     - 370,667 um
   * - Lines, branches covered; mutants caught
     - 99.4%, 99.5%; 29 of 30, 18 of 20
     - 99.4%, 99.5%; 29 of 30, 18 of 20
   * - Throughput, write / read / mixed
     - 38.4 GB/s each, home latency 46 cycles
     - 38.4 GB/s each, home latency 46 cycles

The worst setup endpoint is a scan enable in the functional mode, where ``scan_en`` has 300 ps of input delay and its buffer tree the rest of the period; the hold figures are the ring outputs against the promise at each corner.

``make signoff-release THREADS=6`` then ran the release bars on the three configurations of the same build, side by side, in 57 min 30 s:

::

    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the check ``record`` compares each level's figures with ``runs/signoff.csv``, the grade's new rows included, and passed on all three.

What was not run
----------------

The protocol models were not run again, since the protocol is untouched.
The grade's hand-off views, the setup reach, the hold-buffer and minimum input delay tables and the power groups in the integration notes were made on this run's build after ``make signoff``, with the scripts of commit 400f62e, whose open check of the views counts the spare cells' open outputs apart.
No metal-only fix was made with the spare cells, so review item P4 has no covering run.
