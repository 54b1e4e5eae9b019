Buller-IOC interface specification
==================================

Buller-IOC is the ring stop through which one I/O hub reaches the coherent ring.
A DMA read or write from the hub takes a tracker entry, and its line is snooped by a request flit that travels once around the unidirectional ring.
Every stop merges its snoop response into the flit, and the combined response is resolved when the flit returns to its origin.
Write data then leaves on the data channel, and read data arrives on it.
The chip has four copies of the block, and each is the same layout, so the stop number is a strap input.

This document gives what you see at the ports and registers, fully enough to verify the block from.
Cycle counts are in ring_clk cycles unless a clock is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``ring_clk``
     - in
     -
     - Ring clock, 1.0625 GHz (941.18 ps). The only clock that enters the block.
   * - ``ring_in_req[95:0]``
     - in
     - ring_clk
     - Request channel slot from the upstream stop, one slot per cycle.
   * - ``ring_in_data[303:0]``
     - in
     - ring_clk
     - Data channel slot from the upstream stop, one slot per cycle.
   * - ``ring_out_req[95:0]``
     - out
     - ring_clk
     - Request channel slot to the downstream stop.
   * - ``ring_out_data[303:0]``
     - out
     - ring_clk
     - Data channel slot to the downstream stop.
   * - ``io_req_valid``
     - in
     - io_clk
     - The hub offers a command.
   * - ``io_req_cmd[95:0]``
     - in
     - io_clk
     - Command, see `Hub commands`_.
   * - ``io_req_data[511:0]``
     - in
     - io_clk
     - Write data, byte *i* in bits 8i+7 to 8i.
   * - ``io_req_be[63:0]``
     - in
     - io_clk
     - Write byte enables, bit *i* for byte *i*.
   * - ``io_req_ready``
     - out
     - io_clk
     - The block accepts the command in this cycle.
   * - ``io_rsp_valid``
     - out
     - io_clk
     - A completion is offered.
   * - ``io_rsp_data[511:0]``
     - out
     - io_clk
     - Read data of the line. Not defined for a write completion.
   * - ``io_rsp_tag[15:0]``
     - out
     - io_clk
     - The command's tag.
   * - ``io_rsp_status[3:0]``
     - out
     - io_clk
     - See `Completions`_.
   * - ``io_rsp_ready``
     - in
     - io_clk
     - The hub takes the completion in this cycle.
   * - ``cfg_req``, ``cfg_write``
     - in
     - cfg_clk
     - Register request, and write (1) or read (0).
   * - ``cfg_addr[15:0]``
     - in
     - cfg_clk
     - Byte address. Bits 1 and 0 are ignored.
   * - ``cfg_wdata[31:0]``
     - in
     - cfg_clk
     - Write data.
   * - ``cfg_ack``
     - out
     - cfg_clk
     - Acknowledge, one cycle.
   * - ``cfg_rdata[31:0]``
     - out
     - cfg_clk
     - Read data, valid while ``cfg_ack`` is high. Zero for writes.
   * - ``phase_io``, ``phase_cfg``
     - out
     - ring_clk
     - Divider phase, see `Clocks and phase outputs`_.
   * - ``rst_ring_n``, ``rst_io_n``, ``rst_cfg_n``
     - in
     - async
     - Resets, active low, see `Resets`_.
   * - ``stop_id[5:0]``
     - in
     - static
     - This stop's number on the ring. It must be stable from before ``rst_ring_n`` is released, and changes only under a ring reset, which the stop handles as `A new stop number`_ describes.
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - ring_clk
     - Scan shift enable and chain inputs. Hold ``scan_en`` low in functional mode.
   * - ``scan_out[15:0]``
     - out
     - ring_clk
     - Chain outputs.

Every output is driven by a register, apart from ``scan_out`` in shift mode.

Clocks and phase outputs
------------------------

io_clk and cfg_clk are ring_clk divided by 2 and 4 on the block.
Their rising edges coincide with ring_clk rising edges, and each is high for half a ring_clk period.
A 2-bit phase counter on ring_clk counts 0, 1, 2, 3.
An io_clk edge ends every ring_clk cycle with an odd phase, and a cfg_clk edge ends every cycle with phase 3.

``phase_io`` is high in each ring_clk cycle that ends with an io_clk edge, and ``phase_cfg`` in each that ends with a cfg_clk edge.
Both come from ring_clk registers, run whenever the dividers run, and are held by no domain reset.
The hub and the register master sample them on ring_clk to align their own dividers.
While the dividers are stopped (see `Resets`_) both are low.

In scan shift mode (``scan_en`` high) the dividers are bypassed and every register is clocked by ring_clk.
The pins then run at 200 MHz.

Ring channels
-------------

Both channels are slotted and move one slot per ring_clk cycle with no backpressure.
A flit on ``ring_in_*`` leaves on ``ring_out_*`` after exactly four ring_clk cycles, in the same slot, with this stop's snoop response merged, unless this stop sinks it.
The request slot and the data slot of one cycle travel together, so the data slot's reservation is carried in the request slot.

Request slot
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 95
     - ``valid``
     - The slot holds a request flit. Bits 94 to 14 are meaningful only when set.
   * - 94:92
     - ``opcode``
     - 1 I/O read, 2 I/O write, 3 core read, 4 core read for ownership, 5 writeback, 6 stop reset notice. 0 and 7 are reserved.
   * - 91:86
     - ``origin``
     - Stop number of the requester.
   * - 85:80
     - ``entry``
     - Requester's tracker entry.
   * - 79
     - ``gen``
     - Requester's generation.
   * - 78:33
     - ``line``
     - Line address, physical address bits 51 to 6.
   * - 32:17
     - ``attr``
     - Command attributes, passed through from the hub command.
   * - 16
     - ``home_ack``
     - Set by the home when it orders the request.
   * - 15
     - ``retry``
     - Set by any stop that makes the requester try again.
   * - 14
     - ``hit``
     - Set by any stop whose tracker holds the line.
   * - 13
     - ``req_mark``
     - The request slot is reserved.
   * - 12:7
     - ``req_marker``
     - Stop that reserved the request slot.
   * - 6
     - ``data_mark``
     - The data slot of the same cycle is reserved.
   * - 5:0
     - ``data_marker``
     - Stop that reserved the data slot.

Bits 13 to 0 are meaningful whether or not ``valid`` is set.

Data slot
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 303:302
     - ``kind``
     - 0 empty, 1 read data to its requester, 2 write data from its requester, 3 reserved (the slot is occupied and passes unchanged).
   * - 301:296
     - ``stop``
     - The requester's stop number (the destination of read data, the origin of write data).
   * - 295:290
     - ``entry``
     - Requester's tracker entry.
   * - 289
     - ``gen``
     - Requester's generation.
   * - 288
     - ``half``
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63.
   * - 287:256
     - ``be``
     - Byte enables of the half line. All ones in read data, and ignored there.
   * - 255:0
     - ``data``
     - Half line, byte *i* of the half in bits 8i+7 to 8i.

The header needs no home number, because a home takes write data by requester, entry and generation, which it recorded when it ordered the request.

Ring protocol
-------------

The ring holds I/O stops (copies of this block), caching agents and memory homes.
Each line has one home.
The home is the only place where requests to a line are ordered.

Request flit
~~~~~~~~~~~~

A requester injects its request with ``home_ack``, ``retry`` and ``hit`` clear.
Each stop that the flit passes may set ``hit`` and ``retry``, and never clears them.
The home of the line does the following when the flit reaches it.

* With ``retry`` already set, it ignores the flit.
* With the line busy, it sets ``retry``.
* Otherwise it sets ``home_ack``, records the requester, entry, generation and opcode, and marks the line busy.

A stop other than the home may set ``retry`` only while ``home_ack`` is clear.
The home therefore holds a record exactly for the requests whose combined response comes back as ordered.
The requester sinks its own flit when it returns, one ring circuit after injection, and reads the combined response.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``home_ack``
     - ``retry``
     - Outcome at the requester
   * - 1
     - 0
     - Ordered. A read waits for its data, a write sends its data.
   * - any
     - 1
     - Retried. The entry waits ``RETRY_DELAY`` cycles and injects the request again, rebuilt from the entry.
   * - 0
     - 0
     - No home answered. The command completes with the error status and moves no data.

Home actions
~~~~~~~~~~~~

For an ordered read, the home sends two read data flits to the requester, the halves in either order, and clears the busy mark when it sends the second.
A read for ownership (opcode 4) is the exception: the home keeps the line busy after sending its data, until it orders that owner's writeback of the line, which it orders although the line is busy.
Without this, a write could be ordered and committed while the owner's data is still on its way, and the owner would hold a stale copy.
This block never issues opcodes 4 and 5, and treats them as it treats a core read.
For an ordered write, the home commits the bytes whose enables are set once both halves have arrived, and then clears the busy mark.
A half line is never committed alone.
A home takes a write data flit only when it holds the record for its requester, entry and generation, and passes any other data flit unchanged, so that write data that no home takes comes back to its requester, which sinks it.
A stop reset notice from stop *S* makes every home drop its records of stop *S*, so that a write of which only one half had arrived is never committed, and a read that had not been sent is not sent.

This stop's snoop response
~~~~~~~~~~~~~~~~~~~~~~~~~~

A valid request flit from another stop, with opcode 1 to 5, is compared with every live entry of this stop.
An entry is live from its allocation until it is freed, and owned from the cycle in which its own request returned ordered until it is freed.

* A match with any live entry sets ``hit``.
* A match with an owned entry also sets ``retry``, but only if ``home_ack`` is clear.

A match with an entry that is live but not owned changes nothing else, because the home orders the two requests.
The comparison is made while the flit is in this stop.
For a flit that arrives on ``ring_in_req`` in cycle *t*, an entry that is live (or owned) throughout cycles *t* - 2 to *t* + 2 matches, one that is free throughout them does not, and one that changes within them may or may not match.
A stop reset notice and the reserved opcodes pass unchanged.

Flits of this stop
~~~~~~~~~~~~~~~~~~

This stop sinks, at its R3 stage, every request flit whose ``origin`` is its own number, every data flit of kind 1 whose ``stop`` is its own number, and every data flit of kind 2 whose ``stop`` is its own number (write data that went round the ring with no home to take it).
Its own number is its ``stop_id``, and around a ring reset under which ``stop_id`` changes also the earlier numbers that `A new stop number`_ gives.
It uses a sunk flit only when its generation is the current one, the stop is not quiet (see `Resets`_), and the entry is waiting for it.
Otherwise the flit is dropped.
A slot that is sunk leaves empty unless this stop fills it in the same pass.

Injection and slot reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This stop injects into a slot at R4, on each channel independently, when the slot arrives empty (or was sunk here) and is not reserved by another stop.
A slot reserved by this stop is filled by it, and its mark is cleared.
If this stop has nothing to inject when its own reserved slot arrives empty, it clears the mark.

When a flit has waited more than ``STARVE_LIMIT`` cycles to be injected on a channel, and this stop holds no reservation on that channel, this stop marks the next passing slot that is occupied and not yet marked, with its number.
The wait counts the cycles in a row in which the channel has a flit that it may inject and injects none.
Once that slot has been emptied by its sink, only this stop may fill it.
A stop holds at most one reservation on each channel.
A slot that arrives marked with this stop's own number while this stop holds no reservation (after a ring reset, for example) is unmarked, and is filled or left empty.
A slot marked with one of its earlier numbers (see `A new stop number`_) is unmarked in the same way, whether or not this stop holds a reservation, and never counts as the reservation that it holds.

On a ring of *N* stops with a circuit of *C* cycles, in which every stop follows these rules, a stop that has a flit ready on a channel injects on that channel at least once in every ``STARVE_LIMIT`` + *N* + 2 *C* cycles.
Within one channel, flits of one entry are injected in order (the request before its data, and half 0 before half 1).
Each channel picks one waiting entry at a time, in turn by entry number after the last one picked, as soon as its previous flit is injected or, with none picked, as soon as an entry waits (also while ``INJECT_EN`` is 0).
The picked entry keeps its turn until its flit is injected, so that no entry waits behind more than 47 turns of others.
On the data channel the two halves of one write count as one turn.
Half 1 goes in the first slot after half 0 that this stop may fill, with no other write data of this stop between them.

Generation and stop reset notice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generation bit is carried in every flit that this stop sends.
It flips each time the domains enter a ring reset, so an assertion before they leave it does not flip it again.
After a ring reset, this stop stays quiet for 512 cycles, and first in that period injects a stop reset notice (opcode 6, its number as origin, the new generation, entry, line and attributes zero), followed by a second one when its number changed (see `A new stop number`_).
During the ring reset and the quiet period it sinks and drops every flit addressed to it, so that no flit of the earlier generation is taken, however many resets came close together.
The quiet period covers the longest life of a flit on a ring of at most 16 stops and a circuit of at most 64 cycles, including the waits for the two notices that a new number takes to be injected (448 cycles).
That wait rests on ``STARVE_LIMIT`` holding its reset value of 16, which it does through the quiet period, because the ring reset resets ``CTRL`` and no register request is acknowledged until the quiet period ends.

A new stop number
~~~~~~~~~~~~~~~~~

The stop takes the value of ``stop_id`` in a cold reset and in the first cycle of each quiet period, and names itself by the value taken, in its notices, flits and marks.
A change of ``stop_id`` while ``rst_ring_n`` is low therefore takes effect in the quiet period, and flits of the old number that return during the ring reset are sunk under the old number.
When the number changed, the stop injects a second stop reset notice after the first, with the number of its last ready period as origin and the new generation, so that every home drops its records of that number.
The ready period is the time from the end of a quiet period to the next ring reset.
After a cold reset, which empties the ring, the stop claims no number until its first quiet period and sends one notice only.

Through the ring reset and the quiet period, the stop sinks and drops the flits, and clears the marks, of each of the following numbers:

* its new number;
* the number of its last ready period;
* the numbers of the last three quiet periods that a ring reset cut short, if there were any.

A ring reset under which the number changes therefore leaves no home record, flit or mark of an old number on the ring when the quiet period ends, as one under which it stays the same.
A number that a stop gives up must not be given to another stop before the first stop's quiet period has ended, because until then the first stop sinks that number's flits.

Hub commands
------------

A command is accepted at the io_clk edge that ends a cycle in which ``io_req_valid`` and ``io_req_ready`` are both high.
The hub holds the command until it is accepted.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 45:0
     - ``line``
     - Line address, physical address bits 51 to 6.
   * - 46
     - ``write``
     - 1 for a write of the line under ``io_req_be``, 0 for a read of the line.
   * - 62:47
     - ``tag``
     - Returned with the completion.
   * - 78:63
     - ``attr``
     - Carried in the request flit, unchanged.
   * - 95:79
     - reserved
     - Ignored.

``io_req_ready`` is low while the I/O domain or the whole block is in reset, while the stop is quiet, and while no tracker entry is free.
Otherwise it is high, so that the hub can issue one command in every io_clk cycle.
A command accepted at the io_clk edge at which the I/O domain enters a reset gets no completion (see `Ring reset`_ and `I/O reset`_).
The tracker has 48 entries.

Commands to one line
~~~~~~~~~~~~~~~~~~~~

A command whose line matches a live entry of this stop is accepted, but its request is not injected until every older entry on that line has been freed.
An entry that is freed on the same edge at which the command is accepted does not hold it back.
Commands to one line therefore take effect and complete in the order in which they were accepted.
For example, a read accepted after a write to the same line returns the written bytes.
Commands to different lines are independent, and their completions may come in any order.

Completions
-----------

Every accepted command gives exactly one completion, except where a reset drops it (see `Resets`_).
A completion is offered with ``io_rsp_valid`` and held until the io_clk edge at which ``io_rsp_ready`` is high.
A read completes when both halves of its line have arrived, and a write completes once both halves of its data have been injected.
Completions that are due are picked one at a time, in turn by entry number after the last one picked, and are offered in the order in which they were picked, one per io_clk cycle while the hub takes them.
A pick is made at the ring_clk edge in the middle of an io_clk cycle, from the completions due in the ring_clk cycle before that edge, whenever fewer than two picked completions are waiting to be offered after the io_clk edge that began the cycle.
After a ring reset, entry 0 counts as the last one picked.
While the hub holds ``io_rsp_ready`` low, up to two picked completions therefore wait behind the one offered, and a completion that becomes due during the stall is offered after them.
For example, if the completions of entries 0, 2 and 3 become due while the hub stalls, and that of entry 1 after them, the hub receives them in the order 0, 2, 3, 1.
The entry is freed when the completion is taken.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Status bit
     - Meaning
   * - 0
     - The command was a write.
   * - 1
     - The request was retried at least once.
   * - 2
     - No home answered. No data moved, and ``io_rsp_data`` is not defined.
   * - 3
     - Reserved, zero.

Full rate
---------

The hub port takes one command per io_clk cycle, so a stream of reads alone or writes alone moves one 64-byte line every io_clk cycle, which is 34.0 GB/s.
A mixed stream shares the port at 34.0 GB/s in total.
That is one new entry every second ring_clk cycle, so 48 entries sustain full rate while an entry lives at most 96 cycles.

A write lives for one ring circuit plus about 10 cycles of pipeline.
A read lives for one circuit, the home's memory latency and about 12 cycles of pipeline and completion.
Full rate is therefore specified for a ring circuit of at most 32 cycles (eight stops of four cycles each) and a memory latency of at most 40 cycles, with free ring slots and no retries.
Longer rings or latencies give less than full rate, and never a wrong result.

The 1.2 GHz grade runs ring_clk at 0.833333 ns and io_clk at 1.666667 ns, which gives a full rate of 38.4 GB/s.
A read must still live at most 96 ring_clk cycles, which is 80 ns at 1.2 GHz.
With a 32-cycle circuit and about 12 cycles of pipeline, full rate therefore holds for a memory latency of at most 52 cycles, or 43.3 ns.
The memory latency is a time, so the grade's throughput is checked at 46 cycles (38.3 ns), the 40 cycles (37.6 ns) specified at 1.0625 GHz rounded up to whole cycles at 1.2 GHz.

Registers
---------

A request is held by the master, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, until it sees ``cfg_ack``.
The block raises ``cfg_ack`` for exactly one cfg_clk cycle, and the transfer completes in that cycle.
``cfg_ack`` rises in the second cycle of the request, or in the second cfg_clk cycle after the end of a reset or quiet period that the request waited through.
It never acknowledges in the cycle after an acknowledge, so the master may drop ``cfg_req`` or present its next request in that cycle.
Every address is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 70

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x00B1_0C03 in releases 1.5 to 1.8. Bits 7:0 are the revision: 0x01 up to release 1.1, 0x02 in releases 1.2 to 1.4 (0x00B1_0C02), 0x03 from release 1.5 of the 1.2 GHz grade and release 1.6 of the 1.0625 GHz part on, release 1.7's derivative and every level of release 1.8 included.
   * - 0x0004
     - ``STOP``
     - RO
     - Bits 5:0, the ``stop_id`` strap.
   * - 0x0008
     - ``CTRL``
     - RW
     - Bit 0 ``INJECT_EN`` (reset 1): when 0, no request is injected, and commands are still accepted. Bits 15:8 ``STARVE_LIMIT`` (reset 16, 0 acts as 1). Bits 23:16 ``RETRY_DELAY`` (reset 8). A write takes effect at the cfg_clk edge that begins its acknowledge cycle.
   * - 0x000C
     - ``STATUS``
     - RO
     - Bits 6:0, live entries. Bit 8, the generation.
   * - 0x0010
     - ``READS``
     - RO
     - Reads completed, wrapping at 2\ :sup:`32`.
   * - 0x0014
     - ``WRITES``
     - RO
     - Writes completed.
   * - 0x0018
     - ``RETRIES``
     - RO
     - Own requests of the current generation that returned with ``retry`` outside the quiet period.
   * - 0x001C
     - ``SNOOPS``
     - RO
     - Passing requests that matched a live entry.
   * - 0x0020
     - ``HUB_STALLS``
     - RO
     - Stalled hub cycles (below), wrapping at 2\ :sup:`32`. From release 1.2.

Bits that the table does not name read 0, and other addresses read 0 and ignore writes.
The five counters count in the ring domain and are cleared by a ring reset only.
A completion counts when the hub takes it.
``READS``, ``WRITES`` and ``STATUS`` lag the hub port by 2 ring_clk cycles, as ``HUB_STALLS`` does (below), and ``RETRIES`` and ``SNOOPS`` lag ``ring_in_req`` by at most 5 ring_clk cycles.

Stalled hub cycles
~~~~~~~~~~~~~~~~~~

``HUB_STALLS`` counts the io_clk cycles in which the hub waited on the block.
An io_clk cycle is a stalled cycle when ``io_req_valid`` is high at the io_clk edge that ends it, ``io_req_ready`` is low in it, and the I/O domain's reset register is low throughout it.
The cycles of the quiet period after a ring reset are therefore counted, while no cycle that ends with the I/O domain in reset is counted, nor the cycle that ends at the edge at which the domain leaves reset.
A cycle that ends at the edge at which an I/O reset is applied is counted, since the domain was out of reset throughout it.

The count lags the hub port by L = 2 ring_clk cycles.
A read of ``HUB_STALLS`` whose acknowledge cycle begins at ring_clk edge E returns exactly the number of stalled cycles that ended at or before edge E - 2 since the last ring reset, modulo 2\ :sup:`32`.
Every stalled cycle ends at an io_clk edge, and E is a cfg_clk edge, so a read at E includes the cycle that ended at the io_clk edge before E and not the cycle that ends at E itself.

``HUB_STALLS`` neither counts nor clears while the I/O domain alone is in reset, and a register reset alone leaves it as it is.
A ring reset clears it, and the 256 io_clk cycles of the quiet period then count as stalled cycles if the hub holds a command through them, which is accepted in the first cycle after the quiet period.

Resets
------

The three resets are asynchronous and active low.
Each is synchronized by two registers on ring_clk, which keeps running through every reset, and is applied to its own domain at that domain's next clock edge.
A synchronizer on a divided clock would stop with the dividers in a ring reset, and release its domain late.
A reset pulse must last at least two ring_clk cycles, and a shorter one may be missed.
In releases 1.0 to 1.4 a ``rst_cfg_n`` pulse of two or three cycles can be missed as well, as the table below gives.
The times below count from the edge at which the domain's reset register changes.
That is the third ring_clk edge after a ``rst_ring_n`` edge, 3 to 4 ring_clk edges after a ``rst_io_n`` edge, and 3 to 6 after a ``rst_cfg_n`` edge for a pulse that every release catches.

The register domain's reset register (``cfg_reset``) changes only at a cfg_clk edge, so its edges depend on the divider phase.
Let ``rst_cfg_n`` fall in a ring_clk cycle of phase p, stay low for exactly N ring_clk cycles (N ring_clk edges sample it low) and rise in a cycle of phase q, which is p + N modulo 4.
The ring_clk edge that ends the cycle in which the pin changes is counted as edge 1.
The first cfg_clk edge from edge 3 on is edge a after the fall and edge b after the rise, where a depends on p and b on q as follows.

.. list-table::
   :header-rows: 1

   * - Phase of the cycle in which the pin changes
     - 0
     - 1
     - 2
     - 3
   * - a (from the fall) or b (from the rise)
     - 4
     - 3
     - 6
     - 5
   * - Shortest pulse that releases 1.0 to 1.4 catch, a - 2
     - 2
     - 1
     - 4
     - 3

A pulse of N cycles is caught by every release when N is at least a - 2, because the synchronizer output is then still low at cfg_clk edge a.
For a shorter pulse, the synchronizer output is low only between two cfg_clk edges.
Pulses of 1, 2 and 3 cycles are therefore missed by releases 1.0 to 1.4 in 3, 2 and 1 of the four phases, and a pulse of 4 cycles in none.
In releases 1.5 and 1.6 such a pulse is held as a request until the next cfg_clk edge, which is edge a after the fall and also edge b after the rise, and the reset lasts one cfg_clk cycle.
The edges of ``cfg_reset``, outside a ring reset, are these.

.. list-table::
   :header-rows: 1

   * - Pulse
     - Release
     - ``cfg_reset`` rises
     - ``cfg_reset`` falls
   * - N at least a - 2
     - every release
     - edge a after the fall (3 to 6)
     - edge b after the rise (3 to 6)
   * - N less than a - 2
     - 1.0 to 1.4
     - never
     -
   * - N less than a - 2
     - 1.5 and 1.6
     - edge a after the fall (4 to 6), which is edge b after the rise (3 to 5)
     - edge b + 4 after the rise (7 to 9)

For example, a pulse of two cycles that falls in a phase 2 cycle (a = 6, q = 0, b = 4) is missed by releases 1.2 and 1.4, while releases 1.5 and 1.6 raise ``cfg_reset`` at edge 6 after the fall and lower it at edge 8 after the rise.

Ring reset
~~~~~~~~~~

``rst_ring_n`` resets the whole block except the pass-through path.
The four stages from ring in to ring out keep running, so that other stops' flits pass unchanged, with no ``hit`` or ``retry`` from this stop.
Flits addressed to this stop are sunk and dropped, and slots marked with its number are unmarked.
Flits and marks that this stop decided before its ring domain entered reset, or in its first cycle in reset, can still leave on ``ring_out_*`` up to the second ring_clk edge after it entered reset.
The sequence is as follows.

#. When the synchronized reset asserts, the ring, I/O and register domains are all held in reset.
   The I/O domain enters the ring reset, and ``io_req_ready`` falls, at the first io_clk edge from the third ring_clk edge after ``rst_ring_n`` falls.
   Every command accepted up to that edge is dropped, and a completion can still be taken at it.
   The divided clocks run for at least 16 more ring_clk cycles (four cfg_clk cycles), so that the outputs of the I/O and register domains are quiet.
   They stop at the end of the first phase 3 cycle from the 16th cycle on, so that the last cfg_clk period is whole, and the phase is then 0.
#. When ``rst_ring_n`` is released, the dividers restart at phase 0.
   All three domains leave reset together at the end of the eighth ring_clk cycle after the restart, on an edge where all three clocks rise.
#. The generation bit has flipped, and the stop injects its reset notice, or two when ``stop_id`` changed.
#. For 512 ring_clk cycles (the quiet period) ``io_req_ready`` and ``cfg_ack`` stay low, no request but the notices are injected, and flits addressed to this stop are dropped.
   In the first cycle after the quiet period ends, a command can be accepted, and a register request held through it is acknowledged in the second cfg_clk cycle after it ends.

A shorter pulse still runs the whole sequence, and a new assertion after the dividers restart starts it again.
A new assertion before the dividers stop restarts the drain's 16 cycles, and once they have stopped, they stay stopped until ``rst_ring_n`` is released.
A domain whose own reset input is still low when the sequence ends leaves reset later, at the edge at which a reset of that domain alone would end (3 to 4 ring_clk edges after ``rst_io_n`` rises, 3 to 6 after ``rst_cfg_n``).
All entries are freed.
The registers of ``CTRL`` and the five counters, ``HUB_STALLS`` included, return to their reset values.

Cold reset
~~~~~~~~~~

When ``rst_ring_n``, ``rst_io_n`` and ``rst_cfg_n`` are all low together, the reset is a cold reset.
It does all that a ring reset does, except that it sets the generation to 0.
In addition, the stop empties every slot that leaves it, clearing ``valid``, ``kind`` and both marks at R4 on both channels for as long as the three are low (each sampled on ring_clk through its own synchronizer).
While it lasts, the ring reset sequence is held at the start of its drain, so the dividers keep running and the I/O and register domains are reset with their clocks running, whatever state the block powered up in.
When it ends, the drain runs on as after any ring reset assertion, and the dividers then stop for at least one cycle and restart once ``rst_ring_n`` is released.

Give a cold reset only to every stop of the ring together, because it empties other stops' flits too, with any data in flight.
At power-up it must be held for at least 16 ring_clk cycles with the clock running, so that no flit or mark survives from the power-up state of the pass-through registers.
To reset one stop while the ring runs, keep ``rst_io_n`` or ``rst_cfg_n`` high, so that its ring reset keeps the pass-through as described above.

I/O reset
~~~~~~~~~

``rst_io_n`` alone resets the I/O domain and keeps the clocks running.
While it is asserted, ``io_req_ready`` and ``io_rsp_valid`` are low.
Every entry that was live when it asserted finishes on the ring as if nothing had happened, so a write still writes its line and a read still fetches its line, but its completion is dropped.
A command accepted at the io_clk edge at which the reset is applied is live when the reset asserts, so it finishes on the ring and its completion is dropped.
These entries are freed one per io_clk cycle, lowest entry number first, once each has finished on the ring.
A command can be accepted in the first io_clk cycle after the reset ends, if an entry is free.
``HUB_STALLS`` keeps its value and counts no cycle that ends while the I/O domain is in reset, nor the cycle that ends at the edge at which the reset ends.

Register reset
~~~~~~~~~~~~~~

``rst_cfg_n`` alone resets the register domain.
``CTRL`` returns to its reset value, and ``cfg_ack`` is low while the reset is asserted.
The counters, ``HUB_STALLS`` included, keep their values and go on counting.
A request can be acknowledged from the second cycle after the reset ends.

In releases 1.5 and 1.6, every ``rst_cfg_n`` pulse of two ring_clk cycles or more resets the register domain for at least one cfg_clk cycle, in whichever phase it falls.
A ring_clk register takes the synchronized reset as a request and holds it until a cfg_clk edge asserts the reset.
While the request waits for that edge, and while the reset is asserted, the port acknowledges nothing, so that no write is acknowledged and then undone by the reset.
No request is therefore acknowledged in a cfg_clk cycle that begins at any edge from the third ring_clk edge after the fall up to the edge at which the reset ends.
A write acknowledged in a cycle that begins earlier is overwritten by the reset, as in every release.

Releases 1.0 to 1.4 miss a pulse of one to three ring_clk cycles in some phases (see `Resets`_), and the register domain is then not reset at all, so ``CTRL`` keeps the value last written.
The *Buller-IOC integration notes*, section *Erratum: short register reset pulses*, give the failing case and the workaround.
