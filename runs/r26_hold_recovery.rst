Hold buffers of release 1.1, runs r26 to r35
=============================================

Release 1.0.1 carried 6,288 hold buffers among 43,233 routed cells.
Traced by the worst hold path through each of them at FF, they sat behind the hub inputs (2,891), the ring inputs (1,634), on shift paths between flip-flops (905), at the register files' data inputs (573), behind the scan and register ports (146) and between registers (139).
These ten builds, each from a clean build folder or from the copy of the last one with only the changed stages redone, at six threads, took that count to 2,561 on the frozen RTL.
Every figure below is the flow's own unless the sign-off command is named.

Causes
------

Reading the repair's log and the paths gave five causes, and four fixes followed from them.

* The ring inputs had a minimum input delay of 0, at the mean clock arrival, while ring_out's own output hold check showed that the stop upstream changes its outputs 39 to 90 ps after it.
  The ring hold promise (the design plan, section Ring hold promise) removed all but 67 of the ring input buffers.
* The flow barred every fractional-drive cell, the kit's hold buffers HB1xp67 to HB4xp67 among them, so each hold miss took a string of BUFx2, 15 ps each at FF.
  An HB4xp67 gives 36 ps for 0.10 um2, so the four are let through.
* The scan chains were stitched by location before the tree existed, and 2,995 of their links joined flip-flops on different leaf buffers, whose arrivals differ by up to 40 ps.
  Ordering each chain by leaf after the tree leaves 357 such links, the fewest that the chains' leaves allow.
* The router's hold repair pads ends that meet hold narrowly, on top of its 10 ps margin, by default.
  It is now told to aim at the margin and pad no end that meets it.
* The router's timer gives input ports timed against a reference register no clock reconvergence credit, which the sign-off timing takes (0.00 against -11.95 ps on ``io_req_data[100]`` at FF in release 1.0.1), and it picks one reference register for all corners, about 15 ps later at FF than the one that the sign-off timing picks.
  This is left as it is, and the hub inputs carry the difference (below).

The repair inserts a buffer ahead of a fanout rather than at each sink almost everywhere: only 10 nets carry more than one hold chain in release 1.0.1, with 13 cells beyond one a net, and 7 nets with 8 such cells in r35, counted with a short session of the router's on the routed databases that is not kept in the repository.
Nor does it repair for a corner or a mode that does not need it.
Both corners are repaired in one session, but the worst hold at SS after repair is +16.5 ps in the flow and +31.4 ps at sign-off, so every hold cell serves the fast corner, and the flow's functional constraints match the shift constraints for hold exactly.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 7 45 10 10 28

   * - Run
     - Change
     - Hold buffers
     - Cells
     - Result
   * - r26
     - Ring hold promise (80, 60, 45 ps), HB1xp67 to HB4xp67, the repair's options, and the 655 hub input registers with the 11 register files that they write landed 40 ps ahead of the rest of io_clk. The ring output registers' output nets kept as they were.
     - 2,547
     - 39,502
     - 395 ends from R4 to R3 left missing hold by up to 31.9 ps, since the kept nets were their only place for a cell. Hub inputs still 1,555 buffers.
   * - r27
     - Scan chains ordered by leaf. HB1xp67 and HB2xp67 barred again. Threshold recovery after routing.
     - 2,424
     - 39,436
     - Setup -179.7 ps after the recovery, which had judged its swaps without the routed wires. ring_clk insertion delay 351.5 ps (over 350). Crossings -76.8 and 77.0 ps, since the early hub registers moved the rest of io_clk 22 ps later. BUFx2 strings (1,311) where HB1xp67 had served.
   * - r28
     - io_clk capture registers of ring_clk crossings put into the crossing group.
     - 
     - 
     - Stopped at the clock stage: 578 of the 1,245 io_clk sinks joined the crossing group, none was left to balance the hub input registers, and those landed 11 ps late instead of early.
   * - r29
     - Hub input registers back on the mean, crossing groups as in release 1.0.1, aims at the middle of the windows, all four hold buffers.
     - 2,516
     - 39,236
     - Sign-off electrical fails on 29 pins: HB1xp67 cells placed at the driver's end of 55 um wires to register file pins, 311 ps of slew at SS. The repair at global route put 413 cells on ring output paths.
   * - r30
     - Slew repaired again after the repair at global route. The ring outputs' own nets and cells kept as they are.
     - 2,719
     - 39,606
     - The repair moved to the register's output net and still padded the ring outputs. The threshold recovery stopped on a kept cell.
   * - r31
     - The flow leaves ring_out's hold check to the sign-off timing.
     - 2,479
     - 39,129
     - No cell on any ring output path. Sign-off: ring_out misses the promise by 8.9, 17.1 and 17.6 ps at SS, TT and FF, because ring_clk's local tree landed 11 ps off its target. io_clk insertion delay 393.6 ps (under 399).
   * - r32
     - Trees landed once more on the legal placement.
     - 2,597
     - 39,374
     - Every tree within 2 ps of its target. Clock report passes (338.0, 401.4 and 406.6 ps, crossing 69.7 ps). ring_out's slack at a minimum of 0 is 90.6, 57.3 and 39.1 ps, so a promise of 60 and 45 ps misses at TT and FF.
   * - r33
     - Promise 85, 55 and 35 ps. io_clk aim 420 ps.
     - 2,561
     - 39,307
     - Sign-off slack passes (setup +35.0 ps). Electrical fails on three pins at 200.03 ps of slew.
   * - r34
     - Slew and load repaired with a 5% margin at global route.
     - 2,561
     - 39,307
     - The same three pins: the threshold recovery had moved their driver, an INVx1 in front of a CKINVDCx20, to the regular threshold.
   * - r35
     - The recovery keeps every slew on the nets that a moved cell drives under 190 ps.
     - 2,561
     - 39,307
     - Sign-off slack and electrical pass: setup +35.0 ps at SS, hold +1.2 ps (ring_out at TT).

::

    r26  [INFO RSZ-9488] 395 endpoints that miss hold take setup slack, which setup repair has to win back.
    r27  setup slow: worst -179.7 ps, total -53025.5 ps, 570 endpoints
    r29  fail slew/func/SS: 29 pins over; worst hold10721/Y 0.311 ns (at most 0.2)
    r31  fail output_hold/func/FF: -0.017564 ns (at least 0), u_ring_stop.data_r4[22]$_DFF_P_/QN to ring_out_data[22]
    r31  FAIL  func ss  io_clk mean insertion delay 393.6 ps, window 399.0-420.0 ps
    r32  Clock tree io_clk_local legal at 415.6 ps, root BUFx12f_ASAP7_75t_L, pad BUFx4_ASAP7_75t_R, at 419.7 ps, target 421.3 ps
    r34  fail slew/func/SS: 3 pins over; worst rebuffer4050/A 0.2 ns (at most 0.2)
    r35  PASS  electrical   13 of 13 items passed, 170 s
    r35  PASS  slack        36 of 36 items passed, 171 s

Hold buffers by path class
--------------------------

Each hold buffer is counted once, on the worst hold path through it at FF in the flow's timing of the routed block, with the area of its Liberty cell.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0.1 (r25)
     - Area (um2)
     - r35
     - Area (um2)
   * - Hub inputs
     - 2,891
     - 224.7
     - 1,601
     - 120.3
   * - Ring inputs
     - 1,634
     - 142.1
     - 67
     - 3.9
   * - Register port inputs
     - 40
     - 3.7
     - 20
     - 1.2
   * - Scan ports
     - 106
     - 9.3
     - 79
     - 5.4
   * - Shift paths between flip-flops
     - 905
     - 74.4
     - 134
     - 8.2
   * - Register file data inputs
     - 573
     - 43.5
     - 553
     - 32.7
   * - Between registers
     - 139
     - 11.0
     - 107
     - 6.7
   * - All
     - 6,288
     - 508.8
     - 2,561
     - 178.4

The hub inputs keep 1,601 cells, about 2.4 a bit, because their minimum input delay of 0 counts from the mean arrival while the check charges the register's hold time, 10 ps of uncertainty and 5% OCV on the latency both ways, and the router's timer adds the missing reconvergence credit on top.
An early landing of their registers (r26, r27) cut them to 1,555 and cost 22 ps of crossing margin, and a minimum promised by the hub would remove most of them (the integration notes, section Minimum input delay).
The register files' inputs keep theirs for the macros' 50 ps hold time.

The classes come from ``make hold-classes`` on the routed databases of r25 and r35, and the figures of r35 are those of the release runs r36 and r37, which rebuilt the same layout.
Not checked here: the bench, equivalence, DRC, LVS and the drop, which the release run (record r37) covers.
