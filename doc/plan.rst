Buller-IOC design plan
======================

Buller-IOC is built as one flat block, ``buller_ioc``, in the ASAP7 PDK.
About 29,300 standard cells (the requirements estimated 48,000) and 19 SRAM macros are placed together with no partition, because at this size a partition would add port budgets and a second clock tree without easing placement or timing.
The chip holds four copies of the same layout, one for each I/O hub, and each copy learns its ring position from the ``stop_id`` strap.
What you see at the ports and registers is given in the *Buller-IOC interface specification*.
The figures marked (estimate) rest on the macro's typical-only timing and power view.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 18 18

   * - Unit
     - Module
     - Instance
     - Clocks
     - Memories
   * - Ring stop
     - ``ring_stop``
     - ``u_ring_stop``
     - ring_clk
     - none
   * - Request ingress and write data buffer
     - ``req_ingress``
     - ``u_ingress``
     - io_clk, ring_clk
     - 9 (WDB)
   * - Transaction tracker
     - ``txn_tracker``
     - ``u_tracker``
     - ring_clk, io_clk
     - 2 (payload)
   * - Combined response and snoop responder
     - ``snoop_responder``
     - ``u_responder``
     - ring_clk
     - none
   * - Read return buffer
     - ``read_return``
     - ``u_read_return``
     - ring_clk, io_clk
     - 8 (RRB)
   * - Register port
     - ``reg_port``
     - ``u_reg_port``
     - cfg_clk
     - none
   * - Clock and reset generation
     - ``clock_reset``
     - ``u_clock_reset``
     - all three
     - none

Memories, clock gates and synchronizers appear in the RTL only behind their wrappers.
``ram_2clk_64x64`` holds the macro, ``clock_gate`` holds the ICG cell with its test enable (``ICGx1_ASAP7_75t_R``), and ``sync_2ff`` is the two-register synchronizer.

The tracker has ``TRACKER_ENTRIES`` entries, 48 planned and 32 to 48 accepted.
Each entry keeps its 46-bit line address and its state in flip-flops, so that every entry is compared in one cycle.
The parameter is set once, after the first synthesis, to the value that brings the cell count nearest 48,000 (see `Outline`_).

Memories
--------

Every memory is the two-clock 1R1W register file ``fakeregfile_64x64`` (64 rows of 64 bits, 8.36 by 28 um, every pin on one long edge in M4).
A row is indexed by tracker entry number, so rows 48 to 63 are unused at 48 entries.

.. list-table::
   :header-rows: 1
   :widths: 18 8 30 22 22

   * - Memory
     - Macros
     - Contents
     - Written
     - Read
   * - Write data buffer (WDB), ``u_ingress``
     - 9
     - Eight data macros of 64 bits each (bytes 8k to 8k+7 of the line in macro k), and one macro with the 64 byte enables.
     - io_clk, the whole line in the cycle in which the command is accepted.
     - ring_clk, half a line for each data flit (four data macros and the byte-enable macro).
   * - Read return buffer (RRB), ``u_read_return``
     - 8
     - 64 bits of the read line each, in the same byte order.
     - ring_clk, four macros for each data flit that is sunk.
     - io_clk, the whole line in one cycle, as the completion is offered.
   * - Request payload, ``u_tracker``
     - 1
     - The command fields that the request flit needs and the address match does not (attributes and opcode detail).
     - io_clk, at allocation.
     - ring_clk, when the request flit is built, and again for each retry.
   * - Completion payload, ``u_tracker``
     - 1
     - The hub's tag and the write bit.
     - io_clk, at allocation.
     - io_clk, when the completion is formed.

The payload is split by reader, so the two reads of a transaction never wait for each other and a retry costs one read of the request macro only.
The rows of an entry are written only at its allocation, and the entry is freed only when its completion is taken, which is after the last read of its rows.
No row is therefore rewritten while the other clock still reads it.

Ring stop pipeline
------------------

A flit on ``ring_in_*`` leaves on ``ring_out_*`` after exactly four ring_clk registers, in the same slot, with this stop's snoop response merged.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Request channel (96 bits)
     - Data channel (304 bits)
   * - R1
     - Input register at the west edge.
     - Input register at the west edge.
   * - R2
     - Line address compared with every tracker entry, match vector registered.
     - Destination decoded, sink decided, RRB write started.
   * - R3
     - Snoop response formed from the matched entries and merged. Own returning flit sunk, and its combined response passed to the tracker.
     - WDB read for a flit to be injected into this slot.
   * - R4
     - Output register at the east edge. Own request injected into a free or reserved slot.
     - Output register at the east edge. Write data injected into a free, reserved or just-sunk slot.

The address match has two ports.
One compares the passing request flit in every ring_clk cycle, and the other compares the command being allocated, so that a new command to a line in flight is ordered behind the older entry.
The protocol that decides retry, ordering, slot reservation and the generation bit is in the *Buller-IOC interface specification*, section *Ring protocol*.
The protocol and the tracker pipeline are model-checked in ``model/ring_protocol.m`` and ``model/tracker_pipeline.m``, which ``make model`` runs.

Tracker pipeline
----------------

Each entry holds, in flip-flops, its line, a one-hot state (request, flight, data, done, completing), and the flags owned, write, retried, failed (no home), orphan (I/O reset), tail and blocked with a 6-bit predecessor, two half-line bits and an 8-bit retry delay counter.
Only the live bit has a reset.

An io_clk cycle spans two ring_clk cycles, one that ends without an io_clk edge (E) and one that ends with it (O).
Ring logic acts on io registers only in E and io registers read ring registers only at the end of O, so that every crossing is a plain one-cycle path and no multicycle path is needed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Ring cycles after acceptance
     - Step
   * - 1
     - The entry is allocated. The second match port compares the command's line with every live tail entry, and a match makes the new entry blocked behind it.
   * - 2
     - The WDB row and both payload rows are written on io_clk, and the request becomes pending.
   * - 3
     - A free request slot is taken at R2, and the request payload row is read in the same cycle.
   * - 4
     - The request flit leaves on ``ring_out_req``.

The request builder, the data sender and the completion offer each hold one picked entry and pick the next in turn by entry number after the last one picked (*Buller-IOC interface specification*, sections *Injection and slot reservation* and *Completions*).
A blocked entry is released by the free of its predecessor, and every free broadcasts its entry number, at most one per ring_clk cycle.
With a 32-cycle circuit and a memory latency of 40 cycles a read lives about 86 ring_clk cycles from acceptance to its free, and a write about 48, so 48 entries sustain full rate.
The completion offer picks at the end of the first ring_clk cycle of an io_clk cycle, when it holds no entry or its entry moved into the completion stage at the io_clk edge that began the cycle.
The completion stage takes the entry at an io_clk edge at which it is empty or passes its own completion on, reads the completion payload row and the eight RRB macros there, and passes the completion to the response registers at the next io_clk edge at which they are empty or the hub takes theirs.
While the hub stalls, the offer and the completion stage each hold a picked completion behind the one in the response registers, so the hub receives completions in the order picked, which can differ from the order in which they became due.

Clocking
--------

Only ring_clk enters the block, at the east end of the north edge.
A buffered trunk on M6 and M7 carries it about 146 um (90 um west and 56 um south) to the clock generator at the centre of the core.
There, three clock gates of the same cell drive the three trees.
The ring_clk gate has its enable tied on, the io_clk gate is enabled in every second cycle and the cfg_clk gate in every fourth, both by a 2-bit phase counter on ring_clk.
The divided clocks therefore rise exactly on ring_clk edges and are high for half a ring_clk period.
``scan_en`` drives the test enable of all three gates, so in shift mode every register is clocked by ring_clk and the dividers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 12 14 12 12

   * - SDC clock
     - Source
     - Period (ps)
     - Edges of ring_clk
     - Setup / hold uncertainty (ps)
     - Insertion delay target (ps)
     - Landing window (ps)
   * - ``ring_clk``
     - pin, northeast corner
     - 941.18
     -
     - 30 / 10
     - 350
     - 332.5 to 350
   * - ``io_clk``
     - gate in ``u_clock_reset``
     - 1882.35
     - 1 2 5
     - 55 / 10
     - 420
     - 399 to 420
   * - ``cfg_clk``
     - gate in ``u_clock_reset``
     - 3764.71
     - 1 2 9
     - 110 / 10
     - 420
     - 399 to 420
   * - ``ring_clk`` in shift mode
     - pin, northeast corner
     - 5000
     -
     - 30 / 10
     - not applied
     -
   * - ``io_clk``, ``cfg_clk`` in shift mode
     - gates in ``u_clock_reset``, bypassed
     - 5000
     - divided by 1
     - 55 / 10, 110 / 10
     - not applied
     -

The modes are ``func`` and ``shift``.
The shift mode's SDC holds ``scan_en`` at 1, so that every gate passes every ring_clk edge, and defines ``io_clk`` and ``cfg_clk`` on the gate outputs at the shift rate.
No false path or clock group is set among the three clocks.
A multicycle path is used only where an RTL enable derived from the phase counter guarantees it, and each one has a testbench assertion.

Insertion delay is the mean latency from the ring_clk pin to the clock pins of a clock's registers and macros, at the slow corner.
Each clock must land between 95% and 100% of its target, so that it matches the neighbouring stops.
The divided trees carry about 70 ps more delay after their gates than the ring_clk tree, to meet their longer target.
The divided clocks therefore arrive about 70 ps after ring_clk at every coincident edge.

Skew is at most 80 ps within each clock, and also between launch and capture at every register pair that crosses between ring_clk and a divided clock.
Because a crossing starts 70 ps apart and each clock spreads over up to 80 ps, the crossing registers get their own branches.
Every clock gets two root buffers, one for its crossing registers and one for the rest.
The ring_clk registers of a crossing land about 25 ps later than the other ring_clk registers (near 352 ps), and the io_clk and cfg_clk registers that launch into ring_clk land about 25 ps earlier than the rest of their clock, so that the largest launch to capture difference stays under 80 ps (70.5 ps in run r37, ring_clk to cfg_clk at SS).
Hold from ring_clk to io_clk, which the 70 ps works against, then needs few delay cells.

Each tree is landed on its target twice at the slow corner: once as placed, by pads after its root and the sizes of the root and the last pad, and once more on the legal placement, by those sizes alone.
The routed trees come out earlier than the placement's estimate, by 2 to 8 ps on ring_clk and cfg_clk and by 4 to 14 ps on io_clk, so the aims of the mean insertion delay are 344, 420 and 415 ps, above the middle of each window.

The registers that capture the hub's inputs stay near the mean arrival of io_clk, although the sign-off clock check would let them land up to 94 ps earlier, and an early landing would take hold margin from the inputs without delay cells.
Every other io_clk register captures from ring_clk or launches into it, so landing the 655 port registers (and the 11 macros that they write) early moves the rest of the clock later by about 1.2 times that lead, to keep the clock's mean on its aim.
That rest includes the capture registers of the ring_clk to io_clk crossings, whose difference grows by the same amount.
A 40 ps lead left the hub inputs with 1,555 hold buffers and brought that crossing to 77.0 ps of its 80 ps (record of run r26), so no lead is used.

The macros' clock pins hang on the register trees, not on a tree of their own.
Each has a leaf buffer of its own, fed one level up and sized to land about 10 ps ahead of the registers that launch into the macro, inside the clock's 80 ps skew.
The reason is the macro's 50 ps hold time at every corner, which at FF would otherwise need several delay cells on each of its up to 142 timed inputs (2,698 over the 19 macros).
The write side loses that lead from its setup time, which its period easily gives, and the read side gains it.
The tree builder keeps every macro on the register tree of its clock, so the macros' clock pins stay connected while it runs.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Clock budget
     - Limit
   * - ring_clk insertion delay at SS
     - 332.5 to 350 ps
   * - io_clk and cfg_clk insertion delay at SS
     - 399 to 420 ps
   * - Skew within each clock
     - 80 ps
   * - Launch to capture at a crossing register pair
     - 80 ps
   * - Macro clock pin ahead of its launching registers
     - about 10 ps
   * - Slew at register clock pins, typical corner
     - 60 ps

The ring, hub and register port registers at the ports are clocked near the mean arrival of their clock, as the sign-off clock check requires of port registers.
The project's own scripts measure insertion delay, skew and crossing skew from the routed database.

Resets
------

There are three asynchronous active-low resets, ``rst_ring_n``, ``rst_io_n`` and ``rst_cfg_n``, and each is synchronized in its own domain by ``sync_2ff`` in ``u_clock_reset``.
Registers that need a reset have a synchronous one, because ASAP7 has no scan flip-flop with an asynchronous reset.
Wide data registers that a valid bit qualifies have none.
The R1 to R4 registers have no reset either.
They keep running in a ring reset and are flushed by the incoming flits within four cycles.

``u_clock_reset`` runs the ring reset sequence, which stops the divided clocks at phase 0 and restarts them with all three domains leaving reset on a common edge.
Its counts are the parameters ``DRAIN_CYCLES``, ``START_CYCLES`` and ``QUIET_CYCLES`` of ``clock_reset``.
What each reset does at the ports, and the values of these counts, are given in the *Buller-IOC interface specification*, section *Resets*.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.6 times as wide (east to west) as it is tall.
The core inside it is sized at 53% starting utilization, macros included, and the die adds a margin of 2.16 um (eight rows) on each side that carries the pins and holds no cells.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Quantity
     - Derivation
     - Value
   * - Standard cell area
     - 48,000 cells of about 0.13 um\ :sup:`2`, scan included (estimate)
     - 6,240 um\ :sup:`2`
   * - Macro area
     - 19 x 8.36 um x 28 um = 19 x 234.08 um\ :sup:`2`
     - 4,447.5 um\ :sup:`2`
   * - Placed area
     - 6,240 + 4,447.5
     - 10,687.5 um\ :sup:`2`
   * - Core area
     - 10,687.5 / 0.53
     - 20,165 um\ :sup:`2`
   * - Core height
     - w x h = 20,165 and w + 4.32 = 1.6 (h + 4.32) give h = 111.46 um, rounded up to an even number of 0.27 um rows (414)
     - 111.78 um
   * - Core width
     - 20,165 / 111.78 = 180.40 um, rounded up to 3,341 sites of 0.054 um
     - 180.414 um
   * - Die
     - core + 2 x 2.16 um each way, 1.59:1 after rounding
     - 184.73 x 116.10 um
   * - Utilization
     - 10,687.5 / (180.414 x 111.78) = 10,687.5 / 20,167
     - 53.0%
   * - Macro share of the core
     - 4,447.5 / 20,167
     - 22.1%

The cell count of 48,000 was the plan's estimate.
The first synthesis at 48 entries, the most that the requirements accept, gave 29,317 cells, so ``TRACKER_ENTRIES`` stays at 48 and the planned size is corrected to about 29,300 cells.
No logic is added to reach the estimate.
The floorplan script recomputes the outline from the synthesized netlist by the same arithmetic, at 53% and 1.6:1, so the die is smaller than the table above (see the README for the measured outline).

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Plan
     - First synthesis
   * - Mapped cells
     - 48,000
     - 29,317, of which 6,827 registers
   * - ``TRACKER_ENTRIES``
     - 48
     - 48

Arrangement
~~~~~~~~~~~

::

                   cfg_*, rst_*, stop_id, scan_*                ring_clk
    +-----------------------------------------------------------------+
    | reg_port     tracker entries and match      payload  responder  |
    |-----------------------------------------------------------------|
  W | R1 ---- request and data pipelines ---- clock root ---- R4      | E
    |  sink -> RRB write                         WDB read -> inject   |
    |-----------------------------------------------------------------|
    |  RRB, 8 macros in two rows      |  WDB, 9 macros in two rows    |
    |-----------------------------------------------------------------|
    |  io response registers          |  io request registers         |
    +-----------------------------------------------------------------+
          io_rsp_*, phase_io                 io_req_*

The data flow sets this arrangement.
Commands enter on the east half of the south edge and are written into the WDB above them, whose read side feeds the injection multiplexer next to the ring out registers.
Read data is sunk near the ring in registers and written into the RRB in the southwest, whose read side feeds the response registers on the south edge below it.
The tracker and its payload macros lie between the request pipeline and the ring out edge, where the match vector is needed at R3.
The clock generator sits at the centre of the core, in the gap between the RRB and WDB groups.

The heights follow from the contents.
The southern register strip is 14 um tall.
Its 1,210 registers and their port buffers need only about 6 um at 60% density, and the rest leaves room for repair buffers and keeps the strip's rows beside the macros at the 14 um that the tap placement needs.
The two macro rows abut and take 56 um, which leaves about 42 um for the pipelines, the tracker, the responder and the register port.

The macros keep their pin edges facing each other in pairs, one of each pair mirrored, across a common channel of about 8 um.
Such a channel, 8 by 28 um, holds about 224 um\ :sup:`2` of cells for the input buffers and any hold delay cells of its two macros.
A pair with its channel is 24.7 um wide, and neighbouring pairs stand back to back.
The RRB has two pairs in each row (49.4 um), flush with the west core edge.
The WDB has its data macros in two pairs in each row, flush with the east core edge, and the byte-enable macro alone at the west end of the lower row, its pins facing the open area west of it (57.8 um).
The two groups leave a gap of about 73 um between them, where the clock generator sits.
The two payload macros form one pair at the north edge, 30 um west of the east core edge, which leaves room for the responder.
Rows are cut flush with the macro edges, and the tap script gives a tap to every row piece that has none, because the stock tap placement leaves pieces under 14 um beside a macro without one.
The macros obstruct M1 to M4 only, so wires from the register strip to the macros and the pipelines cross them on M5 to M7.

The ring in and ring out registers (R1 and R4) sit within 30 um of their pins.
The ``phase_io`` and ``phase_cfg`` registers stay next to the clock generator, whose gates they enable, and reach their pins over about 56 um of wire.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 58 10 16

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``ring_in_req[95:0]``, ``ring_in_data[303:0]``
     - 400
     - M4, M6
   * - East
     - ``ring_out_req[95:0]``, ``ring_out_data[303:0]``
     - 400
     - M4, M6
   * - South, east half
     - ``io_req_valid``, ``io_req_cmd[95:0]``, ``io_req_data[511:0]``, ``io_req_be[63:0]``, ``io_req_ready``
     - 674
     - M5, M7
   * - South, west half
     - ``io_rsp_valid``, ``io_rsp_data[511:0]``, ``io_rsp_tag[15:0]``, ``io_rsp_status[3:0]``, ``io_rsp_ready``, ``phase_io``
     - 535
     - M5, M7
   * - North
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``, ``phase_cfg``, ``rst_ring_n``, ``rst_io_n``, ``rst_cfg_n``, ``stop_id[5:0]``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 126
     - M5, M7
   * - Northeast corner
     - ``ring_clk``, at the east end of the north edge
     - 1
     - M7
   * - All
     -
     - 2,136
     -

The south edge is the crowded one, with 1,209 pins on 180.4 um of core width.
The pins alternate between M5 (pitch 0.048 um) and M7 (pitch 0.064 um), so two neighbours on one layer are two pins apart.
The pin placer needs at least one free track between pins of one layer, which on M7 means 0.128 um for two pins, or 0.064 um a pin.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 18 18 16

   * - Edge part
     - Pins
     - Length (um)
     - Spacing (um a pin)
     - Needed at 0.064 um (um)
     - Share used
   * - South, east half
     - 674
     - 90.2
     - 0.134
     - 43.1
     - 48%
   * - South, west half
     - 535
     - 90.2
     - 0.169
     - 34.2
     - 38%
   * - South, whole edge
     - 1,209
     - 180.4
     - 0.149
     - 77.4
     - 43%

Every part of the south edge therefore has about twice the length that its pins need.
On the west and east edges the 400 ring pins spread over the 42 um above the macro rows, one every 0.104 um, on M4 (pitch 0.048 um) and M6 (pitch 0.064 um) alternately.
Each layer then has a pin every 4.4 M4 tracks or 3.3 M6 tracks.
The north edge carries its 126 pins west of the payload macros, and ``ring_clk`` lies within 2 um of the northeast corner.

Timing budgets
--------------

Every port delay counts from the mean clock arrival at the block's registers, which stands for the neighbouring stop's equal insertion delay.
Insertion delay is therefore not charged to a port budget.
Only the 5% OCV on that latency is, late on the launch and early on the capture, which is 2 x 5% x 350 = 35 ps on ring_clk and 2 x 5% x 420 = 42 ps on the divided clocks.
Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF, in both modes, with 5% OCV and extracted parasitics.
The macros have a typical view only, so their timing carries a 10% derate and every figure that rests on it is an estimate.
At SS a register has a clock to output of about 90 ps and a setup of about 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 11 39 30

   * - Path
     - Period (ps)
     - Budget
     - What it covers
   * - Ring pin to R1
     - 941.2
     - 941.2 - 500 - 30 = 411 ps from the mean arrival, less 35 ps of OCV, gives 376 ps.
     - Input buffer, up to 30 um of wire and R1's setup.
   * - R4 to ring pin
     - 941.2
     - 941.2 - 500 - 30 = 411 ps, less 35 ps of OCV, gives 376 ps.
     - R4's clock to output, the output buffer and up to 30 um of wire.
   * - R1 to R2 match
     - 941.2
     - 941.2 - 30 = 911 ps, less clock to output, setup and up to 80 ps of skew, gives about 710 ps.
     - Up to 170 um of buffered wire to the farthest entry and a 46-bit compare fanned out to 48 entries.
   * - WDB read to R4
     - 941.2
     - 911 ps, less 240 ps of macro clock to output (218 ps typical plus 10%), setup and skew, gives about 560 ps (estimate).
     - The injection multiplexer and the wire from the WDB to R4. The macro's early clock adds up to 40 ps.
   * - Hub port to register
     - 1882.4
     - 1882.4 - 750 - 55 = 1077 ps, less 42 ps of OCV, gives 1035 ps.
     - Port buffer, the wire to the southern strip and the register's setup, or the reverse for outputs.
   * - Register port to register
     - 3764.7
     - 3764.7 - 1700 - 110 = 1955 ps, less 42 ps of OCV, gives 1913 ps.
     - Port buffer, wire and setup, or the reverse for outputs.
   * - ``phase_io``, ``phase_cfg`` to pin
     - 941.2
     - 500 ps output delay on ring_clk, as on the ring ports, gives 376 ps.
     - Clock to output, the output buffer and about 56 um of wire from the clock generator.

The asynchronous inputs (the three resets and ``stop_id``) reach only their synchronizers or static logic, and carry a bounded delay of one ring_clk period so that no path is left unconstrained.

Ring hold promise
~~~~~~~~~~~~~~~~~

A minimum input delay of 0 on the ring inputs would let a flit bit change right at the mean clock arrival, and the hold check at R1 charges R1's late latency, the 10 ps hold uncertainty and the early latency of the reference register on top, so each of the 400 ring inputs needed 40 to 50 ps of delay cells at FF.
The stop upstream can promise more, because its ring outputs come from R4 through an inverter and an output buffer.
Its own output hold check, with a minimum output delay of 0, compares R4's launch, 5% early on its latency, plus that path with the clock arrival at the reference register near the mean plus the 10 ps hold uncertainty.
The slack S of that check is how far ring_out's change lies beyond the reference register's early arrival plus the uncertainty, with those charges already taken, so ring_out meets a promise of D = S with no added cell, and a larger promise would need delay cells on ring_out.
The sign-off timing takes the reference register's early arrival there, as OpenSTA does for an output, and S is that timing's slack.

The constraints therefore write ``set_output_delay -min -D`` on ``ring_out_*``, which the sign-off timing checks at each corner, and a minimum input delay of D on ``ring_in_*``.
D is S rounded down to 5 ps, at each corner, from the build of run r32, and the release build of run r37 keeps S above D at every corner.
R4 and the ring_out path are the same in both modes, so D is too.
The hop between the stops gets no credit, since the skew between their clock pins is the chip's and the requirements do not bound it.
Between two copies of this block, the output and input hold checks together leave 78.9 ps at SS, 45.8 ps at TT and 24.5 ps at FF for the downstream stop's clock pin to be later than the upstream one (run r37), as the integration notes derive (section Ring hold promise).
At FF that is less than the 40 ps that charging 5% OCV and 10 ps on each side would suggest, because the output hold check takes R4's and the reference register's early arrivals and charges no OCV between them.
The promise holds only if every stop that drives ring_in promises D in its own sign-off, which the integration notes state as a condition on the ring.

.. list-table::
   :header-rows: 1

   * - Corner
     - S in run r32
     - Promise D
     - ring_out hold slack with D, run r37
     - Worst ring_in hold slack with D, run r37
   * - SS
     - 90.6 ps
     - 85 ps
     - +3.6 ps
     - +65.3 ps
   * - TT
     - 57.3 ps
     - 55 ps
     - +1.2 ps
     - +34.6 ps
   * - FF
     - 39.1 ps
     - 35 ps
     - +3.4 ps
     - +11.1 ps

The flow times both corners in one session, so its repairs take the least promise, 35 ps, on ring_in.
They leave ring_out's hold check to the sign-off timing: the flow's timer reads that check against a reference register picked once for all corners, about 15 ps later at FF than the one that the sign-off timing picks for that corner, and its repair would otherwise pad the 400 paths that meet the promise.

Hold repair
~~~~~~~~~~~

Hold is repaired after the clock tree and again at global route, at both corners in one session, with a 10 ps margin, and the fast corner alone needs it: after repair the worst hold at SS is about 30 ps at sign-off.
The repair may use the kit's hold buffers HB1xp67 to HB4xp67, which give up to 36 ps at FF for 0.10 um2, where BUFx2 gives 15 ps for 0.07 um2.
It aims each end that misses the margin at the margin and pads no end that meets it.
The scan chains are ordered by clock tree leaf once the trees have landed (below), so that a shift path joins two flip-flops on one leaf buffer wherever the chain's leaves allow.
The ring inputs take the ring hold promise.

``make hold-classes`` counts the hold buffers by the worst hold path through each at FF.

.. list-table::
   :header-rows: 1

   * - Path class
     - Hold buffers
     - Area (um2)
     - What sets them
   * - Hub inputs
     - 1,601
     - 120.3
     - A minimum input delay of 0 at io_clk's mean arrival, against the register's hold time, 10 ps of uncertainty and 5% OCV on both latencies, about 40 ps at FF. The router's timer also gives these paths no reconvergence credit.
   * - Register file inputs
     - 553
     - 32.7
     - The macros' 50 ps hold time, less their 10 ps lead.
   * - Shift paths between flip-flops
     - 134
     - 8.2
     - Leaf changes along the chains (357 of 6,829 links).
   * - Between registers
     - 107
     - 6.7
     - Skew between trees and leaves.
   * - Scan ports, ring inputs, register port inputs
     - 166
     - 10.5
     - Minimum input delays of 0, and the ring promise at FF.
   * - All
     - 2,561
     - 178.4
     -

The figures are those of run r37.
A minimum input delay promised by the hub would remove most of the hub inputs' buffers (the integration notes, section Minimum input delay).
Landing the hub input registers early in io_clk would too, but it moves the rest of io_clk later and the ring_clk to io_clk crossings with it (section Clocking).

In shift mode every port keeps its functional budget.
The hub and the register master launch their inputs from their own divided trees in shift mode as well, so the hub and register ports count from the mean arrival of io_clk and cfg_clk, and the ring and scan ports from that of ring_clk, exactly as in the functional mode.
The flow's repairs read the functional constraints alone, and for hold these match the shift constraints exactly.
Both modes reach the same registers through the same gates and trees, every port has the same minimum delay from the same clock's mean arrival, the hold uncertainty is 10 ps in both, and neither mode has a multicycle or false path among the clocks.
Every hold check of shift mode therefore compares the same launch and capture edges as a functional check: a divided clock rises on a ring_clk edge in both modes, and hold compares coincident edges.
The one difference is ``scan_en``, which shift mode holds at 1 and the flow leaves free, so the flow times the scan input and the data input of every scan flip-flop.

Power
-----

The supplies are VDD and VSS.
The grid runs from the M1 and M2 rails through M5 and M6 stripes (5.4 um pitch) and M7 straps (21.6 um) to straps on M8 and M9, which are the block's supply pins.
M8 and M9 carry no signals, so their straps are 2 um wide, the widest that the kit allows, on a 6 um pitch, and each net has a third of each layer.
The M5 stripes cross the macros' M4 supply pins, which the grid must reach in every macro.
Every macro also gets a pair of M7 straps, one a net, over its middle, which join the M6 stripes above it to the M8 straps.
A macro draws about 6.9 mA at the sign-off figure, and without these straps that current ran sideways along the 0.288 um M6 stripes from core straps up to 11 um away.

The chip's bumps form a checkerboard on a 25 um grid, so that each net has a bump every 50 um along rows and columns and every point of the die lies within 25 um of a bump of each net.
The array is centred on the write data buffer, the group of macros that draws the most current, and runs on past the block's edge.
Each bump has a 16 um pad that touches every M9 strap of its net beneath it, so the IR analysis feeds each net at points 2 um apart along those straps under each pad, never along whole straps.
``make power-sources`` writes these points from the floorplan's straps, and the sign-off configuration holds them.

The static drop limit is 3% per rail, 21 mV at the typical corner's 0.7 V, at the workload's power with 0.4 mW for each SRAM macro, 7.6 mW for the 19.
The sign-off command adds that 0.4 mW to the power that the macro's own Liberty gives.
Each clock pin costs 1.345 pJ an edge, on both edges, and the macro leaks 129 uW.
A macro with one clock pin on ring_clk and the other on io_clk therefore draws (1.0625 + 0.53125) GHz x 2 x 1.345 pJ + 0.129 mW = 4.4 mW at full rate, whether or not it is accessed (estimate).
The completion payload macro, with both pins on io_clk, draws 3.0 mW (estimate).
The sign-off figure for the 19 macros is therefore about 18 x 4.4 + 3.0 + 7.6 = 90 mW against the requirement's 7.6 mW.
The grid is sized for the stricter sign-off figure, and every IR result states which macro power it rests on.

.. list-table::
   :header-rows: 1

   * - Static drop, run r19
     - VDD
     - VSS
   * - Sign-off, each macro at its Liberty power plus 0.4 mW (110.4 mW in all)
     - 1.57%
     - 1.61%
   * - ``make ir-drop``, each macro at 0.4 mW (27.7 mW in all)
     - 1.04%
     - 0.75%

After detailed routing, a low-threshold cell off the clock network moves to the regular threshold of the same footprint, so that no wire moves, wherever the setup slack through it stays above 25 ps at SS and the slew on the nets that it drives stays under 190 ps.
In run r37 that moved 1,954 of 4,036 LVT and SLVT cells.
The clock cells keep their threshold, because the trees' landing and the crossings rest on their delays.

.. list-table::
   :header-rows: 1

   * - Standard-cell power, typical corner, workload activity
     - Release 1.0.1 (r25)
     - Release 1.1 (r37)
   * - Clock network
     - 4.203 mW
     - 4.197 mW
   * - Registers
     - 9.440 mW
     - 9.332 mW
   * - Combinational logic
     - 5.199 mW
     - 4.953 mW
   * - Hold buffers
     - 1.265 mW
     - 0.342 mW
   * - Leakage of all standard cells
     - 0.010 mW
     - 0.012 mW
   * - Standard cells in all
     - 20.116 mW
     - 18.837 mW

``make power-groups`` groups the sign-off run's own power table.
The leakage rose by 2.5 uW, because the repair at global route moved 862 cells to a lower threshold for setup, against 141 in release 1.0.1, and 446 SLVT cells remain after the recovery, against 120.
At the typical corner leakage is a thousandth of the standard cells' power, so the recovery gains little there.

Full rate
---------

The hub port takes one command per io_clk cycle, so a stream of reads alone or writes alone moves 64 B every 1.882 ns, which is 34.0 GB/s, and a mixed stream shares the port at 34.0 GB/s in total.
That is one new tracker entry every second ring_clk cycle.
By Little's law the entries sustain full rate while an entry lives no longer than two ring_clk cycles for each entry.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Quantity
     - Arithmetic
     - Value
   * - Line rate
     - 64 B / 1.882 ns
     - 34.0 GB/s
   * - Lifetime allowed at 48 entries
     - 48 x 2
     - 96 cycles
   * - Lifetime allowed at 32 entries
     - 32 x 2
     - 64 cycles
   * - Read lifetime at the specified ring
     - circuit 32 + memory 40 + pipeline 12
     - 84 cycles
   * - Write lifetime at the specified ring
     - circuit 32 + pipeline 10
     - 42 cycles
   * - Entries that the read needs
     - 84 / 2
     - 42

The ring circuit, memory latency and pipeline cycles are those of the *Buller-IOC interface specification*, section *Full rate*.
Full rate there holds for ``TRACKER_ENTRIES`` of 42 or more.
At 32 entries it holds only while the circuit and the memory latency together stay within 52 cycles.

Libraries and layers
--------------------

Signals use M1 to M7, and M8 and M9 carry nothing but the supply straps.
At most 25% of the cells are SLVT.
Sixteen scan chains, each within one clock domain, are stitched by location after global placement and shift at 200 MHz on ring_clk.
Once the clock trees have landed, each chain keeps its flip-flops but takes them in groups by the leaf buffer that clocks them, the groups along a short path from the scan input to the scan output, with each synchronizer's first stage just ahead of its second.
That cut the leaf changes along the chains from 2,870 to 357, the fewest that their leaves allow, and their wire from 21.0 to 12.1 mm.
The cells of the kit that the flow may place are those of the platform less its fractional-drive cells, other than the hold buffers HB1xp67 to HB4xp67 (section Hold repair).

Release 1.2 ECO
---------------

Release 1.2 adds the register ``HUB_STALLS`` and revision 0x02 of ``ID`` (*Buller-IOC interface specification*, section *Registers*) as a functional ECO on release 1.1's routed database.
The RTL, bench and scripts of release 1.1 stay as they are, and make still rebuilds its database exactly.
The RTL and bench changes are the patches ``eco/rtl.patch`` and ``eco/bench.patch``, which ``make eco-sources`` applies to a copy in ``build/eco/src``.
``make eco`` rebuilds release 1.1, synthesizes the patched copy with the release's own script and edits the routed database into the ECO database, and ``signoff/buller_ioc_eco1.toml`` signs it off with the same limits.

Logic
~~~~~

The stall flag is one io_clk register in ``req_ingress``, beside the hub request registers.
It takes ``io_req_valid`` and the registered ``io_req_ready`` at the io_clk edge that ends a cycle, and it has a synchronous reset from the I/O domain's reset register, so it reads 0 after every cycle that ends in reset, the cycle that ends as the reset falls included.
The counter is a 32-bit ring_clk register in ``reg_port``, beside the read data registers.
It adds the flag in the ring_clk cycle that follows each io_clk edge, when the divider phase ``phase[0]`` is low, so it adds each flagged io_clk cycle exactly once, as the four other counters take their io_clk events.
A ring reset clears it.
The read mux takes it at word address 8.

The lag follows from these stages.
A stalled cycle ends at io_clk edge E0, the flag is set at E0, the counter adds it at E0 + 1 and the read data register can take the new count from E0 + 2.
A read sampled at a cfg_clk edge E therefore holds every stalled cycle that ended at or before E - 2, so L is 2 ring_clk cycles.

Every new path is a single-cycle path of the three clocks, so no exception is added.
The flag launches on io_clk and the counter captures at the next ring_clk edge, one ring_clk period later.
The counter launches on ring_clk and the read data registers capture on cfg_clk, like the four other counters.
``io_req_valid`` gains one hold path, to the flag, with the hub ports' minimum input delay of 0.
The ring protocol is untouched, so the protocol models (``make model``) were not run again for release 1.2.

Implementation
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - What the ECO stage (``flow/eco.tcl``) does
   * - Start
     - Copies release 1.1's ``6_final`` database, after checking that its DEF and netlist have the sums of the sign-off run's (``eco/release_1_1.sha256``). The fill is removed.
   * - Difference
     - ``flow/eco_diff.py`` compares the two synthesized netlists. A register is changed where the registers and ports that its inputs depend on differ, or where its name is listed (the read data registers, whose ID bits change). It finds 33 new registers and the 32 read data registers, and copies their input logic from the patched netlist: 304 gates. A copied net reuses an old gate only where the routed block still holds that gate, with the same function and inputs, down to registers and ports, because the layout's repair rebuilt some logic under the old names.
   * - Sweep
     - The read data registers' old input nets are walked back, and every gate left without a load is removed (175 of the 369 cells of that logic in the routed block).
   * - Placement
     - Each new cell starts at the mean of the cells and pins on its nets, and detailed placement legalizes the new cells alone, every start cell locked. No macro, pin or supply shape moves.
   * - Clock
     - Each new flip-flop joins the nearest existing leaf, counting 1 um for each sink that the leaf already drives, among the leaves that the settings name: the counter among the leaves of the crossing branch that feed the four counters into the read data registers, the flag among the io_clk leaves of the hub request registers that launch into ring_clk. A plain ring_clk leaf was estimated to land about 25 ps earlier, which would put the counter to read data pair near 89 ps, and on the crossing leaves that pair measures 65.1 ps at SS (run r41).
   * - Scan
     - Each new flip-flop is a scan flip-flop and goes into a chain of its own clock, ahead of a member on the same leaf and never between the two stages of a synchronizer, in the shortest such chain. Only chains 1 and 2 hold flip-flops of the counter's leaves, so the counter splits between them.
   * - Routing
     - The wires of every net whose pins changed are removed, and global and detailed routing run incrementally, which keeps the other wires where the router leaves them. The sign-off frozen check counts every net that was routed again.
   * - Repair
     - Slew, load, setup (10 ps margin) and hold are repaired in rounds on the routed and extracted ECO, each round legalized and routed the same way, until they are met. Every start cell and every net that the ECO did not touch is held, so the repair sizes and buffers only new cells and changed nets.
   * - Finish
     - Fill, supplies, the final database, parasitics, GDS and the hand-off views, as for release 1.1.

Frozen figures
~~~~~~~~~~~~~~

The sign-off configuration keeps the ports, pins, pin order, outline, the placement of every start cell, the clock tree and the supply straps on M8 and M9 of release 1.1's routed database.
The removed gates and the 33 new clock sinks are listed under ``except``, which ``make eco-frozen`` writes from the ECO stage's own list and ``make signoff`` checks.
Its goals bound the frozen figures from the synthesized difference.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Figure
     - Bound from the difference
     - Limit
   * - Cells added
     - 337 copied cells, and one repair cell for each of the 65 new or changed registers
     - 402
   * - Cells removed
     - The read data registers' old input logic in the routed block
     - 369
   * - Cells resized, cells moved
     - The repair holds every start cell
     - 0
   * - Nets routed again
     - Twice the 634 nets that the ECO connects (535 in the copied logic, and the clock, scan input and scan enable of each new flip-flop), for the neighbours that the router moves
     - 1,268

Release 1.3: the 1.2 GHz grade
------------------------------

The chip's faster bin runs the ring at 1.2 GHz, and every I/O stop on that chip is this grade of the block.
The grade is release 1.2's function, RTL and ID, built anew for the shorter periods inside release 1.1's outline, with the same pins on the same tracks and layers, so its abstract is release 1.2's.
Its port budgets in picoseconds, insertion delay targets and ring hold promise are release 1.1's, because the neighbouring stops and the chip's clock rely on them.
Only the layout inside the outline is new.
``make fast`` builds it in ``build/fast`` from ``fast/fast.mk``, and ``signoff/buller_ioc_fast.toml`` signs it off as the level ``buller_ioc_fast`` with the grade's locked limits.
No RTL change is made for speed.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 18 18

   * - SDC clock
     - Period (ps)
     - Setup / hold uncertainty (ps)
     - Insertion delay target (ps)
     - Landing window (ps)
   * - ``ring_clk``
     - 833.333
     - 30 / 10
     - 350
     - 332.5 to 350
   * - ``io_clk``
     - 1666.667
     - 55 / 10
     - 420
     - 399 to 420
   * - ``cfg_clk``
     - 3333.333
     - 110 / 10
     - 420
     - 399 to 420
   * - ``ring_clk`` in shift mode
     - 5000
     - 30 / 10
     - not applied
     -

The constraints in ``constraints/fast`` are release 1.1's with the ring_clk period of 833.333 ps, which the divided clocks follow.
The shift mode keeps its 5 ns clock, and the static inputs' bound of one ring_clk period follows the new period.

Budgets
~~~~~~~

The budgets are derived as for release 1.1 (section Timing budgets), with the same 500, 750 and 1700 ps port delays and 35 and 42 ps of OCV on the latency.

.. list-table::
   :header-rows: 1
   :widths: 24 38 19 19

   * - Path
     - Budget at 1.2 GHz
     - At 1.2 GHz
     - At 1.0625 GHz
   * - Ring pin to R1, R4 to ring pin
     - 833.3 - 500 - 30, less 35 ps of OCV
     - 268 ps
     - 376 ps
   * - R1 to R2 match
     - 833.3 - 30, less clock to output, setup and up to 80 ps of skew
     - about 600 ps
     - about 710 ps
   * - WDB read to R4
     - 803 ps, less 240 ps of macro clock to output, setup and skew
     - about 450 ps (estimate)
     - about 560 ps
   * - Hub port to register
     - 1666.7 - 750 - 55, less 42 ps of OCV
     - 820 ps
     - 1035 ps
   * - Register port to register
     - 3333.3 - 1700 - 110, less 42 ps of OCV
     - 1481 ps
     - 1913 ps
   * - ``phase_io``, ``phase_cfg`` to pin
     - 500 ps output delay on ring_clk, as on the ring
     - 268 ps
     - 376 ps
   * - ``scan_en`` in the functional mode
     - 833.3 - 300 - 30, for the enable's buffer tree
     - 503 ps
     - 611 ps

Every ring_clk path loses 108 ps against release 1.1, every io_clk path 216 ps and every cfg_clk path 431 ps.

Threshold plan
~~~~~~~~~~~~~~

Release 1.2's routed database, timed with the grade's constraints before any layout of the grade, fails setup at SS in the functional mode on 1,507 endpoints, all within 77 ps, and nowhere else (record r42).
The failing paths are the event counters' incrementers, the scan enable's tree, the tracker's allocation and snoop match, and a few crossings into ring_clk.
No hub, register port or macro path fails, because their slack at 1.0625 GHz covered what the divided clocks lose.
In the kit's SS views a low-threshold gate is about a fifth faster than its regular twin, which covers 77 ps on a few hundred picoseconds of gates.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Cells
     - Threshold
   * - Logic
     - Synthesis maps to the regular and low thresholds, with the leaky twin priced at 0.01 of a cell's area in place of 0.04, so that the late paths start on low-threshold cells and the rest on regular ones.
   * - Paths that still fail
     - The repairs at placement, after the clock trees and at global route may take SLVT. The share aimed at is at most 15% of the cells, so that the 25% limit keeps a margin.
   * - After detailed routing
     - The recovery moves low-threshold cells back to the regular threshold where 25 ps of setup slack and the slew margin remain, as for release 1.1.
   * - R4, its output inverters and the ring output buffers
     - Release 1.1's cells, SDFHx1, INVx1 and BUFx2 in the regular threshold (INVx5 and BUFx3 on the two outputs that had them), set before placement, with the inverters and buffers held, because the ring hold promise rests on their clock to output (section Ring hold promise).

The grade's database (runs r43b and r44, the same layout) has 6.9% of its cells in the low threshold and 1.4% in SLVT, against 5.0% and 1.2% in release 1.2.
Its leakage and power are compared with release 1.2's in the integration notes (section The 1.2 GHz grade).

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - In the grade
   * - Outline, pins, macros
     - Release 1.1's, because no failing path class is a wire across the die, a macro read or a port (record r42). The abstract is the same file.
   * - Power grid and feed points
     - Release 1.1's, with 0.452 mW for each macro in the drop analysis, the stated 0.4 mW scaled with the clock.
   * - Clock
     - The same trunk, generator, trees and aims. The landing runs up to three passes, because the two trees of a clock share the cells above their roots and the grade's local ring_clk root changed size after the crossing tree had landed, which took the crossing tree 14 ps early (record r43). The pads that land the trees are BUFx3 at least, because a BUFx2 on the top net of the io_clk crossing tree gave 202 ps of slew.
   * - Useful skew
     - None beyond the crossing registers' own branches of release 1.1, whose lead stays 25 ps.
   * - Scan
     - Sixteen chains stitched after placement and ordered by clock tree leaf, as in release 1.1. The new placement gives new chains, listed in the integration notes.
   * - Repairs
     - Release 1.1's at placement, after the trees and at global route, with the same margins, and the same hold repair.
   * - Ring hold promise
     - The same 85, 55 and 35 ps at SS, TT and FF. ``make ring-promise`` times it on the routed database at each corner in the sign-off timer's convention before sign-off, and ``make test-ring-promise`` shows it failing on a copy whose R4 flip-flops are SLVT.

If three different, well-founded attempts had left setup failing, the grade's miss would stand with its best figure and the path class that limits it, and the RTL change that would remove it would be named, keeping four stages on the ring's pass-through.
The first two layouts closed setup (record r43), so no such change is needed.

Release 1.4: spare cells in the 1.2 GHz grade
---------------------------------------------

Release 1.4 lays the 1.2 GHz grade out again with spare cell groups, so that a logic fix found after the masks are made can be made in metal and vias alone.
It is the grade's database that tapes out for the chip's 1.2 GHz bin.
Its function, RTL, bench, constraints, limits, outline, pins and port budgets are release 1.3's, its abstract is release 1.2's LEF, and the level keeps its name, ``buller_ioc_fast``.
The figures that the integration notes promise the chip, the ring hold promise and the clock lateness allowed between two grade stops, are kept.
Every new setting enters the flow as a variable whose default leaves release 1.1's flow as it was, and ``fast/fast.mk`` sets them for the grade.

Spare cell groups
~~~~~~~~~~~~~~~~~

A group is a fixed set of unconnected cells, placed together and tied off.
Its mix follows the logic that late fixes need: gates to decode, gate or select, exclusive-or cells for a compare, a count or a parity, flip-flops to hold or delay a state, and a buffer for a longer wire.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cell
     - Threshold
     - In a group
     - Area (um2)
     - Inputs tied
   * - DFFHQNx1
     - regular
     - 2
     - 0.583
     - 4
   * - NAND2x1, NOR2x1
     - low
     - 2 each
     - 0.350
     - 8
   * - NAND3x1, NOR3x1
     - low
     - 1 each
     - 0.321
     - 6
   * - AOI22x1, OAI22x1
     - low
     - 1 each
     - 0.292
     - 8
   * - XOR2x1, XNOR2x1
     - low
     - 2 each
     - 0.700
     - 8
   * - INVx2
     - low
     - 2
     - 0.117
     - 2
   * - BUFx4
     - low
     - 1
     - 0.102
     - 1
   * - TIEHIx1, TIELOx1
     - regular
     - 1 each
     - 0.087
     - the tie-low drives the 37
   * - Group
     -
     - 19
     - 2.552
     - 37

The logic cells have x1 drive or more, because the flow bars the fractional-drive cells from synthesis and repair and a fix is mapped by synthesis onto what the spares offer.
They are low-threshold cells, because a metal-only fix cannot change a threshold or a size, and the grade's paths run at 833 ps.
Four groups give 16 exclusive-or cells, 32 other gates, 8 inverters, 4 buffers and 8 flip-flops, enough for a 16-bit equality compare with its reduction or a small change to a state machine.

Every spare input is on the group's tie-low net, the flip-flops' clock and data pins included, so no spare output toggles and a spare draws only leakage.
A spare flip-flop loads no clock tree and is on no scan chain.
Outputs stay unconnected.
The cells are named ``spare_<group>_<cell>_<index>`` (for example ``spare_07_XOR2x1_1``), and the tie net ``spare_<group>_tie_lo``.

Places and count
~~~~~~~~~~~~~~~~

The goal is that every standard-cell site has at least four groups within 25 um, and that a site within 10 um of a core corner has at least two.
Distances are straight lines from the site's centre to the group's centre.
A 25 um wire and one spare gate cost about 35 to 70 ps at SS, so this reach is what a metal-only fix can afford on the paths that have room for it (integration notes, section Spare cells and metal-only fixes).

A square grid does not meet the goal with a sensible count, because the band south of the macros is 14 um tall and the ring edges and core corners lie far from any interior grid point.
``flow/spare_cells.tcl`` therefore derives the places from the standard-cell regions.
It reads the rows, their fixed cells (taps) and the core from the database.
Candidate places are stretches of three stacked rows that are free for a group's width, every eighth row and every 3 um, and sample points stand for the sites, every fourth row and every 1.5 um along it.
The step picks, each time, the candidate that reaches most points still short of groups, with a reach shortened by 1 um for the spacing of the points, then drops every group that no point needs.
The count follows from the places, 67 groups in the grade's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Region
     - Groups
   * - South band, under the macro rows
     - 11
   * - Channels and edges beside the RRB and WDB macros
     - 17
   * - Centre, between the two macro blocks
     - 15
   * - North area, above the macro rows and around the payload macros
     - 24
   * - All
     - 67

The 67 groups hold 1,273 cells and 171.0 um2, 3.2% of the grade's standard-cell area, and the utilization at the floorplan is 54.0% with them against 53.0% without, inside the same outline.
On the grade's placed and routed database every site has at least four groups within 25 um, and the fourth-nearest lies at most 24.71 um away; in the corner zones every site has two within 25 um, the second-nearest at most 24.52 um away (run r46).
The margin is small by design, so the loss of any one group breaks the goal at some site, which the floorplan check shows.

Each cell of a group sits between two free sites, so that a fix's wires can reach its pins, and a one-site hard blockage keeps each of them free through placement, the clock tree and the repairs.
The blockages are removed after the last legalization, in the step after global routing, so that the fill cells close the rows.
A row with an empty site breaks its n-well, and sign-off's well check found 272 n-wells without a tap on the first layout, which kept them (record r45).

Order in the flow
~~~~~~~~~~~~~~~~~

The groups are placed and fixed after the macros, taps and supply grid and before global placement, as the step ``do-2_5_project_spares`` of the floorplan, so that the placer, the clock trees and the repairs work around them and the router routes their tie nets with the rest.
The spare gates, the tie cells and the tie nets are held with dont_touch, since a timing-driven repair removes a buffer that drives nothing and the threshold recovery would move a low-threshold spare to the regular threshold.
The spare flip-flops are left free, because a held flip-flop stops the clock tree builder, and their fixed places and tied pins give no repair a reason to touch them.

Checks
~~~~~~

The spare cells must not change what the sign-off command proves of the design: the final netlist still equals the synthesized one and the RTL, the structure check finds no undriven or multiply driven net, and the spare flip-flops, whose clock pins are tied low, appear as no failing endpoint in either mode.
The sign-off configuration needs no entry for them.

The floorplan check (``flow/check_floorplan.tcl``) checks the groups on the placed database in CI and on the routed one in ``make signoff`` (``make check-routed``): their count against the step's list, their mix and thresholds, that each cell is fixed on a row's sites, the tie-offs, the held cells, the free sites and the reach, which it measures exactly by sweeping each row's sites.
``make test-check-spares`` shows it failing on a database with a group removed and on one with a spare input left untied.
The scan checks count the spare flip-flops apart, by name, as outside the chains, and fail on any other flip-flop that is on no chain.
Power and static drop include the spares' leakage.

The ring inputs' hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's ring inputs carry 616 hold buffers where release 1.2 needs 67, with 21.1 ps of hold slack at FF.
The paths through those buffers on release 1.3's database were traced back to the repair that placed each buffer (record r45).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Source of the ring inputs' hold buffers
     - Releases 1.1 and 1.2 (r44's rebuild)
     - Release 1.3 (r44)
   * - Repair after the clock trees, to the 10 ps hold margin
     - 0
     - 277
   * - Repair after global route
     - 67
     - 339
   * - All
     - 67
     - 616

The first 277 are needed for the flow's hold margin.
On the path from ``ring_in_req[70]``, for example, the grade's R1 flip-flop clocks 27.2 ps after the reference register at FF against 22.6 ps in release 1.1, and its hold time is 1.1 ps longer, so the path's slack without a hold buffer fell from +11.1 to +7.4 ps, under the 10 ps margin.
The other 339 are the flow's doing.
The repair after global route ran without the hold options of the tree step's repair, so it kept slack in hand at ends that already met the margin, and the ring inputs, half of which sat less than 8 ps above it after the tree step, took one more buffer each.
The same repair placed 1,060 buffers in release 1.1 and 1,087 in release 1.3, most of them at such ends.
The minimum input delay and the corners that the repair reads are not the cause: the flow times the ring inputs with the least promise, 35 ps, which is sign-off's at FF, and its slow corner keeps at least 43 ps there.

The padding is not all excess.
The clock lateness allowed between two grade stops is 10 ps plus the ring outputs' and inputs' hold slack, and the notes publish 110.3, 67.3 and 41.8 ps at SS, TT and FF, which a chip laid out for release 1.3 relies on.
Only the padding above that floor may go.

The grade therefore gives the repair after global route the tree step's hold options (``GLOBAL_ROUTE_HOLD_OPTIONS=1``), and pads the ring inputs on purpose to the floor: ``RING_INPUT_HOLD_RESERVE`` times them against a neighbour that launches that many picoseconds ahead of the promise.
The first layout with spares used a reserve of 14 ps and missed the floor at every corner (record r45), because its outputs kept the promise by only 1.2, 0.3 and 3.5 ps, against 6.8, 8.2 and 10.6 ps in release 1.3.
An unbuffered ring input's slack was there at least 63.9 ps higher at SS and 25.3 ps higher at TT than at FF, so to keep the floors with those outputs the inputs need 35.2 ps at FF (the SS floor: 110.3 - 10 - 1.2 - 63.9), and the flow aims 2 ps past it, a reserve of 27 ps over its 10 ps margin.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grade
     - Release 1.3 (r44)
     - First layout with spares (r45a)
     - Release 1.4 (r46)
   * - Ring-input hold buffers
     - 616
     - 536
     - 553
   * - Hold buffers in all
     - 2,562
     - 2,109
     - 2,110
   * - Ring inputs' worst hold slack, SS / TT / FF
     - +93.5 / +49.1 / +21.1 ps
     - +87.6 / +52.4 / +23.7 ps
     - +111.4 / +69.8 / +38.8 ps
   * - Ring outputs against the promise, SS / TT / FF
     - +6.8 / +8.2 / +10.6 ps
     - +1.2 / +0.3 / +3.5 ps
     - +1.2 / +0.1 / +3.3 ps
   * - Lateness allowed between two grade stops, SS / TT / FF
     - 110.3 / 67.3 / 41.8 ps
     - 98.8 / 62.7 / 37.2 ps
     - 122.7 / 79.9 / 52.1 ps

``make ring-promise`` now also fails where the lateness falls under the figure that the level publishes, and ``make test-ring-allowance`` shows it failing on a copy whose hold buffers are the fastest buffer.

What release 1.4 keeps
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - In release 1.4
   * - Function, RTL, bench, constraints, limits
     - Release 1.3's, unchanged.
   * - Outline, pins, macros, power grid
     - Release 1.3's. The abstract is release 1.2's LEF byte for byte.
   * - Thresholds, R4 cells, clock trees, scan
     - Release 1.3's settings. The new placement gives new scan chains and hold buffers, listed in the integration notes.
   * - Repairs
     - Release 1.3's, with the hold options of the tree step's repair also after global route, and the ring inputs' reserve.
   * - Ring hold promise and lateness between grade stops
     - The same promise, 85, 55 and 35 ps, and at least 110.3, 67.3 and 41.8 ps of lateness, both checked before sign-off.

The next ECO
~~~~~~~~~~~~

The next release is expected to be a metal-only ECO on this database.
The sign-off command judges it by a [frozen] table with ``base_layers``, which keeps every cell in its place, fill included, and names the spare cells that the ECO uses in its exception.
``base_layers`` alone lets a change reroute nets on every metal layer, so the ECO's table also lists in ``layers`` the metal and via layers that it must leave as they are, and the ECO's plan states which masks it changes.

Release 1.5: the register reset fix, as a metal-only ECO on the 1.2 GHz grade
-----------------------------------------------------------------------------

Release 1.5 fixes the register reset erratum of releases 1.0 to 1.4 (*Buller-IOC integration notes*, section *Erratum: short register reset pulses*) in the 1.2 GHz grade, by connecting spare cells of release 1.4's routed database.
Only metal and via masks change.
The function, constraints, limits, outline, pins and port budgets are release 1.4's, except for the held reset request and the ID revision 0x03 (*Buller-IOC interface specification*, sections *Registers* and *Register reset*).
Release 1.2, the 1.0625 GHz part, is not changed, since its fix would move base layers.

The RTL and bench changes are the patches ``eco/cfg_reset.patch`` and ``eco/cfg_reset_bench.patch``, which ``make fast-eco1-sources`` applies on top of the grade's patches in ``build/fast_eco1/src``, so the RTL and bench of releases 1.1 to 1.4 stay as they are.
``make fast-eco1`` rebuilds release 1.4's grade, synthesizes the patched copy with the grade's script, and runs the ECO stage (``flow/metal_eco.tcl``) on the routed grade.
The level is ``buller_ioc_fast_eco1``, signed off by ``signoff/buller_ioc_fast_eco1.toml`` with the grade's locked limits.

The fault
~~~~~~~~~

``rst_cfg_n`` is synchronized on ring_clk, and ``cfg_reset`` takes ``cfg_reset_next`` only at a cfg_clk edge, at the end of a phase 3 cycle.
A synchronizer-low run that has no phase 3 cycle is therefore lost: a pulse of 1, 2 or 3 ring_clk cycles is missed at 3, 2 or 1 of the four phases, and a pulse of 4 at none.
The bench's register reset sweep shows exactly these misses on release 1.4's function (record r47), and the proof on the reset logic finds a counterexample to both of its properties there.

Logic
~~~~~

A ring_clk register without reset, ``cfg_pending``, holds the request:

.. code-block:: systemverilog

   cfg_pending <= ~cfg_released | (cfg_pending & ~cfg_reset);   // ring_clk
   cfg_request  = cfg_pending & ~cfg_reset;
   cfg_reset   <= cfg_reset_next | cfg_request;                  // cfg_clk
   hold         = quiet | cfg_request;                           // the register port's hold input

The register is set in the cycle after the synchronizer output is low and cleared by the first ring_clk edge that sees ``cfg_reset`` high, since the request has then been taken.
A pulse that release 1.4 catches raises ``cfg_reset`` at the same edge as before, and ``cfg_request`` is low once ``cfg_reset`` is high, so its release edge is the same too.
A pulse that only the fix catches is taken at the next cfg_clk edge and released one cfg_clk cycle later.
``cfg_request`` reaches both readers of the reset request: the D input of ``cfg_reset``, and the register port's ``accept`` through its ``hold`` input, so no acknowledge is given while a request waits (review finding M1).
A cold reset sets ``cfg_pending`` through the synchronizer and the first edge that sees ``cfg_reset`` high clears it, so no control output is unknown after power-up or any reset order, which the four-state simulation checks.

Clearing the register in the phase 3 cycle, as first planned, was tried on the ECO database and rejected.
The phase register ``phase_cfg`` sits 18 um from the nearest group, and its output also drives the ``phase_cfg`` port, whose path lost 7.8 ps to the extra load (10.1 to 2.3 ps at SS in the flow's timing), while its hold path into the spare flip-flop, which clocks about 52 ps later on ring_clk's crossing branch, failed by 1.2 ps at FF.
Clearing on ``cfg_reset`` gives the same edges at the ports, which the sweep and the proof check, from a register 3 um from the group.

The ID revision sets bit 0 of read data at word address 0.
Release 1.4's netlist already holds the word-address-0 decode, in bit 1's read mux, whose ID leg is an AO32 of the read strobe and a NOR2 of the address bits.
The new term takes those two nets and joins bit 0's leg of the ``stop_id`` strap and ``CTRL`` ahead of the final OR of the mux, so the ring-domain counters' paths into ``cfg_rdata[0]`` are not lengthened (review finding M2).

Gates from the spares
~~~~~~~~~~~~~~~~~~~~~

``flow/metal_eco.tcl`` finds every net below by query on release 1.4's database and prints it: the synchronizer's second stage and the ``quiet`` and ``cfg_reset`` registers by name, the ``cfg_reset_next`` gate as the one that reads the synchronizer and drives ``cfg_reset`` through its hold buffer, the ``accept`` gate as the one that reads ``cfg_reset_next`` and the inverted ``quiet`` register, and the two read mux legs by their registers and the ports that they read.
The flip-flops store their output inverted (QN), so the spare flip-flop takes the inverse of its next state and its output is ``cfg_pending`` itself.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Function
     - Spare cell
     - Connections
   * - ``cfg_pending``
     - ``spare_65_DFFHQNx1_0``
     - CLK on ``clknet_leaf_116_clock_ring_clk_crossing8379``, D from the AOI22 below, QN is ``cfg_fix_pending``
   * - next state, inverted
     - ``spare_65_AOI22x1_0``
     - not (``cfg_pending`` and not ``cfg_reset``, or the synchronizer's inverted output on B1 and B2)
   * - ``cfg_pending`` inverted
     - ``spare_65_INVx2_1``
     -
   * - ``hold``
     - ``spare_65_NAND2x1_0``
     - the inverted ``quiet`` register and the inverted ``cfg_pending``, into the ``accept`` OR5 in place of the ``quiet`` inverter's output
   * - ``cfg_reset_next`` inverted
     - ``spare_65_INVx2_0``
     -
   * - D of ``cfg_reset``
     - ``spare_65_OAI22x1_0``
     - ``cfg_reset_next``, or ``cfg_pending`` while ``cfg_reset`` is low, into the hold buffer ahead of ``cfg_reset``'s D, which stays on the path
   * - ID term, inverted
     - ``spare_63_AOI22x1_0``
     - not (read strobe and word address 0, or the strap leg on B1 and B2)
   * - strap leg with the ID term
     - ``spare_63_INVx2_1``
     - into the final OR of bit 0's read mux in place of the strap leg

Within ``accept``, which already includes ``cfg_reset``, the hold term takes ``cfg_pending`` rather than ``cfg_request``, which gives the same function with one gate less.
Each function takes the nearest group that still holds the cells that it needs, by the mean distance of the group's cells from the cells that it joins: group 65, 3.0 um from the reset logic, and group 63, 8.0 um from bit 0's read mux.
The spare flip-flop joins the leaf of the synchronizer's second stage and the ``quiet`` register, which launch into the same cfg_clk registers, so its crossing pairs have their skew (review finding P4).
No logic is added to ``scan_en`` or to the ring outputs.
The cells whose outputs the fix replaces stay in place: the ``quiet`` inverter keeps its other loads, and the strap leg's AO32 drives the new AOI22.

Nets, layers and masks
~~~~~~~~~~~~~~~~~~~~~~

The fix changes the pins of 20 nets: 8 new nets, the two groups' tie-low nets, the clock leaf, and nine design nets that gain or lose a pin.
A net that loses a pin loses its wires and is routed anew; a net that only gains a pin keeps its wires, and the router joins the new pin to them.
The changed signal nets keep to M2 to M4, with M1 for the ways into pins.
Every other net keeps its wires, and no cell is added, removed, moved or resized, fill included.
``make fast-eco1-wires`` (``flow/eco_wires.py``) compares the ECO's DEF with release 1.4's and lists the rerouted nets and the layers of the wires and vias that were added or taken away.
The masks that change are M1, V1, M2, V2, M3, V3 and M4; V4 to M9 are unchanged (record r48).

Timing before the change
~~~~~~~~~~~~~~~~~~~~~~~~

``make fast-fix-slack`` times every endpoint of release 1.4's routed grade in both modes at SS and FF and reports the 51 cfg_clk registers that the fix reaches (``cfg_reset``, ``cfg_ack``, the 32 read data registers and the 17 of ``CTRL``).
The figures below are the worst path to each register, in ps, from the rebuild of release 1.4's database (record r48).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Registers
     - Setup, SS, func
     - Hold, SS, func
     - Setup, FF, func
     - Hold, FF, func
   * - ``cfg_reset``
     - 67.1
     - 40.4
     - 247.2
     - 15.2
   * - ``cfg_ack``
     - 29.6
     - 66.9
     - 229.1
     - 29.0
   * - ``cfg_rdata[0]``
     - 67.9
     - 37.3
     - 244.9
     - 19.3
   * - ``cfg_rdata``, worst of 32
     - 36.7
     - 33.4
     - 226.7
     - 11.9
   * - ``CTRL``, worst of 17
     - 58.4
     - 38.7
     - 252.1
     - 18.5

In the shift mode every register has at least 394 ps of setup slack at SS and the same hold slack as in the functional mode.
A spare gate and a few micrometres of wire cost 15 to 40 ps at SS, so every register keeps positive slack, and the worst setup path of the grade, the ``scan_en`` tree at +2.3 ps, is not touched.

Timing after the change
~~~~~~~~~~~~~~~~~~~~~~~

On the ECO (run r49) the grade's worst paths are release 1.4's: setup +2.3 ps at SS on the ``scan_en`` tree, and hold +1.2, +0.1 and +3.3 ps at SS, TT and FF on the ring outputs, whose cells and wires the fix does not touch.
``make fast-eco1-fix-slack`` gives the 51 registers and the spare flip-flop.
The largest change is the hold of ``cfg_reset``, whose new path from the spare flip-flop runs through two spare gates and the hold buffer: 24.5 ps at SS and 9.3 ps at FF, against 40.4 and 15.2 ps before.
``cfg_ack`` keeps +29.5 ps of setup and 59.6 ps of hold at SS, ``CTRL`` at least +53.8 ps of setup, and ``cfg_rdata[0]`` its figures in the functional mode, with 433.8 ps of setup in the shift mode against 494.8 ps.
The spare flip-flop has 506.4 ps of setup and 66.5 ps of hold at SS, and 25.4 ps of hold at FF, and the clock report finds its pair with ``cfg_reset`` 67.1 ps apart at SS, within the 80 ps of a crossing.

Release 1.6: the register reset fix on the 1.0625 GHz part, as a functional ECO
-------------------------------------------------------------------------------

Release 1.6 brings the register reset fix of release 1.5 to the 1.0625 GHz part, by adding cells to release 1.2's routed database.
The part has no spare cells, so the fix places new cells in free sites, where fill stood, and every mask from M1 to M4 may change.
The function is release 1.5's exactly: the RTL is release 1.1's with ``eco/rtl.patch`` and ``eco/cfg_reset.patch``, byte for byte the RTL of release 1.5, and the bench is release 1.2's with ``eco/bench.patch`` and ``eco/cfg_reset_bench.patch`` at the part's periods (941.176, 1882.353 and 3764.706 ps).
``make eco2-sources`` applies them to a copy in ``build/eco2/src``, so the RTL and bench of the earlier releases stay as they are.
The constraints, limits, outline, pins and port budgets are release 1.2's.

``make eco2`` rebuilds release 1.2's database (release 1.1 to run r37's sums, then ``make eco``), checks its DEF, netlist and GDS against the sums that run r49 recorded (``eco/release_1_2.sha256``), synthesizes the patched copy with the release's script, and runs the ECO stage (``flow/reset_eco.tcl``).
Run r41's files, which signed off release 1.2, were not kept, so the start equals release 1.2 in its sign-off figures (the ``record`` check of ``buller_ioc_eco1``) and run r49's sums, and is not shown identical to run r41 byte for byte (review finding F7).
The level is ``buller_ioc_eco2``, signed off by ``signoff/buller_ioc_eco2.toml`` with the part's locked limits.

Gates from the netlist
~~~~~~~~~~~~~~~~~~~~~~

The logic is release 1.5's (section Release 1.5, Logic), built from new cells on release 1.2's netlist, which differs from the grade's.
``flow/reset_eco.tcl`` finds every object below by query and prints it.
Release 1.2 has no inverter on the ``quiet`` register, and its register port holds two ``accept`` terms, an AND5 in the original logic, which drives ``cfg_ack`` and ``CTRL``, and an AND4 in the read logic that release 1.2's ECO copied, which drives ``cfg_rdata``.
Both read the ``quiet`` register's low output, the register request, ``cfg_reset`` and ``cfg_ack``.

A changed net is routed again, and a net whose wires reach M5 would then change the V4 and M5 masks, which the frozen table keeps (review finding F6).
Several nets that the grade's fix used reach M5 here: the ``quiet`` register's output (one M5 jumper), the first net of ``cfg_reset``'s hold chain, ``cfg_reset``'s own output, the strap leg of bit 0's read mux, and the read strobe and word-address-0 decode nets.
The fix therefore joins each reader on an input whose net keeps below M5, and the stage stops with an error if a net that it cuts or joins reaches M5.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Function
     - New cell
     - Connections
   * - ``cfg_pending``
     - SDFHx1, ``u_clock_reset.cfg_pending``
     - CLK on ``clknet_leaf_78_clock_ring_clk_crossing8302``, D from the AO21 below, QN is ``cfg_fix_pending_n``; SI and SE in chain 2
   * - ``cfg_pending`` to the gates
     - INVx2
     - ``cfg_fix_pending``, the request for every gate below
   * - next state
     - AO21x1
     - ``cfg_pending`` and not ``cfg_reset``, or the synchronizer's inverted output
   * - D of ``cfg_reset``
     - AO21x1
     - ``cfg_reset_next`` after the first of its four hold buffers, or ``cfg_pending`` while ``cfg_reset`` is low, into the second hold buffer
   * - ``accept``, original logic
     - NOR2xp33
     - not (``cfg_ack`` or ``cfg_pending``), into the AND5 in place of ``cfg_ack``'s low output
   * - ``accept``, read logic
     - OR2x2
     - ``cfg_ack`` or ``cfg_pending``, into the NOR2 that feeds the AND4, in place of ``cfg_ack``
   * - ID term
     - NOR3xp33
     - not (the read strobe's low side, or either term of the word-address-0 decode)
   * - bit 0's counter leg with the ID term
     - OR2x2
     - into the final OR of bit 0's read mux in place of the leg

With ``cfg_reset`` low, an ``accept`` term that takes ``cfg_ack`` or ``cfg_pending`` blocks exactly when the ``hold`` term would, and with ``cfg_reset`` high ``accept`` is low anyway, so the port behaves as release 1.5's, which the sweep and the equivalence with the patched RTL check.
The request joins ``accept`` on ``cfg_ack``, a cfg_clk register with over 3 ns of setup slack, rather than on the ``quiet`` net, which reaches M5, and the ``cfg_reset_next`` net gains no load (review finding M1).
The request reads ``cfg_reset``'s low output through the register port's existing buffer (``rebuffer6079``), whose net keeps to M3.
The ID term is built from the inputs of the read strobe's inverter and of the decode's NOR2, and joins the leg of the snoop and stall counters, the leg with the most setup slack (110.8 ps at SS) among those whose nets keep below M5.
The strap leg, which release 1.5 used, reaches M5.
The flip-flop holds ``cfg_pending`` itself, not its inverse as the grade's spare does, because the sign-off command's equivalence check pairs registers by name and takes a register of the RTL's name to hold the RTL's value; a first stage that stored the inverse failed ``equiv`` on the 52 registers that read it (record r51).
No logic is added to ``scan_en`` or to the ring outputs, no start cell is removed, and the count of cells is eight: one flip-flop and seven gates.

Places, clock and scan
~~~~~~~~~~~~~~~~~~~~~~

The routed part holds 5,405 um\ :sup:`2` of cells and 4,448 um\ :sup:`2` of macros in a core of 17,109 um\ :sup:`2`, about 57.6% where the floorplan started at 52.5%, so free sites are fewer than at the first layout (review finding F4).
Each new cell takes the row site nearest to the cells that it joins, among sites that hold only fill, within 10 um, and fill that overlaps it is taken out.
Of those sites it takes the nearest on whose pins no wire of another net lies on M1 or M2, so that the router need not move a neighbour, and only where no such site is within reach would it take the one with the fewest such nets and count them as neighbours.
Every new cell found a free site with no wire on its pins, so no neighbour is counted.
The flip-flop's reference point is the synchronizer's second stage, the AO21 sits between the two, and the inverter beside the flip-flop.
After routing, fill closes the sites left beside the new cells.

.. list-table::
   :header-rows: 1

   * - New cell
     - Place (um)
     - From its reference point (um)
   * - ``cfg_fix_reset_gate``
     - 52.002, 68.850
     - 0.55, between the first and second hold buffers
   * - ``cfg_fix_accept_gate_1``
     - 49.410, 90.720
     - 0.01, between ``cfg_ack``'s inverter and the AND5
   * - ``cfg_fix_accept_gate_2``
     - 49.734, 87.210
     - 0.71, between ``cfg_ack``'s inverter and the NOR2
   * - ``cfg_fix_id_read_gate``
     - 46.602, 93.690
     - 1.80, between the strobe's inverter and the decode's NOR2
   * - ``cfg_fix_id_leg_gate``
     - 46.332, 90.180
     - 1.44, between the counter leg and the mux's final OR
   * - ``u_clock_reset.cfg_pending``
     - 59.130, 70.740
     - 6.86 from the synchronizer's second stage
   * - ``cfg_fix_pending_gate``
     - 55.296, 71.550
     - 2.54 from the midpoint of the flip-flop and the synchronizer
   * - ``cfg_fix_pending_inverter``
     - 60.480, 70.740
     - 0.78 from the flip-flop

The flip-flop launches into ``cfg_reset`` and, through ``accept``, into ``cfg_ack``, the 32 ``cfg_rdata`` registers and the 17 of ``CTRL``, and captures from ``cfg_reset``, so it is a crossing register both ways (review finding F5).
Its clock pin joins the ring_clk leaf of the synchronizer's second stage, on ring_clk's crossing branch, whose registers launch into the same cfg_clk registers.
The leaf only gains a pin, so it keeps its wires and gains one branch, an M1 via and an M2 segment, and the router moved one jog of M2 to M4 beside it by 0.072 um (run r52); the clock arrivals of its other 42 sinks, the synchronizer's among them, move by 0.3 ps at most at SS and 0.2 ps at FF in the flow's timing (review finding F3).

The flip-flop is the chains' own scan cell, stitched into the chain of the nearest flip-flop on its leaf whose scan input and scan enable nets keep below M5, ahead of that flip-flop and never after a synchronizer's first stage.
That is chain 2, ahead of ``u_tracker.state[31][4]`` 2.5 um away, at position 347, so chain 2 grows from 479 to 480 and its output is no longer inverted.
The stage writes the new chain list, and the integration notes give it (section Release 1.6).

Nets, layers and goals
~~~~~~~~~~~~~~~~~~~~~~

The fix changes the pins of 20 nets: eight new nets, five that lose a pin and are routed anew (the hold chain's second net, ``cfg_ack``'s two outputs, the counter leg and the scan link that the flip-flop cuts), and seven that only gain one (the synchronizer's output, ``cfg_reset``'s buffered output, the three ID inputs, the scan enable net and the clock leaf).
A net that gains a pin keeps its wires, and the router joins the new pin to them; the changed signal nets keep to M2 to M4, with M1 for the ways into pins, so V4 to M9 keep their shapes, which the frozen table's ``layers`` lists before the run.
``make eco2-wires`` compares the ECO's DEF with release 1.2's apart from the sign-off run: the nets routed again, the cells added against the stage's list, and the layers that changed.

The frozen table keeps ports, pins, pin order, outline, placement and the clock tree, and excepts only the new clock sink, ``u_clock_reset.cfg_pending``, since an added gate changes neither placement nor the tree (review finding F1).
``make eco2-frozen`` writes that name from the stage's list, and ``make signoff`` checks that it is current.
The goals bound the rest (review finding F2): eight cells added, the logic cells and no hold buffer, since every new path keeps at least 32.7 ps of hold at FF in the flow's timing (table below); no cell removed, resized or moved; and 20 nets routed again, the changed nets and no counted neighbour.

Timing before and after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco1-fix-slack`` times every endpoint of release 1.2's routed database in both modes at SS and FF, and ``make eco2-fix-slack`` the ECO's, in the flow's timing with parasitics extracted from the DEF.
The figures are the worst path to each group of registers, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Registers
     - Setup SS func
     - Hold SS func
     - Setup FF func
     - Hold FF func
     - Setup SS shift
     - Hold FF shift
   * - ``cfg_reset``, before
     - 96.0
     - 118.5
     - 306.2
     - 44.7
     - 4277.1
     - 44.7
   * - ``cfg_reset``, after
     - 96.1
     - 103.8
     - 306.2
     - 44.7
     - 4240.4
     - 44.7
   * - ``cfg_ack``, before
     - 93.9
     - 64.3
     - 306.5
     - 35.1
     - 2932.9
     - 35.1
   * - ``cfg_ack``, after
     - 94.0
     - 64.1
     - 306.6
     - 35.1
     - 2932.5
     - 35.1
   * - ``cfg_rdata[0]``, before
     - 81.0
     - 35.6
     - 367.4
     - 23.3
     - 632.2
     - 23.3
   * - ``cfg_rdata[0]``, after
     - 76.5
     - 36.3
     - 367.5
     - 23.7
     - 631.5
     - 23.7
   * - ``cfg_rdata``, worst of 32, before
     - 47.3
     - 9.2
     - 302.9
     - 9.9
     - 489.7
     - 9.9
   * - ``cfg_rdata``, worst of 32, after
     - 43.7
     - 9.2
     - 302.9
     - 9.9
     - 489.9
     - 9.9
   * - ``CTRL``, worst of 17, before
     - 89.8
     - 59.5
     - 318.2
     - 19.6
     - 2478.2
     - 19.6
   * - ``CTRL``, worst of 17, after
     - 89.0
     - 59.6
     - 318.2
     - 19.6
     - 2476.7
     - 19.6
   * - ``cfg_pending``, after
     - 202.8
     - 85.5
     - 404.8
     - 32.7
     - 4509.2
     - 32.7

The worst hold of the read data, 9.2 ps at SS and 9.9 ps at FF, is ``cfg_rdata[4]``'s, which the fix does not reach.
``cfg_rdata[0]`` loses 4.5 ps of setup to the OR2 on its counter leg, and the worst read data register, ``cfg_rdata[24]``, 3.6 ps to the rerouted ``cfg_ack`` nets.
The new flip-flop's own inputs keep wide margins: its D input 450.3 ps of setup at SS from ``cfg_reset`` (cfg_clk to ring_clk) and 48.4 ps of hold at FF from the synchronizer, and its scan input 752.0 ps of setup at SS and 32.7 ps of hold at FF from the chain's previous flip-flop.
Every new path keeps at least 32.7 ps of hold at FF, so no hold buffer is needed.
The part's worst paths are not on the fix's paths: setup +31.4 ps at SS, and the ring outputs' hold against the promise +1.2 ps at TT, whose cells and wires the fix leaves as they are, and the sign-off run of the ECO gives both as release 1.2's (run r52).

Release 1.7: a compact derivative of the 1.0625 GHz part
--------------------------------------------------------

The chip's cost-reduced derivative gives each I/O stop a slot of 160 by 100 um, 16,000 um\ :sup:`2`, against release 1.6's outline of 171.072 by 106.920 um.
Release 1.7 is that derivative: release 1.6's function at the part's clocks, laid out anew from the RTL inside the slot, with its own floorplan, pins, power grid, clock trees, scan chains and spare cells.
Release 1.6 stays the part of the present chip.

The RTL is release 1.6's (the locked RTL with ``eco/rtl.patch`` and ``eco/cfg_reset.patch``), and the bench is release 1.6's (with ``eco/bench.patch`` and ``eco/cfg_reset_bench.patch``) at 941.176, 1882.353 and 3764.706 ps, so ``ID`` reads 0x00B1_0C03.
``make compact-sources`` applies the patches to a copy in ``build/compact/src``.
The constraints of both modes are the part's (``constraints/func.sdc`` and ``constraints/shift.sdc``), and so are the port budgets, the ring hold promise, the insertion windows, the skew limits, the SLVT share, the drop limit, the signal layers and the throughput goals.
The level is ``buller_ioc_compact``, signed off by ``signoff/buller_ioc_compact.toml``, which includes the locked ``signoff/buller_ioc_compact.limits.toml`` (the part's limits with the outline goal at 16,000 um\ :sup:`2` and a goal on the mixed stream).
The settings are in ``compact/compact.mk`` and enter the flow by variables whose defaults stay release 1.1's, so releases 1.1 to 1.6 rebuild as before, and the build folder is ``build/compact``.

Outline from the slot
~~~~~~~~~~~~~~~~~~~~~

At the requirements' 53% starting utilization the netlist below needs a core of about 17,000 um\ :sup:`2` and a die of about 170 by 106.5 um, 13% over the slot, so the slot and the 53% cannot both hold (review finding C1).
The 53% stays the part's figure, which releases 1.1 to 1.6 meet, and the derivative takes its outline from the slot instead.
With ``DIE_SLOT_WIDTH`` and ``DIE_SLOT_HEIGHT`` set, ``flow/floorplan.tcl`` takes the largest die on the row and site grid that fits inside the slot with the 2.16 um pin margin on every side.
The core height is a whole number of row pairs (0.54 um), so that every row pair shares its rails, and the core width a whole number of sites (0.054 um).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Release 1.6
     - Release 1.7
   * - Core inside the margin
     - sized from 53%
     - at most 155.68 x 95.68 um
   * - Core
     - 166.752 x 102.600 um, 17,109 um\ :sup:`2`
     - 2,882 sites x 354 rows, 155.628 x 95.580 um, 14,875 um\ :sup:`2`
   * - Die
     - 171.072 x 106.920 um, 18,291 um\ :sup:`2`, 1.600:1
     - 159.948 x 99.900 um, 15,979 um\ :sup:`2`, 1.601:1
   * - Synthesized cells (scan flip-flops counted), macros
     - 4,535 and 4,448 um\ :sup:`2`
     - 4,588 and 4,448 um\ :sup:`2`
   * - Starting utilization, macros included
     - 52.5%
     - 60.7%, and 62.1% with the spare cells and ring output buffers
   * - Utilization after routing, macros included
     - 57.6%
     - 67.6%, which the floorplan check holds within 1.5 points
   * - Standard-cell area outside the macros
     - 12,661 um\ :sup:`2`
     - 10,428 um\ :sup:`2`

Synthesis with the part's settings gives 29,494 cells, 6,863 of them registers, and 8,445 um\ :sup:`2` with the macros (4,588 um\ :sup:`2` of cells once every flip-flop is counted as its scan twin).
The locked goal bounds only the area, so the floorplan check also holds the die to at most 160.000 um wide and 100.000 um tall and the aspect to 1.6:1 within 1%, the grid's rounding (review finding C3), and it holds the starting utilization to the 62.0% of the level's settings within 1.5 points.

Pins
~~~~

The pins keep their sides, interfaces, order and layers, and ``ring_clk`` its north-east corner, so only their positions along each edge change, and the derivative has a LEF of its own.

.. list-table::
   :header-rows: 1

   * - Edge and interface
     - Pins
     - Stretch
     - Layers
     - Pins per um, release 1.6
     - Pins per um, release 1.7
   * - West, ring in
     - 400
     - 72.2 to 97.7 um, above the macro rows
     - M4, M6
     - 12.3
     - 15.7
   * - East, ring out
     - 400
     - 72.2 to 97.7 um
     - M4, M6
     - 12.3
     - 15.7
   * - South, hub responses and ``phase_io``
     - 535
     - west half
     - M5, M7
     - 6.4
     - 6.9
   * - South, hub requests
     - 674
     - east half
     - M5, M7
     - 8.1
     - 8.7
   * - North, register port, resets, strap, scan and ``phase_cfg``
     - 126
     - 2.2 to 103.0 um
     - M5, M7
     - 1.1
     - 1.3

The ring pins take 200 tracks of each layer in 25.5 um, 38% of the M4 tracks (48 nm pitch) and 50% of the M6 tracks (64 nm pitch).

Floorplan
~~~~~~~~~

Release 1.6's arrangement (two abutting macro rows of 56 um over a southern register band of 14 um) leaves a northern band of 25.48 um once the macros stand on their pin tracks, against 32.6 um in release 1.6, and the gap between the RRB and WDB groups falls from about 59 to 48.4 um.
The payload macros are 28 um tall, so they no longer fit the northern band, and no macro is turned, because its M4 pin edge, its channel and the grid assume release 1.1's orientations (review finding C2).
The northern band holds 3,887 um\ :sup:`2` of free sites, after taps and spare groups.
The logic that release 1.6 places there is set against that area in the table, each unit's synthesized area with its scan flip-flops and with every gate counted to the unit of the registers that it feeds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized area (um\ :sup:`2`)
     - Placed in release 1.7
   * - Tracker entries, match and control (``u_tracker``)
     - 3,139
     - northern band and the gap between the macro groups
   * - Ring pipelines (``u_ring_stop``)
     - 744
     - northern band, at the west and east edges
   * - Register port (``u_reg_port``)
     - 61
     - northern band, under its pins
   * - Responder (``u_responder``)
     - 27
     - northern band
   * - Read return and ingress logic (``u_read_return``, ``u_ingress``)
     - 310 and 270
     - southern band and macro channels
   * - Clock and reset block, port logic
     - 38
     - gap, at the die centre

The band's logic comes to 3,971 um\ :sup:`2`, 102% of the band's free sites, so it cannot stay in the band at a routable density.
The gap between the macro groups (about 2,200 um\ :sup:`2` of rows) takes the rest, and the tracker's entries, which the match reaches from R2 in the band above, spread into it.
Two places for the payload pair were judged at global placement and global route (record r53):

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Overflow at global route
     - Hot spot
     - Worst setup at SS after global route
     - Wire length
   * - A: pair in the upper macro row, back to back with the WDB's first upper macro, southern band 14 um
     - 0
     - 110% of capacity at (87.8, 78.7) um, 0.7% of the die over 100%
     - +14.3 ps
     - 461,255 um
   * - B: pair in the northern band as in release 1.6, southern band lowered to 11.34 um so that the band is 28 um tall
     - 23 edges
     - 122% at (124.3, 76.4) um, 3.5% of the die over 100%
     - +81.2 ps
     - 471,819 um

Arrangement B crowds the ring-out pipeline and the responder between the pair and the east edge, and overflows there, while A leaves the band whole for the tracker and the ring pipelines, so the derivative takes A.
In A the pair stands over the WDB's mask macro and the gap's east end, with its R0 macro back to back with WDB data macro 4, and the request half, which is read when a request flit is built for R4, takes the east place, the completion half, which feeds the hub's response, the west one.
The request macro's pin edge, in the pair's channel at x = 99.85 um, lies about 50 um west and 25 um south of the mean place of the 400 R4 registers, and about 11 um west and 10 um north of that of the 416 R3 registers, which gather beside the WDB's read pins. Its read paths reach 64 endpoints, R4's request registers among them, with at least 368.6 ps of setup slack at SS (``u_ring_stop.request_r4[93]``), and the completion macro's reach 17 hub response registers with at least 1,501.6 ps (run r55).
``PAYLOAD_PLACE`` selects the place, ``north`` by default.

Clocks, power and hold
~~~~~~~~~~~~~~~~~~~~~~

The trunk from the north-east corner to the clock generator at the die centre is shorter than in release 1.6, so the trees reach their insertion windows by the landing step's pads, as in every release.
A chain of pads adds about 25 ps a pad, and the root and the pad after it, which drive one input each, move a tree's mean by a few ps only, so the first layout landed ``io_clk``'s local tree at 428.6 ps against its aim of 421.3 ps.
The derivative also sizes the pad that drives each tree (``CLOCK_TREE_PAD_BUFFERS``), which lands the local trees within 1 ps of their aims (record r54). The crossing trees of io_clk, cfg_clk and ring_clk, whose roots share the cells above them with the local trees, land 8.8, 5.4 and 3.1 ps under theirs, and every clock's routed mean lies inside its window: 336.4, 414.8 and 405.5 ps at SS (run r55).

The grid is release 1.1's: rails on M1 and M2, stripes on M5 and M6 at a 5.4 um pitch, M7 straps at 21.6 um, and M8 and M9 straps at 6 um, which are the supply pins, rebuilt for the outline.
The macros keep their 4,447.5 um\ :sup:`2`, so the same power in 10,428 um\ :sup:`2` of standard-cell area, against 12,661 um\ :sup:`2`, raises the row current density by 21% (review finding C5), and by 28% in the northern band if its logic stayed there.
Release 1.6 dropped 1.70% and 1.60% on VDD and VSS on the sign-off basis, so a rise of 21 to 28% gives about 2.1 to 2.2%, inside the 3% limit, and the stripe pitch stays 5.4 um.
The drop is computed on the routed block, not assumed: 1.76% and 1.82% on VDD and VSS on the sign-off basis, against release 1.6's 1.70% and 1.60%, and 1.14% and 0.98% at 0.4 mW a macro (run r55).
The M9 straps are fed only at the chip's bumps, each net's bumps 50 um apart on a checkerboard centred on the WDB group, the phase of release 1.1, and ``make power-sources`` writes the feed points.

The ring inputs are padded on purpose, as on the grade, so that the clock of a downstream derivative stop may be at least 110.3, 67.3 and 41.8 ps later at SS, TT and FF.
The ring outputs keep release 1.1's flip-flop and inverter, but their port buffer is a hold buffer (HB1xp67) instead of BUFx2: with release 1.1's cells the shorter wires to the east edge left 55 outputs up to 4.8 ps short of the promise at TT, 3 at SS and 2 at FF (record r54).
The scan inputs are padded 4 ps beyond the margin as well (``SCAN_INPUT_HOLD_RESERVE``), because the hand-off timing models leave out the neighbour's port buffer, whose delay the flow and the sign-off command count, and the first io_clk flip-flop of a chain otherwise missed its budget in them by 0.3 ps (record r54).
Hold is repaired as the part's flow does, after the clock trees and after global route, with a 10 ps margin.

Spare cells
~~~~~~~~~~~

The derivative carries spare cell groups from its first layout, with release 1.4's mix, tie-offs, holds and placement goal, except that the two flip-flops of a group are SDFHx1, the scan flip-flop of the chains, with data, scan input, scan enable and clock tied low.
A metal-only fix that uses one can then stitch it into a chain.
The places are derived from the standard-cell regions by ``flow/spare_cells.tcl`` as on the grade, which places 66 groups (172 um\ :sup:`2`): every site has four groups within 24.84 um, and every site within 10 um of a core corner two within 24.52 um.
The scan stitch, the chain check and the chain list leave the spare flip-flops out.

Release 1.8: the stop number kept through a ring reset
------------------------------------------------------

``stop_id`` may change while ``rst_ring_n`` is low.
Up to release 1.7 the ring stop named itself by the live pin, in its notice, in the sink decode at R1, in the decode of its own marks and in the flits and marks that it made.
A change under a ring reset therefore left the home records, flits and marks of the old number on the ring, and a line whose write was ordered before the reset stayed busy at its home for good.
Release 1.8 keeps the numbers that the stop has used, as the specification's section A new stop number states, and lays out the part, the grade and the derivative anew from that RTL.

Logic
~~~~~

``eco/stop_id.patch`` changes ``ring_stop`` and ``txn_tracker`` and their connection in ``buller_ioc``.
Registers on ring_clk hold the numbers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Loaded with
     - When
   * - ``stop_number``
     - ``stop_id``
     - In a cold reset and in the first cycle of a quiet period
   * - ``stop_old``
     - ``stop_number``
     - In the ready period, and ``stop_id`` in a cold reset and in the first quiet period after it
   * - ``stop_cut``, three numbers
     - ``stop_number``, shifted in
     - In the first cycle of a ring reset that cuts a quiet period short, and ``stop_number`` into all three in the ready period
   * - ``named``
     - 1
     - In the first cycle of a quiet period, and 0 in a cold reset

Every flit and mark that the stop makes carries ``stop_number``, and the R1 decode of own request flits, own data flits and own marks compares each number with all five, once ``named`` is set.
Outside a ring reset and its quiet period the five are equal.
The strap may change at any time while ``rst_ring_n`` is low, and the fall reaches the sequencer only three cycles later, so ``stop_number`` takes the pin once, in the first quiet cycle, when it has been stable since the release, and keeps the old number through the ring reset, so that flits that return then are sunk under it.
``stop_old`` keeps the number of the last ready period through any run of ring resets.
A quiet period's number makes only its notices and a mark on the request channel, which come back within a circuit of at most 64 cycles.
A ring reset lasts at least 25 cycles and the quiet period after it at least one, so three further cuts take at least 78 cycles, and the three ``stop_cut`` numbers keep a cut number for that long.
After a cold reset, which empties the ring, the stop claims no number until its first quiet period, where ``stop_old`` takes the pin as well, so one notice is sent.
Read data is used only when it is addressed to ``stop_number``.
A mark of any number other than ``stop_number`` is cleared when it passes and never taken for the reservation that the stop holds, so a stale mark that comes back while the stop holds a reservation under its new number cannot make it reserve a second slot.
The tracker's second notice flag is set by the ring reset like the first, and while ``stop_old`` differs from ``stop_number`` it requests a notice once the first one is taken, whose origin the ring stop takes from ``stop_old``.
Both notices go in the quiet period, and the second can wait as long as the first, one ``STARVE_LIMIT`` + *N* + 2 *C* wait each (160 cycles on a ring of 16 stops and a 64-cycle circuit), so the longest flit life grows from 288 to 448 cycles, inside the 512-cycle quiet period.

The change adds 36 flip-flops (the numbers, ``named``, a copy of ``quiet``, the second notice flag and its R3 copy, and the two stale-mark flags at R2) and 24 six-bit comparisons.
The decode stays in the R1 to R2 cycle, whose paths start at the input registers and end at single flip-flops, and the origin multiplexer adds one gate to the R3 to R4 path of six bits of the request channel.

Layouts
~~~~~~~

The part, the grade and the derivative share this RTL, so each is laid out anew from it with its own settings, and no ECO stage is run.
The bench is release 1.6's with ``eco/stop_id_bench.patch``, which adds the test ``stop_id_change``.
``ID`` stays 0x00B1_0C03, so software cannot tell release 1.8 from releases 1.5 to 1.7.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Level
     - Build folder
     - Settings
   * - ``buller_ioc``
     - ``build/part``
     - Release 1.1's, with release 1.1's core of 3,088 sites by 190 rows (``CORE_OUTLINE``), 53.0% at the floorplan, release 1.1's ring output flip-flop and inverter with an HB2xp67 port buffer, and clock pads of BUFx3 and larger
   * - ``buller_ioc_fast``
     - ``build/fast``
     - Release 1.4's, with the part's core (``CORE_OUTLINE``), 53.1% at the floorplan, and ``io_req_valid`` padded 20 ps beyond the hold margin
   * - ``buller_ioc_compact``
     - ``build/compact``
     - Release 1.7's, with a clock tree's root kept after its first landing where its pads can land it, and io_clk aimed at 415 ps

Synthesis of the new RTL maps 4,627 um\ :sup:`2` of cells with their scan twins (4,638 um\ :sup:`2` on the grade's thresholds), which at 53% rounds the part's and the grade's core up by one row pair. Both keep release 1.1's core, so their outline, pins, supply straps and abstract stay those of releases 1.1 to 1.6, at 53.0% and 53.1% starting utilization. Record r57 gives the reason for each other setting.
