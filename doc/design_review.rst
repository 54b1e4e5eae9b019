Buller-IOC design review
========================

The design plan was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets.
Findings DR-1 to DR-7 each came with a failing case, and the plan and the interface specification were changed as the table states.
Items S-1 to S-8 were suspected without a failing case, and the named test or run settles each of them.
Items R2-1 to R2-4 come from a second review of the plan against the requirements. Each held for the plan as first written, and the fix is part of the design.
Items R3-1 to R3-4 come from a review of the port budgets of release 1.1 against the requirements, the constraints of both modes and the integration notes, with assumed FF figures. Each was fixed before the budgets were written.
Items E1 to E3 come from a review of the release 1.2 ECO's plan against the requirements, with the built release 1.1 for facts. Each was fixed before the patches and the ECO stage were written.
Items S1 to S5, not to be confused with the suspected items S-1 to S-8, come from a review of the 1.2 GHz grade's plan against the requirements, with release 1.1's signed-off figures for facts. Each was fixed before the grade's first layout.
Items P1 to P5 come from a review of the spare cell plan of release 1.4 against the requirements, with the grade's signed-off figures, the flow's scripts and the sign-off command's notes for facts. Each was fixed before the first layout with spares. The same review noted, without a failing case, that a [frozen] table with ``base_layers`` alone passes an ECO that reroutes nets on every metal layer, so the plan has the next ECO list the layers that it must leave unchanged (section Release 1.4: spare cells in the 1.2 GHz grade, The next ECO).
Items M1 to M5 come from a review of the release 1.5 plan for the register reset fix against the requirements, with the RTL of the reset logic and the register port, the interface specification, the integration notes, release 1.2's sign-off configuration and the sign-off command's notes for facts. The fix's logic held through every pulse length and phase, each reset alone and together, and scan shift, and each item was fixed before the ECO stage was written. The same review noted, without a failing case, that the spare flip-flop is an uncontrolled source into the register port's captured scan cells, and the integration notes say so (section Scan).
Items F1 to F7 come from two readings of the release 1.6 plan for the functional fix on the 1.0625 GHz part against the requirements, with the reset logic's RTL and patches, the two earlier ECO stages and their sign-off configurations, the records of releases 1.2 and 1.5 and the sign-off command's notes on the frozen table for facts. The function held, and each item was fixed before the ECO stage was written.
Items C1 to C5 come from a review of the release 1.7 plan for the compact derivative against the requirements, with release 1.6's signed-off figures and the flow's floorplan scripts for facts. The reviewer recomputed the derivative's core, die, utilization, pin densities, northern band and gap, which held, and each item was fixed before the first layout. The same review raised without a failing case that the northern band may not hold its logic at a routable density, that a 99.9 um strap may be fed only near one end by a 50 um bump grid, and that a spare flip-flop stitched later on a crossing-branch leaf lands about 25 ps late against a plain-leaf neighbour. The first is settled by the band's area against the synthesized area in the design plan and by the floorplan record, the second by the strap table in the integration notes, and the third by the stitching rule there.
Items N1 to N8 come from a review of the release 1.8 plan for the stop number kept through a ring reset against the requirements, the interface specification and the RTL patch, worked by hand through resets close together, cold resets, renumbering and timing. N1 to N5 were fixed in the RTL and the specification before the three layouts of release 1.8, and N6 to N8 in the documents. The same review raised without a failing case that a ring reset after scan leaves the numbers as the shift left them (the chip's test must end with a cold reset, as power-up does) and that the second notice's generation was not stated (it is now).
Bench runs are named by their plusargs (``+test=NAME``), the protocol models run under ``make model``, and sign-off items are named as the sign-off report names them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The hub offers a read and a write in every io_clk cycle. The port has one handshake and one command, so it accepts 500 of each in 1,000 cycles, 17.0 GB/s each way against 34.0.
     - high
     - The target is read as one line per io_clk cycle in either direction, and a mixed stream shares 34.0 GB/s. Little's law is restated at one entry per two ring_clk cycles (96 cycles at 48 entries), and the specification states the ring and memory latency for which full rate holds.
     - ``+test=workload`` (``FIGURE write_gbps``, ``read_gbps``, ``mixed_gbps``, each at least 34.0), rerun at the chosen ``TRACKER_ENTRIES``. ``+test=full`` asserts one accepted command per io_clk cycle at most.
   * - DR-2
     - R4 to ``ring_out_*`` at SS, referenced to the ideal edge, must reach the pin by 411 ps while R4's clock arrives near 367 ps with OCV. All 400 paths fail by 50 to 70 ps.
     - high
     - Port delays count from the mean clock arrival at the block's registers, so only the OCV on the latency (35 ps) is charged. R1 and R4 are clocked near the mean.
     - Sign-off ``sdc``, ``clocks`` and ``slack`` setup/func/SS on ``ring_in_*`` and ``ring_out_*``, run r20 (+47.6 ps at SS, port registers within 27.4 ps of the mean).
   * - DR-3
     - Reads run at full rate and ``rst_ring_n`` pulses at this stop alone. A held pipeline zeroes other stops' flits, and data that a home still owes lands on a reused entry under another tag.
     - high
     - R1 to R4 keep running in a ring reset and pass other stops' flits with a miss response. Every flit carries a generation bit that flips at each ring reset, and the stop injects a reset notice and then stays quiet for 512 cycles, dropping flits addressed to it.
     - ``+test=ring_reset`` with reads in flight, a home latency of at least 40 cycles and a read in the first accepting cycle, the other stops' models ending with nothing outstanding. ``model/ring_protocol.m`` with a reset.
   * - DR-4
     - ``rst_ring_n`` is released asynchronously, so the dividers restart on an even or odd ring_clk edge, and a phase output timed on io_clk settles too late to be sampled on ring_clk.
     - high
     - The dividers stop and restart at phase 0. ``phase_io`` and ``phase_cfg`` come from ring_clk registers that no domain reset holds, and ``io_req_ready`` and ``cfg_ack`` stay low through the quiet period so that the hub and the register master can align.
     - ``+test=ring_reset`` with a hub model that starts at the wrong parity, aligns from ``phase_io`` alone and releases reset at random offsets. ``+test=io_reset``, ``+test=cfg_reset``. Sign-off ``slack`` setup/func/SS on the phase outputs, run r20.
   * - DR-5
     - An upstream copy writes at full rate and fills every data slot. A copy downstream never finds a free slot, its entries stay busy, and after 48 writes its ``io_req_ready`` stays low.
     - medium
     - A stop that has waited more than ``STARVE_LIMIT`` cycles reserves a passing occupied slot, which only it may fill once emptied. The wait is bounded by ``STARVE_LIMIT`` + N + 2C cycles on a ring of N stops and C cycles.
     - ``+test=fairness`` with an upstream stop injecting at full rate by the same rules, asserting the bound on both channels. ``+test=starve_reserve`` at a ``STARVE_LIMIT`` of 255, with waits past 256 cycles that end in a filled reservation on both channels. The retry deadline of every run, from the same rules (``make test-bench-retry-deadline``, ``make bench-seeds``, run r22). The progress property of ``model/ring_protocol.m`` (run r24).
   * - DR-6
     - Each transaction reads its payload to build the request and again to form the completion, and every retry adds a read. With one read port, the port is fully busy at full rate and every retry delays a request or a completion.
     - medium
     - The payload is split into two macros by reader: the request macro, read on ring_clk by the request builder, and the completion macro, read on io_clk by the completion logic.
     - An assertion that no payload read is deferred, in ``+test=retry`` with forced retries and in ``+test=workload``. ``model/tracker_pipeline.m``.
   * - DR-7
     - The macro Liberty gives 1.345 pJ a clock edge and 129 uW of leakage, about 4.4 mW a macro at full rate. Sign-off adds the stated 0.4 mW to that, so the 19 macros count as about 90 mW against the 7.6 mW assumed.
     - medium
     - The limit keeps 0.4 mW a macro, and the grid is sized for the stricter sign-off figure. Each IR result states its basis. ``make ir-drop`` gives the drop with exactly 0.4 mW a macro.
     - Sign-off ``ir`` on each rail and ``power`` under ``+test=workload``, run r20 (1.57% and 1.61%), and ``make ir-drop`` in the same run (1.04% and 0.75%). Runs r19 and r20.
   * - S-1
     - A ring long enough that the snoop round trip alone uses the lifetime budget.
     - not shown
     - The specification states full rate for a 32-cycle circuit and 40 cycles of memory latency, 84 of the 96 cycles. Longer rings give less than full rate and never a wrong result.
     - ``+test=workload`` at the specified ring, ``+test=random`` on longer rings.
   * - S-2
     - A WDB or RRB row rewritten while the other clock still reads it.
     - not shown
     - An entry's rows are written only at allocation, and the entry is freed only after its last read, when the completion is taken.
     - A testbench assertion on every row, in ``+test=full`` and ``+test=random``.
   * - S-3
     - Two copies retrying each other's line forever.
     - not shown
     - A stop retries only for an owned entry and only while ``home_ack`` is clear, and the home orders every line, so one request always wins.
     - The progress property of ``model/ring_protocol.m`` (run r24). ``+test=same_line`` and ``+test=retry``, whose retried requests go within the specification's bound (run r22).
   * - S-4
     - A match against an entry freed on the same edge.
     - not shown
     - The specification lets an entry that changes within two cycles of the comparison match or not, and an entry freed on the edge of an accept does not hold the command back.
     - ``model/tracker_pipeline.m``. ``+test=snoop`` and ``+test=same_line``.
   * - S-5
     - An I/O reset freeing entries still in flight.
     - not shown
     - Entries live at the I/O reset finish on the ring, and only their completions are dropped.
     - ``+test=io_reset`` in mid-traffic, with a command in the first accepting cycle.
   * - S-6
     - A register domain reset that needs more cfg_clk edges than the ring reset sequence gives.
     - not shown
     - The divided clocks run for four cfg_clk cycles with the domain held in reset, and its synchronous resets need two edges (the domain reset register, then the registers that it resets).
     - ``+test=ring_reset`` and ``+test=cfg_reset``.
   * - S-7
     - 350 ps of ring_clk insertion delay at SS from a corner pin.
     - not shown
     - A trunk on M6 and M7 takes the clock to the centre, and the trees reach at most 146 um from there.
     - Sign-off ``clocks`` and ``make clock-report``, run r20 (337.8 ps at SS).
   * - S-8
     - Hold padding on the 2,698 timed macro inputs at FF.
     - not shown
     - The macros' clock pins hang on the register trees up to 40 ps early.
     - Sign-off ``slack`` hold/func/FF, run r20 (+9.4 ps). The hold buffers of the routed block are traced by path in run r18.
   * - R2-1
     - At power-up the pass-through registers hold random flits and marks, and a ring reset keeps them running, so flits for no real stop and slots reserved by no real stop circulate for ever.
     - high
     - A cold reset (all three reset inputs low together, given to every stop at once) clears the valid, kind and mark bits at R4 on both channels while it lasts. A ring reset alone still passes other stops' flits.
     - ``+test=ring_reset`` and every run's power-up with random flits and marks on the bench's ring. ``make xprop`` (ring outputs known from the fourth edge). ``make test-bench-cold-reset`` (the bench fails on RTL whose cold reset leaves the slots full).
   * - R2-2
     - A ring reset after the first half of a write's data has left leaves the home waiting for the second half, or committing a torn line.
     - high
     - The stop reset notice makes every home drop its records of the stop, and a home commits a write only with both halves, so the line is neither blocked nor torn.
     - ``+test=ring_reset`` in mid-write, with the home checked for busy lines and torn lines at the end. ``model/ring_protocol.m`` (accounting property).
   * - R2-3
     - Two ring resets 30 cycles apart bring the generation bit back to its old value while a read of the old generation still has 50 cycles to go, so its data lands on a new command of the same entry.
     - high
     - After every ring reset the stop drops every flit addressed to it for the 512-cycle quiet period, which outlasts any flit on a ring of at most 16 stops, and the count restarts at each reset.
     - ``+test=ring_reset`` with resets 10 and 40 cycles into a read of 90 cycles of home latency. The generation property of ``model/ring_protocol.m``, which counts resets beside each flit.
   * - R2-4
     - The data header must hold occupancy, destination, entry, generation and half, and the reservation and the writer's origin as well, which takes 28 bits of 16.
     - high
     - The header is kind, stop, entry, generation and half, exactly 16 bits, where stop is the destination of read data and the origin of write data. Both slots' reservations ride in the request slot of the same cycle.
     - ``+test=fairness`` (reservations on both channels) and the bench's flit format checks in every run.
   * - R3-1
     - A ring_out promise equal to its earliest change after the reference register's clock arrival fails the block's own output hold check on all 400 ring outputs, and the repair would add 400 to 800 buffers. The check takes both R4's and the reference register's early arrivals, so it charges the 10 ps hold uncertainty and 5% of the change's delay past the reference, not 5% of the latency, and fails by 15.2 ps at SS and 12.5 ps at FF (run r37).
     - serious
     - The promise D is rounded down, for each corner, from ring_out's own output hold slack at a minimum output delay of 0, and written as ``-min -D`` on ring_out and as the minimum input delay D on ring_in, with no credit for the hop (the design plan, section Ring hold promise).
     - Sign-off ``slack`` output_hold and hold items on ring_out and ring_in in both modes at SS, TT and FF, runs r35 and r37. Run r31 shows the check failing on a promise above the slack.
   * - R3-2
     - The stop upstream of ring_in need not be a copy of this block, since the ring also carries other stops. One whose launching flip-flop sits 10 ps before its mean at FF changes its output about 1 ps after the mean, and a ring_in minimum of about 29 ps misses hold at the chip by about 28 ps.
     - serious
     - The integration notes (section Ring hold promise) state a ring-wide condition: every stop that drives ring_in promises D in its own sign-off. They derive how much later the downstream stop's clock pin can be than the upstream one between two copies of this block, from the terms of the output and input hold checks: 78.9 ps at SS, 45.8 ps at TT and 24.5 ps at FF.
     - The integration notes' condition, the sign-off output_hold items that check this block's own promise, and the sign-off hold slacks on ring_out and ring_in at SS, TT and FF, run r37.
   * - R3-3
     - A hub or register port minimum equal to a flip-flop's clock to output (+21 ps at FF) ignores the hub's own skew and OCV and a hub tree shorter than this block's io_clk tree: the hub's earliest change can come about 11 ps before this block's io_clk mean, so the chip would miss hold by about 32 ps on 724 inputs.
     - serious
     - The hub and register port minimums stay 0 until their masters promise one in their own sign-off. The integration notes (section Minimum input delay) give the hold buffers that 10, 20 and 30 ps would remove (``make hold-promise``).
     - Sign-off hold items on the io and cfg inputs in both modes, run r37.
   * - R3-4
     - A positive minimum output delay on the hub and register outputs lets an output change 1 ps after the mean at FF instead of 22 ps, giving away hold margin that the hub's registers receive today.
     - minor
     - The hub and register outputs keep a minimum output delay of 0.
     - Sign-off output_hold items on the io and cfg outputs, run r37.
   * - E1
     - The stall flag built from ``io_req_valid`` and the registered ``io_req_ready`` alone counts cycles in reset, because ready is low for the whole of a domain reset while the hub holds its command. An I/O reset of 20 ring_clk cycles with the tracker full adds 10 where the definition adds 0, and a ring reset adds the last start cycle, 257 instead of 256 after the quiet period.
     - serious
     - The stall flag has a synchronous reset from the I/O domain's reset register, so it reads 0 after every cycle that ends in reset, the cycle that ends as the reset falls included. The interface specification (section Registers, Stalled hub cycles) defines the count that way.
     - Bench run ``+test=full +hub_stalls`` on the patched RTL (an I/O reset alone with the tracker full and the hub holding a command, and a ring reset with the hub holding a command, each checked against the bench's own count), run r41.
   * - E2
     - About 32 counter flip-flops and one stall flip-flop join chains of 462 to 465 and 408 to 409 stages, so a chip scan test built from release 1.1's chain list fails on every bit past the insertion point, while the plan said that nothing at the pins changes. The new hold path from ``io_req_valid`` also makes the hold-buffer tables stale.
     - serious
     - The integration notes (section Changes in release 1.2) list the changed chains with their lengths, output polarity and the position of every new flip-flop, the chain list is a hand-off view, and the hold-buffer and minimum input delay tables are taken from the ECO database. New flip-flops go into the shortest chain that holds their clock leaf.
     - ``make scan-sim`` through every chain of the ECO netlist, and ``make check-chain-notes``, which compares the ECO's chain list with the notes' table, run r41.
   * - E3
     - A stalled cycle that ends on the edge at which a read is sampled is counted a few ring_clk cycles later, so two reads with no stall between them can return N and then N+1, and a ring reset between two reads returns N and then 0.
     - minor
     - The interface specification states the lag, 2 ring_clk cycles: a read sampled at edge E returns exactly the stalled cycles that ended at or before E - 2 since the last ring reset.
     - Bench run ``+test=full +hub_stalls`` (reads in the cycles around a stall's end and in the first cycle after each reset, checked against the bench's count with the stated lag), run r41.
   * - S1
     - The bench's home answers after 40 ring cycles at every clock, so at 1.2 GHz the modelled memory is 33.3 ns against the 37.6 ns of the specified home, and the grade's throughput run would pass at a latency that no home gives. The grade's bound was also stated in cycles only.
     - serious
     - The interface specification (section Full rate) states the grade's bound in time: a read lives at most 80 ns, so with a 32-cycle circuit full rate holds up to 43.3 ns (52 cycles) of memory latency. A bench patch of the grade's own (``fast/bench.patch``) adds only the run argument ``+home_latency``, and the grade's workload runs at 46 cycles, the specified 40 cycles held in time and rounded up. The grade's goals hold write, read and mixed streams to 38.4 GB/s.
     - The grade's workload run, ``+test=workload +home_latency=46 +period_ns=0.833333``, whose three figures the grade's goals read, run r44.
   * - S2
     - The 73 ps that the worst ring_clk path must win covers only that path. Every io_clk path loses 216 ps and every cfg_clk path 431 ps, and release 1.1's threshold recovery left many paths just inside their margins.
     - serious
     - Release 1.2's routed database was timed with the grade's constraints in both modes at SS, TT and FF before the grade's first layout, and the failing endpoints were counted by clock and path class (``make path-classes``). 1,507 endpoints failed, all at SS in the functional mode and within 77 ps, none of them a hub, register port or macro path. The design plan (section Release 1.3: the 1.2 GHz grade) derives the threshold plan from that table, and no class needed a floorplan change.
     - Run r42, recorded before the first layout of the grade, and the grade's sign-off slack items in both modes, run r44.
   * - S3
     - The ring outputs meet the promise by 3.6, 1.2 and 3.4 ps at SS, TT and FF, so a low-threshold R4 flip-flop or output buffer that saves more than 1.2 ps of clock to output fails the TT check on up to 400 bits, and the flow's hold repair never sees it, because the flow leaves that check to sign-off.
     - serious
     - The grade's R4 flip-flops, output inverters and ring output buffers get release 1.1's cells before placement (``flow/ring_output_cells.tcl``), the inverters and buffers held. ``make ring-promise`` times the promise on the routed database at SS, TT and FF in the sign-off timer's convention before sign-off.
     - Sign-off output hold items on ``ring_out_*`` at SS, TT and FF, and ``make test-ring-promise``, which fails on a copy of the grade's database with SLVT R4 flip-flops (395 of 400 outputs failing at TT, worst -11.5 ps), run r44.
   * - S4
     - The plan named a further pipeline stage as the RTL change to list if setup failed. On the R1 to R2 match or the WDB read to R4 a fifth stage makes a passing flit leave after five registers, against the requirement of four, and moves every other stop's slots.
     - serious
     - For a path inside R1 to R4 the change to list must keep four stages (logic moved between stages, or a select computed a cycle earlier), or the record must say that none exists.
     - None needed: the grade closed setup on its first layouts (record r43), so no miss and no RTL change is listed.
   * - S5
     - A new placement restitches the chains, so chip test patterns built from release 1.2's chain list fail on the grade, and the plan gave no chain list for it. The plan also said that every stop on the chip is this block while keeping the promise for stops of other designs.
     - serious
     - The integration notes (section The 1.2 GHz grade) give the grade's chain list with each chain's length, output polarity, end flip-flops and a digest of its order, with its hold-buffer and minimum input delay tables. The plan says that every I/O stop of the faster chip is this grade, and the ring's other stops are of other designs.
     - ``make scan-sim`` through every chain of the grade's netlist, and ``make check-fast-chain-notes``, which compares the grade's chain list with the notes' table, run r44.
   * - P1
     - Four groups of the first mix held 4 XOR2 cells and fractional-drive gates, so they gave a 12-bit compare, not 32. At SS a fractional-drive spare driving 25 um takes 68 to 116 ps and the tapped net gains 2 to 4 fF, while the grade's worst path has +9.8 ps, and the flow bars fractional-drive cells, so synthesis of a fix never maps onto them.
     - serious
     - Low-threshold spares of x1 drive or more, with two XOR2 and two XNOR2 a group, so that four groups give a 16-bit equality compare with its reduction (the design plan, section Release 1.4: spare cells in the 1.2 GHz grade). The integration notes give, by clock and path class, the endpoints with at least 100 ps of setup slack at SS, where a metal-only fix can land (``make setup-reach``).
     - The floorplan check's mix and threshold items on the placed database (CI) and on the routed one (``make check-routed``), and the setup reach table in the notes, run r46.
   * - P2
     - Sixty groups on an 18 um grid need more area than the core has; an 18 um grid over the standard-cell area holds 32 to 40 groups, the 14 um south band takes one row, and 29 to 40% of the area, 74 to 95% of the south band, has its fourth-nearest group beyond 25 um.
     - serious
     - The places are derived from the standard-cell regions by query: candidate stretches of three stacked rows, picked until every sample of the sites has four groups within 25 um (two within 10 um of a core corner), and groups that no site needs are dropped. The grade gets 67 groups.
     - The floorplan check's reach, measured exactly over every site (fourth-nearest group at most 24.71 um, second-nearest in the corner zones 24.52 um), and ``make test-check-spares``, which fails on a database with a group removed, run r46.
   * - P3
     - The timing-driven global placement removes a buffer whose input is tied and whose output is open, while holding every spare with dont_touch makes the clock tree builder stop on the held spare flip-flops.
     - serious
     - Spare gates, tie cells and tie nets are held with dont_touch, and spare flip-flops are left free with fixed places and tied pins.
     - The floorplan check's count, mix, tie-off and held-cell items on the routed database (``make check-routed``), run r46.
   * - P4
     - A fix like release 1.2's, a new ring_clk bit read into cfg_clk read data, on a plain ring_clk leaf lands about 25 ps earlier than the crossing branch; with the grade's largest crossing pair at 68.2 ps the new pair is about 93 ps, over 80 ps, and a metal-only change cannot move a clock cell.
     - serious
     - A spare flip-flop that launches or captures across clocks joins a leaf of that crossing's own branch, and the clock report checks the new pair (the integration notes, section Spare cells and metal-only fixes).
     - The clock report's crossing pairs on the ECO that uses a spare flip-flop; no such ECO exists yet.
   * - P5
     - The notes publish the lateness allowed between two grade stops as 10 ps plus the ring outputs' and inputs' hold slack, 41.8 ps at FF. Taking the inputs' slack from 21.1 to about 11 ps, with the outputs back near release 1.2's 3.4 ps, gives 24.5 to 31.7 ps, so a chip laid out for release 1.3 with two grade stops 35 ps apart fails ring hold with release 1.4.
     - serious
     - Release 1.4 keeps at least 110.3, 67.3 and 41.8 ps at SS, TT and FF. The ring inputs are padded on purpose to that floor, and only the padding above it goes. ``make ring-promise`` fails where the lateness falls under the published figure.
     - ``make ring-promise`` at SS, TT and FF (122.7, 79.9 and 52.1 ps) and ``make test-ring-allowance``, which fails on a copy with fast hold buffers, run r46; the first layout with spares missed the floor and was laid out again (record r45).
   * - M1
     - ``accept`` reads ``cfg_reset_next``. With the held request wired into ``cfg_reset`` alone, a held write of ``CTRL`` with ``INJECT_EN`` 0 is acknowledged at the edge that asserts ``cfg_reset`` and lost at the next. Put on the ``cfg_reset_next`` net instead, the new gate's delay lands on 50 cfg_clk registers across the crossing.
     - serious
     - The request reaches both readers: the D input of ``cfg_reset``, cut ahead of its hold buffer, and ``accept`` through its ``hold`` input, which takes the held request in place of the ``quiet`` inverter's output. The ``cfg_reset_next`` net only gains one inverter's load. The slack of the 51 cfg_clk registers that the fix reaches was taken before the change (``make fast-fix-slack``) and after it.
     - ``+test=cfg_reset +cfg_reset_sweep`` with a register request held across each reset, the proof's ``ack`` property (``make prove-cfg-reset``), ``make fast-eco1-fix-slack`` and the clock report on the ECO, runs r47 and r49.
   * - M2
     - ID revision 0x03 sets bit 0, which has no address-0 term in release 1.4. Rebuilding the word-address-0 decode takes about ten gates, and an OR after the read mux puts 35 to 70 ps on the ring-domain counters' paths into ``cfg_rdata[0]``, a crossing endpoint.
     - medium
     - The decode is found in release 1.4's netlist, in bit 1's read mux, whose ID leg is the read strobe and a NOR2 of the address. The new term takes those two nets through one AOI22 and an inverter into bit 0's leg of the ``stop_id`` strap and ``CTRL``, ahead of the final OR, so the counters' paths are not lengthened.
     - The bench's ``ID`` reads in every run, ``make xprop`` with ``ID`` 0x00B1_0C03, and the setup and hold of ``cfg_rdata[0]`` before and after the change (``make fast-fix-slack``, ``make fast-eco1-fix-slack``), run r49.
   * - M3
     - A pin that falls in a phase 0 cycle leaves the synchronizer low in the phase 2 and 3 cycles, and the cfg_clk edge at the end of phase 3 takes it, so a test built from a case stated by the pin passes on the faulty RTL.
     - medium
     - The failing case is stated by the synchronizer output (low in the phase 0 and 1 cycles, the pin falling in a phase 2 cycle), and the bench sweeps pulses of one to four cycles from all four phases.
     - ``make test-bench-cfg-reset-sweep``, which passes only if the sweep misses exactly the 18 cases on release 1.4's RTL (run r47, in CI), and ``make bench-cfg-reset-sweep`` on release 1.5's RTL.
   * - M4
     - The routed spare check fails every spare cell whose inputs leave the tie net, whose output is connected or whose dont_touch is lifted, so a used spare fails it, and losing a group's cell moves the reach figure, already 24.71 um against 25 um.
     - medium
     - The ECO writes its list of used spares, the check verifies those as connected as listed and every other spare as tied and held, and the reach of the spares left is measured again by group and by cell kind and published in the integration notes. The spare list among the views marks the used cells.
     - ``make fast-eco1-check-routed`` on the ECO database (whole groups 30.40 um, three cell kinds over 25 um), and ``make test-fast-eco1-spares``, which fails with a group removed, a spare input untied and a used cell's pin moved, run r49.
   * - M5
     - Release 1.2's ECO rerouted 270 nets beyond the 594 that it changed. In a metal-only change each such neighbour changes masks, so the ``layers`` list is unknown in advance, and a neighbour can take the +2.3 ps setup margin or the +0.1 ps ring output hold margin at TT.
     - serious
     - Only a net that lost a pin loses its wires, a net that gained one keeps them, and the changed signal nets keep to M2 to M4. The ECO's DEF is compared with release 1.4's: exactly the 20 changed nets are rerouted, and V4 to M9 are unchanged, which the frozen table's ``layers`` lists. The ring promise and the worst setup paths are read again on the ECO.
     - Sign-off ``frozen`` (``nets_rerouted`` exactly 20), ``make fast-eco1-wires``, which also fails on a copy with one unchanged wire moved (``make test-fast-eco1-wires``), and ``make ring-promise`` on the ECO (+1.2, +0.1 and +3.3 ps), runs r48 and r49.
   * - F1
     - The frozen table's ``except`` lists the new flip-flop, gates and hold buffers. Only the new clock sink is a change that placement or the clock tree sees, so the sign-off command reports the other names as matching no change and fails ``frozen``, as release 1.5's first sign-off did with seven wiring-only spares.
     - serious
     - ``except`` names only the new clock sink and any removed start cell, written by ``make eco2-frozen`` from the stage's list, and the goal on ``cells_added`` bounds the rest.
     - Sign-off ``frozen`` on ``buller_ioc_eco2`` with ``u_clock_reset.cfg_pending`` alone, and ``make check-eco2-frozen`` in ``make signoff``, runs r51 and r52.
   * - F2
     - New cells in place of fill can sit under existing wires, so the router moves neighbours that the plan did not count. Release 1.2's ECO added 344 cells against 337 planned and routed 864 nets against 594 changed, and hold buffers are unknown before timing, so goals with min equal to max fail.
     - serious
     - ``cells_added`` is bounded by the logic cells below and those plus the counted hold buffers above, ``nets_rerouted`` by the changed nets below and those plus the neighbours that the stage counts before routing above, and moved and resized cells are 0. The stage prefers sites with no wire on the new pins, and found one for every cell, so no neighbour and no hold buffer is counted.
     - Sign-off ``goals`` (8 cells added, 20 nets routed again) and ``make eco2-wires`` (no net routed beyond the 20), runs r51 and r52.
   * - F3
     - The crossing clock leaf gains a pin. A stage that routes every changed net anew deletes and reroutes the leaf, moving the arrival of every sink on it, the synchronizer and ``quiet`` among them, with 9.5 ps of crossing margin (70.5 of 80 ps at SS). Release 1.5's second stage did this to a 38-sink leaf.
     - serious
     - A net that only gains a pin keeps its wires and gains a branch, as in release 1.5's final stage.
     - The leaf's wiring against release 1.2's DEF (the branch, one M1 via and one M2 segment, and one jog moved by 0.072 um), its sinks' arrivals in the flow's timing (0.3 ps at most) and the clock report on the ECO, runs r51 and r52.
   * - F4
     - The plan quoted the starting utilization, 52.5%, but the routed part holds about 57.6% of its core (5,405 um\ :sup:`2` of cells and 4,448 um\ :sup:`2` of macros in 17,109 um\ :sup:`2`), so the free sites near the register port are fewer than it implied.
     - medium
     - The plan quotes both figures, and the stage places each new cell by query of free sites near the cells that it joins.
     - The stage's placement lines and the plan's table of places (every cell within 6.86 um of its reference point), run r51.
   * - F5
     - The new flip-flop captures from ``cfg_reset`` (cfg_clk to ring_clk), the grade's worst crossing pair at -67.1 ps, and its D and scan inputs are new endpoints, none of them in the plan's slack table.
     - serious
     - The slack table and the clock report cover both directions and the flip-flop's own inputs.
     - ``make eco2-fix-slack`` (``cfg_pending``: 202.8 ps of setup at SS and 32.7 ps of hold at FF; its D input 450.3 ps of setup from ``cfg_reset``) and the clock report's crossing pairs on the ECO, run r52.
   * - F6
     - A ``layers`` list of every layer that the comparison with release 1.2's DEF finds unchanged can only fail on M8, V8 and M9, whatever the stage routes, so the item checks nothing that the ECO can break.
     - medium
     - The stage routes its nets on M2 to M4 with M1 for the ways into pins, joins no net that reaches M5, and picks sites whose pins no wire blocks. ``layers`` is set to V4 and above before the run, the wire comparison is reported apart and must agree, and a neighbour that must be routed again would be counted with its layers, the list changing only with that reason.
     - Sign-off ``frozen`` with V4 to M9, and ``make eco2-wires``, which fails on a copy with a start cell moved (``make test-eco2-wires``); the first stages, which let nets reach M5, changed V4 and M5 (record r51).
   * - F7
     - The stage starts from release 1.2's database as run r49 rebuilt it, whose sums it checks, but run r41's files were not kept, so a note that says unchanged since release 1.2 compares with r49's rebuild, not with the database that the chip took.
     - low
     - The notes say that the start equals release 1.2 in its sign-off figures and run r49's sums, and is not shown identical byte for byte to run r41's.
     - The ``record`` check of ``buller_ioc_eco1`` in the release run, and the integration notes, section Release 1.6, run r52.
   * - C1
     - Release 1.6 places 8,982 um\ :sup:`2` at 52.5% of its core. At 53% the same netlist needs a core of about 16,950 um\ :sup:`2` and a die of about 170 by 106.5 um, 13% over the slot of 16,000 um\ :sup:`2`, and a floorplan sized from the utilization with release 1.1's settings builds that die.
     - serious
     - The derivative is defined by its slot. Its settings take the outline from the slot (the largest die on the row and site grid inside 160 by 100 um), and the starting utilization is a result that the plan derives and the floorplan check holds. The 53% stays the part's requirement, which releases 1.1 to 1.6 meet.
     - ``make compact-check-floorplan`` (die 159.948 by 99.900 um, 62.1% at the floorplan with the spare cells) in CI and ``make compact-check-routed`` in ``make signoff``, with the derivation in the design plan, section Release 1.7, runs r53 and r55.
   * - C2
     - The RRB and WDB groups fill the macro rows flush to the core's sides, so the payload pair, which stands in the northern band in release 1.6, needs 28 um of height in a band of 25.58 um. Turned by 90 degrees it loses its pin access, and in the gap it lies at least 57.8 um from the ring out edge. The band's free area falls by 29%.
     - serious
     - The plan names the candidate places, keeps every macro in release 1.1's orientations, sets the synthesized area of the band's logic against its free area, and gives the chosen place with its distance to R3 and R4 and its read paths' slack. The pair stands back to back with the WDB's first upper macro in the upper macro row, the request half to the east.
     - The floorplan record of both candidates at global route (overflow, hot spots, worst setup at SS, pictures) and the floorplan check's macro regions and orientations, runs r53 and r55.
   * - C3
     - A die of 2,964 sites by 370 rows is 160.056 by 99.90 um, 15,990 um\ :sup:`2` at 1.602:1. It passes the locked goal of 16,000 um\ :sup:`2` and overhangs the 160 um slot.
     - serious
     - The floorplan check holds the die inside 160.000 by 100.000 um and the aspect to 1.6:1 within 1%, the grid's rounding. The sign-off command has no figure for a side, so the locked goal stays on the area.
     - ``make compact-test-check-slot`` in CI, which fails on a copy of the placed block with the die two sites wider (160.056 um), and the check on the placed and routed blocks, runs r53 and r55.
   * - C4
     - The M8 and M9 straps are the block's supply pins, and a grid built for a die 11.1 um narrower and 7.0 um lower moves them, so the chip's bumps land on other strap positions, which the plan's list of LEF changes left out.
     - medium
     - The plan lists the straps among the LEF changes, and the integration notes give their positions against the 50 um bump grid in release 1.1's phase (the bump array centred on the WDB group).
     - The integration notes' strap table, taken from the derivative's LEF among its views, and the sign-off drop with the feed points that ``make compact-power-sources`` writes, run r55.
   * - C5
     - The macros keep their 4,447.5 um\ :sup:`2`, so the standard-cell area falls from 12,661 to 10,428 um\ :sup:`2` (17.6%), and the row current density rises by about 21%, and by about 37% in the northern band if its logic stays there, not by the 13% that the area ratio suggests.
     - medium
     - The plan gives those figures and sizes the stripe pitch from them, against release 1.6's drop.
     - Both drop figures on the derivative, the project's check at 0.4 mW a macro and the sign-off basis, run r55.
   * - N1
     - The stop is ready as 5 and a ring reset moves ``stop_id`` to 7. In the quiet period the notices of 7 and 5 leave, then a two-cycle pulse of ``rst_ring_n`` moves the pin to 9. ``quiet`` stays high for the three cycles that the synchronizer takes, so a number taken in every quiet cycle becomes 9 before the reset starts, 7 leaves the claimed set, and the notice of 7 circulates for good.
     - high
     - The stop takes ``stop_id`` once, in the first cycle of the quiet period, when the pin has been stable since the release, and keeps that number through the ring reset that cuts the period short.
     - ``+test=stop_id_change``, whose later phases cut a quiet period short with the pin changed at the fall, run r56.
   * - N2
     - Three ring resets close together, each changing the pin (5 to 7 to 9), the third cutting the second quiet period short. A single register for the cut period's number then holds 9, and the notice or mark of 7 from the first quiet period stays on the ring for good.
     - high
     - The stop keeps the numbers of the last three quiet periods that a ring reset cut short. A ring reset lasts at least 25 cycles and the quiet period after it at least one, so three further cuts take at least 78 cycles, more than the 64-cycle circuit in which a cut period's notice or mark comes back.
     - The design plan, section Release 1.8, Logic. No bench run cuts three quiet periods short in a row (listed in the verification document).
   * - N3
     - Stop P gives up 5 under a ring reset and stop Q takes 5 under its own, shorter reset. Q is ready while P is still quiet and claims 5, so P sinks Q's request and Q's entry never completes, and P's second notice drops Q's records at every home.
     - high
     - The specification and the integration notes state that a number given up must not be given to another stop before the first stop's quiet period ends.
     - The interface specification, section A new stop number, and the integration notes, section Resets. The rule binds the chip, so no bench run covers it.
   * - N4
     - In a chip-wide cold reset the straps read 0, and stop Y's pin becomes 2 only after the cold reset ends but before ``rst_ring_n`` is released. The cold reset's value 0 becomes Y's old number, so Y sinks the flits of stop 0, which is ready first, and sends a notice for 0.
     - medium
     - After a cold reset, which empties the ring, the stop claims no number until its first quiet period, where the number of the last ready period is taken from the pin as well, so one notice is sent.
     - The design plan's register table. No bench run changes the pin between a cold reset and the first quiet period (listed in the verification document).
   * - N5
     - The registers sampled ``stop_id`` in every cold cycle and in the three quiet cycles before a fall shows, while the pin may legally change, so a torn number could be claimed.
     - low
     - The pin is taken only in the first quiet cycle. Values taken in a cold reset are never claimed, since the stop claims no number until its first quiet period.
     - The design plan, section Release 1.8, Logic, and the sign-off crossings check of ``stop_id`` (static).
   * - N6
     - Two notices may each wait one ``STARVE_LIMIT`` + *N* + 2 *C* wait (160 cycles on a ring of 16 stops and a 64-cycle circuit), so the longest flit life in the quiet period is 448 cycles, not 288, and the plan's "one more slot" was wrong.
     - low
     - The specification states 448 cycles, inside the 512-cycle quiet period.
     - The interface specification, section Generation and stop reset notice.
   * - N7
     - ``STOP`` reads the pin, so a read just after ``rst_ring_n`` falls returns the new number while the stop still uses the old one.
     - low
     - None needed: the register reads the strap, which is what software configures, and the specification's ``STOP`` row says so.
     - ``+test=cfg_reset`` reads ``STOP``, and ``+test=stop_id_change`` reads it after the change.
   * - N8
     - Without a cold reset after power-up, the new number registers are unknown through the first ring reset and quiet period, and so are the ring outputs.
     - low
     - None needed: the specification requires a cold reset at power-up, as for every other register of the block.
     - The four-state check (``make xprop``), which starts from a cold reset.
