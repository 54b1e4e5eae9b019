Hand-off views timed flat in OpenROAD
======================================

With the views of release 1.0 (record r21), OpenROAD read the hand-off netlist, SPEF and SDC and captured no path on ring_clk, while the sign-off run times 38,990 endpoints over both modes.
An integrator who times the block flat from those files would have seen only the divided clocks' paths.
The views were built again on the routed block of commit 8a90d2b, which is that of r20 (the flow at six threads gave the same final timing, +41.5 ps setup and +16.0 ps hold at SS), and the sign-off command's ``slack`` and ``constrained`` checks were run on the same build for the comparison.

Cause
-----

The sign-off timing and the open check both run OpenROAD on the same layout.
They differ in what they read: the sign-off run reads a run-time copy of the ASAP7 sequential Liberty in which the clock gate cell's falling arc has no condition, while the open check reads the kit's Liberty as it is.
The netlist writer is not involved, since a tie cell and a literal constant on the enable give the same fault, and neither are the order of the files or the written SDC.

The ICG cell carries its rising edge only in an arc without a condition, and its falling edge in two arcs with the conditions ``ENA + !ENA*SE`` and ``!ENA*!SE``.
OpenSTA treats the unconditional arc as a default arc and drops it once the condition of another arc of the same pins holds.
With ``ENA`` tied high, as on the ring_clk gate, the first condition holds, and ``report_disabled_edges`` lists ``u_icg CLK GCLK constant ENA=1``, so no rising edge reaches the registers.
The same happens to every gate in the shift mode, where ``scan_en`` is held at 1.
The router's own timer does not drop the arc, which is why the flow timed these registers.

``make timer-case`` times two registers behind one gate (``tests/cases/clock_gate_timer``):

::

    PASS  OpenROAD with the enable tied high: 0 of 2 captured
    PASS  OpenROAD with the enable on a port: 2 of 2 captured
    PASS  OpenROAD with the falling arc unconditional: 2 of 2 captured
    PASS  OpenROAD with the hand-off section: 2 of 2 captured
    PASS  the flow's timer with the enable tied high: 2 of 2 captured

The fault lies in the installed timer's handling of the kit's cell, and the routed database is right as it is.

Fixes
-----

Each mode's SDC now ends with a clock gate section, a rising case analysis on exactly the clock gate pins that the mode holds at 1, found by query in the router's session: the ring_clk gate's ``ENA`` in both modes, and ``SE`` of all three gates in the shift mode.
The pins carry no data path, so the section changes no other timing, and it adds no clock.
The committed constraints of both modes stay as they are, so the flow, the routed database and the sign-off run are unchanged.

Two more differences from the sign-off timing showed once ring_clk was timed.

* The router extracted the hand-off SPEF with fewer coupling capacitances (323,746 against 589,627) and no via resistance, so the functional worst setup at SS read 41.6 ps against 47.6, and hold 15.8 ps against 13.0. OpenROAD now extracts it from the routed DEF with the kit's rules and the platform's via resistance, and the file equals the sign-off run's in every line but the date.
* The port delays count from a register near the mean clock arrival, picked when the SDC is read. The router's session picked a register-file clock pin for io_clk (2.8 ps off the mean at SS), and one SDC written at SS kept the SS registers at FF (3.5 ps off there), so FF setup read 3.5 ps better than sign-off. The SDC is now written by OpenROAD for each mode and corner from the corner's Liberty and SPEF, with the clock gate section read first, and it picks the registers that the sign-off run picks (at FF ``u_tracker.delay[45][5]`` for ring_clk and ``u_read_return.io_rsp_data[116]`` for io_clk).

Open check
----------

The open check now fails when a clock of a mode captures no path, and when an endpoint that carries data is not reached by a setup path (clock pins, outputs that drive nothing and pins held by case analysis are left out, as the sign-off timing counts none of them).
It opens the shift mode at FF as well.
On the views of release 1.0 it fails in both modes at SS and FF:

::

    FAIL  clock ring_clk captures paths at 0 endpoints
    PASS  clock io_clk captures paths at 3722 endpoints
    PASS  clock cfg_clk captures paths at 133 endpoints
    FAIL  3888 of 22980 endpoints timed, 19023 untimed (phase_cfg phase_io {ring_out_data[0]} ...); left out 21 clock pins, 48 unconnected outputs, 0 held by case analysis
    Open check of the views (netlist): 2 failed

On the new views it passes, and ``make test-open-views`` now also fails the functional SDC with its clock gate section cut off.

::

    PASS  22911 of 22980 endpoints timed, 0 untimed; left out 21 clock pins, 48 unconnected outputs, 0 held by case analysis
    Open check of the views: passed

Result
------

OpenROAD on the hand-off netlist, SPEF and SDC against the sign-off run on the same layout, whose worst figures are those of r20.
Each clock's figures are taken at its capturing registers.

.. list-table::
   :header-rows: 1

   * - Mode, corner, clock
     - Timed endpoints
     - Worst setup, views / sign-off
     - Worst hold, views / sign-off
   * - func SS ring_clk
     - 17,720
     - 47.6 / 47.6 ps
     - 13.0 / 13.0 ps
   * - func SS io_clk
     - 5,005
     - 61.5 / 61.5 ps
     - 26.9 / 26.9 ps
   * - func SS cfg_clk
     - 186
     - 103.2 / 103.2 ps
     - 57.0 / 57.0 ps
   * - func FF ring_clk
     - 17,720
     - 267.2 / 267.2 ps
     - 9.4 / 9.4 ps
   * - func FF io_clk
     - 5,005
     - 311.7 / 311.7 ps
     - 10.4 / 10.4 ps
   * - func FF cfg_clk
     - 186
     - 316.2 / 316.2 ps
     - 18.8 / 18.8 ps
   * - shift SS ring_clk
     - 12,164
     - 453.1 / 453.1 ps
     - 13.0 / 13.0 ps
   * - shift SS io_clk
     - 3,780
     - 2107.3 / 2107.3 ps
     - 30.7 / 30.7 ps
   * - shift SS cfg_clk
     - 135
     - 481.2 / 481.2 ps
     - 57.0 / 57.0 ps
   * - shift FF ring_clk
     - 12,164
     - 705.1 / 705.1 ps
     - 9.4 / 9.4 ps
   * - shift FF io_clk
     - 3,780
     - 2296.2 / 2296.2 ps
     - 10.4 / 10.4 ps
   * - shift FF cfg_clk
     - 135
     - 720.3 / 720.3 ps
     - 18.8 / 18.8 ps

The views time 22,911 endpoints in the functional mode and 16,079 in the shift mode, 38,990 in all, which is the sign-off run's count of timed endpoints.
Every endpoint's worst setup and hold slack was also compared with the sign-off run's own table of paths, and none of the 45,819 functional and 32,155 shift checks at SS or FF differs by more than 0.01 ps.
That comparison was a one-off script on this build and is not kept in the repository; the per-clock figures above come from ``make open-views``.
Before the two further fixes, the same comparison had shown up to 2.8 ps of difference at SS on the hub ports and 3.5 ps at FF on the ring ports.

Not checked
-----------

The timing models were not changed and still relate every port to ring_clk.
The TT corner is opened in the functional mode only (worst setup +213.3 ps and hold +12.3 ps, as at sign-off) and is left out of the table.
A chip-level run with four copies of the block was not made.
