Buller-IOC integration notes
============================

Buller-IOC is a hard block, ``buller_ioc``, placed four times on the chip, once beside each I/O hub.
Every copy is the same layout, 171.072 um wide and 106.920 um tall, and you tell the copies apart by the ``stop_id`` strap.
The ports and their behaviour are given in the *Buller-IOC interface specification*, and the floorplan, clocks and budgets in the *Buller-IOC design plan*.
Release 1.3 added the 1.2 GHz grade, a block of the same outline and pins for the chip's faster bin (section The 1.2 GHz grade), and release 1.7 the block of the chip's cost-reduced derivative, in an outline of 159.948 by 99.900 um with its own pins and LEF (section Release 1.7: the compact derivative).
Releases 1.2, 1.5 and 1.6 were ECOs on routed databases and are no longer built, and their sections keep what they changed.
Release 1.8 lays out the part, the grade and the derivative anew from the RTL of the stop number fix (section Release 1.8: the stop number kept through a ring reset), and the figures of those layouts in these notes come from run r57 unless a sentence names another run.
The README's table says which run signed each release off.

Changes in release 1.2
----------------------

Release 1.2 adds one read-only register, ``HUB_STALLS`` at 0x0020, which counts the io_clk cycles in which the hub waited on ``io_req_ready``, and ``ID`` reads 0x00B1_0C02.
The interface specification (section *Registers*) gives the count's definition across resets and its lag of 2 ring_clk cycles.
No other register, port or behaviour changes.

The pins, the LEF and the port budgets stay release 1.1's.
In release 1.2 the 32 counter flip-flops and the stall flag joined chains 1, 2 and 13 of release 1.1's layout, as the table gives, and release 1.8's chains are those of its own layout (section Scan).

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Release 1.1 flip-flops, output
     - Release 1.2 flip-flops, output
     - New flip-flops (position from ``scan_in``, 0 first)
   * - 1
     - ring_clk
     - 463, inverted
     - 478, direct
     - ``hub_stalls`` bits 8, 5, 31 at 49 to 51; 27, 29, 30, 25, 1, 23, 11 at 359 to 365; 19, 22, 17, 15, 13 at 408 to 412
   * - 2
     - ring_clk
     - 462, direct
     - 479, inverted
     - ``hub_stalls`` bits 9, 6, 24, 2, 28, 3, 26, 20 at 76 to 83; 16, 10, 14, 21, 12, 18, 7, 0, 4 at 89 to 97
   * - 13
     - io_clk
     - 408, direct
     - 409, inverted
     - the stall flag at 7
   * - Others
     - all
     - unchanged
     - unchanged
     -

The 1.2 GHz grade
-----------------

Release 1.3 added a speed grade of the part for the chip's faster bin, whose ring runs at 1.2 GHz.
Every I/O stop of that chip is this grade, and the ring's other stops there are of other designs.
The grade has the part's function, registers and ID, and it takes the same place on the chip: the same outline, the same pins on the same tracks and layers, the same port budgets in picoseconds, insertion delay targets and ring hold promise.
Its layout inside the outline is its own, so its scan chains, hold buffers, spare cells and timing models are its own.
Release 1.8 lays it out anew, and this section gives that layout's figures (run r57).
The design plan (sections Release 1.3: the 1.2 GHz grade and Release 1.4: spare cells in the 1.2 GHz grade) gives its budgets, threshold plan and spare cells.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay window
   * - ``ring_clk``
     - 833.333 ps (1.2 GHz)
     - 332.5 to 350 ps
   * - ``io_clk``
     - 1666.667 ps (600 MHz)
     - 399 to 420 ps
   * - ``cfg_clk``
     - 3333.333 ps (300 MHz)
     - 399 to 420 ps
   * - ``ring_clk`` in shift mode
     - 5000 ps (200 MHz)
     - not applied

The hub moves one line every io_clk cycle, 38.4 GB/s each way, while the memory home answers within 43.3 ns (interface specification, section Full rate).

Scan chains of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's placement gives chains of its own, so chip test patterns built from an earlier release's chain list fail on release 1.8 of the grade, whose chains the table gives (run r57).
Its chain list is ``buller_ioc_scan_chains.txt`` among its hand-off views, in shift order from ``scan_in`` (position 0) to ``scan_out``.
Every chain flip-flop's output is inverted (SDFHx1 gives QN alone), so a chain of odd length delivers its bits inverted.
The table gives each chain's clock tree, length, output polarity, the flip-flops at its two ends and the first 12 hex digits of the SHA-256 of its flip-flop names in shift order, written as the table writes them (without the part from ``$`` on), one to a line with no trailing newline.
``make check-fast-chain-notes`` compares the table with the grade's chain list, and ``make test-fast-chain-notes`` shows it failing on a wrong digest.

.. list-table::
   :header-rows: 1

   * - Chain
     - Tree
     - Flip-flops
     - Output
     - First (``scan_in``)
     - Last (``scan_out``)
     - Order (SHA-256 of the list, first 12 digits)
   * - 0
     - ring
     - 468
     - direct
     - ``u_ring_stop.request_r1[91]``
     - ``u_ring_stop.request_r1[68]``
     - ``f1b19a5549c2``
   * - 1
     - ring
     - 468
     - direct
     - ``u_ring_stop.request_r1[63]``
     - ``u_ring_stop.stop_cut[15]``
     - ``a5cf7a89b364``
   * - 2
     - ring
     - 471
     - inverted
     - ``u_ring_stop.data_r3[296]``
     - ``u_ring_stop.data_r3[303]``
     - ``e0f2d624129b``
   * - 3
     - ring
     - 469
     - inverted
     - ``u_tracker.line[9][36]``
     - ``u_tracker.line[15][34]``
     - ``b7f4792a35e8``
   * - 4
     - ring
     - 468
     - direct
     - ``u_tracker.line[36][36]``
     - ``u_tracker.line[32][44]``
     - ``82980729cfcd``
   * - 5
     - ring
     - 468
     - direct
     - ``u_tracker.line[41][34]``
     - ``u_tracker.line[25][31]``
     - ``69a3b197fa15``
   * - 6
     - ring
     - 468
     - direct
     - ``u_tracker.line[10][34]``
     - ``u_tracker.line[26][28]``
     - ``50fb7535ee67``
   * - 7
     - ring
     - 469
     - inverted
     - ``u_tracker.line[12][27]``
     - ``u_tracker.line[4][26]``
     - ``129f19e3b3b2``
   * - 8
     - ring
     - 468
     - direct
     - ``u_tracker.line[16][30]``
     - ``u_tracker.line[36][23]``
     - ``3e1c46f84596``
   * - 9
     - ring
     - 468
     - direct
     - ``u_tracker.line[8][26]``
     - ``u_tracker.line[10][29]``
     - ``8dec887f2ec0``
   * - 10
     - ring
     - 468
     - direct
     - ``u_ring_stop.request_r2[31]``
     - ``u_ring_stop.request_r3[19]``
     - ``365150a77bc3``
   * - 11
     - ring
     - 469
     - inverted
     - ``u_ring_stop.request_r4[32]``
     - ``u_ring_stop.request_r4[70]``
     - ``5e4086c1976f``
   * - 12
     - io
     - 408
     - direct
     - ``u_read_return.io_rsp_data[93]``
     - ``u_read_return.io_rsp_data[229]``
     - ``123801d44c30``
   * - 13
     - io
     - 409
     - inverted
     - ``u_ingress.command_line[35]``
     - ``u_ingress.command_line[20]``
     - ``9c1707c4e6f0``
   * - 14
     - io
     - 409
     - inverted
     - ``u_ingress.line_data[75]``
     - ``u_ingress.line_data[372]``
     - ``6648cbc11c8e``
   * - 15
     - cfg
     - 51
     - inverted
     - ``u_reg_port.cfg_rdata[8]``
     - ``u_reg_port.retry_delay[0]``
     - ``1ad749201d83``


Abstract and timing models of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract that ``make fast-views`` writes from the grade's database is byte for byte the part's (SHA-256 e0a9c926899b, release 1.2's LEF, run r57), so the grade drops into the same place with the same outline, pins and blockages.
The timing models of the grade are written as the part's are, one corner a session from that corner's hand-off constraints, and the open check passes on them.
They describe a block clocked at 1.2 GHz, so use them only with the chip's 1.2 GHz constraints.
The table gives their port timing beside the part's, counted from the ring_clk pin with the insertion delay included, the range over the ports of each interface (run r57).

.. list-table::
   :header-rows: 1

   * - Interface, SS
     - Part
     - Grade
   * - ``ring_out_*`` clock to output, late
     - 506.6 to 605.2 ps
     - 455.5 to 511.9 ps
   * - ``ring_in_*`` setup
     - -219.0 to -90.2 ps
     - -189.4 to -108.3 ps
   * - ``io_*`` inputs, setup
     - -228.2 to 423.9 ps
     - -237.2 to 238.5 ps
   * - ``io_*`` outputs, clock to output, late
     - 573.0 to 709.7 ps
     - 573.4 to 740.8 ps
   * - ``cfg_*`` inputs, setup
     - -160.8 to 459.4 ps
     - -233.3 to 382.1 ps
   * - ``cfg_*`` outputs, clock to output, late
     - 581.6 to 617.0 ps
     - 586.3 to 610.2 ps
   * - ``phase_io``, ``phase_cfg`` clock to output, late
     - 543.4 to 589.2 ps
     - 548.3 to 559.6 ps

At FF the earliest ``ring_out_*`` change is 233.8 ps after the ring_clk pin in the grade and 255.8 ps in the part, and the earliest hub output change 286.5 and 294.7 ps.
The ring outputs' clock to output spreads over 56.4 ps at SS in the grade and 98.6 ps in the part.

Ring hold promise between grade stops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the promise D of 85, 55 and 35 ps at SS, TT and FF.
Its ring outputs take release 1.1's cells, an SDFHx1 flip-flop, an INVx1 and a BUFx2 port buffer each, except that ``ring_out_data[283]`` has an INVx5 and a BUFx3 and ``ring_out_req[87]`` a BUFx3 (``RING_OUTPUT_CELLS`` and ``RING_OUTPUT_CELL_EXCEPTIONS`` in ``fast/fast.mk``).
``make fast-ring-promise`` times the promise in the sign-off timer's convention, and gives the worst ring input hold slack beside it.
Derived as in section Ring hold promise, the downstream grade stop's clock pin can be up to 10 ps plus the output and the input hold slack later than the upstream one.

.. list-table::
   :header-rows: 1

   * - Worst of the 400 bits, run r57
     - SS
     - TT
     - FF
   * - ``ring_out_*`` hold slack against D
     - +7.4 ps
     - +8.5 ps
     - +7.5 ps
   * - ``ring_in_*`` hold slack with D
     - +113.2 ps
     - +65.5 ps
     - +37.6 ps
   * - Allowance between two grade stops
     - 130.6 ps
     - 84.0 ps
     - 55.1 ps
   * - Published floor, release 1.3's allowance
     - 110.3 ps
     - 67.3 ps
     - 41.8 ps

The allowance between two grade stops is published as at least 110.3, 67.3 and 41.8 ps at SS, TT and FF, and a chip may rely on it for any grade stop from release 1.3 on.
The grade's ring inputs are padded on purpose to keep it (``RING_INPUT_HOLD_RESERVE``), and ``make fast-ring-promise`` fails where it falls under those figures.
Note that the outputs meet the promise by only 7.4 to 8.5 ps, so the inputs carry most of the allowance.

Between a grade stop and a stop of another design, the ring-wide condition of section Ring hold promise applies unchanged.

Hold buffers and minimum input delay of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade holds 2,119 hold buffers (169.2 um2), against 2,110 (160.3 um2) in release 1.4 (run r46).
``make fast-hold-classes`` counts them by the worst hold path through each at FF.

.. list-table::
   :header-rows: 1

   * - Path class
     - Hold buffers, r57
     - Area, r57
   * - Hub inputs
     - 1,171
     - 94.9 um2
   * - Ring inputs
     - 402
     - 38.5 um2
   * - Register port inputs
     - 2
     - 0.1 um2
   * - Scan ports
     - 100
     - 7.8 um2
   * - Shift paths between flip-flops
     - 41
     - 2.6 um2
   * - Register file inputs
     - 359
     - 22.0 um2
   * - Between registers
     - 44
     - 3.2 um2
   * - All
     - 2,119
     - 169.2 um2

The ring inputs are padded on purpose to keep the allowance between two grade stops (section Ring hold promise between grade stops), and ``io_req_valid`` carries a reserve of its own (section Hub input reserve of the grade).
``make fast-hold-promise`` estimates, as in section Minimum input delay, how many hold buffers a promise of the hub or the register master would spare in the grade.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Inputs with a hold path
     - Hold buffers on their worst paths
     - Removable with no promise
     - at 10 ps
     - at 20 ps
     - at 30 ps
   * - ``io_*`` (I/O hub, io_clk)
     - 657
     - 1,171
     - 481
     - 521
     - 588
     - 934
   * - ``cfg_*`` (register master, cfg_clk)
     - 33
     - 2
     - 2
     - 2
     - 2
     - 2
   * - Both
     - 690
     - 1,173
     - 483
     - 523
     - 590
     - 936

The worst hold slack of the hub inputs is +17.6 ps at FF and +42.2 ps at SS, and of the register inputs +16.4 ps and +41.3 ps, the same in both modes (run r57).

Power and thresholds of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs every clock 12.9% faster, so its power at the same activity per cycle is higher.
The grade's sign-off power is 123.06 mW on its workload at the typical corner, with the stated macro power of 0.452 mW added to each macro's own Liberty power (run r57), against 122.76 mW in release 1.4 (run r46).
The part's is 109.67 mW (run r58).
``make fast-power-groups`` groups the grade's sign-off power table as ``make power-groups`` does the part's.

.. list-table::
   :header-rows: 1

   * - Typical corner, workload activity
     - Grade, run r57
   * - Clock network
     - 4.757 mW, 320 cells
   * - Registers
     - 10.546 mW, 7,033 cells (134 of them spare flip-flops)
   * - Combinational logic
     - 5.717 mW
   * - Hold buffers
     - 0.314 mW, 2,119 cells
   * - Leakage of all standard cells
     - 0.022 mW
   * - Standard cells in all
     - 21.357 mW
   * - Macros, from their Liberty
     - 93.119 mW
   * - Standard cells, placed
     - 40,776, 1,273 of them spare cells
   * - RVT, LVT, SLVT (``make fast-own-checks``)
     - 89.4%, 8.4%, 2.2%

Without the spare cells the mix is 91.6%, 6.1% and 2.3%, since the spare gates are low-threshold cells.
The static drop on the sign-off basis is 1.83% on VDD and 1.86% on VSS, and 1.18% and 1.22% at 0.452 mW a macro (``make fast-own-checks``).

Spare cells and metal-only fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade carries 67 groups of spare cells, so that a logic fix found after the masks are made can be made in metal and vias alone.
Every group is unused in release 1.8, and the part has none.
Each group holds 19 cells: two DFFHQNx1 in the regular threshold, and in the low threshold two each of NAND2x1, NOR2x1, XOR2x1, XNOR2x1 and INVx2, one each of NAND3x1, NOR3x1, AOI22x1, OAI22x1 and BUFx4, with one TIEHIx1 and one TIELOx1.
Four groups make a 16-bit equality compare with its reduction, or a small change to a state machine.
The design plan (section Release 1.4: spare cells in the 1.2 GHz grade) derives the mix and the places.

The groups are drawn red in ``doc/floorplan_fast.png``, and ``buller_ioc_spare_cells.txt`` among the grade's hand-off views lists every spare cell with its group, cell, threshold, place and orientation.
Every standard-cell site has at least four groups within 25 um of straight-line distance from the site's centre to the group's centre, the fourth-nearest at most 24.71 um away, and every site within 10 um of a core corner has at least two, the second-nearest at most 24.52 um away (``make fast-check-routed``, run r57).

A spare cell is named ``spare_<group>_<cell>_<index>`` (for example ``spare_07_XOR2x1_1``), and every input of the group's cells, the flip-flops' clock and data pins included, is on the net ``spare_<group>_tie_lo`` from the group's TIELOx1.
Outputs are open, and the TIEHIx1 is a spare source of a logic one.
The gates, the tie cells and the tie nets carry dont_touch, and the flip-flops do not.
Every spare cell is fixed and has a free site, filled with a fill cell, on each side.

To use a cell in a fix, cut the tie net at the pins that the fix needs and wire them to the fix's nets, leave the other pins of the group on the tie net, and lift dont_touch from the cells and net that you change.
A spare flip-flop's clock pin goes to a leaf of the clock that it needs.
A spare flip-flop that launches or captures across clocks joins a leaf of that crossing's own branch (the ``clock_<clock>_crossing`` tree, which lands 25 ps apart from the clock's other registers), because a plain leaf lands about 25 ps earlier and would take the crossing pair over 80 ps.
Run the clock report (``make clock-report`` on the ECO's build) to check the new pair.
A spare flip-flop joins no scan chain, so a fix that uses one adds a register that scan does not reach.

A spare gate and a wire of up to 25 um take about 35 to 70 ps at SS, and the tapped net gains a few femtofarads, so a metal-only fix fits only paths with that room.
The table gives, from the grade's final timing at SS in the functional mode, the setup endpoints by capture clock and path class and those with at least 100 ps of slack (``make fast-setup-reach``, run r57).

.. list-table::
   :header-rows: 1

   * - Capture clock
     - Path class
     - Launch clock
     - Setup endpoints
     - With 100 ps or more
   * - cfg_clk
     - crossings
     - ring_clk
     - 51
     - 25
   * - cfg_clk
     - other logic
     - cfg_clk
     - 50
     - 50
   * - cfg_clk
     - other logic
     - none (static input)
     - 6
     - 6
   * - cfg_clk
     - register port
     - cfg_clk
     - 33
     - 33
   * - cfg_clk
     - scan
     - ring_clk
     - 52
     - 22
   * - io_clk
     - crossings
     - ring_clk
     - 11
     - 4
   * - io_clk
     - hub ports
     - io_clk
     - 1,745
     - 1,745
   * - io_clk
     - macro writes
     - io_clk
     - 733
     - 733
   * - io_clk
     - macro writes
     - ring_clk
     - 54
     - 54
   * - io_clk
     - other logic
     - io_clk
     - 1,236
     - 1,236
   * - io_clk
     - scan
     - ring_clk
     - 1,229
     - 803
   * - ring_clk
     - crossings
     - cfg_clk
     - 28
     - 20
   * - ring_clk
     - crossings
     - io_clk
     - 2,770
     - 2,394
   * - ring_clk
     - macro writes
     - ring_clk
     - 638
     - 638
   * - ring_clk
     - other logic
     - none (static input)
     - 3
     - 3
   * - ring_clk
     - other logic
     - ring_clk
     - 3,983
     - 3,767
   * - ring_clk
     - ring pipeline
     - cfg_clk
     - 16
     - 6
   * - ring_clk
     - ring pipeline
     - none (static input)
     - 30
     - 30
   * - ring_clk
     - ring pipeline
     - ring_clk
     - 4,068
     - 3,519
   * - ring_clk
     - scan
     - cfg_clk
     - 1
     - 1
   * - ring_clk
     - scan
     - io_clk
     - 3
     - 3
   * - ring_clk
     - scan
     - ring_clk
     - 5,649
     - 2,894
   * - ring_clk
     - tracker match
     - io_clk
     - 336
     - 0
   * - ring_clk
     - tracker match
     - ring_clk
     - 432
     - 384
   * - All
     -
     -
     - 23,157
     - 18,370

The path classes are those of ``make path-classes``: scan paths start at ``scan_en`` or ``scan_in``, crossings launch and capture on different clocks, and a path of the ring stop's registers is in the ring pipeline.
No tracker match path launched on io_clk keeps 100 ps, and neither do ten of the 16 ring pipeline paths launched on cfg_clk, about half of the scan paths and of the crossings into cfg_clk, and seven of the 11 crossings into io_clk, so a fix on them needs a new layout.
Every hub port, register port and macro write path keeps more, and so do most paths inside each clock.

A fix on a path class whose endpoints keep less than 100 ps, or that needs a cell that no group holds, changes base layers.

Release 1.5: the register reset fix
-----------------------------------

Release 1.5 was release 1.4 of the 1.2 GHz grade with the register reset fix made in metal and vias alone, and it replaced release 1.4 as the grade that the chip took.
Every pulse of ``rst_cfg_n`` of two ring_clk cycles or more resets the register domain for at least one cfg_clk cycle, and ``ID`` reads 0x00B1_0C03 (*Buller-IOC interface specification*, sections *Registers* and *Register reset*), in release 1.5 and in release 1.8, which takes the fix from the RTL.
Releases 1.0 to 1.4 keep the fault, and the erratum below gives its workaround.
The ECO used eight spare cells of groups 65 and 63 and changed the masks M1 to M4 and V1 to V3 (run r49).

Clock
-----

Only the phase-locked ring_clk reaches each stop, on the ``ring_clk`` pin at the northeast corner, driven by the chip spine's last buffer (BUFx8 or weaker).
The block makes io_clk and cfg_clk itself with two clock gates at the centre of the die, so the chip has no divided clock to route.
Each clock's insertion delay lands inside the window that matches the neighbouring stops, as the table gives for the part (``make part-clock-report``, run r57).

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay target at SS
     - Achieved, mean at SS
     - Skew within the clock, SS / FF
   * - ring_clk
     - 350 ps (332.5 to 350)
     - 346.6 ps
     - 59.3 / 31.2 ps
   * - io_clk
     - 420 ps (399 to 420)
     - 413.7 ps
     - 35.8 / 35.3 ps
   * - cfg_clk
     - 420 ps (399 to 420)
     - 412.1 ps
     - 16.4 / 9.6 ps

Every port budget counts from the mean arrival of its clock at the block's registers, which stands for the neighbouring stop's equal insertion delay.
The chip tree must therefore deliver ring_clk to the four ``ring_clk`` pins with equal phase, and any difference between neighbours comes out of the hop between them.

The I/O hub and the register master run their own divided clocks from the same ring_clk.
Align their dividers by sampling ``phase_io`` and ``phase_cfg`` on ring_clk.
A high ``phase_io`` means that the ring_clk edge that ends the cycle is an io_clk edge, and a high ``phase_cfg`` means the same for cfg_clk.
Both are low while the block's dividers are stopped in a ring reset, and they run again before the quiet period ends, so you can align while ``io_req_ready`` and ``cfg_ack`` are still low.

Ports and budgets
-----------------

Every signal port is registered inside the block, apart from the scan outputs in shift mode.
The budgets are the external delays of the constraints ``constraints/func.sdc``, counted from the mean arrival of the port's clock.
The ring channels carry a hold promise, described below.
Every other minimum delay is 0, so the block takes no hold margin from the hub or the register master and promises them none.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 14 40

   * - Ports
     - Edge
     - Clock
     - Delay outside
     - Registers behind them
   * - ``ring_in_req``, ``ring_in_data``
     - west
     - ring_clk
     - 500 ps
     - ``u_ring_stop.request_r1``, ``data_r1`` (R1), within 30 um of the pins
   * - ``ring_out_req``, ``ring_out_data``
     - east
     - ring_clk
     - 500 ps
     - ``u_ring_stop.request_r4``, ``data_r4`` (R4)
   * - ``io_req_valid``, ``io_req_cmd``, ``io_req_data``, ``io_req_be``
     - south, east half
     - io_clk
     - 750 ps
     - ``u_ingress.command_*``, ``line_data`` and the byte enables, then the WDB macros
   * - ``io_req_ready``
     - south
     - io_clk
     - 750 ps
     - ``u_tracker.io_req_ready``
   * - ``io_rsp_valid``, ``io_rsp_data``, ``io_rsp_tag``, ``io_rsp_status``
     - south, west half
     - io_clk
     - 750 ps
     - ``u_read_return.io_rsp_*``
   * - ``io_rsp_ready``
     - south
     - io_clk
     - 750 ps
     - ``u_read_return`` completion logic
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - north
     - cfg_clk
     - 1.7 ns
     - ``u_reg_port`` request registers and ``CTRL``
   * - ``cfg_ack``, ``cfg_rdata``
     - north
     - cfg_clk
     - 1.7 ns
     - ``u_reg_port.cfg_ack``, ``cfg_rdata``
   * - ``phase_io``, ``phase_cfg``
     - south, north
     - ring_clk
     - 500 ps
     - ``u_clock_reset`` phase registers
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - north
     - ring_clk
     - 300 ps (2.5 ns in shift mode)
     - first and last flip-flop of each chain, every scan enable
   * - ``rst_ring_n``, ``rst_io_n``, ``rst_cfg_n``, ``stop_id``
     - north
     - none
     - at most one ring_clk period of wire
     - two-flop synchronizers on ring_clk, static logic

The ring channels have no backpressure.
Connect ``ring_out_*`` of each stop to ``ring_in_*`` of the next stop downstream, bit for bit.
When both stops use their whole budget (411 ps each after the 30 ps uncertainty), the hop keeps 941.2 - 30 - 2 x 411 = 89 ps at SS.
The ring registers sit close to their pins, so each stop uses far less (the part's SS timing model gives 543.6 ps of clock to output at ``ring_out_req[0]`` and a setup of -183.7 ps at ``ring_in_req[0]``, both counted at the ring_clk pin with the insertion delay included, run r57), and the rest goes to the hop.
Time the hop at the chip with the blocks' timing models and both stops' clock arrivals.

Ring hold promise
~~~~~~~~~~~~~~~~~

The block promises that ``ring_out_*`` changes no earlier than D after the early ring_clk arrival at its reference register, and it relies on the same promise at ``ring_in_*``.
The reference register is the ring_clk register nearest the mean arrival at that corner, which the constraints name with ``-reference_pin`` (in the part, ``u_tracker.line[37][31]`` at SS and ``u_tracker.pred[46][0]`` at TT and FF, run r57).
D depends on the corner and is the same in both modes.

.. list-table::
   :header-rows: 1

   * - Corner
     - D
   * - SS
     - 85 ps
   * - TT
     - 55 ps
   * - FF
     - 35 ps

The constraints write the promise as ``set_output_delay -min -D`` on ``ring_out_*`` and as a minimum input delay of D on ``ring_in_*``, and the hand-off SDC of each corner holds that corner's D.
The sign-off timing, which runs OpenSTA, checks the two as follows:

* The output hold check on ``ring_out_*`` launches at R4's early clock arrival and requires the change no earlier than the reference register's early arrival plus the 10 ps hold uncertainty and D. Both arrivals are early, so the check has no reconvergence credit to give, and the OCV on the two latencies largely cancels.
* The input hold check on ``ring_in_*`` launches at the reference register's early arrival plus D and captures at R1's late arrival, with the 10 ps hold uncertainty and R1's hold time. It gives no reconvergence credit for the trunk that the reference register and R1 share, which is right for a path between two stops, because they share no clock buffer inside the block.

The ring also carries stops of other designs, so the promise holds only as a ring-wide condition: every stop that drives ``ring_in_*`` must promise D at its own ring outputs in its own sign-off, counted from its own reference register's early arrival.
A stop of another design that cannot promise D needs hold margin at this block's inputs that the block does not have, and you must tell the block owner.

The hop gets no credit, because the skew between two stops' clock pins belongs to the chip's clock distribution, which the requirements do not bound.
Between two copies of this block, the upstream ``ring_out_*`` changes no earlier than X after its reference register's early arrival, where X is D plus the hold uncertainty plus the output hold slack.
The downstream R1 needs its ``ring_in_*`` stable until Y after its own reference register's early arrival, where Y is D less the input hold slack.
Both references are the same register with the same arrival, so the downstream stop's clock pin can be up to X - Y later than the upstream one before R1 misses hold.
That allowance keeps one hold uncertainty and the downstream OCV between the reference register and R1, as a register pair inside the block does.
The hold slacks are the same in both modes.

.. list-table::
   :header-rows: 1

   * - The part, run r57, worst of the 400 bits
     - SS
     - TT
     - FF
   * - X = D + 10 ps + output hold slack
     - 85 + 10 + 41.1 = 136.1 ps
     - 55 + 10 + 27.2 = 92.2 ps
     - 35 + 10 + 23.1 = 68.1 ps
   * - Y = D - input hold slack
     - 85 - 83.0 = 2.0 ps
     - 55 - 43.2 = 11.8 ps
     - 35 - 15.4 = 19.6 ps
   * - Allowance X - Y
     - 134.1 ps
     - 80.4 ps
     - 48.5 ps

``make part-ring-promise`` gives both slacks and the allowance.
No allowance is published for the part, whose release 1.1 kept 24.5 ps at FF (run r37).
A larger skew, with the downstream stop's clock later, must be closed at the chip.

Strap ``stop_id[5:0]`` of each copy to its own stop number.
The number must be unique on the ring and stable before ``rst_ring_n`` is released.

Minimum input delay
~~~~~~~~~~~~~~~~~~~

The block's hold repair assumes that every hub and register port input can change right at the mean arrival of its clock, so it pads those input paths with hold buffers (``hold<N>``).
If the I/O hub promises that the ``io_*`` inputs change no earlier than X ps after the mean io_clk arrival, or the register master promises the same for the ``cfg_*`` inputs against cfg_clk, every hold path from those inputs gains X ps of slack, and some of the buffers are no longer needed.
``make part-hold-promise`` estimates how many from the part's hand-off views (run r57).

.. list-table::
   :header-rows: 1

   * - Inputs
     - Inputs with a hold path
     - Hold buffers on their worst paths
     - Removable with no promise
     - at 10 ps
     - at 20 ps
     - at 30 ps
   * - ``io_*`` (I/O hub, io_clk)
     - 657
     - 1,603
     - 652
     - 845
     - 1,002
     - 1,313
   * - ``cfg_*`` (register master, cfg_clk)
     - 33
     - 50
     - 50
     - 50
     - 50
     - 50
   * - Both
     - 690
     - 1,653
     - 702
     - 895
     - 1,052
     - 1,363

The part holds 2,886 hold buffers (197.6 um2).
``make part-hold-classes`` counts them by the worst hold path through each at FF.

.. list-table::
   :header-rows: 1

   * - Path class
     - Hold buffers, r57
     - Area, r57
   * - Hub inputs
     - 1,603
     - 120.5 um2
   * - Ring inputs
     - 356
     - 20.8 um2
   * - Register port inputs
     - 46
     - 2.7 um2
   * - Scan ports
     - 77
     - 5.5 um2
   * - Shift paths between flip-flops
     - 122
     - 7.8 um2
   * - Register file inputs
     - 539
     - 31.9 um2
   * - Between registers
     - 143
     - 8.5 um2
   * - All
     - 2,886
     - 197.6 um2

The worst hold slack of the hub inputs is +22.1 ps at FF and +43.1 ps at SS, and of the register inputs +44.4 ps and +107.7 ps, the same in both modes.
Even with no promise the estimate takes out 652 hub buffers, because the flow repairs hold with a margin of 10 ps (``HOLD_SLACK_MARGIN`` in ``flow/cts.mk``) and in whole cells, and its timer gives these paths no clock reconvergence credit, while the estimate keeps the slack at 0 in the sign-off timing's view.
The gain of a promise is therefore its column less the column with no promise: 193 hub buffers at 10 ps, 350 at 20 ps and 661 at 30 ps, which keeps 290 of the 1,603.
A promise from the register master gains nothing, because the estimate already takes out all 50 with no promise.
Seventeen hub inputs (``io_req_cmd[95:79]``) and seventeen register inputs (``cfg_addr[1:0]``, ``cfg_wdata[31:24]`` and ``cfg_wdata[7:1]``) have no hold path in either mode and are left out.

For every hub and register input bit, OpenROAD gives the worst hold path at SS and FF in both modes, the hold buffers on it and the delay of each.
A promise of X ps adds X to the slack of each of these paths.
Buffers are then taken out, the largest delay first, as long as the worst path of every input keeps a slack of at least 0 in all four sessions.
A buffer that also carries a path from another start, which the promise does not help, is kept when taking it out would bring that path below 0.
A buffer that lies on an input's worst path in one session but not in another is charged its largest delay in both, to stay on the safe side.

The counts are an estimate from the timing report, not a new hold repair.
Removing a buffer also changes the load and slew of its neighbours and joins two wires into one, which the estimate does not model.
Only the worst path of each input is followed, so a buffer that sits only on a less critical path of an input is never counted.
Put the promised delay into the constraints and run the flow again to get the exact figure.

Resets
------

Drive ``rst_ring_n``, ``rst_io_n`` and ``rst_cfg_n`` from the chip's reset logic, asynchronously and active low, with ring_clk running.
Each is synchronized on ring_clk and must stay low for at least two ring_clk cycles.
In releases 1.0 to 1.4, hold ``rst_cfg_n`` low for at least four ring_clk cycles instead (section Erratum: short register reset pulses).

At power-up, give every stop on the ring a cold reset at the same time: all three resets low together for at least 16 ring_clk cycles with the clock running.
A cold reset empties every slot that leaves the stop, so that no flit or reservation survives from the power-up state of the pass-through registers, and resets the I/O and register domains with their clocks running.
It empties other stops' flits too, with any data in flight, so give a cold reset only to every stop of the ring together.
Release the resets in any order once ``stop_id`` is set.
A stop's number may change under a ring reset, but the number that it gives up must not go to another stop before the first stop's quiet period has ended.
In releases 1.0 to 1.7, do not change ``stop_id`` under a ring reset (section Erratum: a stop number changed under a ring reset).

``rst_ring_n`` with ``rst_io_n`` or ``rst_cfg_n`` high resets the whole stop while its pass-through path keeps the ring running, so you can reset one stop while the others carry traffic.
When it is released, the dividers restart at phase 0, and all three domains leave reset together eight ring_clk cycles later.
The stop then stays quiet for 512 ring_clk cycles, with ``io_req_ready`` and ``cfg_ack`` low, and injects a stop reset notice, or two when ``stop_id`` changed under the reset (interface specification, section A new stop number).
The first command can be accepted in the first cycle after the quiet period, and a register request held through it is acknowledged in the second cfg_clk cycle after it ends.
No completion is given for a command accepted up to the io_clk edge at which the I/O domain enters the reset, the first from the third ring_clk edge after ``rst_ring_n`` falls.

``rst_io_n`` alone resets the I/O domain, and its clocks keep running.
Entries live when the reset applies, one accepted at that io_clk edge included, finish on the ring, and their completions are dropped.
A command can be accepted in the first io_clk cycle after the reset ends, if an entry is free.

``rst_cfg_n`` alone resets the register domain and returns ``CTRL`` to its reset value.
A request can be acknowledged from the second cfg_clk cycle after the reset ends.

Release 1.6: the register reset fix on the 1.0625 GHz part
----------------------------------------------------------

Release 1.6 was release 1.2 of the 1.0625 GHz part with the register reset fix of release 1.5 made as a functional ECO, and it replaced release 1.2 as the part that the chip took.
Every pulse of ``rst_cfg_n`` of two ring_clk cycles or more resets the register domain for at least one cfg_clk cycle, and ``ID`` reads 0x00B1_0C03 (*Buller-IOC interface specification*, sections *Registers* and *Register reset*), in release 1.6 and in release 1.8, which takes the fix from the RTL.
The ECO added eight cells in free sites and routed 20 nets again on M1 to M4 (run r52), and its held request, a scan flip-flop, lengthened chain 2 of release 1.2 as the table gives (``make check-eco2-chain-notes``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Release 1.2 flip-flops, output
     - Release 1.6 flip-flops, output
     - Held request (position from ``scan_in``, 0 first)
     - Order (SHA-256 of the list, first 12 digits)
   * - 2
     - ring
     - 479, inverted
     - 480, direct
     - 347
     - ``9a03c2ff8a00``
   * - Others
     - all
     - unchanged
     - unchanged
     -
     -

Erratum: short register reset pulses
------------------------------------

Releases 1.0 to 1.4 can miss a ``rst_cfg_n`` pulse shorter than four ring_clk cycles, and the register domain is then not reset at all.
The pin is synchronized on ring_clk, but the register domain's reset register takes the synchronizer output only at a cfg_clk edge, at the end of each phase 3 cycle (the cycle in which ``phase_cfg`` is high).
When the synchronizer output is low only between two cfg_clk edges, the pulse is lost.
Whether that happens depends on the phase of the ring_clk cycle in which the pin falls.

.. list-table::
   :header-rows: 1

   * - Pulse, ring_clk cycles
     - Phases in which it is missed, of four
   * - 1
     - 3
   * - 2
     - 2
   * - 3
     - 1
   * - 4 or more
     - none

The *Buller-IOC interface specification*, section *Resets*, gives the phases and the edges at which the reset asserts and releases.

In the failing case, software has written ``CTRL`` with ``INJECT_EN`` 0, and ``rst_cfg_n`` falls in a phase 2 cycle and stays low for two ring_clk cycles.
The synchronizer output is low in the phase 0 and phase 1 cycles that follow, no cfg_clk edge sees it, and ``CTRL`` keeps ``INJECT_EN`` 0.
The block goes on accepting commands but injects no request, so after 48 commands the tracker is full, and the hub waits until software writes ``CTRL`` again.

For releases 1.0 to 1.4, hold ``rst_cfg_n`` low for at least four ring_clk cycles, one cfg_clk period, which every phase catches.
The four cycles count ring_clk edges that sample the pin low, so a pulse that your reset logic does not time to ring_clk needs a fifth cycle of margin.
Release 1.5 of the 1.2 GHz grade and release 1.6 of the 1.0625 GHz part fix the fault.
In both, every pulse of two ring_clk cycles or more resets the register domain for at least one cfg_clk cycle, and ``ID`` reads 0x00B1_0C03 (*Buller-IOC interface specification*, section *Register reset*).
The workaround is not needed with them.

Erratum: a stop number changed under a ring reset
-------------------------------------------------

Releases 1.0 to 1.7 keep the old number's home records, flits and marks on the ring after ``stop_id`` changes under a ring reset, because the ring stop names itself by the live pin.
The home then keeps its record of the old number, so a line whose write was ordered before the reset can stay busy for good, and flits and marks of the old number are sunk by no stop.
Release 1.8 fixes it on the part, the grade and the derivative (interface specification, section A new stop number).

On releases 1.0 to 1.7, do not change ``stop_id`` under a ring reset, or follow a change with a cold reset of every stop of the ring.
Note that ``ID`` reads 0x00B1_0C03 in releases 1.5 to 1.8 alike, so software cannot tell from it whether a stop has the fix.

Scan
----

Sixteen scan chains are stitched by location after placement, each within one clock domain, and each chain is ordered by clock tree leaf once the trees are built.
The order of every chain is in ``scan_chains.txt`` beside the routed database, and the table gives the part's lengths in release 1.8 (run r57).
Section Release 1.8: the stop number kept through a ring reset gives every chain of the part, and the grade and the derivative have chains of their own.
Raise ``scan_en`` to shift at 200 MHz on the ``ring_clk`` pin.
It bypasses the dividers, so every register takes every ring_clk edge, and io_clk and cfg_clk run at the shift rate on their own trees.
Hold ``scan_en`` low in functional mode.
The scan flip-flop of ASAP7 has an inverting output, so the data inverts at every stage.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in[i]`` to ``scan_out[i]``)
     - Domain
     - Flip-flops in each
   * - 0 to 11
     - ring_clk
     - 468 to 470
   * - 12 to 14
     - io_clk
     - 408 to 409
   * - 15
     - cfg_clk
     - 51

``make scan-sim`` shifts a pattern through every chain of the routed netlist.

Release 1.5's held register reset request was a spare flip-flop on no scan chain.
In release 1.8 it is a chain flip-flop (``u_clock_reset.cfg_pending``) on all three levels, so scan loads and observes it.

Supply
------

VDD and VSS come out as straps on M8 and M9, 2 um wide on a 6 um pitch, which are the block's supply pins.
Signals use M1 to M7, and the supply straps fill M8 and M9 with gaps of 1 um, so no chip signal can cross the block.
The block's drop analysis assumes that the chip's bumps stand on a checkerboard of 25 um, with each net's bumps 50 um apart along rows and columns, and that each bump's 16 um pad touches every M9 strap of its net beneath it.
The array is centred on the write data buffer at (139.94, 44.22) um from the block's lower left corner, with VDD there, and ``signoff/buller_ioc.toml`` lists the 496 feed points that follow from it.
If the chip's bumps land elsewhere, run the analysis again with your own points.

.. list-table::
   :header-rows: 1

   * - Static drop of the part, run r58
     - VDD
     - VSS
   * - Sign-off, each macro at its Liberty power plus 0.4 mW (109.67 mW)
     - 1.83%
     - 1.60%
   * - ``make ir-drop``, each macro at the specification's 0.4 mW (27.0 mW)
     - 1.25%
     - 0.91%

The limit is 3% a rail for the block, its share of the chip's limit, and the chip grid's drop adds to it.

Hand-off views
--------------

``make views`` builds every view from the routed database into ``build/.../handoff``, and ``make open-views`` opens each one with the program that you would use (OpenROAD for the LEF, timing models, netlist, parasitics and constraints, KLayout for the GDS).
The check fails when a view does not load, when a clock of a mode captures no path, or when an endpoint that carries data is left untimed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - Routed database
     - The block after routing and fill, as DEF, with its supply straps and pins.
   * - GDS
     - The merged layout. The register-file macros have no layout in the kit and are empty cells.
   * - LEF
     - The abstract, with every signal pin on its edge and layer (M4 to M7), the M8 and M9 supply straps as pins, and obstructions on M1 to M9.
   * - Liberty
     - One timing model a corner (SS, TT, FF), each written in a session with that corner alone, from that corner's hand-off constraints without the driving cells, and checked port by port against the block and the budgets.
   * - Netlist
     - The final netlist, scan chains stitched.
   * - Scan chain list
     - ``buller_ioc_scan_chains.txt``: every chain's flip-flops in shift order from ``scan_in``, with its clock domain.
   * - SPEF
     - Parasitics for each corner, extracted by OpenROAD from the routed DEF with the kit's rules and the platform's via resistance, as the sign-off timing extracts them. The kit has one set of extraction rules, so the three hold the same wires.
   * - SDC
     - One file for each mode and corner, ``buller_ioc_func_ss.sdc`` to ``buller_ioc_shift_ff.sdc``, each ending with the clock gate section described below.
   * - Inter-clock arrival report
     - Insertion delay and skew of each clock, and for every register pair between ring_clk and io_clk or cfg_clk, in both directions, modes and at SS and FF, the launch and capture arrivals and their difference.

In the part the largest launch to capture difference at a crossing is 61.5 ps at SS (ring_clk to cfg_clk) and 37.0 ps at FF (ring_clk to io_clk), in both modes, against 80 ps (``make part-clock-report``, run r57).

Timing the block flat
~~~~~~~~~~~~~~~~~~~~~

You can time the block flat from the netlist, a corner's SPEF and that corner's SDC.
Each SDC holds the mode's constraints as the block was signed off, with the port delays counted from a register near the mean clock arrival at that corner (``-reference_pin``), so use the SDC of the corner that you load.
The table gives what OpenROAD reports on the hand-off views of release 1.1 (run r37) and of release 1.2 (run r41).
For release 1.1 it reads as many setup and hold checks as the sign-off timing and gives the same worst slacks in every mode and corner.
The worst setup and the worst hold of every row are at ring_clk endpoints, and the worst hold is a ring output against its promise.
Release 1.2 adds 99 timed endpoints in the functional mode (the data, scan and scan enable pins of the 33 new flip-flops) and 66 in the shift mode.
Endpoints were compared one by one for release 1.0.1 only (record of run r23).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Timed endpoints (ring_clk / io_clk / cfg_clk), r37
     - Worst setup, hold, r37
     - Timed endpoints (ring_clk / io_clk / cfg_clk), r41
     - Worst setup, hold, r41
   * - func, SS
     - 22,911 (17,720 / 5,005 / 186)
     - +35.0 ps, +3.6 ps
     - 23,010 (17,816 / 5,008 / 186)
     - +31.4 ps, +3.6 ps
   * - func, FF
     - 22,911 (17,720 / 5,005 / 186)
     - +275.5 ps, +3.4 ps
     - 23,010 (17,816 / 5,008 / 186)
     - +273.6 ps, +3.4 ps
   * - shift, SS
     - 16,079 (12,164 / 3,780 / 135)
     - +376.4 ps, +3.6 ps
     - 16,145 (12,228 / 3,782 / 135)
     - +313.8 ps, +3.6 ps
   * - shift, FF
     - 16,079 (12,164 / 3,780 / 135)
     - +665.9 ps, +3.4 ps
     - 16,145 (12,228 / 3,782 / 135)
     - +640.5 ps, +3.4 ps

Each SDC ends with a clock gate section, a rising case analysis on the clock gate pins that the mode holds at 1: the enable of the ring_clk gate in both modes, and the test enable of all three gates in the shift mode.
It keeps OpenSTA, the timer in OpenROAD, from dropping the gates' clock arc.
ASAP7's clock gate cell carries its rising edge only in an arc without a condition, and OpenSTA drops such an arc once the condition of the cell's falling arc holds, so without the section the registers behind a held-open gate go untimed (every ring_clk register in the functional mode).
The pins carry no data path, so the section changes no other timing.
Keep it when you merge the block's constraints into the chip's, or read the cell's Liberty with that falling arc's condition removed.
``make timer-case`` shows the effect on two registers behind one gate.

Release 1.7: the compact derivative
-----------------------------------

Release 1.7 is the block for the chip's cost-reduced derivative, which gives each I/O stop a slot of 160 by 100 um.
It has the part's function, registers, ``ID`` (0x00B1_0C03), port budgets and clocks, laid out inside an outline of 159.948 by 99.900 um, so its LEF, pins, supply straps, scan chains, spare cells, hold buffers and timing models are its own.
The design plan (section Release 1.7: a compact derivative of the 1.0625 GHz part) derives the outline and the floorplan.
Its views are built by ``make compact-views`` into ``build/compact/flow/handoff`` and are those of the part with the derivative's own LEF, chain list and spare list.
Release 1.8 lays it out anew in the same outline, and its LEF is byte for byte release 1.7's (SHA-256 27dd954f4cf1).
The figures of its layout in this section come from run r57, and the sign-off figures from run r58, which rebuilt that layout byte for byte (section Figures against release 1.6).

Outline and pins
~~~~~~~~~~~~~~~~

The abstract ``buller_ioc.lef`` among the derivative's views is 159.948 um wide and 99.900 um tall.
The pins keep release 1.6's sides, interfaces, order and layers, and only their places along each edge change, so the chip's routing to the stop must be taken from the derivative's LEF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Stretch along the edge
     - Layers
   * - Ring in
     - west
     - 400
     - 72.20 to 97.74 um from the south-west corner
     - M4 and M6, alternating
   * - Ring out
     - east
     - 400
     - 72.20 to 97.74 um
     - M4 and M6
   * - Hub responses and ``phase_io``
     - south, west half
     - 535
     - 2.16 to 79.97 um
     - M5 and M7
   * - Hub requests
     - south, east half
     - 674
     - 79.97 to 157.79 um
     - M5 and M7
   * - Register port, resets, strap, scan and ``phase_cfg``
     - north
     - 126
     - 2.16 to 102.98 um
     - M5 and M7
   * - ``ring_clk``
     - north-east corner
     - 1
     - 155.79 to 157.79 um
     - M7

Supply straps and bumps
~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the M8 and M9 straps, 2 um wide on a 6 um pitch of each layer, with the nets alternating every 3 um, and they change with the outline (review finding C4).
Each net has 16 horizontal M8 straps from x = 2.160 to 157.788 um and 26 vertical M9 straps from y = 2.151 to 97.749 um.

.. list-table::
   :header-rows: 1

   * - Net
     - M8 strap centres (y)
     - M9 strap centres (x)
   * - VDD
     - 7.16 um and every 6 um to 97.16 um
     - 7.16 um and every 6 um to 157.16 um
   * - VSS
     - 4.16 um and every 6 um to 94.16 um
     - 4.16 um and every 6 um to 154.16 um

The drop analysis feeds the straps only under the chip's bumps, each net's bumps 50 um apart on a checkerboard of 25 um, in release 1.1's phase: the array is centred on the WDB group, at (128.81, 44.22) um in the derivative.
Bumps then stand at x = 3.81, 28.81, 53.81, 78.81, 103.81, 128.81 and 153.81 um and y = 19.22, 44.22, 69.22 and 94.22 um, VDD where the column and row numbers from the centre add up to an even number and VSS elsewhere.
A 16 um pad reaches the one to three M9 straps of its net that run under it, and the other straps take their current through the M8 straps.
If the derivative chip's bump grid has another phase, tell the block owner, since the drop was computed for this one.

Clocks
~~~~~~

``ring_clk`` enters at the north-east corner as before, and section Clocks of the derivative gives release 1.8's insertion delay, skew and crossings.
Release 1.7's thinnest crossing differed by 79.6 ps at SS against the 80 ps limit (run r55).
The inter-clock arrival report is ``buller_ioc_clock_report.txt`` among the views.

Scan chains of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's placement gives chains of its own, in shift order from ``scan_in`` (position 0) to ``scan_out`` as ``buller_ioc_scan_chains.txt`` among its views lists them.
The columns are those of the grade's table (section Scan chains of the grade), and ``make check-compact-chain-notes`` compares the table with the derivative's chain list.
The 132 spare flip-flops are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Tree
     - Flip-flops
     - Output
     - First (``scan_in``)
     - Last (``scan_out``)
     - Order (SHA-256 of the list, first 12 digits)
   * - 0
     - ring
     - 468
     - direct
     - ``u_ring_stop.request_r1[88]``
     - ``u_ring_stop.request_r1[86]``
     - ``9bd1f026289c``
   * - 1
     - ring
     - 468
     - direct
     - ``u_tracker.reads[21]``
     - ``u_ring_stop.stop_cut[3]``
     - ``ed5cb0664160``
   * - 2
     - ring
     - 468
     - direct
     - ``u_ring_stop.request_r3[91]``
     - ``u_tracker.line[24][35]``
     - ``4ced3d29197b``
   * - 3
     - ring
     - 469
     - inverted
     - ``u_tracker.line[41][34]``
     - ``u_tracker.line[6][31]``
     - ``1b69e5a8ef74``
   * - 4
     - ring
     - 469
     - inverted
     - ``u_tracker.line[20][33]``
     - ``u_tracker.line[40][41]``
     - ``ab75aa9e48bc``
   * - 5
     - ring
     - 470
     - direct
     - ``u_tracker.line[38][22]``
     - ``u_tracker.line[46][20]``
     - ``ac4b719c389c``
   * - 6
     - ring
     - 468
     - direct
     - ``u_tracker.line[23][25]``
     - ``u_tracker.line[23][26]``
     - ``388beeef97a7``
   * - 7
     - ring
     - 469
     - inverted
     - ``u_tracker.line[15][33]``
     - ``u_ring_stop.request_r2[26]``
     - ``d760c669e636``
   * - 8
     - ring
     - 468
     - direct
     - ``u_ring_stop.request_r2[22]``
     - ``u_tracker.line[4][29]``
     - ``447aed01cbfb``
   * - 9
     - ring
     - 468
     - direct
     - ``u_tracker.line[28][29]``
     - ``u_tracker.line[26][25]``
     - ``c3ff858e59c5``
   * - 10
     - ring
     - 468
     - direct
     - ``u_tracker.line[8][30]``
     - ``u_tracker.line[19][29]``
     - ``f443d73d031a``
   * - 11
     - ring
     - 469
     - inverted
     - ``u_ring_stop.request_r3[20]``
     - ``u_ring_stop.request_r4[87]``
     - ``e5366a388def``
   * - 12
     - io
     - 408
     - direct
     - ``u_read_return.io_rsp_data[119]``
     - ``u_read_return.io_rsp_data[408]``
     - ``2ab415c0a041``
   * - 13
     - io
     - 409
     - inverted
     - ``u_read_return.taken_write``
     - ``u_ingress.command_line[40]``
     - ``7000827611ff``
   * - 14
     - io
     - 409
     - inverted
     - ``u_ingress.line_data[165]``
     - ``u_ingress.line_data[116]``
     - ``9860c4f05a9b``
   * - 15
     - cfg
     - 51
     - inverted
     - ``u_reg_port.cfg_rdata[28]``
     - ``u_reg_port.retry_delay[7]``
     - ``62aa9cf83d3e``

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries 66 spare groups of release 1.4's mix (section Spare cells and metal-only fixes), except that the two flip-flops of each group are SDFHx1, the scan flip-flop of the chains, with D, SI, SE and CLK on the group's tie-low net.
Every standard-cell site has four groups within 24.84 um and every site within 10 um of a core corner two within 24.52 um (``make compact-check-routed``, run r58).
``buller_ioc_spare_cells.txt`` among the views lists every spare cell with its group, cell, threshold, place and orientation, and ``doc/floorplan_compact.png`` draws the groups in red.

A fix that uses a spare flip-flop joins its clock pin to a leaf of its clock and should stitch it into a chain between two chain flip-flops of that same leaf: cut the chain between them, take the first one's output to the spare's SI, the spare's QN to the second one's SI, and the spare's SE to the scan enable net of that leaf's flip-flops.
Its shift hold then sees only that leaf's skew, whereas next to a flip-flop of another leaf, such as one of ring_clk's crossing branch, which lands about 25 ps later than a plain leaf, it can miss hold in shift mode.
The chain then grows by one, its output polarity flips, and the chip's scan patterns must follow the new chain list.

A spare gate and up to 25 um of wire take about 35 to 70 ps at SS.
The table gives, from the derivative's final timing at SS in the functional mode, the setup endpoints by capture clock and path class and those with at least 100 ps of slack (``make compact-setup-reach``, run r57), where such a fix fits.

.. list-table::
   :header-rows: 1

   * - Capture clock
     - Path class
     - Launch clock
     - Setup endpoints
     - With 100 ps or more
   * - cfg_clk
     - crossings
     - ring_clk
     - 51
     - 47
   * - cfg_clk
     - other logic
     - cfg_clk
     - 50
     - 50
   * - cfg_clk
     - other logic
     - none (static input)
     - 6
     - 6
   * - cfg_clk
     - register port
     - cfg_clk
     - 33
     - 33
   * - cfg_clk
     - scan
     - ring_clk
     - 52
     - 41
   * - io_clk
     - crossings
     - ring_clk
     - 19
     - 12
   * - io_clk
     - hub ports
     - io_clk
     - 1,728
     - 1,728
   * - io_clk
     - macro writes
     - io_clk
     - 733
     - 733
   * - io_clk
     - macro writes
     - ring_clk
     - 63
     - 63
   * - io_clk
     - other logic
     - io_clk
     - 1,236
     - 1,236
   * - io_clk
     - scan
     - ring_clk
     - 1,229
     - 1,180
   * - ring_clk
     - crossings
     - cfg_clk
     - 11
     - 11
   * - ring_clk
     - crossings
     - io_clk
     - 2,641
     - 2,594
   * - ring_clk
     - macro writes
     - ring_clk
     - 638
     - 638
   * - ring_clk
     - other logic
     - none (static input)
     - 3
     - 3
   * - ring_clk
     - other logic
     - ring_clk
     - 3,915
     - 3,766
   * - ring_clk
     - ring pipeline
     - cfg_clk
     - 16
     - 6
   * - ring_clk
     - ring pipeline
     - none (static input)
     - 30
     - 30
   * - ring_clk
     - ring pipeline
     - ring_clk
     - 4,282
     - 4,217
   * - ring_clk
     - scan
     - cfg_clk
     - 1
     - 1
   * - ring_clk
     - scan
     - io_clk
     - 3
     - 3
   * - ring_clk
     - scan
     - ring_clk
     - 5,649
     - 4,940
   * - ring_clk
     - tracker match
     - io_clk
     - 336
     - 1
   * - ring_clk
     - tracker match
     - ring_clk
     - 432
     - 385
   * - All
     -
     -
     - 23,157
     - 21,724

Every hub port, register port and macro write path keeps 100 ps or more, and so do nearly all paths inside each clock and from io_clk into ring_clk.
Only one of the 336 tracker match paths launched on io_clk keeps 100 ps, and ten of the 16 ring pipeline paths launched on cfg_clk, seven of the 19 crossings into io_clk, four of the 51 crossings into cfg_clk and about one in nine scan paths keep less, so a fix on those needs a new layout.

Ring hold promise and lateness between two derivative stops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the promise of 85, 55 and 35 ps at SS, TT and FF, with its worst ring output at +29.8, +19.6 and +16.9 ps and its worst ring input at +114.5, +70.3 and +41.0 ps (``make compact-ring-promise``, run r57).
Its ring outputs have release 1.1's flip-flop and inverter, and a hold buffer (HB1xp67) as their port buffer.
Derived as in section Ring hold promise, the clock of a downstream derivative stop may be up to 154.4, 99.9 and 68.0 ps later than the upstream stop's at SS, TT and FF, and the derivative publishes the grade's figures, at least 110.3, 67.3 and 41.8 ps, on which a chip of the derivative may rely between any two of its stops.
The ring inputs are padded on purpose to keep that allowance, as on the grade.

Figures against release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the sign-off command unless a make target is named, release 1.6's from run r52, release 1.7's from run r55 and release 1.8's from run r58.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.6 (r52)
     - Release 1.7 (r55)
     - Release 1.8 (r58)
   * - Die, core
     - 171.072 x 106.920 um (18,291 um2), 17,109 um2
     - 159.948 x 99.900 um (15,979 um2), 14,875 um2
     - 159.948 x 99.900 um (15,979 um2), 14,875 um2
   * - Utilization, macros included, at the floorplan and routed (``make check-routed``)
     - 52.5%, about 57.6%
     - 62.1% (with the spare cells), 67.6%
     - 61.0% (before the spare cells), 67.3%
   * - Cells, standard-cell area
     - 39,484, 5,406.29 um2
     - 41,002 (1,254 of them spare cells), 5,664.99 um2
     - 41,337 (1,254 of them spare cells), 5,617.60 um2
   * - Wire length
     - 379,623 um
     - 379,505 um
     - 372,607 um
   * - Setup at SS, func / shift
     - +31.4 / +313.8 ps
     - +26.6 / +292.8 ps
     - +23.9 / +486.5 ps
   * - Hold, worst endpoint, SS / TT / FF
     - +3.6 / +1.2 / +3.4 ps (ring outputs)
     - +19.4 / +13.2 / +3.6 ps, both modes
     - +13.9 / +14.0 / +6.1 ps, both modes
   * - Sign-off power (typical corner, workload), static drop VDD / VSS
     - 109.24 mW, 1.70% / 1.60%
     - 109.71 mW, 1.76% / 1.82%
     - 109.50 mW, 1.73% / 1.82%
   * - SLVT share, drop at 0.4 mW a macro (``make own-checks``)
     - 1.23%, 1.06% / 0.91%
     - 0.24%, 1.14% / 0.98%
     - 0.74%, 1.12% / 1.05%
   * - Throughput, write / read / mixed
     - 34.0 GB/s each
     - 34.0 GB/s each
     - 34.0 GB/s each
   * - Spare cell groups
     - none
     - 66, four within 24.84 um of every site
     - 66, four within 24.84 um of every site

Release 1.8: the stop number kept through a ring reset
-------------------------------------------------------

Release 1.8 keeps the stop's earlier numbers through a ring reset, so that a change of ``stop_id`` under a ring reset leaves no home record, flit or mark of the old number on the ring (interface specification, section A new stop number).
When the number changed, the stop sends two stop reset notices after the reset, one with its new number and one with the number of its last ready period, and the ring's homes must drop their records on each.
The part, the grade and the derivative are laid out anew from this RTL, so the scan chains, hold buffers and timing models of each are new, and a chip test or timing model built from an earlier release's views does not fit.
Their outlines, pins and abstracts stay as they were.
The LEF of the part and of the grade is byte for byte release 1.2's (SHA-256 e0a9c926899b), and the derivative's is release 1.7's (27dd954f4cf1).
The figures of the three layouts come from run r57.
Run r58 rebuilt the three layouts byte for byte from a clean checkout, and each passed its whole sign-off run (``SIGNOFF PASS``, 28 checks), so the sign-off figures of these notes for release 1.8 are run r58's.

Ring outputs of the part
~~~~~~~~~~~~~~~~~~~~~~~~

Each ring output of the part is driven by release 1.1's SDFHx1 flip-flop and INVx1, with an HB2xp67 hold buffer as its port buffer (``RING_OUTPUT_CELLS`` in ``part/part.mk``).
With the cells that the flow chose, 220 outputs missed the promise at SS by up to 12.2 ps, and the derivative's HB1xp67 left the longest output wire at 200.6 ps of slew against the 200 ps limit (record of run r57).
The outputs now meet the promise as the table gives (``make part-ring-promise``), against 3.6, 1.2 and 3.4 ps in release 1.6 (run r52), and section Ring hold promise derives the lateness allowed between two part stops from these slacks.

.. list-table::
   :header-rows: 1

   * - Corner
     - Promise D
     - Worst ring output against D, run r57
   * - SS
     - 85 ps
     - +41.1 ps (``ring_out_data[72]``)
   * - TT
     - 55 ps
     - +27.2 ps (``ring_out_data[72]``)
   * - FF
     - 35 ps
     - +23.1 ps (``ring_out_data[72]``)

Hub input reserve of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's hold repair pads ``io_req_valid`` 20 ps beyond the flow's hold margin of 10 ps (``HUB_INPUT_HOLD_RESERVE`` and ``HUB_INPUT_HOLD_RESERVE_PORTS`` in ``fast/fast.mk``).
The flow counts the neighbour's port buffer in its hold repair, which the hand-off views leave out, and the input buffer of ``io_req_valid`` had become a hold buffer, whose delay depends on the input slew.
With a reserve of 4 ps the SS timing model still missed the input's hold budget by 3.3 ps (record of run r57).
With 20 ps the timing models give ``io_req_valid`` +77.3, +59.6 and +38.5 ps of hold slack at SS, TT and FF (``buller_ioc_ss_ports.txt`` to ``buller_ioc_ff_ports.txt`` among the views, run r57).

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative aims io_clk at 415 ps, 5 ps under the part's aim, and keeps the roots of its clock trees in the landing passes after the first (``CLOCK_AIMS`` and ``CLOCK_REFINE_KEEP_ROOTS`` in ``compact/compact.mk``).
Its io_clk registers that capture from ring_clk stay on the local tree, whose late end had set the crossing from the ring_clk sequencer to ``io_rsp_valid`` at 82.3 ps against the 80 ps limit (record of run r57).
The table gives the figures of ``make compact-clock-report``, the same in both modes (run r57).

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion delay at SS
     - Window
     - Skew within the clock, SS / FF
   * - ring_clk
     - 337.7 ps
     - 332.5 to 350 ps
     - 52.6 / 33.2 ps
   * - io_clk
     - 410.2 ps
     - 399 to 420 ps
     - 42.1 / 43.7 ps
   * - cfg_clk
     - 406.8 ps
     - 399 to 420 ps
     - 26.0 / 18.1 ps

The largest arrival difference at a crossing is 71.9 ps at SS, from ring_clk's ``u_clock_reset.state[1]`` to ``u_reg_port.cfg_rdata[0]`` on cfg_clk, against the 80 ps limit.
From the same register to ``u_read_return.io_rsp_valid`` on io_clk it is 71.6 ps, and at FF the largest is 44.7 ps (ring_clk to io_clk).

Figures of release 1.8
~~~~~~~~~~~~~~~~~~~~~~

The table gives each level's figures from run r57: the slacks of the flow's final timing, the ring promise check, the clock report, the hold classes and the abstract.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Part (``buller_ioc``)
     - Grade (``buller_ioc_fast``)
     - Derivative (``buller_ioc_compact``)
   * - Setup, slow / fast corner (flow's final timing)
     - +24.2 / +257.2 ps
     - +6.6 / +170.5 ps
     - +25.0 / +274.5 ps
   * - Hold, slow / fast corner (flow's final timing)
     - +25.7 / +11.9 ps
     - +18.4 / +5.9 ps
     - +14.6 / +6.2 ps
   * - Ring outputs against the hold promise, SS / TT / FF
     - +41.1 / +27.2 / +23.1 ps
     - +7.4 / +8.5 / +7.5 ps
     - +29.8 / +19.6 / +16.9 ps
   * - Insertion delay at SS, ring_clk / io_clk / cfg_clk
     - 346.6 / 413.7 / 412.1 ps
     - 334.9 / 412.1 / 407.6 ps
     - 337.7 / 410.2 / 406.8 ps
   * - Largest crossing difference at SS
     - 61.5 ps (ring_clk to cfg_clk)
     - 74.1 ps (ring_clk to cfg_clk)
     - 71.9 ps (ring_clk to cfg_clk)
   * - Hold buffers, on the hub inputs and on the ring inputs
     - 2,886 (197.6 um2), 1,603 and 356
     - 2,119 (169.2 um2), 1,171 and 402
     - 2,004 (158.1 um2), 1,121 and 400
   * - LEF, SHA-256
     - e0a9c926899b, release 1.2's
     - e0a9c926899b, release 1.2's
     - 27dd954f4cf1, release 1.7's

The grade's sign-off timing gives +7.4 ps of setup at SS and +4.4 ps of hold at FF (run r57).

Scan chains of the part
~~~~~~~~~~~~~~~~~~~~~~~

The part's chains are given as the grade's are (section Scan chains of the grade), in shift order from ``scan_in`` (position 0) to ``scan_out``, and ``make check-part-chain-notes`` compares the table with the part's chain list.

.. list-table::
   :header-rows: 1

   * - Chain
     - Tree
     - Flip-flops
     - Output
     - First (``scan_in``)
     - Last (``scan_out``)
     - Order (SHA-256 of the list, first 12 digits)
   * - 0
     - ring
     - 468
     - direct
     - ``u_ring_stop.request_r1[89]``
     - ``u_ring_stop.data_r2[230]``
     - ``e2c085fea6a2``
   * - 1
     - ring
     - 468
     - direct
     - ``u_ring_stop.request_r1[26]``
     - ``u_ring_stop.stop_cut[9]``
     - ``ddb954274f02``
   * - 2
     - ring
     - 468
     - direct
     - ``u_ring_stop.stop_cut[2]``
     - ``u_ring_stop.request_r1[31]``
     - ``ea1c6af75b61``
   * - 3
     - ring
     - 469
     - inverted
     - ``u_ring_stop.data_r3[299]``
     - ``u_tracker.line[7][37]``
     - ``2f8da4810e95``
   * - 4
     - ring
     - 468
     - direct
     - ``u_tracker.line[15][38]``
     - ``u_tracker.line[3][42]``
     - ``6527e941bf5e``
   * - 5
     - ring
     - 470
     - direct
     - ``u_tracker.line[23][31]``
     - ``u_tracker.line[46][35]``
     - ``d4959a2b4b06``
   * - 6
     - ring
     - 469
     - inverted
     - ``u_tracker.line[46][30]``
     - ``u_tracker.line[4][37]``
     - ``d5c9eb7d99bd``
   * - 7
     - ring
     - 469
     - inverted
     - ``u_tracker.line[0][34]``
     - ``u_tracker.line[32][30]``
     - ``8f9fa48de108``
   * - 8
     - ring
     - 468
     - direct
     - ``u_tracker.line[28][31]``
     - ``u_tracker.line[17][38]``
     - ``577de08010a5``
   * - 9
     - ring
     - 468
     - direct
     - ``u_tracker.line[8][38]``
     - ``u_tracker.line[1][29]``
     - ``4e81af03c2bc``
   * - 10
     - ring
     - 468
     - direct
     - ``u_ring_stop.request_r2[32]``
     - ``u_ring_stop.request_r3[27]``
     - ``e8cc86370e86``
   * - 11
     - ring
     - 469
     - inverted
     - ``u_ring_stop.data_r4[299]``
     - ``u_ring_stop.request_r4[84]``
     - ``55560564a4ed``
   * - 12
     - io
     - 408
     - direct
     - ``u_read_return.io_rsp_data[282]``
     - ``u_read_return.io_rsp_data[246]``
     - ``b839e6392578``
   * - 13
     - io
     - 409
     - inverted
     - ``u_ingress.command_line[31]``
     - ``u_ingress.command_line[32]``
     - ``7dbbb59701da``
   * - 14
     - io
     - 409
     - inverted
     - ``u_ingress.line_data[111]``
     - ``u_ingress.line_data[154]``
     - ``7e6f3e13f739``
   * - 15
     - cfg
     - 51
     - inverted
     - ``u_reg_port.cfg_rdata[5]``
     - ``u_reg_port.starve_limit[2]``
     - ``a1e0622d4804``

Open items
----------

* The timing models relate every port to ring_clk, so the hub and register ports need multicycle paths of 2 and 4 (hold 1 and 3) at the chip, under the divider phase.
* The FF models give ``scan_en`` less setup slack than the block has: 240.5 against 314.7 ps in the part, 172.0 against 226.3 ps in the grade (97.8 against 173.4 ps at TT) and 228.6 against 298.7 ps in the derivative (run r57). They are pessimistic, so they are safe.
* Timed with the models in a timer that takes the reference register's late arrival less the reconvergence credit, as the router's does, the ring outputs keep +0.1, -0.5 and +3.2 ps against the hold promise at SS, TT and FF in the part, -30.7, -5.5 and -11.4 ps in the grade and -8.5, -6.7 and -2.5 ps in the derivative (run r57), while the sign-off timing, which takes its early arrival as OpenSTA does, meets it at every corner. The views list these 400 checks of each level as left to the sign-off timing.
* The register files have a typical timing view only, so every figure that rests on them is an estimate, and the kit gives them no layout.
* The minimum input delay of 0 on the hub inputs costs the part 1,603 hold buffers and the grade 1,171 (run r57). If the hub can promise a minimum delay in its own sign-off, tell the block owner. Section Minimum input delay gives the buffers that a promise on the hub and register inputs would spare.
* The grade pads its ring inputs on purpose (402 hold buffers) to keep the lateness allowed between two grade stops, because its ring outputs meet the promise by only 7.4, 8.5 and 7.5 ps at SS, TT and FF (section Ring hold promise between grade stops).
* The workaround of the erratum, four ring_clk cycles of ``rst_cfg_n``, has no margin for a pin that is not timed to ring_clk (section Erratum: short register reset pulses).
* The grade's views are built by ``make fast-views`` into ``build/fast/flow/handoff``, the part's by ``make part-views`` into ``build/part/flow/handoff``. Their timing models leave the ring outputs' hold promise to the sign-off timing.
* The derivative's LEF is its own: its outline, the places of its pins along each edge and its M8 and M9 supply straps differ from the part's, so the derivative chip's routing and bumps must be taken from it (section Release 1.7: the compact derivative).
* The thinnest crossings of release 1.8 differ by 74.1 ps in the grade and 71.9 ps in the derivative at SS (ring_clk to cfg_clk) against the 80 ps limit, so a change to a clock tree of either needs the clock report run again.
