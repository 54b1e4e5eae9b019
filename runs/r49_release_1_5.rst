Release 1.5: four levels from a clean checkout
==============================================

Run r49 is ``make signoff THREADS=6`` on a clean clone of commit 04fe027 with an empty build folder.
It built release 1.1's database and the ECO of release 1.2 on six threads, and beside them the 1.2 GHz grade and release 1.5's metal-only ECO on it on eight, then signed off the four levels side by side on four threads each, in 100 min 40 s.
The machine also ran the sign-off of run r48 for its first 45 minutes.

::

    ECO start: release 1.1's routed block from build/flow/orfs/results/asap7/buller_ioc/base
    6_final.def: OK
    6_final.v: OK
    ECO start: release 1.4's routed grade from build/fast/flow/orfs/results/asap7/buller_ioc/base
    6_final.def: OK
    6_final.v: OK
    ECO: spare group spare_65, 3.0 um from the cells it joins
    ECO: spare group spare_63, 8.0 um from the cells it joins
    ECO: 8 spare cells used, 20 nets changed
    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.1's rebuild has the sums of run r37's DEF and netlist, and the grade's rebuild the sums of ``eco/release_1_4.sha256``, which run r48's build wrote.
The files of runs r41 and r46 were not kept on this machine, so the ECO of release 1.2 and the grade were not compared with them byte for byte; the sign-off figures of the three earlier levels equal their rows in ``runs/signoff.csv`` to the rounding of the record (check ``record``).
Release 1.5's DEF, netlist and GDS are byte for byte those of run r48.
So that later runs can be compared byte for byte, these are the SHA-256 sums of the four levels' files in this run:

::

    c2a79b1ab039066e5dbccd441f316270733b36c8b708406149524590cfae0ac2  release 1.1   6_final.def
    6d7116cbff772e153e1f492c1aa3b3eed2078000beb3cbeaf7ce34fad9e8464c  release 1.1   6_final.v
    238dadbd6f168d2de6c02289fa7d2329b8cb50f141d183dc26a5aeff3666d516  release 1.2   6_final.def
    3f7e6b13393a9ee1d1440f1dadcd6ca5eb1e90d3339bae51acdfce7adf0e5136  release 1.2   6_final.v
    ab97e2c655bdae0e898a3ef8a59a6e3c5843738e18bb415d58eb4135339e54c9  release 1.2   6_final.gds
    7cce1c6bbace1ca5b63655a6534b86ba1092eea82cdb2b7d8bc1e3f578ea1de0  release 1.4   6_final.def
    796facce92e5066c5f11010bcd9f0080497b5f76af0a67ce9e5cb02f2d817772  release 1.4   6_final.v
    22088a00f24d6596254e5132c1a3b8311f8fbf35fe5975ee5695963fff4dc712  release 1.4   6_final.gds
    37c98e2c0bed735a805c6adee2d349fe4355205c24cc633db9dc3236e1c110f5  release 1.5   6_final.def
    c97c5ca666d69dd590b77d056c88d8b2b9ff710460b8bddf72fd03be7644f475  release 1.5   6_final.v
    6e1e417d69072c0813cdb4e434fe59889ad30c91dc25cda2d6b2da6c3e4a7393  release 1.5   6_final.gds

Only release 1.5 recorded its figures, as new rows of ``runs/signoff.csv``.

On release 1.5 the sign-off command's ``frozen`` check passed 17 items with the spare flip-flop as its only exception, and ``goals`` passed 10, among them no cell added, removed, resized or moved and exactly 20 nets routed again.
``equiv`` proved the ECO's netlist equal to the synthesis of the patched RTL, and ``rtl`` to the patched RTL, with the spare flip-flop in place of ``cfg_pending``.
The level also ran its own checks:

::

    eco-frozen: signoff/buller_ioc_fast_eco1.toml lists the 1 cells of .../eco_frozen.txt
    eco-wires: PASS
    PASS: the comparison failed on the moved wire, as it must
    PASS  ring hold promise at TT: 400 outputs, 0 failing, worst +0.1 ps at ring_out_data[118]
    PASS  clock lateness allowed between two stops at FF: 52.1 ps, published 41.8 ps
    PASS  func ss  cfg to ring (cfg_clk to ring_clk): 1161 register pairs, largest launch to capture difference -67.1 ps
          (u_clock_reset.cfg_reset$_DFF_P_/CLK to spare_65_DFFHQNx1_0/CLK), limit 80 ps
    Netlist: 40595 cells, 6862 scan flip-flops, 134 spare flip-flops outside the chains
    own-checks: 0 of 5 failed
    PASS: the check failed with spare_used_miswired, as it must
    Check of 6_final.odb: 36 passed, 0 failed

The four-state check reset each domain alone after the cold reset on the RTL and on the netlist at four seeds, with ``ID`` read as 0x00B1_0C03.
The scan check counts the used spare flip-flop among the 134 spare flip-flops outside the chains, and the floorplan check names it apart, with its clock leaf.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure of the grade
     - Release 1.4 (r46)
     - Release 1.5 (r49)
   * - Setup at SS, func / shift
     - +2.3 / +231.9 ps
     - +2.3 / +232.0 ps
   * - Hold at SS / TT / FF
     - +1.2 / +0.1 / +3.3 ps
     - +1.2 / +0.1 / +3.3 ps
   * - Registers, timed endpoints
     - 6,862, 39,155
     - 6,863, 39,157
   * - Power, typical corner, workload
     - 122.76 mW
     - 122.76 mW
   * - Wire length, vias
     - 370,667 um, 404,710
     - 370,722 um, 404,759
   * - Static drop, sign-off basis
     - 1.76% / 1.80%
     - 1.76% / 1.80%
   * - Lines, branches covered; mutants caught
     - 99.4%, 99.5%; 29 of 30, 18 of 20
     - 99.4%, 99.5%; 29 of 30, 18 of 20

The surviving mutants are release 1.4's three, numbered 17, 94 and 102 on release 1.5's RTL, whose new lines shift the first one's number.

``make signoff-release`` then ran the release bars on the four configurations of the same build, side by side, in 64 min 16 s:

::

    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS buller_ioc_fast_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run also passed ``record`` on release 1.5, against the rows that ``make signoff`` had written.
``make fast-eco1-views`` ran on run r48's build, whose database is byte for byte this run's, and its open check passed; ``make fast-views`` on the same build gave the abstract that release 1.5's equals byte for byte.
