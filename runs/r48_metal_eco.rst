Release 1.5 metal-only ECO: spares, routing and first checks
============================================================

Run r48 builds release 1.5's ECO in ``build/fast_eco1`` of the working tree, from the grade's database rebuilt by ``make fast`` at eight threads in 8 minutes.
The rebuild's DEF and netlist sums are those in ``eco/release_1_4.sha256``; run r46's sums were not written down at the time, and the clean checkout of run r49 rebuilt the same files.
``make fast-eco1-stage`` takes about 40 seconds, 3 of them in the detailed router.

Attempts
--------

The first stage cleared the held request in the phase 3 cycle, as the plan first had it, removed the wires of every changed net, the clock leaf's included, and routed them with no layer range.
It changed exactly the 20 nets, but on M1 to M5, because the clock leaf of 38 sinks was routed again whole.
Its flow timing showed two costs of the phase register's inverted output as an input, 18 um from the group:

::

    Startpoint: u_clock_reset.phase_cfg$_DFF_P_     Endpoint: phase_cfg (output port)   2.32   slack (MET)    (10.1 in release 1.4)
    Startpoint: u_clock_reset.phase_cfg$_DFF_P_     Endpoint: spare_65_DFFHQNx1_0      -1.24   slack (VIOLATED), hold at FF

The spare flip-flop clocks 52 ps after the phase register at FF, on ring_clk's crossing branch, and the added load slowed the ``phase_cfg`` port path.
The RTL patch was changed to clear the request once ``cfg_reset`` is high, from a register 3 um from group 65, which gives the same edges at the ports; the sweep and the proof passed again on it.

The second stage kept the wires of the nets that only gained pins.
The router then took new branches of two read mux nets up to M6, so M1 to M7 changed.
The third and kept stage holds the changed signal nets on M2 to M4, with M1 for the ways into pins:

::

    nets rerouted: 20, nets removed: 0
    layers changed: M1 V1 M2 V2 M3 V3 M4
    layers unchanged: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
    nets that the ECO changed: 20, rerouted beyond them: 0, changed but not rerouted: 0

Its flow timing is release 1.4's to the tenth of a picosecond: setup +10.1 and +180.3 ps, hold +24.0 and +6.6 ps at SS and FF.

Checks
------

A sign-off run of the logic and timing groups failed ``frozen`` because its ``except`` named all eight used cells, and seven of them change nothing that the table keeps:

::

    FAIL  frozen       16 of 17 items passed
            fail listed: 7 frozen.except names that match no change: spare_63_AOI22x1_0, spare_63_INVx2_1, ...

The stage now lists only the spare flip-flop, a new clock sink, for the table.
The whole sign-off run that followed passed every check that it reached, among them ``equiv`` (the ECO's netlist against the patched RTL's synthesis, the spare flip-flop matched to ``cfg_pending``), ``rtl``, ``frozen`` (17 items), ``slack``, ``crossings``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``lvs``, ``drc``, ``routing``, ``power`` and ``ir``.
The operating system stopped it for lack of memory in its timing audit, after 29 minutes, while the four sign-off runs of run r49 shared the machine, so it gave no verdict.

::

    PASS  ring hold promise at TT: 400 outputs, 0 failing, worst +0.1 ps at ring_out_data[118]
    PASS  clock lateness allowed between two stops at FF: 52.1 ps, published 41.8 ps
    PASS  func ss  cfg to ring (cfg_clk to ring_clk): 1161 register pairs, largest launch to capture difference -67.1 ps
          (u_clock_reset.cfg_reset$_DFF_P_/CLK to spare_65_DFFHQNx1_0/CLK), limit 80 ps
    own-checks: scan-sim passed in 15 s
    own-checks: xprop-gates passed in 28 s

The floorplan and spare check of the routed ECO (``make fast-eco1-check-routed``) read the eight used cells, found their pins on the listed nets, and measured the reach of what is left:

::

    pass  8 used spare cells read from eco_spares_used.txt, 0 wrong lines
    pass  used spare cells' pins on their listed nets, 0 wrong
    info  reach of the 65 whole spare groups: the nearest 4 within 30.40 um of every site outside the corner zones,
          the nearest 2 within 24.52 um inside them
    info  reach of AOI22x1_ASAP7_75t_L, unused in 65 groups: the nearest 4 within 30.40 um outside the corner zones
    info  reach of OAI22x1_ASAP7_75t_L, unused in 66 groups: the nearest 4 within 26.53 um outside the corner zones

The ECO's DEF, netlist and GDS of this run are byte for byte those of run r49's clean checkout.
The drop check, the bad inputs of the own checks and the spare check's bad inputs were not run here; run r49 runs them.
