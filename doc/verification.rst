Buller-IOC verification
=======================

The block is verified by one SystemVerilog testbench, ``buller_ioc_tb``, which drives a single ``buller_ioc`` (instance ``dut``) through its ports and checks it against a transaction-level reference model.
The bench is written from the Buller-IOC interface specification alone.
It reads no signal inside the design, uses no DPI, writes no files and overrides no parameter.
Beside it, the project runs its own checks on the RTL, the netlist and the layout, described under `Own checks`_.

Testbench
---------

The bench consists of three files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/buller_ioc_model.sv``
     - Package ``buller_ioc_model_pkg``: flit and command formats, the register map, the line memory, one record per accepted command, and the reference model (completions, same-line order, snoop rules, entry binding, write data and counters).
   * - ``tb/buller_ioc_ring.sv``
     - Package ``buller_ioc_ring_pkg``: the slot injector with the reservation rules, the memory home, the caching agents, the upstream I/O stop and the 28 cycles of ring outside the block.
   * - ``tb/buller_ioc_tb.sv``
     - Module ``buller_ioc_tb``: the clock, the hub, the register master, the cycle loop, the port checks, the concurrent assertions, the thirteen tests and the watchdog.

ring_clk comes from ``+period_ns`` (0.941176 by default).
In every ring_clk cycle, a quarter period after the rising edge, the bench samples every output, checks it, steps the ring model and drives the inputs for the next edge, so that no input moves near an edge.
The hub keeps its own io_clk divider and the register master its own cfg_clk divider.
Both start out of step with the block and are corrected only from ``phase_io`` and ``phase_cfg`` as sampled on ring_clk, and the hub aligns again after every ring reset.
The gated clocks of the hub and the master drive the concurrent assertions.

The ring has eight stops of four cycles each, so a circuit is 32 cycles.
``ring_out_*`` enters a 28-slot pipeline and comes back on ``ring_in_*`` 28 cycles later.
Every stop outside the block follows the same injection and reservation rules as the block.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Position
     - Stop number
     - Role
   * - 0
     - ``stop_id`` (5 by default, 0 in cfg_reset, 24 in fairness, 63 in workload, drawn in random)
     - The block.
   * - 1
     - 17
     - Caching agent downstream of the block and ahead of the home. It sees the block's requests before ``home_ack`` is set.
   * - 4
     - 20
     - Memory home of every line whose top six bits are not 0x3F. It orders requests, retries those to a busy line, returns read data after a set memory latency, takes the write data for which it holds a record and passes any other data flit, commits a write once both halves have arrived, and drops its records of a stop when that stop's reset notice passes.
   * - 6
     - 22
     - Caching agent whose requests reach the block before the home.
   * - 7
     - 23
     - Upstream I/O stop, which can fill every free slot on both channels.

The home's memory latency is 40 cycles by default, the latency for which the interface specification states full rate.
The ring_reset run uses 60 (and 90 for one phase), basic uses 1 for part of the run, and random draws it from 0 to 60.
Lines whose top six bits are 0x3F have no home.
The caching agents issue core reads, reads for ownership and writebacks to lines that the hub has in flight, answer snoops on their own lines, and write back the lines they own.

The reference model keeps one record per accepted command and predicts its completion.
Read data is expected to equal the home's memory at the cycle in which the home ordered the read.
The home checks every write that the block commits against the command's data and byte enables.

Every run starts from power-up.
All 28 outside slots then hold random flits and marks, and the block's own power-up output enters the ring as well.
All three resets are held low for 40 cycles with the dividers running (a cold reset), while the outside stops stay idle and empty the slot they send on.
``rst_ring_n`` is then held low until the dividers have stopped and is released at a random point within a cycle.
From 8 cycles after the cold reset ends until the block leaves reset, ``ring_out_*``, ``ring_in_*`` and the whole outside ring must be empty, because nothing may be injected in that time.
The block leaves its quiet period at cycle 603 in every run.
Each run ends by draining the hub and the ring, reading the counters and accounting for every command.

Running the bench
-----------------

The sign-off command runs the twelve runs listed in the design description and judges them.
It takes twelve runs at most, so the basic run also covers the cases of ``+test=no_home`` and the snoop run those of ``+test=same_line``, which you can still run alone by hand.
Its bench, coverage and mutant checks are run with ``signoff run signoff/buller_ioc.toml --only design,bench,coverage,mutants``.

For a run by hand you build the bench with Verilator, adding the model of the clock-gate cell ``ICGx1_ASAP7_75t_R`` in ``tb/models/icg_model.v``:

::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top buller_ioc_tb -o sim \
      tb/buller_ioc_model.sv tb/buller_ioc_ring.sv tb/buller_ioc_tb.sv rtl/*.sv \
      tb/models/fakeregfile_64x64.sv tb/models/icg_model.v
    obj_dir/sim +test=basic +period_ns=0.941176

The model writes the cell's latch with an edge list.
Note that an ``always_latch`` with a non-blocking assignment makes Verilator report two faults that are not in the design (see `Faults found in the RTL`_).

The bench takes these plusargs besides ``+test``: ``+seed=N`` (random stimulus), ``+trace_from=N +trace_to=M`` (one line per cycle with the ports and both ring channels) and ``+cycles=N`` (the watchdog's cycle limit, 60,000 by default).

``make bench-seeds`` runs ``+test=random`` with seeds 1 to 50 in the four-state simulator and in a Verilator build made with the options above, four runs at a time (``THREADS``), and fails if any run fails.
It writes ``build/own_checks/bench_seeds/summary.txt`` and ``summary.csv``, with the seed, the simulator, the verdict, the longest retry wait with its bound and the first error of each run.
``BENCH_SEEDS_FIRST`` and ``BENCH_SEEDS_LAST`` change the range, and ``SEED_SIMULATORS`` picks ``four-state``, ``verilator`` or both.
A sweep takes about two minutes, most of it the Verilator build.

Runs
----

The cycle counts are those of the last sign-off run of the part, in Verilator 5.046, with the bench of release 1.8, which the level's twelve runs take as ``part/design.json`` lists them.
Every run begins with the power-up described above.

.. list-table::
   :header-rows: 1
   :widths: 18 72 10

   * - Plusargs
     - What it covers
     - Cycles
   * - ``+test=basic``
     - Register values after reset, single reads and writes, read after write, 16 reads with a memory latency of 1 (read data ahead of the ordered request), 60 mixed commands with ``io_rsp_ready`` high 60% of the time, read-back and counters. Then the cases of ``+test=no_home``: reads and writes to lines with no home (status bit 2, no write data injected), mixed with homed lines, and three commands to one such line.
     - 1,995
   * - ``+test=snoop``
     - 600 commands on 48 lines while both agents send core reads, reads for ownership and writebacks to lines in flight, before and after ``home_ack``. At least 3 certain retries and 3 certain hits after ``home_ack`` are required. Then the cases of ``+test=same_line``: write then read, three commands to one line, 20 commands to one line, and 22 completions taken on the io_clk edge that accepts the next command to the same line, with and without completion backpressure.
     - 8,655
   * - ``+test=retry``
     - Lines held busy at the home with ``RETRY_DELAY`` 8, 40, 0, 200 and 255. 48 commands on lines held busy for 400 cycles at ``RETRY_DELAY`` 40, so that every entry is retried. Lines owned by the near agent (retry before the home) and by the far agent (home busy). Status bit 1 and ``RETRIES``.
     - 3,423
   * - ``+test=full +hub_stalls``
     - ``INJECT_EN`` 0 with 60 commands offered. Exactly 48 are accepted, ``io_req_ready`` goes low, ``STATUS`` reads 48 and no request reaches the ring. The upstream stop then sends both halves of current-generation read data to all 48 entries before any request is injected. The full tracker is drained one completion at a time, and read data is sent again to the 48 finished entries while their completions are held.
     - 21,796
   * - ``+test=fairness``
     - The upstream stop fills every free slot, with ``STARVE_LIMIT`` 16, 0 (acts as 1), 60 and 255. Then the far agent floods the request channel while the upstream stop runs at ``STARVE_LIMIT`` 1, and after that the upstream stop injects into 30% of the slots. Slots reserved by other stops then reach the block empty on both channels.
     - 15,267
   * - ``+test=starve_reserve``
     - ``STARVE_LIMIT`` 255, with the upstream stop filling every request slot with reads to lines with no home and every data slot with write data that no home takes. Two writes and two reads are sent one at a time, because a stop refills the slots of its own returning flits and would not wait again. Every request and every half of write data waits past the limit, reserves a slot and fills it (longest waits 291 and 293 cycles against the bound of 337). The run requires a wait of at least 256 cycles and a filled reservation on each channel.
     - 3,579
   * - ``+test=ring_reset``
     - Reads in flight at a memory latency of 60, a ring reset in mid-traffic, and a read to a new line accepted in the first cycle the port opens. A register read pending through the reset and the quiet period. A second reset during the quiet period, a new assertion before the restart and one in the eight cycles after it. A ring reset between the halves of a write while the upstream stop fills every data slot. Two ring resets 10 and 40 cycles into a read, at memory latencies of 90 and 40. Read-back, ``CTRL`` and counters after the resets.
     - 8,206
   * - ``+test=io_reset``
     - An I/O reset in mid-traffic, one with completions held back, and four short pulses (3 to 5 cycles) with completions waiting. An I/O reset while all 48 entries wait to retry (``RETRY_DELAY`` 200). A command is accepted right after each reset. Dropped writes must still reach memory and dropped reads must still fetch their line, which the read-back confirms.
     - 5,551
   * - ``+test=cfg_reset +cfg_reset_sweep``
     - The register map (every register, the ``CTRL`` masks, writes to read-only registers, six unmapped addresses, ignored address bits). A register reset during traffic with a request pending, an access right after it, ``CTRL`` back at its reset value and the counters kept.
     - 4,399
   * - ``+test=stop_id_change``
     - A ring of 64 cycles with the home one stop downstream. Phase 1: the block is stop 21, a write is ordered, ``rst_ring_n`` falls 10 cycles after its injection (so the request returns in the reset) and stays low 76 to 84 cycles, and ``stop_id`` changes to 22 in cycle 74 of it, with a request, read data and marks of 21 placed on the ring. Phase 2: a change from 22 to 25 with every request slot full at the restart, so that the first notice is taken late. Phase 3: 25 to 26, a slot marked with 26 in the quiet period, then a second ring reset that cuts that period short with the strap changed to 27 in the cycle after the fall, the ring still full. Each phase requires one notice with each of the new and the old number (none with a cut period's), no home record and no flit or mark of an old number at the end of the quiet period and of the test, ``STOP`` and the line unchanged, and in phase 1 a read of the line completing within 748 cycles.
     - 3,076
   * - ``+test=workload``
     - Write, read and mixed streams of 1,600 lines each, with a command offered in every io_clk cycle, then a mixed stream in which the home retries one line in 16 once. It prints ``FIGURE write_gbps``, ``read_gbps``, ``mixed_gbps``, ``cycles`` and ``retried_gbps``, and each rate must be at least 34.0 GB/s.
     - 13,855
   * - ``+test=random +seed=1``
     - Four phases of 100 to 300 commands on pools of 4 to 256 lines, with random memory latency, agent and upstream rates, lines that the upstream stop also uses, backpressure and ``CTRL`` values. Stray flits (stale read data, current-generation read data for entries holding writes, write data addressed to the block, reserved opcodes). An I/O reset, a register reset and, in some seeds, a ring reset.
     - 7,860

In the last sign-off run all twelve runs pass, and the write, read, mixed and retried rates of the workload run are each 34.0 GB/s.

Checks
------

The bench checks the following at the ports and on the ring.

* Completions: the tag of a live command, exactly one per command unless a reset dropped it, the status bits, read data equal to the home's memory at the ordering point, given only after the ring work has ended, and in acceptance order on one line. At the end every accepted command is accounted for.
* Same-line order: a request is injected only when every older command on its line has been freed.
* Pass-through: every flit of another stop leaves exactly four cycles later with bits 95 to 16 unchanged, data flits unchanged in all 304 bits, and ``hit`` and ``retry`` never cleared.
* Snoop rules: ``hit`` and ``retry`` against the live and owned commands on the line over cycles *t* - 2 to *t* + 2, never ``retry`` on a flit with ``home_ack``, and nothing on notices, on reserved opcodes or during a ring reset.
* Own flits: the request and data formats, entry below 48, current generation, the command's line, attributes and byte enables, half 0 before half 1, no write data for a command with no home, and every flit for the block sunk. An entry is never reused while it holds a command.
* Retries: a retried request is injected no sooner than ``RETRY_DELAY`` after the retry, and no later than the retry deadline below.
* Reservations: marks of other stops pass unchanged, a slot reserved by another stop is never filled, only occupied slots are marked, own marks are cleared when used, and at most one reservation per channel is on the ring. With a flit ready the block injects on that channel at least once in every ``STARVE_LIMIT`` + 8 + 2 x 32 cycles (plus 10 for its pipeline), and no entry waits behind more than 47 injections of others.
* Resets: the divider stop and restart, the quiet period, exactly one notice with the flipped generation (one with each of the new and the old number when ``stop_id`` changed), empty slots during and after a cold reset, and the ports closing and opening within the stated synchronizer latencies.
* Ports: ``io_req_ready`` high whenever an entry is free and low with 48 live, hub and register outputs moving only on their own clock edges, ``cfg_ack`` for one cycle and never in the first cycle of a request, ``cfg_rdata`` zero for writes, the phase outputs in sequence, and no X on control outputs after reset.
* Registers and counters: ``ID``, ``STOP``, ``CTRL``, ``STATUS``, and ``READS``, ``WRITES`` and ``RETRIES`` exactly, with ``SNOOPS`` within the range that the snoop window allows.
* Outside stops: the home checks that a busy line never changes, and every outside stop's own injection wait stays within the bound, which catches a block that breaks another stop's reservation.
* Watchdog: a cycle limit, and no command accepted or completed for 4,000 cycles while work is pending. Either one prints the live commands and the state of the outside stops.

Six concurrent assertions run on the hub's and the master's clocks and on ring_clk: ``completion_held`` and ``read_data_held`` (a completion and its data are held until taken), ``phase_nested`` (``phase_cfg`` only with ``phase_io``), ``io_outputs_on_edges`` and ``cfg_outputs_on_edges`` (outputs stable across edges that are not their own), and ``single_acknowledge``.

Retry deadline
~~~~~~~~~~~~~~

A request that returns on ``ring_in_req`` in cycle *R* with ``retry`` set waits ``RETRY_DELAY`` cycles and is injected again (Buller-IOC interface specification, section Request flit).
Its wait is the time from *R* to the cycle in which the new flit is on ``ring_out_req``, and the bench bounds it from the specification's injection rules and the pipeline that the Buller-IOC design plan states.

The pipeline takes 6 cycles (sections Ring stop pipeline and Tracker pipeline of the plan).
The returning flit reaches R3 in cycle *R* + 3, where its combined response passes to the tracker, and the entry registers it one cycle later.
After ``RETRY_DELAY`` cycles the request is taken for the slot at R2, which leaves R4 on ``ring_out_req`` two cycles later.
The first slot that the new flit can take therefore leaves in cycle *F* = *R* + ``RETRY_DELAY`` + 6.
In the retry run a request with ``RETRY_DELAY`` 0 on a free ring is injected again exactly 6 cycles after its return, so the allowance has no slack.

From *F* on the stop has a flit ready, and two rules of the specification (section Injection and slot reservation) limit the wait.

#. The stop injects into every slot that arrives empty or was sunk here and is not reserved by another stop. Until the request goes, every slot that leaves from *F* on must therefore carry a passing flit of another stop, carry a mark of another stop, or be filled by this stop with a flit of another entry. A slot marked with this stop's own number may also leave empty, because the stop may hold no reservation for it, and the bench cannot see whether it does. With *L* such slots from *F* on, the wait is at most ``RETRY_DELAY`` + 6 + *L*.
#. The stop injects at least once in every *W* = ``STARVE_LIMIT`` + *N* + 2 *C* cycles, and the request is served after at most 47 turns of other entries. It is therefore at the latest the stop's 48th injection from *F* on, and the wait is at most ``RETRY_DELAY`` + 6 + 48 *W*.

On the bench's ring of *N* = 8 stops with a circuit of *C* = 32 cycles, the bound that holds whatever the other stops do is

    *B* = ``RETRY_DELAY`` + 6 + 48 (``STARVE_LIMIT`` + 72)

with a ``STARVE_LIMIT`` of 0 taken as 1.
The check fails a request in the cycle in which a free slot leaves the stop empty while the request waits past *F*, and in the cycle in which its wait reaches *B*, so a request that is never injected again fails too.
Because it judges each cycle as it passes, it keeps no history of slots, whatever the wait.
The largest bound that the ``CTRL`` fields allow is 15,957 cycles (255 and 255).

Around a ``CTRL`` write the bench takes the larger ``RETRY_DELAY`` for 24 cycles after the acknowledge, and the largest ``STARVE_LIMIT`` in force from *R* until the injection, counting the old value for 400 cycles after a change as the injection bound does.
A request that returned less than 24 cycles after ``INJECT_EN`` changed, or that waits while ``INJECT_EN`` is 0, is not judged.
A ring reset drops every waiting request.

.. list-table::
   :header-rows: 1
   :widths: 28 20 24 28

   * - Runs
     - ``STARVE_LIMIT``
     - ``RETRY_DELAY``
     - Bound *B* (cycles)
   * - basic, snoop, same_line, full, workload
     - 16
     - 8
     - 4,238
   * - retry
     - 16
     - 8, 40, 0, 200, 255
     - 4,238, 4,270, 4,230, 4,430, 4,485
   * - fairness
     - 16, 1 (written as 0), 60, 255
     - 8
     - 4,238, 3,518, 6,350, 15,710
   * - starve_reserve
     - 255
     - 8
     - 15,710
   * - ring_reset
     - 32, then 16 after the reset
     - 16, then 8
     - 5,014, 4,238
   * - io_reset
     - 16
     - 8, 200
     - 4,238, 4,430
   * - cfg_reset
     - 16, 10, 255
     - 8, 32, 255
     - 4,238, 3,974, 15,957
   * - random
     - 1 to 40 (drawn from 0 to 40)
     - 0 to 24
     - 3,510 to 5,406

Each run prints the longest wait of a retried request and that request's bound, as in ``retry wait: longest 1252 cycles, bound 5158 cycles``, so that a sweep over seeds can record them.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

``make test-bench-cold-reset`` runs ``+test=cfg_reset`` in the four-state simulator described in the Tools document (section Simulation), once on the intact RTL, which must pass, and once on each of two copies that ``tests/cases/drop_reset.py`` cuts.
Each copy must fail with the message in the table below.
The target takes about 6 s and is part of ``make ci``.
The last row was run by hand in the same simulator, on a copy of ``ring_stop.sv`` whose wait counters stop at 255 (``request_wait != 9'd255`` and ``data_wait != 9'd255`` in place of the tests of bit 8), as before the fix of the third fault in `Faults found in the RTL`_.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Damage
     - Check
     - First message
   * - The cold reset no longer clears ``valid``, ``kind`` or the marks (cut ``cold-slots``)
     - Slots emptied during the cold reset
     - ``cycle 6: slot not emptied during a cold reset``
   * - The ring reset no longer holds back the injection of requests (cut ``ring-inject``)
     - Ring empty after the cold reset
     - ``cycle 48: ring not empty after the cold reset: out op6 o0 e0 g0 000000000000 000 -, in - -``
   * - The wait counters stop at 255, so a ``STARVE_LIMIT`` of 255 never reserves
     - Injection bound, in ``+test=starve_reserve``
     - ``cycle 1057: request waited 338 cycles to be injected, bound 337, waiting since 719``

The check that the ring is empty after the cold reset does not fire on the first copy.
Every other stop of the bench's ring empties the slot it sends on during the cold reset, so the power-up flits are gone within four cycles whatever the block does.
It finds a flit that the block puts on the ring after the cold reset, as the early notice of the second copy shows.

``make test-bench-retry-deadline`` runs ``+test=retry`` in the same simulator, once on the intact RTL, which must pass, and once on a copy cut with ``retry-hold``.
In that copy a retried entry's wait counter holds in every cycle that does not end with an io_clk edge, so the request is injected again about ``RETRY_DELAY`` cycles late.
The copy must fail with a ``retry deadline`` message, which shows that the check catches a request held past its first free slot.
The target takes about 3 s and is part of ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Damage
     - Check
     - First message
   * - A retried entry's wait counter counts only in cycles that end with an io_clk edge (cut ``retry-hold``)
     - Retry deadline, in ``+test=retry``
     - ``cycle 653: retry deadline: tag 0000 read line 040000000000 returned retried in cycle 639 and may go from cycle 653, but the free request slot of cycle 653 left empty (RETRY_DELAY 8)``

On the intact RTL the same request leaves in cycle 653, the first slot that it can take.
Later in the run the injection bound on a free ring fails the copy as well, for requests held past ``STARVE_LIMIT`` + 72 + 10 cycles.

Readings of the specification
-----------------------------

Where the Buller-IOC interface specification leaves room, the bench takes the following readings, and in three places it accepts more than the specification allows.

* An entry is live from the io_clk edge that accepts its command, owned from the cycle in which its ordered request is on ``ring_in_req`` (not the later cycle in which it is sunk), and free from the edge at which its completion is taken. The snoop window of two cycles applies on top of that.
* ``io_req_ready`` must be high in the io_clk cycle that follows the taking of a completion, if fewer than 48 entries are then live and no reset or quiet period is in progress. A design that lags by one io_clk cycle fails.
* ``io_req_ready`` must be high exactly in cycle R0 + 520, where R0 is the phase-0 cycle of the restart seen on ``phase_io``. A register request that was already pending may be acknowledged in the first or the second cfg_clk cycle after the quiet period (by R0 + 527), although the specification gives the second, in which the RTL acknowledges.
* When ``rst_ring_n`` is asserted again before the dividers have restarted, either value of the notice's generation is accepted, although the specification flips the generation only once for the whole sequence. After a reset sequence that reached the quiet period, the next notice must carry the other generation.
* The bench keeps an entry dropped by an I/O reset live, for hits, retries and the entry count, until 160 cycles after the later of the end of its ring work and the release of ``rst_io_n``, although the specification frees such entries one per io_clk cycle, lowest entry number first, once each has finished on the ring.
* An I/O reset drops every command live at the first io_clk edge at which the reset shows at the port, or 8 cycles after the pin assertion if it is not seen. Commands accepted later must complete.
* ``READS`` and ``WRITES`` may be lower than the bench's count after a ring reset by the number of completions taken in the 8 cycles after the pin assertion.
* If ``CTRL`` is written while a retried request waits, either ``RETRY_DELAY`` is accepted for 24 cycles after the acknowledge, and the larger ``STARVE_LIMIT`` bound is kept for 400 cycles.
* An entry whose request is still in flight counts as waiting for its read data, so read data that arrives ahead of the ordered request is taken. Stray read data of the current generation is therefore sent only to entries that are not waiting for it.

Faults found in the RTL
-----------------------

The bench found three faults in the RTL during bring-up. Each is fixed, and the run that found it passes.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Fault
     - Found by
     - Fix
   * - The dividers stopped after a phase-2 cycle when the synchronized ring reset did not fall on phase 3. The last cfg_clk period was cut short, and ``phase_cfg`` did not rise.
     - ring_reset, random
     - The drain ends only after a phase-3 cycle. Seeds 1 to 8 of random then passed.
   * - After an I/O reset that showed at the port for one io_clk cycle, the next completion in line was still offered and taken, and ``WRITES`` counted it. The other 23 completions of that phase were dropped correctly.
     - io_reset, random
     - The tracker and the completion path drop that completion as well. io_reset now repeats the short pulse four times, with pulses of 3 to 5 cycles.
   * - With ``STARVE_LIMIT`` 255 the block never reserved a slot, because its wait counter stopped at 255 and was compared with "greater than". A request waited 338 cycles against a bound of 337.
     - fairness
     - The wait counter counts to 256.

Two more failures were seen only in Verilator with the clock-gate latch written as an ``always_latch`` with a non-blocking assignment: ``io_req_ready`` low for one io_clk cycle after every free, and ``hit`` set on a passing flit by an entry that was being allocated to another line.
Both disappear with the edge-list latch model and with a blocking ``always_latch``, which is the model that the sign-off command builds with.
The four-state simulator of the Tools document never showed them.
They are faults of that cell model, not of the RTL.

Coverage and mutants
--------------------

These are the figures of the part's level with release 1.8's RTL and bench (``make bench``, which makes the sign-off command's coverage and mutant checks on ``signoff/buller_ioc.toml``, run r56).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Measure
     - Result
     - Bar
   * - Lines
     - 99.4% (505 of 508)
     - 90%
   * - Branches
     - 99.6% (228 of 229)
     - 90%
   * - Mutants, all logic
     - 28 of 30 caught (93.3%)
     - 85%
   * - Mutants, control logic
     - 18 of 20 caught (90%)
     - 70%

The three lines never reached and the one branch never taken are the default arm of the clock and reset unit's state case, which no legal state reaches.
The branches that hold the request and data wait counters at 256 are taken in ``+test=starve_reserve``, which raised branch coverage from 98.1% (202 of 206) and exercises the reservation at a limit of 255 that the third fault above concerns.
One more mutant of the all-logic draw (number 11) was proved equivalent by the sign-off command and is not counted. The draw follows the RTL, so release 1.8's mutants are numbered differently from release 1.1's, whose figures and numbers the text below keeps where it tells how the runs were extended.

Each tracker mutant changes one entry only.
The runs were extended so that every entry passes through the state that such a mutant changes, which caught three more mutants of the all-logic draw.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Draw
     - Before the extension
     - After
   * - All logic (30)
     - 26 caught, 4 survived
     - 29 caught, 1 survived
   * - Control logic (20)
     - 18 caught, 2 survived
     - 18 caught, 2 survived

Mutant 13 (a bit of entry 44's retry delay decrement) is caught by retry and io_reset, mutant 17 (entry 30's state after a retry) by io_reset, and mutant 24 (entry 17 taking half 0 of read data it does not wait for) by full.
Four mutants of release 1.8's draw survive: 17, 97 and 106 make the changes of release 1.1's survivors 16, 94 and 102, and mutant 1 is new, since the draw now falls on the ring stop's read decode.
Each changes the design only in states that no run from a cold reset reaches, or in values that no output reads, as the table reasons.
An assertion on the signals involved would see them, but the bench reads no signal inside the design, which the sign-off command does not allow either, and the specification states nothing about these signals.
On seeds 2 to 21 of random in the four-state simulator each of release 1.1's three gave the same verdicts as the original RTL. Five of those seeds then failed on both, at a cap of 900 cycles on the retry wait that the bench had before the `Retry deadline`_ above.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Why no port test catches it
   * - 1
     - ``~ring_reset`` stuck at 1 in ``u_ring_stop.read_use_r1``
     - Read data is then used in the first cycle of a ring reset as well. ``arrive_wanted`` needs a live entry, and the ring reset frees every entry at the end of that cycle, so the data reaches a freed entry only. It can set that entry's half bits and state and write its RRB row. An entry offers a completion only while it is live, allocation clears its half bits and state, and no entry is allocated before the quiet period ends, after which a read writes both halves of its row before its completion reads them. A write never reads the RRB.
   * - 17 (release 1.1's 16)
     - ``~send_half`` stuck at 1 in ``u_tracker.half_set``
     - The sender takes half 0 and then half 1 of the same entry, and the take of half 0 sets bit 0 of the entry's half bits. The bits clear only at allocation, and an entry with data to send is live, so it cannot be allocated in between. A ring reset clears ``send_valid``, and the sender reloads ``send_half`` as 0 before it can take again. Bit 0 is therefore already set whenever half 1 goes, and setting it again changes neither the half bits nor the state.
   * - 97 (release 1.1's 94)
     - ``offer_mark`` stuck at 1 in ``u_tracker.offer_hit``
     - ``offer_entry`` is loaded with the mutated entry's number only when that entry is done, and the original marks it one cycle later, when it becomes completing until it is freed. While it is completing the extra marks change nothing. ``offer_entry`` is reloaded in the first ring cycle after the completion stage takes the offer, before the hub can take the completion and free the entry. An I/O or ring reset that holds the reload also closes the hub port, and the reload comes in the first ring cycle after the reset, before a new command can be allocated to that entry.
   * - 106 (release 1.1's 102)
     - ``u_ingress.g_wdb_data[0].u_ram.read_enable`` stuck at 1
     - The first WDB data macro is read in every ring cycle. Its data is used only in the cycle after the sender takes half 0, when the data flit is formed, and in that cycle both designs hold the row read at the same address on the same edge. The extra reads cost power only.

Proofs
~~~~~~

``make prove-mutants`` puts each survivor back into a copy of the RTL (``tests/mutants/mutate.py``), synthesizes the copy with the flow's settings and compares its netlist with the original RTL in the equivalence checker, from a cold reset held for 24 cycles (``tests/mutants/prove.sh``).
The checker compares a macro at its pins, so for mutant 102 both copies replace the first WDB data macro with the testbench's model of the register file.
None of the three has been proved.
The checker gave no answer within its budget in every attempt (exit code 2), and its report names the points that it could not decide.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Job
     - Result
   * - 16
     - 1,500 s on 4 threads
     - No answer. Six points undecided: the data inputs of ``u_tracker.state[14]`` and of bit 0 of ``u_tracker.halves[14]``.
   * - 16
     - 1,500 s on 2 threads, registers with no reset alike in both designs at power-up
     - No answer.
   * - 16
     - 1,500 s on 4 threads, registers with no reset taken as chosen after the reset
     - No answer. The same six points undecided.
   * - 16
     - 5,400 s on 2 threads
     - No answer. The same six points undecided. No run found in which the designs part.
   * - 94
     - 1,500 s on 2 threads
     - No answer. Five points undecided: the data inputs of ``u_tracker.state[38]``. No run found in which the designs part.
   * - 102
     - 3,600 s on 2 threads, with the macro model
     - No answer. 47,523 points undecided, among them every port.

A proof of mutant 16 needs an invariant such as "while the sender holds half 1 of an entry, bit 0 of that entry's half bits is set", and the other two need similar ones over the offer and the sender, which the checker's search did not find.
The three mutants therefore rest on the reasoning above.
These attempts were made on release 1.1's RTL and draw, which ``make prove-mutants`` still takes (``EQUIVALENT_MUTANTS`` in the Makefile). Release 1.8's survivors were not put through it, so mutant 1 and release 1.8's copies of the other three rest on the reasoning above alone.

Release 1.2: stalled hub cycles
-------------------------------

Release 1.2 adds ``HUB_STALLS`` at 0x0020 and revision 0x02 of ``ID`` as a functional ECO (Buller-IOC interface specification, sections Registers and Resets).
Release 1.1's ``tb/`` stays as it is: ``eco/bench.patch`` changes a copy, which ``make eco-sources`` writes to ``build/eco/src/tb`` beside the RTL patched by ``eco/rtl.patch``, and ``eco/design.json`` names the copy.
``make eco-bench THREADS=4`` runs the lock, design and bench checks of ``signoff/buller_ioc_eco1.toml`` on it.

Count and lag
~~~~~~~~~~~~~

The model gains ``ADDR_HUB_STALLS``, the new ``ID`` value and a count of stalled hub cycles, which the bench keeps from the ports alone.
At each io_clk edge of the block, seen on ``phase_io``, the cycle that the edge ends is stalled when ``io_req_valid`` is high at the edge, ``io_req_ready`` was low in the cycle and the I/O domain's reset register was low throughout it.
The bench cannot see that register, so it times it from the specification: it changes only at io_clk edges, at the first one at or after the third ring_clk edge after a ``rst_io_n`` edge (two synchronizer registers, then the domain's next edge), at the first one at or after the third edge after ``rst_ring_n`` falls, and at the edge where the domains leave a ring reset (*R0* + 8).
The count is cleared at that last edge, so the quiet period's 256 io_clk cycles count and the cycle that ends as the domain leaves reset does not. It wraps at 2\ :sup:`32`.

Every ``HUB_STALLS`` read in every run is checked exactly, in the cycle *E* in which its acknowledge rises: it must return the count that stood at *E* - 2 (the lag *L* = 2).
Stalled cycles end only at io_clk edges, and *E* - 1 is none, so a lag of 1 cannot be told from 2 at the ports. A lag of 3 or more reads one stalled cycle short in any read taken while a stall goes on.
``expect_counters`` reads ``HUB_STALLS`` as well, so every run checks it at least once, from 0 in cfg_reset to 4,625 stalled cycles in fairness.
The directed run reads it up to 8,655 (`Long count and proof of the counter`_).

The patch removes no check of the released bench and changes three things in it besides the ``ID`` value.
The register map of cfg_reset lists 0x0028 as unmapped in place of 0x0020, still six addresses, and writes ``HUB_STALLS`` as a read-only register and reads it with the low address bits set.
``io_reset_pulse`` is split into ``assert_io_reset`` and ``release_io_reset``, with the same steps.
The extra reads of ``expect_counters`` move the timing of what follows them, so the cycle counts of the runs differ from those above. The workload's four rates stay at 34.0 GB/s.

Directed run
~~~~~~~~~~~~

The sign-off command takes twelve runs at most, and the design description already has twelve.
The plusarg ``+hub_stalls`` makes any run go on with the stall scenarios after its own test, and ``eco/design.json`` gives it to full (``+test=full +hub_stalls``, run ``test=full,hub_stalls``), which first runs all of full as before.
The run takes 4,776 cycles against 2,691, and the twelve runs took 9.3 s of simulation together in the run below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Scenario
     - What it shows
   * - Full tracker, ``INJECT_EN`` 0
     - 72 commands offered with nothing injected, so no entry frees. Four reads while the hub waits must rise each time, and 0x0024, 0x0028, 0x00A0 and 0x8020 must read 0 while the count is above zero.
   * - Reads as a stall ends
     - ``INJECT_EN`` 1 with completions held. Eight times, six reads follow each other at successive acknowledges while one completion is taken, so the held command is accepted for one io_clk cycle and the stall starts again, 12 to 19 cycles after the reads are queued. The last stalled cycle must end both two cycles before an acknowledge and at one (it ended at offsets -8 to 8).
   * - Register reset alone
     - A read pending through a ``rst_cfg_n`` pulse of 5 to 13 cycles, acknowledged 7 cycles after the release, must have gone on counting.
   * - I/O reset alone
     - Upstream and agent traffic, completions taken 30% of the time, then held until the tracker is full with the hub holding a command. Two reads during the reset, and one presented as ``rst_io_n`` rises, acknowledged at the first cfg_clk edge after the domain leaves reset. A stalled cycle must end at the edge where the reset applies (counted), and the hub must hold its command at the edge where it ends (not counted).
   * - Ring reset
     - Tracker full with ``INJECT_EN`` 0 and the hub holding one command through the reset and the quiet period. A read pending through it, acknowledged 4 cycles after the quiet period, must return 256 exactly, and the command must be accepted in the first cycle after it.
   * - Long stall
     - Tracker full with ``INJECT_EN`` 1 and completions held, one taken about every 3,400 cycles. Reads every 550 cycles, and the count must pass 8,192 (`Long count and proof of the counter`_).

Each run prints the number of reads checked, as in ``checks: 69 HUB_STALLS reads checked exactly, 256 stalled hub cycles since the last ring reset``.
Seeds 1 to 30 of random, io_reset, ring_reset, cfg_reset and ``full +hub_stalls`` passed as well, by hand in Verilator, and every seed of the directed run found the offsets -2 and 0.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

The patched bench of commit a171b38 was run by hand in Verilator on five damaged copies of the patched RTL, none of them committed.
Each fails ``test=full,hub_stalls``, with the first message below, and the last column names the other runs that fail.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Damage
     - First message in full,hub_stalls
     - Other runs failing
   * - The stall flag in ``req_ingress`` has no reset
     - ``cycle 3767: HUB_STALLS read acknowledged at cycle 3767 is 1156, expected 1152`` (during the I/O reset), and after the ring reset ``HUB_STALLS after a quiet period with the hub holding a command is 257, expected 256``
     - ring_reset, io_reset, random
   * - The counter is not gated by the phase (counts twice in each io_clk cycle)
     - ``cycle 2611: HUB_STALLS read acknowledged at cycle 2611 is 1354, expected 677`` (in full's own counters)
     - fairness, ring_reset, io_reset, random
   * - A lag of 3: the increment waits one more ring_clk cycle
     - ``cycle 2779: HUB_STALLS read acknowledged at cycle 2779 is 696, expected 697``
     - none
   * - The register reset clears the counter
     - ``cycle 3579: HUB_STALLS read acknowledged at cycle 3579 is 2, expected 1089``, then ``HUB_STALLS did not go on counting through a register reset (1079, then 2)``
     - none
   * - The flag is reset by ``io_reset_next`` instead of ``io_reset``, so the cycle ending as the I/O reset applies is lost and the one ending as it is released counts
     - ``cycle 3759: HUB_STALLS read acknowledged at cycle 3759 is 1151, expected 1152``, and after the ring reset ``HUB_STALLS after a quiet period with the hub holding a command is 257, expected 256``
     - ring_reset, io_reset, random

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

These figures are from ``signoff run signoff/buller_ioc_eco1.toml --only lock,design,bench,coverage,mutants --out build/eco/bench_full -j 6`` at commit a171b38, on the patched RTL and bench.
Every check passed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Measure
     - Result
     - Bar
   * - Lines
     - 99.4% (471 of 474)
     - 90%
   * - Branches
     - 99.5% (211 of 212)
     - 90%
   * - Mutants, all logic
     - 29 of 30 caught (96.7%)
     - 85%
   * - Mutants, control logic
     - 18 of 20 caught (90%)
     - 70%

The three lines and the branch never reached are the default arm of the sequencer's state case.
The ring reset in the sequencer's start cycles is now reached, by ring_reset, whose timing the extra reads moved.
The draw is the one of release 1.1, number 10 again proved equivalent, and the survivors are the same three (16, 94 and 102, see the table above).
No mutant of the draw falls in the new logic, the stall flag of ``req_ingress`` or the counter and read entry of ``reg_port``, so that logic was mutated by hand as well.
The 27 hand mutants below follow the sign-off command's kinds (one operand or constant bit stuck or inverted, a lost reset), each built and run through all twelve runs by hand in Verilator with the bench of commit eaaacfb, and the three that only full,hub_stalls or no run catches again with that of a171b38.
25 are caught, and the two that survive are the wrap weak spot below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Place
     - Mutants
     - Result
   * - Stall flag, ``req_ingress``
     - Lost reset; reset condition stuck at 1; ``io_req_valid & ~io_req_ready`` stuck at 1; each operand stuck at 0 and at 1; the flag inverted where the counter takes it (8)
     - All caught, by full,hub_stalls, ring_reset, io_reset and random at least
   * - Counter, ``reg_port``
     - Clear condition stuck at 0 and at 1; clear value bit 3; ``~io_edge`` stuck at 0 and at 1, and inverted; the flag stuck at 1 in the condition; increment bit 0 stuck at 0 and bit 4 stuck at 1 (9)
     - All caught. ``io_edge`` inverted, which is a lag of 3, only by full,hub_stalls
   * - Read entry, ``reg_port``
     - Address constant bits 0, 1, 3 and 4 inverted; the entry reading 0; value bit 0 inverted; bits 12, 13 and 25 stuck at 0; bit 25 stuck at 1 (10)
     - 8 caught. Bit 12 stuck at 0 only by fairness (4,625 stalled cycles); bits 13 and 25 stuck at 0 survive

Weak spots of the release 1.2 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The wrap at 2\ :sup:`32` is never reached, and the largest count that a run reads is 4,625 (fairness). A counter or read bit from 13 up stuck at 0 therefore passes, as the hand mutants show. A run long enough to set bit 13 would need some 16,000 more stalled ring_clk cycles. The long stall and the proof in the next section now cover these bits.
* Most reads of the released runs come after their traffic has stopped. Reads while stalls begin and end, and around the resets, are in the directed run only, at one length of each reset pulse, and the random run reads ``HUB_STALLS`` only at its end.
* A read acknowledged between a ``rst_ring_n`` assertion and the clearing of the count is expected to return the old count. The RTL begins no acknowledge later than the second ring_clk edge after the pin falls, so the case does not arise, and the specification does not say.
* The reset pins move 0.25 to 0.85 of a period after a ring_clk edge, so the edge at which the synchronizers take them is never in doubt. The count around a pin edge close to a ring_clk edge is not checked.

Long count and proof of the counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 13 and 25 of the read value stuck at 0 survived the hand mutants, because no run counted past 4,625 stalled cycles.
Bit 13 is now set by a longer run, and a proof covers bit 14 and above and the wrap, which no run can reach.

After the ring reset scenario, full,hub_stalls fills the tracker again with ``INJECT_EN`` 1 and completions held, so the hub holds a command.
One completion is taken about every 3,400 cycles, because the watchdog stops a run that neither accepts nor completes a command for 4,000 cycles.
``HUB_STALLS`` is read every 550 cycles and checked exactly at each acknowledge, as every read is.
The run fails if the last read is below 8,192.
The figures below are from the sign-off command's design and bench checks of ``signoff/buller_ioc_eco1.toml``, and the times are those of each run's program run again on its own, one run after another.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - full,hub_stalls
     - Before
     - After
   * - Cycles
     - 4,776
     - 21,796
   * - ``HUB_STALLS`` reads checked exactly
     - 69
     - 100
   * - Stalled cycles at the end
     - 256
     - 8,655
   * - Simulation time of the run (median of five)
     - 0.38 s
     - 1.56 s
   * - Simulation time of all twelve runs (median of five)
     - 8.5 s
     - 9.5 s
   * - ``rtl_simulation_s`` of the sign-off command
     - 9.0 s
     - 10.5 to 10.9 s

``make prove-hub-stalls`` proves the counter and its read path in SymbiYosys, on ``reg_port.sv`` as ``eco/rtl.patch`` leaves it in ``build/eco/src``.
The harness ``tests/formal/hub_stalls_check.sv`` leaves every input of ``reg_port`` free and drives cfg_clk and ring_clk from one clock.
cfg_clk is ring_clk with edges removed, and each property concerns a single edge of one register, so the shared clock hides no case.
The counter starts from any value, so the proof covers all 32 bits and the wrap without counting up to them.
``tests/formal/prove.sh`` passes only on a full proof by induction, and fails on a counterexample, an undecided proof, a time-out of 300 s, a missing input or a missing tool.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Checked in every cycle
   * - ``clear``
     - After a cycle with ``ring_reset`` high, the counter is 0.
   * - ``step``
     - After a cycle with the count enable (``~io_edge & hub_stall``) and no ring reset, the counter is its old value plus 1, modulo 2\ :sup:`32`.
   * - ``wrap``
     - In that case 0xFFFF_FFFF is followed by 0.
   * - ``keep``
     - After any other cycle, the counter holds.
   * - ``read``
     - In the acknowledge cycle of a read of word address 0x0020, ``cfg_rdata`` is the counter as it stood at the edge that accepted the read.

The proof passed by induction at depth 4 in about 1 s (2 s for the make target).
``make test-prove-hub-stalls`` runs it on four copies of ``reg_port.sv``, each changed by ``tests/cases/hub_stalls_mutant.py``, and passes only when each fails with a counterexample.
``make test-bench-hub-stalls`` builds the ECO bench in Verilator on a copy of the ECO's RTL with bit 13 and then bit 25 stuck, and runs full,hub_stalls on each.
It passes when the bench fails on bit 13 with a ``HUB_STALLS`` mismatch, and reports bit 25 as a miss.
It takes about 4 minutes, almost all of it in the two builds, and the proof targets take seconds.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Mutant
     - Proof
     - Bench, full,hub_stalls
   * - ``read-bit13``, read bit 13 stuck at 0
     - Fails: ``read``
     - Fails: ``cycle 21024: HUB_STALLS read acknowledged at cycle 21024 is 178, expected 8370``
   * - ``read-bit25``, read bit 25 stuck at 0
     - Fails: ``read``
     - Passes, a listed miss
   * - ``wrap-saturate``, the counter stays at 0xFFFF_FFFF
     - Fails: ``step``, ``wrap``
     - Not run
   * - ``wrap-one``, the counter wraps from 0xFFFF_FFFF to 1
     - Fails: ``step``, ``wrap``
     - Not run

The bench still misses any read or counter bit from 14 up stuck at 0, and a wrong wrap.
Bit 25 alone would take 2\ :sup:`25` stalled cycles, some 67 million ring_clk cycles and well over an hour in Verilator, so only the proof catches it.
The proof covers ``reg_port`` alone, and the stall flag of ``req_ingress`` and the phase that gates the count rest on the bench.
The sign-off command's coverage and mutant checks were not run again on the longer run.

1.2 GHz grade
-------------

The 1.2 GHz grade (level ``buller_ioc_fast``) runs the ECO's RTL with ring_clk at 0.833333 ns (Buller-IOC interface specification, section Full rate).
``fast/design.json`` names a copy of ``rtl/`` and ``tb/`` in ``build/fast/src`` with ``eco/rtl.patch``, ``eco/bench.patch`` and ``fast/bench.patch`` applied in that order.
``fast/bench.patch`` adds one plusarg, ``+home_latency=N``, the memory latency of workload in ring_clk cycles, which stays 40 when it is absent.
Every run of the grade carries ``+period_ns=0.833333``, and workload also takes ``+home_latency=46``.

All twelve runs pass the sign-off command's bench, coverage, mutant and gate-level checks of ``signoff/buller_ioc_fast.toml`` (run r44), with 99.4% of lines and 99.5% of branches covered and 29 of 30 and 18 of 20 mutants caught, the survivors being release 1.1's 16, 94 and 102.
The twelve runs took 9.6 s of simulation together in the sign-off run.
Each stream must reach 38.4 GB/s, one line every io_clk cycle at 1.2 GHz, and the grade's sign-off goals hold write, read and mixed to that bar.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure of workload at 46 cycles
     - Result
     - Bar
   * - ``write_gbps``
     - 38.40
     - 38.4
   * - ``read_gbps``
     - 38.40
     - 38.4
   * - ``mixed_gbps``
     - 38.40
     - 38.4
   * - ``retried_gbps``
     - 38.40
     - none
   * - ``cycles``
     - 9,824
     - none

Run by hand at other latencies, the read stream keeps 38.40 GB/s up to 52 cycles and falls to 37.63 GB/s at 53 and 35.48 GB/s at 60, which matches the bound of 52 cycles.
The bench's own rate check still fails a stream only below 33.99 GB/s, the line rate at 1.0625 GHz, so at this grade a stream between 34.0 and 38.4 GB/s passes the bench and only the goals catch it.

Release 1.4: spare cells
------------------------

Release 1.4 changes no RTL and no bench, so the grade's runs, coverage and mutant figures above stand, and the sign-off command runs them again on the new netlists.
The spare cells add checks of the layout, all written by the project and each seen failing on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Target
     - What it checks
     - Bad input seen failing
   * - ``make fast-check-floorplan`` (CI), ``make fast-check-routed`` (``make signoff``)
     - On the placed and on the routed database: the group count against the list that the spare step writes, each group's mix of cells and thresholds, every spare cell fixed on a row's sites, every spare input on its group's tie-low net and no other spare output connected, dont_touch on gates, ties and tie nets and not on flip-flops, a free site beside every spare cell, and the reach, measured exactly by sweeping the sites of every row: at least four groups within 25 um of every site, two within 10 um of a core corner. Spare flip-flops are counted apart from the chains, and any other flip-flop off the chains fails.
     - ``make fast-test-check-spares`` (CI): with group ``spare_66`` removed the count and the reach fail (66 groups, three within 25 um at some site), and with input A of ``spare_00_NAND2x1_0`` left open the tie-off item fails.
   * - ``make scan-sim``
     - Also counts the netlist's flip-flops without scan, which must all be spare cells (134 in the grade).
     - ``make test-scan-sim``, as before.
   * - ``make ring-promise``
     - Also holds the clock lateness allowed between two grade stops (10 ps plus the outputs' and the inputs' worst hold slack) to the figures that the integration notes publish, 110.3, 67.3 and 41.8 ps at SS, TT and FF.
     - ``make fast-test-ring-allowance``: a copy of the routed database whose hold buffers are BUFx2 in SLVT allows 31.7 ps at FF.

On the grade's database of run r46 the spare items pass on the placed and the routed block, with the fourth-nearest group at most 24.71 um from any site and the second-nearest at most 24.52 um in the corner zones, and the lateness is 122.7, 79.9 and 52.1 ps.
The checks were also seen failing, by hand, on a logic cell and a tap moved into free sites, a spare cell left unfixed or moved off the site grid, a threshold swapped, dont_touch set wrongly, a stray ``spare_*`` cell and a connected output.
The floorplan check's own bad floorplan of earlier releases now also fails the free-site item, because its turned macro covers the free sites of ``spare_11``.

Release 1.5: the register reset fix
-----------------------------------

Release 1.5 changes the register reset logic and the ID revision of the grade (``eco/cfg_reset.patch``), and its bench is the grade's with ``eco/cfg_reset_bench.patch``.
The patch extends the reference model, which now predicts the edges of ``cfg_reset`` for every pulse and resets ``CTRL`` for any synchronizer-low run of one cycle or more, and adds the register reset sweep.
The sweep runs after the register test in ``+test=cfg_reset +cfg_reset_sweep``, so the level keeps twelve runs, and ``+test=cfg_reset_sweep`` runs it alone.
It pulls ``rst_cfg_n`` low for exactly 1, 2, 3 and 4 ring_clk cycles from a cycle of each of the four divider phases, each after a write of ``CTRL`` to a value other than its reset value, in three variants: with the block idle, in mid-traffic with hub commands running, and with a read or a write of ``CTRL`` held by the master across the reset.
Each of the 48 cases prints one line and checks at the ports that ``CTRL`` holds the value that the model predicts afterwards, that ``cfg_ack`` stays low from the first cfg_clk edge after the synchronizer output falls until the reset ends, and that the first request after the reset, or the held one, is acknowledged in the second cfg_clk cycle after it.
The pin changes away from the clock edge, so a pulse of one cycle is always sampled once.
With ``+cfg_reset_probe`` the make targets add ``tb/buller_ioc_probe.sv`` to the four-state run, which watches ``cfg_reset`` inside the block and checks its rising and falling edges against the model's, since the bench itself reads the ports only and runs unchanged on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - What it checks
     - Bad input seen failing
   * - ``make bench-cfg-reset-sweep``
     - The sweep with the probe on release 1.5's RTL: all 48 cases caught.
     - ``make test-bench-cfg-reset-sweep`` (CI) runs it on release 1.4's RTL, where it must miss exactly the 18 cases whose synchronizer-low run holds no phase 3 cycle, in each variant (record r47). Two copies of release 1.5's RTL were also seen failing by hand: one with the held request off the port's hold input (an acknowledge inside the reset) and one with the request no longer masked by ``cfg_reset`` (acknowledge timing).
   * - ``make prove-cfg-reset`` (CI)
     - A proof by induction (SymbiYosys with Yices, depth 24, about 3 s) on ``clock_reset``, ``sync_2ff``, ``clock_gate`` and ``reg_port`` with the top's own wiring, the other units black boxes: once the pin is sampled low at two edges, ``cfg_reset`` is high within four ring_clk cycles of the synchronizer output falling, and ``cfg_ack`` never follows an edge at which the register domain was in reset, was going into it, or had a synchronizer-low run pending since the last cfg_clk edge. The pending condition is built in the harness from the synchronizer output and the phase alone, so the same harness runs on release 1.4.
     - ``make test-prove-cfg-reset`` (CI) runs the proof on release 1.4's RTL, where it must find a counterexample to both properties (record r47). Three damaged copies of release 1.5's RTL failed by hand, each on the property that it breaks.
   * - ``make xprop``, ``make xprop-gates``
     - After the cold reset and the traffic, each domain is now reset alone: ``rst_io_n`` for 8 cycles, ``rst_cfg_n`` for 2 cycles from a phase 2 cycle, where only the held request of release 1.5 takes it, and ``rst_ring_n`` for 8 cycles, each followed by a register access. Every watched output must stay known, and ``CTRL`` and ``ID`` must read their values. This runs on every level.
     - ``make test-xprop``, as before.

The proof covers ``cfg_reset`` and ``cfg_ack`` only, and the sweep shows that ``CTRL`` returns to its reset value.
The proof's second start state, from which the base case can reach the end of the quiet period without 512 cycles of cold reset, admits some states that no reset reaches, so a counterexample could start from an impossible state; the two on release 1.4 do not.
The harness repeats the sequencer's state numbers, which it cannot take from the RTL by name.
The sign-off command's mutant check runs on release 1.5's RTL with its bench, and the proof and sweep are the tests written for the new logic.

Release 1.6: the fix on the 1.0625 GHz part
-------------------------------------------

Release 1.6's RTL is byte for byte release 1.5's, and its bench is release 1.2's with ``eco/cfg_reset_bench.patch``, so the sweep runs at the part's 941.176 ps in ``+test=cfg_reset +cfg_reset_sweep`` of the level's twelve runs.
The sweep counts ring_clk cycles, so it misses the same 18 cases on release 1.2's function as on release 1.4's (record r50).
The proof runs on release 1.5's copy of the RTL, which ``cmp`` finds identical to release 1.6's, and stays in CI unchanged.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - What it checks
     - Bad input seen failing
   * - ``make bench-cfg-reset-sweep-eco2``
     - The sweep with the probe on release 1.6's RTL at the part's periods: all 48 cases caught.
     - ``make test-bench-cfg-reset-sweep-eco2`` (CI) runs it on release 1.2's RTL, where it must miss exactly the 18 listed cases (record r50). It was also seen failing by hand when given release 1.6's RTL, and with a wrong list of cases.
   * - ``make eco2-bench`` (CI)
     - The lock, design and bench checks of ``signoff/buller_ioc_eco2.toml``: the twelve runs on release 1.6's RTL.
     - The sweep's case on release 1.2's RTL, above.
   * - ``make scan-sim`` on release 1.6
     - The shift through all 16 chains of the ECO's netlist, chain 2 with the held request at 480 flip-flops.
     - ``make test-scan-sim``, as before.
   * - ``make check-eco2-chain-notes``
     - The chain that takes the held request against the integration notes' table: lengths, outputs, the request's position and the order's digest, and every other chain unchanged.
     - ``make test-eco2-chain-notes`` moves the request's position in a copy of the notes by one.
   * - ``make eco2-wires``
     - The ECO's DEF against release 1.2's: the cells added against the stage's list, no other cell moved, the nets routed again against the changed nets and counted neighbours, and the frozen table's layers unchanged.
     - ``make test-eco2-wires`` moves one start cell by a site in a copy of the DEF.

The sign-off command's ``equiv`` check compares the ECO's netlist with the synthesis of the patched RTL, and ``rtl`` with the patched RTL, so the gates that the stage builds from release 1.2's netlist are proved to be release 1.5's function.

Release 1.7: the compact derivative
-----------------------------------

Release 1.7's RTL and bench are release 1.6's, patched by ``make compact-sources`` into a copy of their own, and the level's bench, sweep and proof run on that copy.
Its layout is new, so its scan chains, spare cells and outline get checks of their own on the placed block in CI and on the routed block in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - What it checks
     - Bad input seen failing
   * - ``make compact-bench`` (CI)
     - The lock, design and bench checks of ``signoff/buller_ioc_compact.toml``: the bench's runs on release 1.7's RTL, the write, read and mixed streams among them.
     - As for release 1.6, whose RTL and bench it shares.
   * - ``make prove-cfg-reset-compact`` (CI)
     - The register reset proof on release 1.7's copy of the RTL.
     - ``make test-prove-cfg-reset`` (CI), on release 1.4's RTL.
   * - ``make bench-cfg-reset-sweep-compact``
     - The sweep with the probe on release 1.7's RTL at the part's periods: all 48 cases caught. ``make signoff`` runs it.
     - ``make test-bench-cfg-reset-sweep-eco2`` (CI), on release 1.2's RTL.
   * - ``make compact-check-floorplan`` (CI), ``make compact-check-routed``
     - The floorplan, scan and spare check on the placed and routed blocks: the die inside the slot of 160.000 by 100.000 um at 1.6:1 within 1%, the starting utilization within 1.5 points of the level's 62.0% and the routed one of its 67.6%, macro regions and orientations, pins, straps, taps, 16 chains, and the spare groups with their reach.
     - ``make compact-test-check-slot`` (CI) widens the die by two sites to 160.056 um, and ``make compact-test-check-spares`` (CI) removes a group and unties a spare input.
   * - ``make check-compact-chain-notes``
     - The derivative's chains against the integration notes' table: tree, length, output, ends and the order's digest.
     - ``make test-compact-chain-notes`` changes the digest of chain 7 in a copy of the notes.
   * - ``make compact-ring-promise``
     - The ring hold promise at SS, TT and FF and the lateness allowed between two derivative stops against the grade's published figures.
     - ``make test-ring-promise`` and ``make test-ring-allowance`` on the derivative, in ``make signoff``.

The own checks below run on the derivative's routed block in ``make signoff`` as on the other levels, and the sign-off command's ``equiv`` check compares its final netlist with the synthesis of the patched RTL.

Release 1.8: the stop number kept through a ring reset
------------------------------------------------------

Release 1.8's RTL is release 1.6's with ``eco/stop_id.patch``, and its bench release 1.6's with ``eco/stop_id_bench.patch``, which adds ``+test=stop_id_change`` (see `Runs`_) and lets the snoop run take the same-line cases, because the sign-off command takes twelve runs at most.
The part, the grade and the derivative each run the twelve runs on their own patched copy, the grade at its own periods.
The test gives the ring model a circuit of 64 cycles for this run alone, lets the upstream stop fill every free request slot on request, and checks the ring's slots for flits and marks of the old numbers, which every other run leaves as before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Design under the test
     - Result (seed 1)
   * - Release 1.7's function, the stop named by the live pin
     - Fails. The notice carries origin 22 only, the home keeps its record of stop 21, the read of the line is retried 11 times in its 748 cycles without completing, and a request, read data and marks of 21 stay on the ring.
   * - A first fix that took the pin in every quiet cycle and kept one cut number
     - Fails in phase 3: the pin changed in the cycle after the fall reaches the number before the synchronizer shows the reset, so the mark of 26 is not cleared and stays on the ring.
   * - A second fix that took a mark of an earlier number for the reservation held
     - Fails in phase 3: two request-slot reservations of the stop are on the ring from cycle 2,350.
   * - Release 1.8
     - Passes, in both simulators, on seeds 1 to 10 on the part's and the grade's stacks, with the other eleven runs unchanged.
   * - Release 1.8 with the two mutants that survived the test's first phase alone (a cut number left out of the request mark decode, or the second notice taken first)
     - Fails in phase 3 (the mark of 26 stays) or in phase 2 (no notice with the new number), on seeds 1 to 3 in the four-state simulator.

Test ``stop_id_change`` is part of the bench that ``make bench``, ``make fast-bench`` and ``make compact-bench`` run in CI, and of each level's sign-off run.

Own checks
----------

The sign-off command does not cover five checks, which the project runs itself.
Each reads what the flow has built and never starts the flow.
The scan, four-state and SLVT checks read the placed block by default, and ``OWN_CHECK_STAGE=6_final`` makes them read the routed block.
The simulations run in the four-state simulator described in the Tools document (section Simulation), with the kit's cell models at zero delay.
``make own-checks`` runs ``scan-sim``, ``xprop``, ``xprop-gates`` and ``check-vt``, and ``make test-own-checks`` runs their bad-input tests.
``make clock-report`` runs on its own, ``make signoff`` runs it after the sign-off command, and ``make views`` runs it and then ``open-views`` on the views it has written.
Each check also fails on a missing input or a missing simulator.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Target
     - What it checks
     - Bad input seen failing
   * - ``scan-sim``
     - Shifts through every scan chain of the netlist at 5 ns with ``scan_en`` high and the resets low. Each chain gets a walking one, a walking zero, alternating bits and LFSR bits, and ``scan_out`` is compared after exactly the chain's length, 192 bits per chain, with the chain's inversion traced from the netlist. A chain fails on any X, any mismatch or fewer than 192 bits compared.
     - ``make test-scan-sim`` cuts chain 5 at position 231 and leaves the scan input open. A netlist with one flip-flop of chain 15 skipped failed as well, run by hand.
   * - ``xprop``
     - Simulates the RTL from power-up through a cold reset of 32 cycles, the quiet period, a ``CTRL`` write, ``ID`` and ``STATUS`` reads, one hub write and read, and then a reset of each domain alone, each followed by a register read. Each control output must be known, and low in reset, from its own cycle: the ring valid and mark bits from the fourth edge, the phase outputs and port handshakes from cycle 23, and ``io_rsp_status`` from the first completion offered.
     - ``make test-xprop`` removes the cold reset of the request slot from the ring stop, and the check fails on ``ring_out_req[95]``.
   * - ``xprop-gates``
     - The same on the netlist, with the flip-flops started at random values (seeds 1 to 4). ``XPROP_SEEDS=x`` starts them from X instead.
     - None of its own. The run from X fails, as the results below show.
   * - ``check-vt``
     - Counts the SLVT share of the standard cells in the DEF against the limit of the flow settings.
     - ``make test-check-vt`` sets a limit of 1% and then reads a missing DEF.
   * - ``clock-report``
     - Reads the routed block with its extracted parasitics in the functional and the shift mode at SS and FF, each in a session of its own, and checks that every gated clock drives its sinks through a tree, and that insertion delay (functional mode, SS), skew and the arrival difference of every register pair between two trees meet the targets of the Buller-IOC design plan (section Clocking). Registers are paired by the gate of their tree, so a mode that runs ring_clk through all three gates is paired like one with divided clocks.
     - ``make test-clock-report`` reads a placed database with no clock tree and then names a missing parasitics file.
   * - ``open-views``
     - Opens every hand-off view once with the integrator's tools. OpenROAD reads the abstract (pins against the netlist's ports, each on a die edge, obstructions on every routing layer up to the straps), the three timing models (pins against the netlist), and the netlist linked with each corner's cells, that corner's parasitics and the constraints of both modes. KLayout reads the GDS and compares its top cell and outline with the abstract.
     - ``make test-open-views`` cuts the TT timing model in half and then removes the FF model.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Command
     - Input
     - Result
   * - ``make scan-sim``
     - Placed netlist (6,826 scan flip-flops, chains of 51 to 464), and the netlist of a routed block with its clock tree and hold buffers
     - Pass, 16 of 16 chains
   * - ``make xprop``
     - RTL
     - Pass, 651 cycles, 2 completions
   * - ``make xprop-gates``
     - Placed netlist, seeds 1 to 4
     - Pass
   * - ``make xprop-gates XPROP_SEEDS=x``
     - Placed netlist, from X
     - Fail, every control output X
   * - ``make check-vt``
     - Placed and routed DEF
     - Pass, SLVT 3.2% to 3.3% placed, 1.7% routed
   * - ``make clock-report``
     - Routed block of run r13
     - Pass. ring_clk 341.6 ps mean with 50.7 ps skew, io_clk 410.0 ps with 43.9 ps, cfg_clk 413.1 ps with 18.4 ps, largest difference between clocks 70.3 ps
   * - ``make clock-report``
     - Routed block of run r17
     - Pass in both modes at SS and FF. ring_clk 342.2 ps mean with 67.9 ps skew at SS, largest difference between trees 61.9 ps at SS and 35.2 ps at FF in either mode
   * - ``make clock-report``
     - Routed block of run r20
     - Pass in both modes at SS and FF. ring_clk 337.8 ps mean with 46.9 ps skew, io_clk 408.5 ps with 34.9 ps, cfg_clk 416.6 ps with 15.6 ps at SS, largest difference between trees 77.9 ps at SS and 44.9 ps at FF in either mode
   * - ``make own-checks``, within ``make signoff``
     - Routed block of run r20
     - Pass. Scan shift through the 16 chains (657 cycles, no mismatch), no control output unknown after reset on the RTL and on the netlist at seeds 1 to 4, SLVT 0.28%, and the drop below
   * - ``make ir-drop``
     - Routed block and power table of run r20
     - Pass. 1.04% on VDD and 0.75% on VSS with every macro at 0.4 mW. ``make test-ir-drop`` fails the check on a grid fed under one bump pad a net (6.05% and 5.22%) and on a power table without the macros
   * - ``make open-views``
     - Views of run r17
     - Pass, every view read

The run from X failed because the reset sequencer of the clock and reset unit has no reset, and in the netlist it never left X.
A block that powered up with the sequencer stopped would also have kept its divided clocks stopped through the cold reset, with ``io_req_ready`` and ``cfg_ack`` at their power-up values.
The cold reset now holds the sequencer at the start of its drain (Buller-IOC interface specification, section Cold reset).
The results above were taken on the RTL before that change and have not been repeated on the current RTL, and neither has the run from X.
Note that the scan shift runs at zero delay, so it relies on the clock tree being no deeper in delta cycles than the data path, which held for the routed netlist checked.

Known weak spots
----------------

* Entry numbers are invisible until a request is injected, and so is the freeing of an entry dropped by an I/O reset. The bench binds commands to entries from the flits and allows a dropped entry 160 cycles.
* Under full-rate upstream traffic the injection bound is checked for the stop as a whole, and each entry only against the 47-injection turn rule, counted from the bench's own estimate of when a flit became ready.
* The snoop window of two cycles makes some hits and retries optional, and ``SNOOPS`` is checked as a range.
* The ring has one home. Write data comes back to the block only after a ring reset or as stray flits from the upstream stop.
* Stray read data of the current generation never goes to a free entry. A block that took such data for a free entry and cleared it later would not be caught.
* Item DR-6 of the Buller-IOC design review names an assertion that no payload read is deferred. That is not a port property, and the bench does not have it. The retried stream of the workload run covers its throughput part.
* The windows after a reset pin edge (5 to 8 cycles until the ports must be closed, 7 until the block may no longer inject or reserve) are derived from the stated synchronizer latencies plus one register. For a ring reset they are wider than the edges that the specification gives (section Ring reset).
* Coverage shows that no run asserts the ring reset while the sequencer is still in its start cycles, although ring_reset aims at the eight cycles after the restart.
* A block that does not empty its slots during the cold reset is caught only by the check made during the reset, because the bench's other stops empty every slot as well.
* ``+test=starve_reserve`` starves the block with one command in flight at a time. With several, a stop reuses the slots of its own returning flits and waits no more, so the wait past ``STARVE_LIMIT`` is not combined with a full tracker.
* Each directed scenario is sampled at one length and one seed, not swept. Seeds 1 to 50 of random pass in both simulators (run r22), but only seed 1 is among the twelve runs.
* The sign-off runs are in Verilator only. In the four-state simulator ``make test-bench-cold-reset`` and ``make test-bench-retry-deadline`` run cfg_reset and retry, and all twelve runs passed there by hand in run r22. The earlier version of the bench gave the same results in the four-state simulator and with random initial register values.
* The 48-injection term of the retry deadline has not been seen failing on its own. A request held that long is caught first by the free-slot term whenever a slot passes free, and with no other flit of the block in flight under a full flood the watchdog's 4,000 cycles come first unless ``STARVE_LIMIT`` is 10 or less. The longest wait in run r22 is 1,546 cycles, under a third of its bound of 5,203.
* A slot marked with the block's own number that leaves empty is never taken as a free slot left empty, because the bench cannot see whether the block still holds that reservation. A block that leaves its own reserved slot empty while a retried request waits is therefore caught only by the injection bound and the 48-injection term.
* The four-state check resets each domain alone once, after the cold reset, with one pulse length each. It does not reset two domains at once apart from the cold reset.
* No run cuts three quiet periods short in a row, changes the pin between a cold reset and the first quiet period, or gives a number that one stop gave up to another stop, so the three cut numbers, the number taken after a cold reset and the rule on given-up numbers rest on the design plan's reasoning.
* With an unchanged number, a mark that the stop made before a ring reset and that comes back while it holds a new reservation in the quiet period is still taken for that reservation, so the stop may have two marks on the ring for up to a circuit, as in every release since 1.0. No run makes that case.
* ``+test=stop_id_change`` runs at one seed in the sign-off run, which fixes the reset's length (76 to 84 cycles) at one value.
* The bench checks the order of completions on one line only. The order among lines that the interface specification gives (section Completions, picked in turn and offered in the order picked) is checked by no run.
