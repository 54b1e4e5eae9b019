Release 1.6's ECO stage on release 1.2's database
=================================================

Run r51 is the development of release 1.6's ECO stage (``flow/reset_eco.tcl``, ``make eco2-stage``) on release 1.2's routed database as run r49 rebuilt it, whose DEF, netlist and GDS have the sums in ``eco/release_1_2.sha256``.
Each try of the stage takes about 30 s on eight threads, from the start database to the GDS, and was judged by ``make eco2-wires`` against release 1.2's DEF before any sign-off run.

::

    ECO start: release 1.2's routed block from build/eco/flow/orfs/results/asap7/buller_ioc/base
    6_final.def: OK
    6_final.v: OK
    6_final.gds: OK

Joined nets that reach M5
-------------------------

The first routed stage joined the new gates to ``cfg_reset``'s own output, the read strobe and the word-address-0 decode, as release 1.5's stage does on the grade, and the flip-flop to the nearest chain member's scan nets, and it held every changed signal net on M2 to M4.
It changed exactly its 17 nets, but on M1 to M6:

::

    nets rerouted: 17, nets removed: 0
    layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
    layers unchanged: V6 M7 V7 M8 V8 M9

The router's incremental global route takes the wires off every net whose pins change, and the detailed router rebuilds them from the parts that the new routes keep.
Four nets that only gained a pin had wires on M5 and M6: ``cfg_reset``'s output (``_06306_``), the read strobe (``eco1__09309_``), the word-address-0 decode (``eco1__09326_``) and a ``scan_en`` leaf (``net6353``).
Held to M2 to M4, each was routed again whole below M5.
The clock leaf, which is not held, kept its wires and gained one M1 via and one M2 segment, with a warning that its detailed wires had been taken off and put back (GRT-1278).

The second stage held each changed net to M2 and up to the highest layer that it already used.
The joined nets then kept their M5 wires, but the router joined two of the new pins to an M5 segment through a new VIA45, on ``cfg_reset``'s output at (51.756, 71.916) and on the decode at (48.444, 90.348):

::

    layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
    layers unchanged: V5 M6 V6 M7 V7 M8 V8 M9

The kept stage joins no net that reaches M5, and stops with an error if a net that it cuts or joins does.
It reads ``cfg_reset``'s low output through the register port's existing buffer (``rebuffer6079``, whose net keeps to M3), builds the ID term from the inputs of the strobe's inverter and the decode's NOR2 (a NOR3 and an OR2 on the counter leg, where release 1.5 used the strap leg, which reaches M5 here), joins the two ``accept`` terms on ``cfg_ack`` rather than on the ``quiet`` net, which reaches M5, cuts ``cfg_reset``'s hold chain at its second buffer, and picks the chain member whose scan input and scan enable nets keep below M5.

::

    ECO: cfg_reset low joined on net6079
    ECO: cfg_reset_next _09316_, 4 buffers to cfg_reset, joined at hold11494/A on net10529
    ECO: accept term _31864_ (AND5x2_ASAP7_75t_L)
    ECO: accept term eco1__31878_ (AND4x1_ASAP7_75t_L)
    ECO: bit 0 mux eco1__31971_, counter leg B on eco1__09304_; bit 1 ID leg eco1__31983_, read strobe eco1__09309_ from
      eco1__09228_, word address 0 eco1__09326_ from net9 and eco1__09306_
    ECO: u_clock_reset.cfg_pending$_DFF_P_ (SDFHx1_ASAP7_75t_R) at 59.130 70.740 R0, 6.86 um from its target, 216 candidate
      sites, 0 nets cross its pins
    ECO: u_clock_reset.cfg_pending$_DFF_P_ into chain 2 ahead of u_tracker.state\[31\]\[4\]$_DFFE_PP_, 2.5 um away, 480 flip-flops
    ECO: 8 cells added, 11 fill cells taken out, 20 nets changed, 5 of them cut, 0 neighbours whose wires cross new pins

    cells added: 8 of the 8 listed
    component lines that differ: 0
    nets rerouted: 20, nets removed: 0
    layers changed: M1 V1 M2 V2 M3 V3 M4
    layers unchanged: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
    neighbours that may be routed again: 0, routed again: 0
    nets that the ECO changed: 20, rerouted beyond them: 0, changed but not rerouted: 0
    the frozen table's layers of signoff/buller_ioc_eco2.toml are unchanged
    eco-wires: PASS

Every new cell found a free site within 10 um with no wire of another net on its pins, so no neighbour was counted and none was routed again.

Names, polarity and the first sign-off runs
-------------------------------------------

The first sign-off run of the kept stage failed ``equiv``, ``rtl``, ``structure``, ``crossings`` and ``frozen`` before any of them judged the design: the netlist held a cell and a net both named ``cfg_fix_accept_ack_2``, which a Verilog reader refuses.
The new cells now end in ``_gate``, and the stage stops if a new cell or net takes a name that the database already holds.
A second run was stopped after 17 checks, to leave the machine's memory to the release run; these passed: ``lock``, ``placement``, ``grid``, ``macros``, ``size``, ``design``, ``structure``, ``parasitics``, ``electrical``, ``corners``, ``slack`` (36 items), ``crossings``, ``frozen`` (17 items, with ``u_clock_reset.cfg_pending$_DFF_P_`` as the only exception), ``coverage``, ``bench`` (15 items, the sweep among them), ``lvs`` and ``routing``.
The project's scan shift, four-state simulations and threshold check passed on the ECO's netlist; the IR drop check could not run, since it reads the power report of a whole sign-off run into the level's own folder.

A run of ``equiv``, ``rtl`` and ``goals`` then failed ``equiv``:

::

    FAIL  equiv        5 of 6 items passed, 194 s
            fail registers: 52 of 6865 registers' next states differ from the synthesised netlist: u_clock_reset.cfg_pending,
            u_clock_reset.cfg_reset, u_reg_port.cfg_ack, u_reg_port.cfg_rdata[0], u_reg_port.cfg_rdata[10] and 47 more

The stage had built the flip-flop as release 1.5's spare stands, with its next state inverted so that its inverting output gives the request, and named it as the RTL's register.
The check pairs registers by name and takes a register of the same name to hold the same value, so ``cfg_pending`` and the 51 registers that read it differed.
Release 1.5's spare passed because its name matches no register of the RTL.
The flip-flop now takes its next state from an AO21 in place of the AOI21, and an INVx2 beside it gives the request to the gates, so the fix has eight cells and changes 20 nets.
``equiv`` then passed 6 of 6 items and ``frozen`` 17 of 17.

Timing
------

``make eco2-fix-slack`` on the seven-cell stage gave the held request 202.7 ps of setup at SS and 32.8 ps of hold at FF in both modes, and took 4.5 ps of setup from ``cfg_rdata[0]`` (81.0 to 76.5 ps at SS) and 3.5 ps from ``cfg_rdata[24]``, the worst read data register (47.3 to 43.8 ps), while no hold figure of the 51 registers fell by more than 3.4 ps.
No new path needed a hold buffer, so the plan counts none; the figures of the kept stage are in the plan (section Release 1.6, Timing before and after the change).

The seven-cell stage's DEF and netlist on eight threads were byte for byte those that a first release run built on six, before that run was stopped for the polarity fix.
