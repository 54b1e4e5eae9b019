Buller-IOC integration notes
============================

Buller-IOC is a hard block, ``buller_ioc``, placed four times on the chip, once beside each I/O hub.
Every copy is the same layout, and you tell the copies apart by the ``stop_id`` strap.
The ports and their behaviour are given in the *Buller-IOC interface specification*, and the floorplan, clocks and budgets in the *Buller-IOC design plan*.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - Routed database
     - The block after routing, with its supply straps and pins.
   * - GDS
     - The merged layout, macros included.
   * - LEF
     - The abstract, with pins on the die edge and the M8 and M9 supply straps as pins.
   * - Liberty
     - One timing view for each corner (SS, TT and FF), each written in a session with that corner alone.
   * - Netlist
     - The final netlist, scan chains stitched.
   * - SPEF
     - Parasitics for each corner.
   * - SDC
     - One file for each mode, ``func`` and ``shift``.
   * - Inter-clock arrival report
     - For every path between ring_clk and io_clk or cfg_clk, the difference between launch and capture clock arrival, and the insertion delay of each clock.

Ring connection
---------------

Connect ``ring_out_req`` and ``ring_out_data`` of each stop to ``ring_in_req`` and ``ring_in_data`` of the next stop downstream, bit for bit.
The ring is unidirectional, with ring in on the west edge and ring out on the east edge.
One hop of wire must fit inside the 500 ps input and output delays.
When both stops use their whole budget (411 ps each after the 30 ps uncertainty), the hop keeps 941.2 - 30 - 2 x 411 = 89 ps at SS.
The ring registers sit within 30 um of their pins, so each stop uses far less than its budget, and the rest goes to the hop.
Time the hop at the chip with the blocks' Liberty views and both stops' clock arrivals.

Strap ``stop_id[5:0]`` of each copy to its own stop number.
The number must be unique on the ring and stable before ``rst_ring_n`` is released.

Clock
-----

Only the phase-locked ring_clk reaches each stop, on the ``ring_clk`` pin at the northeast corner.
The block makes io_clk and cfg_clk itself.
Its ring_clk insertion delay lands between 332.5 and 350 ps at SS, so that it matches the neighbouring stops.
The port budgets count from that mean arrival, so the chip tree must deliver ring_clk to the four pins with equal phase, and any difference between neighbours is taken from the hop.
Read the measured insertion delays in the inter-clock arrival report.

The I/O hub and the register master run their own divided clocks from the same ring_clk.
Align their dividers by sampling ``phase_io`` and ``phase_cfg`` on ring_clk.
A high ``phase_io`` means that the ring_clk edge ending that cycle is an io_clk edge, and a high ``phase_cfg`` the same for cfg_clk.
Both are low while the block's dividers are stopped in a ring reset, and they run again before the quiet period ends, so the hub and the master can align while ``io_req_ready`` and ``cfg_ack`` are still low.
The phase outputs are timed like the ring outputs, with 500 ps of output delay on ring_clk.

Resets
------

Drive ``rst_ring_n``, ``rst_io_n`` and ``rst_cfg_n`` from the chip's reset logic, asynchronously and active low, with ring_clk running.
Hold each one low for at least two cycles of its domain's clock, so that its synchronizer sees it.
``rst_ring_n`` resets the whole stop while its pass-through path keeps the ring running, so you may reset one stop while the others carry traffic.
``rst_io_n`` and ``rst_cfg_n`` each reset only their own domain.
At power-on, assert all three together, and release them in any order once ring_clk is stable and ``stop_id`` is set.
The hub must then wait for ``io_req_ready`` and the master for ``cfg_ack``, which stay low until the quiet period ends.

Supply
------

VDD and VSS come out as straps on M8 and M9, which are the block's supply pins.
Land the chip grid on the M9 straps at points about 50 um apart, which is where the block's IR analysis feeds it.
The block holds its own static drop within 3% per rail, which is its share of the chip's limit, and the chip grid's drop adds to it.
Signals use M1 to M7, so chip wiring crosses the block only on M8 and M9 where the straps leave room.

Scan
----

The block has 16 scan chains, on ``scan_in[15:0]`` and ``scan_out[15:0]``, each within one clock domain.
Raise ``scan_en`` to shift at 200 MHz on the ``ring_clk`` pin.
It bypasses the dividers, so every register is clocked by ring_clk.
Hold ``scan_en`` low in functional mode.
