Release 1.6: five levels from a clean checkout
==============================================

Run r52 is ``make signoff THREADS=6`` on a clean clone of commit d647ae2 with an empty build folder.
It rebuilt release 1.1's database, made the ECO of release 1.2 on it and release 1.6's ECO on that, on six threads, and beside them the 1.2 GHz grade and release 1.5's metal-only ECO on it, on eight, then signed off four levels side by side on four threads each and release 1.6 on six once the first of them, release 1.2, had ended, in 126 min 31 s.
The machine also ran the views of releases 1.2 and 1.6 for 20 minutes and a CI run for 18 minutes beside it.

::

    ECO start: release 1.2's routed block from build/eco/flow/orfs/results/asap7/buller_ioc/base
    6_final.def: OK
    6_final.v: OK
    6_final.gds: OK
    ECO: 8 cells added, 11 fill cells taken out, 20 nets changed, 5 of them cut, 0 neighbours whose wires cross new pins
    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    The sign-off of release 1.2 ended, and release 1.6's starts
    SIGNOFF PASS buller_ioc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every rebuilt database has the sums that run r49 recorded: release 1.1's DEF and netlist (run r37's too), release 1.2's, release 1.4's and release 1.5's DEF, netlist and GDS.
Release 1.6's DEF and netlist are byte for byte those of the development build of record r51, made on eight threads.
Only release 1.6 recorded its figures, 18 new rows of ``runs/signoff.csv``; release 1.5's run compared its figures with its record, which it had written itself in run r49.

::

    10c088f2092ad7a086e91ff71126a1fe6f838a9f3d9d7198950409aaab3b1bc7  release 1.6   6_final.def
    741d36b1f275654c562f0192ea54b8facb8216dd21a1b00b5e6288ab61c112ee  release 1.6   6_final.v
    f9274b996d475bfb36047cb77d51eea380e2800289fa7b1753caf29248652f3c  release 1.6   6_final.gds

Release 1.6
-----------

The sign-off command's ``frozen`` check passed 17 items with the new flip-flop as its only exception, and ``goals`` passed 10, among them 8 cells added against the bounds 8 and 8, no cell removed, resized or moved, and 20 nets routed again against the bounds 20 and 20.
``equiv`` proved the ECO's netlist equal to the synthesis of the patched RTL, and ``rtl`` to the patched RTL.
The level's own checks ran beside the command:

::

    eco-frozen: signoff/buller_ioc_eco2.toml lists the 1 cells of build/eco2/flow/orfs/results/asap7/buller_ioc/base/eco_frozen.txt
    eco-wires: PASS
    PASS: the comparison failed on the moved cell, as it must
    chain-notes: chain 2: 480 flip-flops, the held request at 347, as the notes say
    PASS: the check failed on the bad notes, as it must
    PASS  ring hold promise at TT: 400 outputs, 0 failing, worst +1.2 ps at ring_out_data[22]
    PASS  func ss  cfg to ring (cfg_clk to ring_clk): 1162 register pairs, largest launch to capture difference -68.4 ps
          (u_clock_reset.cfg_reset$_DFF_P_/CLK to u_clock_reset.cfg_pending$_DFF_P_/CLK), limit 80 ps
    PASS  func ss  ring to cfg (ring_clk to cfg_clk): 1034 register pairs, largest launch to capture difference 70.5 ps
          (u_clock_reset.count[8]$_DFF_P_/CLK to u_reg_port.cfg_rdata[2]$_SDFF_PP0_/CLK), limit 80 ps
    Scan shift: PASS, all 16 chains shift 192 pattern bits at their exact length
    own-checks: 0 of 5 failed

The wire comparison with release 1.2's DEF changed M1 to M4 and V1 to V3 only, on exactly the 20 changed nets.
The crossing clock leaf kept its wires but for the branch to the new sink, one M1 via and one M2 segment, and one jog of M2 to M4 beside it, which moved by 0.072 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r52)
     - Release 1.6 (r52)
   * - Setup at SS, func / shift
     - +31.4 / +313.8 ps
     - +31.4 / +313.8 ps
   * - Hold at SS / TT / FF, both modes (ring outputs)
     - +3.6 / +1.2 / +3.4 ps
     - +3.6 / +1.2 / +3.4 ps
   * - Insertion delay ring_clk, io_clk, cfg_clk; skew, SS
     - 337.4, 403.4, 407.9 ps; 59.1, 27.4, 24.5 ps
     - the same
   * - Cells, standard-cell area
     - 39,476, 5,405.39 um2
     - 39,484, 5,406.29 um2
   * - Wire length, vias
     - 379,536 um, 409,047
     - 379,623 um, 409,168 (M5 to M7 unchanged)
   * - Registers, timed endpoints
     - 6,862, 39,155
     - 6,863, 39,160
   * - Sign-off power, static drop VDD / VSS
     - 109.23 mW, 1.70% / 1.60%
     - 109.24 mW, 1.70% / 1.60%

Release bars
------------

``make signoff-release`` on the same build ran ``signoff run --release`` on the five configurations in 99 min 38 s, release 1.6's once release 1.4's had ended, and each compared its figures with the record:

::

    The release run of release 1.4 ended, and release 1.6's starts
    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Views
-----

Release 1.6's views (``make eco2-views``, on the development build, byte for byte this run's) wrote the GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of both modes for each corner, the clock report and the chain list, and the LEF is byte for byte that of release 1.2's views, which ``make views`` wrote from release 1.2's database of the same build (SHA-256 e0a9c926899b).
