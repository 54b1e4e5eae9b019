Release 1.2: the hub stall counter as a functional ECO
======================================================

Release 1.2 adds ``HUB_STALLS`` and ID revision 0x02 as a functional ECO on the routed database of release 1.1 (design plan, section Release 1.2 ECO).
Runs r38 to r40 brought the ECO stage up on a rebuild of release 1.1, and run r41 is the release run from a clean checkout.

Start
-----

A clean clone of commit 8d365f9 (release 1.1's design files) rebuilt the routed database with ``make gds THREADS=6``, and its DEF and netlist have the sums of run r37's, which ``eco/release_1_1.sha256`` holds and every ECO run checks before it starts:

::

    ECO start: release 1.1's routed block from build/flow/orfs/results/asap7/buller_ioc/base
    6_final.def: OK
    6_final.v: OK

The patched RTL synthesizes to 29,531 cells against 29,386.
The difference is 33 new registers (the stall flag and the 32 counter bits) and the 32 read data registers, whose input logic the ECO copies (304 gates).

Run r38: equivalence failed
---------------------------

The first stage reused an old gate wherever the two synthesized netlists gave its net the same structure and the routed block still had a gate of that name and function.
The sign-off equivalence check failed on the read data registers and the counter:

::

    FAIL  equiv        5 of 6 items passed, 190 s
            fail registers: 64 of 6864 registers' next states differ from the synthesised netlist:
            u_reg_port.cfg_rdata[0], u_reg_port.cfg_rdata[10], ...

The layout's repair had rebuilt logic under old names: ``_35612_`` takes ``_09578_`` in the synthesized netlist and ``_06311_`` in the routed one.
The difference now reuses a gate only where the routed block still holds it with the same inputs, down to registers and ports, and copies the rest.
That run also closed setup at -17.0 ps in the flow's timing after one repair round, and put all 32 counter flip-flops on the one leaf nearest them (40 sinks).

Run r39: the repair moved start cells
-------------------------------------

With repair rounds until setup and hold are met and a weight of 1 um for each sink a leaf already drives, equivalence passed, and the frozen check failed on three start cells that the repair had resized and the legalizer had moved:

::

    fail placement: 178 changes: _31697_ (removed), _31698_ (removed), ... and 173 more
    moved _31849_ AND3x1_ASAP7_75t_R 53.298 63.72  ->  AND3x4_ASAP7_75t_SL 54.162 63.45
    moved u_clock_reset.count[4]$_DFF_P_ SDFHx1_ASAP7_75t_R 52.11 63.45  ->  SDFHx2_ASAP7_75t_L 52.056 63.45

The repair now holds every start cell and every net that the ECO did not touch, so it sizes and buffers only the new logic and the changed nets.

Run r40: parasitics missing on the new flip-flops
-------------------------------------------------

The frozen check passed with the removed cells and new sinks under ``except`` (175 and 33), and the whole sign-off of the ECO passed 26 checks and failed three:

::

    FAIL  parasitics   0 of 3 items passed, 524 s
            fail SS: 78 of 41767 loaded nets have no or partial parasitics (unrouted or open?): _00101_, ...
    power: the parasitics do not fit the layout (instance u_reg_port.hub_stalls\[8\]$_DFFE_PP_:SI not found)

The new flip-flops had been created with bare brackets in their names, where the database keeps the escaped brackets of the netlist's flattened register names, so the extracted parasitics named pins that the netlist does not have.
With the escaped names the same stage, signed off in a second build, passed 29 checks and failed only ``record``, which had no figures of the ECO yet.
Its own checks then showed the four-state simulation after reset expecting release 1.1's ID, which the testbench now takes from the level that it checks (commit d549180).

Run r41: release
----------------

Run r41, ``make signoff THREADS=6`` in a clean clone of commit f0c1036 with an empty build folder, rebuilt release 1.1 with the sums of run r37, ran the ECO stage in 49 s (to its GDS) and signed off both levels side by side, in 54 min in all.
It was asked for the release bars and the record at once (``SIGNOFF_FLAGS=--release``, ``ECO_SIGNOFF_FLAGS="--release --record"``).
The base level passed under the release bars, with its figures equal to the record of run r37, and the ECO level stopped at once, because the command compares a release with the record and will not write it in the same run:

::

    SIGNOFF PASS buller_ioc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 0 of 5 failed
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The ECO level then ran again on the same build with ``--record`` (``make signoff-eco ECO_SIGNOFF_FLAGS=--record``, 43 min), and ``signoff run --release`` followed on the ECO in 35 min (``make signoff-release`` runs both halves now). The record run's last lines, then the release run's:

::

    PASS  frozen       10 of 10 items passed
            note: placement: frozen.except allows 175 changes
            note: clock_tree: frozen.except allows 33 changes
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS buller_ioc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS buller_ioc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO level's own checks failed the four-state simulation after reset in that run, which expected release 1.1's ID, so they ran again at commit d549180 on the same build, with the testbench taking the ECO's ID:

::

    Scan shift: PASS, all 16 chains shift 192 pattern bits at their exact length
    xprop: gates:4 PASS in 1 s, log build/eco/own_checks/xprop/xprop_gates_4.log
    own-checks: 0 of 5 failed
    chain-notes: PASS: 16 chains as the notes give them

The ECO database of run r41 is the one of the second sign-off of run r40 (the same DEF and netlist), and the patched bench of r41 adds the reads of the final bench patch, so only the power figures and the coverage moved between them.
The chain check against the integration notes passed again at commit a0c6765, after the notes named an output that is not inverted as the scan shift simulation does.
``make views`` on the ECO database, with its open check, passed, and its flat timing, hold buffers and minimum input delay tables are those of the integration notes.
The open check's bad-input test first found no FAIL line, because the TT model cut at half its bytes made OpenROAD's Liberty reader crash, which fails the check but prints no verdict.
Cut at half its lines, the model makes the reader report STA-0164, and the test passes (commit a0c6765).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r37)
     - Release 1.2 (r41)
   * - Cells added, removed, resized, moved (frozen check)
     - 
     - 344, 175, 0, 0 (bounds 402, 369, 0, 0)
   * - Nets routed again (frozen check)
     - 
     - 864, of which 594 had pins changed by the ECO (bound 1,268)
   * - Routed cells, standard-cell area
     - 39,307, 5,379.7 um2
     - 39,476, 5,405.4 um2
   * - Registers, hold buffers
     - 6,829, 2,561
     - 6,862, 2,502
   * - Wire length, vias
     - 375,373 um, 404,537
     - 379,536 um, 409,047
   * - Setup slack, func SS / TT / FF
     - +35.0 / +218.2 / +275.5 ps
     - +31.4 / +216.2 / +273.6 ps
   * - Setup slack, shift SS / TT / FF
     - +376.4 / +562.9 / +665.9 ps
     - +313.8 / +526.3 / +640.5 ps
   * - Hold slack, both modes, SS / TT / FF (the ring outputs against their promise)
     - +3.6 / +1.2 / +3.4 ps
     - +3.6 / +1.2 / +3.4 ps
   * - Insertion delay ring_clk / io_clk / cfg_clk, SS
     - 337.1 / 403.4 / 407.6 ps
     - 337.4 / 403.4 / 407.9 ps
   * - Skew ring_clk / io_clk / cfg_clk, SS
     - 48.9 / 27.4 / 24.1 ps
     - 59.1 / 27.4 / 24.5 ps
   * - Clock pin slew at TT (limit 60 ps)
     - 27.8 ps
     - 45.7 ps
   * - Largest crossing difference, SS / FF
     - 70.5 / 29.8 ps
     - 70.5 / 29.7 ps
   * - New crossing pairs at SS: stall flag to counter, counter to read data
     - 
     - -40.5 ps, 65.1 ps
   * - Power with 0.4 mW added to each macro (TT, workload); clock, registers, logic
     - 109.16 mW; 4.198, 9.335, 5.304 mW
     - 109.23 mW; 4.223, 9.381, 5.310 mW
   * - Static IR drop, sign-off basis, VDD / VSS
     - 1.70 / 1.60%
     - 1.70 / 1.60%
   * - Static IR drop at 0.4 mW a macro, VDD / VSS
     - 1.06 / 0.91%
     - 1.06 / 0.91%
   * - SLVT cells
     - 446 (1.13%)
     - 487 (1.23%)
   * - Scan chains 1 / 2 / 13
     - 463 / 462 / 408
     - 478 / 479 / 409

The ring_clk skew grew by 10.2 ps because the counter's flip-flops sit up to 40 um from the two leaf buffers that take most of them (16 and 13 sinks added), which also raised the worst clock pin slew at TT from 27.8 to 45.7 ps.
Both stay inside their limits, and the insertion delay of ring_clk moved by 0.3 ps.
The shift mode's setup slack at SS fell by 62.6 ps, to 313.8 ps, on the path from ``stop_id[5]`` to ``u_ring_stop.read_use_r2``, because the copied read logic takes that strap from the output of its input buffer, whose load rose from 0.58 to 4.49 fF:

::

    release 1.1   1    0.5827    0.0160    0.0322    0.0333 v input1100/Y (HB1xp67_ASAP7_75t_R)
    release 1.2   2    4.4870    0.1059    0.0687    0.0698 ^ input1100/Y (HB1xp67_ASAP7_75t_R)

Leakage moved from 2.461 to 2.462 mW at TT in the power check's total, and 41 cells more are SLVT, from the copied logic's own low-threshold cells and the repair's threshold swaps.
