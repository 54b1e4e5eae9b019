Release notes
=============

These notes give the releases of Buller-IOC, the ring-snooped I/O coherence agent ``buller_ioc``, newest first.
Each release is given with its tag, its figures and the run that signed it off.

Release 1.8
-----------

Release 1.8 (tag ``v1.8``) keeps a stop's earlier numbers through a ring reset.
Up to release 1.7 a change of ``stop_id`` under a ring reset left the home records, flits and marks of the old number on the ring, so a line whose write was ordered before the reset could stay busy at its home for good.
The stop now takes ``stop_id`` once, in the first cycle of the quiet period, sinks and unmarks the flits and marks of its new number, of the number of its last ready period and of the last three quiet periods that a ring reset cut short, and sends a second stop reset notice with the old number (the interface specification, section A new stop number).
A number that one stop gives up must not go to another stop before the first one's quiet period ends.
``ID`` stays 0x00B1_0C03, so software cannot tell release 1.8 from releases 1.5 to 1.7.

The fix is the RTL patch ``eco/stop_id.patch``, and the bench's new run ``+test=stop_id_change`` shows the fault on release 1.7's function and its absence on release 1.8's (record r56).
The part, the grade and the derivative share the RTL, so release 1.8 lays out all three anew from it, each with its own settings (the design plan, section Release 1.8), and no ECO stage is run.
The part and the grade keep the outline, pins, supply straps and abstract of releases 1.1 to 1.6 (LEF byte for byte release 1.2's), and the derivative those of release 1.7, while the scan chains, hold buffers, spare cells and timing models of each are new (the integration notes, section Release 1.8).
The ECO stages of releases 1.2, 1.5 and 1.6 edit databases that release 1.8 no longer builds, and they run from commit 17e2325 (tag ``v1.7``).

Its design, constraint, layout and sign-off files are those of commit acf52c7, and the records of runs r56 (the fix and its test), r57 (the layouts) and r58 (the release run) describe the work.

Sign-off of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~

Run r58, ``make signoff`` from a clean checkout of commit acf52c7 with an empty build folder and each level recording its figures, built the three levels side by side, byte for byte as run r57's last layouts, and signed them off in 57 min 52 s (record r58).
Each level gave ``SIGNOFF PASS`` with 28 checks passed and 18 figures recorded in ``runs/signoff.csv``, and the project's own checks, the chain checks, the register reset sweep (48 of 48 cases caught), the ring promise check and its bad copy, the lateness test of the grade and the derivative, and the routed floorplan, scan and spare check passed on each.
``make signoff-release`` then passed the release bars on the three configurations of the same build in 39 min 10 s, each ``SIGNOFF PASS`` with 29 checks passed and its figures within the record.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (run r58)
     - Part
     - Grade
     - Derivative
   * - Setup at SS, func / shift
     - +29.4 / +468.4 ps
     - +7.4 / +476.7 ps
     - +23.9 / +486.5 ps
   * - Hold at SS / TT / FF, and ring outputs against the promise
     - +36.8 / +25.7 / +12.7 ps, and +41.1 / +27.2 / +23.1 ps
     - +7.4 / +8.5 / +4.4 ps, and +7.4 / +8.5 / +7.5 ps
     - +13.9 / +14.0 / +6.1 ps, and +29.8 / +19.6 / +16.9 ps
   * - Largest crossing difference at SS
     - 61.5 ps
     - 74.1 ps
     - 71.9 ps
   * - Cells, standard-cell area
     - 40,656, 5,470.58 um2
     - 40,776, 5,622.35 um2
     - 41,337, 5,617.60 um2
   * - Power, drop VDD / VSS on the sign-off basis
     - 109.67 mW, 1.83% / 1.60%
     - 123.06 mW, 1.83% / 1.86%
     - 109.50 mW, 1.73% / 1.82%
   * - Throughput
     - 34.0 GB/s each
     - 38.4 GB/s each
     - 34.0 GB/s each

Open points of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~

* No bench run cuts three quiet periods short in a row, changes the pin between a cold reset and the first quiet period, or gives a given-up number to another stop, so those cases rest on the design plan's reasoning.
* With an unchanged number, a mark made before a ring reset that comes back while the stop holds a new reservation in the quiet period is still taken for that reservation, as in every release since 1.0, so the stop may have two marks on the ring for up to a circuit.
* Four mutants of release 1.8's draw survive (1, 17, 97 and 106), and rest on reasoning, since ``make prove-mutants`` was not run on them.
* ``ID`` does not tell release 1.8 from releases 1.5 to 1.7.
* The grade's setup margin is +7.4 ps at SS, its worst hold at FF +4.4 ps, and its ring outputs meet the hold promise by 7.4, 8.5 and 7.5 ps.
* The part's largest crossing difference is 61.5 ps, the grade's 74.1 ps and the derivative's 71.9 ps, against the 80 ps limit.
* The derivative aims io_clk 5 ps lower than the part, at 415 ps, because its io_clk registers that capture from ring_clk stay on the local tree.

Release 1.7
-----------

Release 1.7 (tag ``v1.7``) is a compact derivative of the 1.0625 GHz part for the chip's cost-reduced derivative, which gives each I/O stop a slot of 160 by 100 um.
It has release 1.6's function, RTL, bench, constraints and limits, with ``ID`` 0x00B1_0C03, laid out anew from the RTL inside an outline of 159.948 by 99.900 um (15,979 um2), the level ``buller_ioc_compact`` (the design plan, section Release 1.7).
Its floorplan stands the payload macros in the upper macro row beside the WDB, since the northern band is lower than a macro, and it has its own pins along each edge, supply straps, clock trees, 16 scan chains and 66 spare cell groups whose flip-flops are scan flip-flops (the integration notes, section Release 1.7).
Its LEF is its own, since the outline, the pins' places and the M8 and M9 supply straps change.
Release 1.6 stays the part of the present chip.

Its design, constraint, layout and sign-off files are those of commit b4b5f6e, which run r55 signed off on all six levels from a clean checkout, and the release bars passed on each (section Sign-off of release 1.7 below).
The settings are ``compact/compact.mk`` and the design description ``compact/design.json``, and the floorplans tried are in records r53 and r54.

Release 1.7 against release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 meets every limit of the part and its own outline goal.
The integration notes (section Release 1.7: the compact derivative, Figures against release 1.6) give its area, utilization, cells, hold buffers, wire length, slack, clocks, power and drop against release 1.6's.

Open points of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The crossing from ring_clk's ``u_tracker.offer_valid`` to the read clock of RRB macro 0 on io_clk differs by 79.6 ps at SS against the 80 ps limit, the thinnest crossing margin of any release.
* The floorplan rests on the band's logic spreading into the gap between the macro groups, because the northern band's free sites (3,887 um2) are fewer than the area of its logic (3,971 um2); a larger tracker would need a new arrangement.
* Arrangement B of record r53 was judged at global route only, and no third arrangement was tried, since A closed.
* The crossing trees of io_clk and cfg_clk land 8.8 and 5.4 ps under their aims after placement, within the windows once routed.
* The ring outputs carry a hold buffer as port buffer, unlike the part's and the grade's, so their clock to output is longer than on the part and the grade, as the timing models give it.
* A used spare flip-flop must be stitched between two flip-flops of its own clock leaf (the integration notes, section Spare cells of the derivative); no check enforces it until a fix uses one.
* The derivative inherits the part's open points that follow its RTL: the three surviving mutants and the bench's rate check at 33.99 GB/s.

Sign-off of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~

Run r55, ``make signoff THREADS=6`` from a clean checkout of commit b4b5f6e with an empty build folder, rebuilt releases 1.1, 1.2, 1.4, 1.5 and 1.6 with the sums that runs r37, r49 and r52 recorded (release 1.6's DEF, netlist and GDS byte for byte run r52's), built release 1.7 on six threads, and signed off the six levels, four at a time, in 119 min 39 s (record r55).
Each level gave ``SIGNOFF PASS``: ``buller_ioc`` with 29 checks passed, ``buller_ioc_eco1`` with 30, ``buller_ioc_fast`` with 29, ``buller_ioc_fast_eco1`` with 30, ``buller_ioc_eco2`` with 29 and ``buller_ioc_compact`` with 28, whose 18 figures were recorded in ``runs/signoff.csv``, and the project's own checks passed on each.
The run itself ended with an error, because the test of the ring promise check on the derivative passed its bad copy: with 38.2 ps of margin at TT, SLVT R4 flip-flops alone left the outputs inside the promise, and the steps after it (the lateness test and the routed floorplan check) did not run.
Commits fc59bfc and 3648123 give that test and the lateness test a stronger bad copy on the derivative (fast port buffers, and for the lateness the fast ring outputs too), and on run r55's build they fail their bad copies as they must, and the routed floorplan, scan and spare check passes (35 checks).
No file of the six levels' designs, constraints, layouts or sign-off configurations changed.
``make signoff-release`` then passed the release bars on the six configurations of the same build in 101 min 44 s, each ``SIGNOFF PASS`` (29, 30, 29, 30, 30 and 29 checks passed) with its figures equal to the record, and ``make compact-views`` wrote the derivative's views from it, whose open check passed.

Release 1.6
-----------

Release 1.6 (tag ``v1.6``) brings the register reset fix of release 1.5 to the 1.0625 GHz part, so that both parts now carry it.
Every ``rst_cfg_n`` pulse of two ring_clk cycles or more resets the register domain for at least one cfg_clk cycle, no register request is acknowledged while the reset request waits, and ``ID`` reads 0x00B1_0C03 (the interface specification, section Register reset).

The part has no spare cells, so the fix is a functional ECO on release 1.2's routed database, the level ``buller_ioc_eco2``.
Eight new cells take the place of fill in free sites beside the cells that they join, no existing cell is moved, resized or removed, and 20 nets are routed again and no other (the design plan, section Release 1.6).
The held request is a scan flip-flop stitched into chain 2, which grows to 480 flip-flops and whose output polarity flips (the integration notes, section Release 1.6).
The masks that change are M1 to M4 and V1 to V3, and the LEF is byte for byte release 1.2's.

The start of the ECO is release 1.2's database as make rebuilds it, with the sums that run r49 recorded.
It equals release 1.2 in its sign-off figures but is not shown identical byte for byte to run r41's files, which were not kept.
Its design, constraint, layout and sign-off files are those of commit d647ae2, which run r52 signed off on all five levels from a clean checkout (section Sign-off of release 1.6 below).
The settings and design description of the release are ``eco/eco2.mk`` and ``eco/eco2.json``, with the start sums of release 1.2's database in ``eco/release_1_2.sha256``.

Release 1.6 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 meets every limit of the part, which section Release 1.2 of these notes gives for release 1.2 (run r41).
The figures below are both from run r52, which rebuilt release 1.2 as the ECO's start, and come from the sign-off command unless a make target is named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r52)
     - Release 1.6 (r52)
   * - Setup at SS, func / shift
     - +31.4 / +313.8 ps
     - +31.4 / +313.8 ps
   * - Hold at SS / TT / FF, both modes; worst path
     - +3.6 / +1.2 / +3.4 ps; ring outputs against the promise
     - the same
   * - Ring hold promise, SS / TT / FF (``make ring-promise``)
     - +3.6 / +1.2 / +3.4 ps
     - the same
   * - Insertion delay ring_clk, io_clk, cfg_clk; skew within each clock, SS
     - 337.4, 403.4, 407.9 ps; 59.1, 27.4, 24.5 ps
     - the same
   * - Crossing pairs, largest difference at SS; the held request's pairs
     - 70.5 ps (ring_clk to cfg_clk)
     - 70.5 ps; -68.4 ps from ``cfg_reset`` to the held request, 69.7 ps from it to the read data
   * - Setup at SS and hold at SS and FF, func, of the 51 cfg_clk registers that the fix reaches, worst (``make eco1-fix-slack``, ``make eco2-fix-slack``, the flow's timing)
     - +47.3, +9.2, +9.9 ps
     - +43.7, +9.2, +9.9 ps; ``cfg_rdata[0]`` +76.5 ps of setup (81.0 before)
   * - The held request's own inputs: setup at SS, hold at FF
     -
     - D +450.3 ps from ``cfg_reset``, +48.4 ps from the synchronizer; SI +752.0, +32.7 ps
   * - Clock arrivals of the crossing leaf's other 42 sinks
     -
     - within 0.3 ps of release 1.2's at SS, 0.2 ps at FF
   * - Cells added (goal), removed, resized, moved; nets routed again (goal)
     -
     - 8 (8 to 8), 0, 0, 0; 20 (20 to 20), the nets whose pins the fix changes
   * - Masks changed (``make eco2-wires``)
     -
     - M1, V1, M2, V2, M3, V3, M4
   * - Cells, standard-cell area
     - 39,476, 5,405.39 um2
     - 39,484, 5,406.29 um2
   * - Wire length, vias
     - 379,536 um, 409,047
     - 379,623 um, 409,168 (M5 to M7 unchanged)
   * - Registers, scan chain 2
     - 6,862; 479 flip-flops, inverted
     - 6,863; 480 flip-flops, direct
   * - Sign-off power (typical corner, workload), static drop VDD / VSS
     - 109.23 mW, 1.70% / 1.60%
     - 109.24 mW, 1.70% / 1.60%
   * - SLVT share, drop at 0.4 mW a macro (``make own-checks``)
     - 1.23%, 1.06% / 0.91%
     - 1.23%, 1.06% / 0.91%
   * - Throughput, write / read / mixed
     - 34.0 GB/s each
     - 34.0 GB/s each
   * - Register reset sweep, 48 cases (``make test-bench-cfg-reset-sweep-eco2``, ``make bench-cfg-reset-sweep-eco2``)
     - 18 missed (run r50)
     - none missed

Sign-off of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 of the 1.0625 GHz part and release 1.5 of the 1.2 GHz grade are both signed off.
Run r52 was ``make signoff THREADS=6`` from a clean checkout of commit d647ae2 with an empty build folder.
It rebuilt release 1.1's routed database with the sums of run r37's DEF and netlist, made the ECO of release 1.2 and release 1.6's ECO on it, and built the grade and release 1.5's metal-only ECO on it beside them, every database with the sums that run r49 recorded.
It signed off the five levels in 126 min 31 s, four side by side and release 1.6 once release 1.2's run had ended (record of run r52).

``buller_ioc`` gave ``SIGNOFF PASS`` with 29 checks passed, ``buller_ioc_eco1`` with 30, ``buller_ioc_fast`` with 29, ``buller_ioc_fast_eco1`` with 30 and ``buller_ioc_eco2`` with 29.
Release 1.6's 18 figures were written into ``runs/signoff.csv``, and the other four levels' figures equal their record.
On each level the ring hold promise check, the clock report, the project's own checks (scan shift through every chain, the four-state simulation with each reset alone, the SLVT share and the drop at the level's macro power) and their bad inputs passed.
So did the chain checks of release 1.2 and the grade against the integration notes, and on both grade levels the lateness between two grade stops with its bad input and the floorplan, scan and spare cell check of the routed database.
On release 1.5 and release 1.6 the frozen table's list and the ECO's wire comparison against its start also passed, and the comparison failed on a moved wire and on a moved cell, as it must.
On release 1.5 the spare check failed with a group removed, a spare input untied and a used cell miswired, and on release 1.6 the chain check failed on notes that misplace the held request, as they must.

``make signoff-release`` then ran the release bars on the five configurations of the same build in 99 min 38 s, and each gave ``SIGNOFF PASS`` (29, 30, 29, 30 and 30 checks passed), its figures equal to the record.
``make eco2-views`` wrote release 1.6's views and passed its open check, and the abstract is byte for byte the LEF that ``make views`` writes from release 1.2's database.
``signoff/pending`` is empty.
The commits after d647ae2 change documents and records, and the quoting of the register pattern of ``make eco2-fix-slack`` in ``eco/eco2.mk``, which ``make signoff`` does not run.
``.ci/run`` on a clean clone of commit 0a23efb with an empty home folder passed its 25 steps in 18 min 23 s, the five levels' bench checks side by side in 374 s, with release 1.6's sign-off run sharing the machine.

Release 1.6's bench, release 1.5's patch on release 1.2's bench, runs the tests of release 1.2's bench at the part's periods and gives the same pass, coverage and mutant figures (run r52).

Release 1.6 closed after three changes to its ECO stage (record r51).
The first two routed stages let nets that reach M5 be joined and changed the V4 and M5 masks, and the third, which kept them, stored the held request inverted and failed the equivalence check.
No miss is listed for it.

Open points of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these is a sign-off miss.

* Release 1.6 changes scan chain 2, so the chip's scan test must take its new length, order and output polarity.
* Its start database equals release 1.2 in its sign-off figures and run r49's sums but is not shown identical to run r41's files, which were not kept.
* Release 1.6 joins the held request on the register port's ``cfg_ack`` input and puts the ID term on the counters' leg of bit 0's read mux, not on the ``hold`` input and the strap leg as release 1.5 does, because those nets reach M5.
  The counters' crossing path into ``cfg_rdata[0]`` lost 4.5 ps of setup (81.0 to 76.5 ps at SS in the flow's timing), and the worst read data register 3.6 ps.
* Its router moved one 0.072 um jog of the crossing clock leaf beside the new branch, within 0.3 ps of every sink's arrival.

Release 1.5
-----------

Release 1.5 (tag ``v1.5``) fixes an erratum of releases 1.0 to 1.4 in the 1.2 GHz grade.
A ``rst_cfg_n`` pulse of fewer than four ring_clk cycles could be missed, leaving ``CTRL`` as software last wrote it (the integration notes, section Erratum: short register reset pulses).
The register reset request is now held on ring_clk until a cfg_clk edge takes it, so every pulse of two cycles or more resets the register domain for at least one cfg_clk cycle, and no register request is acknowledged while the request waits.
``ID`` reads 0x00B1_0C03 (the interface specification, sections Registers and Register reset).

The fix is a metal-only ECO on release 1.4's routed database, the level ``buller_ioc_fast_eco1``.
Eight spare cells of groups 65 and 63 are connected, 20 nets are routed again and no other, and no cell is added, removed, moved or resized (the design plan, section Release 1.5).
The masks that change are M1 to M4 and V1 to V3.
Releases 1.0 to 1.4 keep the fault.
If you use one of them, hold ``rst_cfg_n`` low for at least four ring_clk cycles.
Release 1.6 brings the fix to the 1.0625 GHz part.

Its design, constraint, layout and sign-off files are those of commit 04fe027, which run r49 signed off on all four levels from a clean checkout, and the release bars passed on each (record of run r49).
Run r52 signed it off again beside release 1.6 (section Sign-off of release 1.6).
The patches, settings and design description of the release are ``eco/cfg_reset.patch``, ``eco/cfg_reset_bench.patch``, ``eco/fast_eco1.mk`` and ``eco/fast_eco1.json``, with the start sums of release 1.4's database in ``eco/release_1_4.sha256``.
Release 1.5's bench, with ``eco/cfg_reset_bench.patch``, adds the register reset sweep to the register test's run and gives the same pass, coverage and mutant figures as release 1.2's bench (run r49).

Release 1.5 closed on its first ECO database with the request cleared once ``cfg_reset`` is high, after one stage that cleared it in the phase 3 cycle (record r48), so no miss is listed for it.

Release 1.5 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 meets every limit of the grade, which section The 1.2 GHz grade against its targets gives for release 1.4 (run r46).
The figures below are those of run r49, against run r46 for release 1.4, and come from the sign-off command unless a make target is named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (r46)
     - Release 1.5 (r49)
   * - Setup at SS, func / shift; worst path
     - +2.3 / +231.9 ps; ``scan_en`` into the scan enables
     - +2.3 / +232.0 ps; the same path
   * - Hold at SS / TT / FF, both modes; worst path
     - +1.2 / +0.1 / +3.3 ps; ring outputs
     - +1.2 / +0.1 / +3.3 ps; the same ring outputs
   * - Ring hold promise and lateness between two grade stops, SS / TT / FF (``make ring-promise``)
     - +1.2 / +0.1 / +3.3 ps; 122.7 / 79.9 / 52.1 ps
     - the same
   * - Insertion delay ring_clk, io_clk, cfg_clk; skew within each clock, SS
     - 334.6, 411.3, 407.4 ps; 56.9, 31.7, 23.1 ps
     - 334.6, 411.3, 407.5 ps; 56.9, 31.7, 23.1 ps
   * - Crossing pairs, largest difference at SS; the spare flip-flop's pairs
     - 70.1 ps (ring_clk to cfg_clk)
     - 70.1 ps; the spare flip-flop's pairs into cfg_clk within it, and -67.1 ps from ``cfg_reset`` to the spare flip-flop
   * - Setup and hold at SS, func, of the 51 cfg_clk registers that the fix reaches, worst (``make fast-fix-slack``)
     - +29.6 ps, +33.4 ps
     - +29.5 ps, +24.5 ps (``cfg_reset``, 40.4 ps before)
   * - Hold at FF, func, of the same registers, worst
     - +11.9 ps
     - +9.3 ps (``cfg_reset``, 15.2 ps before)
   * - Cells added, removed, resized, moved; nets routed again
     -
     - 0, 0, 0, 0; 20, exactly the nets whose pins the fix changes
   * - Masks changed
     -
     - M1, V1, M2, V2, M3, V3, M4 (``make fast-eco1-wires``)
   * - Wire length, vias
     - 370,667 um, 404,710
     - 370,722 um, 404,759 (M5 to M7 unchanged)
   * - Registers, timed endpoints
     - 6,862, 39,155
     - 6,863, 39,157
   * - Spare cells used; reach of the whole groups left
     - none; fourth-nearest at most 24.71 um
     - 8 of 1,273 in groups 65 and 63; 30.40 um over the 65 whole groups (``make fast-eco1-check-routed``)
   * - Sign-off power (typical corner, workload), static drop VDD / VSS
     - 122.76 mW, 1.76% / 1.80%
     - 122.76 mW, 1.76% / 1.80%
   * - SLVT share, drop at 0.452 mW a macro
     - 0.98%, 1.13% / 0.77%
     - 0.98%, 1.13% / 0.77%
   * - Lines, branches covered; mutants caught
     - 99.4%, 99.5%; 29 of 30, 18 of 20
     - 99.4%, 99.5%; 29 of 30, 18 of 20
   * - Throughput, write / read / mixed
     - 38.4 GB/s each
     - 38.4 GB/s each
   * - Register reset sweep, 48 cases (``make bench-cfg-reset-sweep``)
     - 18 missed (run r47)
     - none missed

Open points of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these is a sign-off miss.

* Releases 1.0 to 1.4 keep the register reset erratum, and its workaround of four ring_clk cycles has no margin for a pin not timed to ring_clk.
* Release 1.5's spare flip-flop is on no scan chain, so scan cannot load it, and the chip's test patterns must take it as unknown in capture (the integration notes, section Scan).
* After the fix the 65 spare groups with no used cell reach every site within 30.40 um, not 25 um, and AOI22x1, OAI22x1 and INVx2 cells within 30.40, 26.53 and 26.53 um, so a later metal-only fix near the register port has fewer cells at hand.
* The hold of ``cfg_reset`` fell from 15.2 to 9.3 ps at FF on the new path through the spare flip-flop.
* The proof of the reset logic may start from states that no reset reaches, and the harness repeats the sequencer's state numbers.

Release 1.4
-----------

Release 1.4 (tag ``v1.4``) lays the 1.2 GHz grade out again with 67 spare cell groups, so that a logic fix found after the masks are made can be made in metal and vias alone (the design plan, section Release 1.4: spare cells in the 1.2 GHz grade).
Each group holds 19 tied-off cells, low-threshold gates of x1 drive or more, two flip-flops and a tie pair, and every standard-cell site has four groups within 25 um.
The integration notes (section Spare cells and metal-only fixes) give the mix, the places, how a fix uses a group, and where the timing leaves room for one, and the hand-off views list every spare cell.
The level keeps its name, ``buller_ioc_fast``, its locked limits and release 1.3's function, RTL, bench, constraints, outline and pins, and its abstract is still byte for byte release 1.2's LEF.
Its design, constraint, layout and sign-off files are those of commit 7aaea37, which run r46 signed off on all three levels from a clean checkout, and the release bars passed on each (record of run r46).
The grade's bench, with ``fast/bench.patch`` and the grade's periods, gives the same pass, coverage and mutant figures as release 1.2's bench (run r46).

The release also traced the grade's ring-input hold buffers.
The repair after global route kept slack in hand at ends that met the hold margin, and the padding held up the clock lateness that the notes publish between two grade stops.
The grade now repairs hold after global route as after the clock trees, and pads the ring inputs on purpose to that lateness.
The grade therefore has 2,110 hold buffers against 2,562, and the lateness between two grade stops is 122.7, 79.9 and 52.1 ps at SS, TT and FF against the published 110.3, 67.3 and 41.8 ps (record r45).
Releases 1.1, 1.2 and 1.3 keep their tags, and make still rebuilds release 1.1 with the sums of run r37 and release 1.2's ECO byte for byte as in run r41 (run r46).
Release 1.5, a metal-only fix on release 1.4's database, replaces it as the grade that the chip takes, and make still rebuilds release 1.4's database as the start of that fix.
Tag ``v1.4`` holds release 1.4's files.

The grade's floorplan and layout from run r46 are ``doc/floorplan_fast.png``, which shows the spare cell groups in red, and ``doc/layout_fast.png``.
Release 1.5 changes only a few wires on M1 to M4 of that layout.

The 1.2 GHz grade against its targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is that of release 1.4's database of the grade, from run r46, against the grade's limits.
These are the requirements' targets with ring_clk at 833.333 ps, io_clk at 1666.667 ps and cfg_clk at 3333.333 ps, 0.452 mW a macro and 38.4 GB/s.

.. list-table::
   :header-rows: 1
   :widths: 30 18 34 10 8

   * - Target
     - Required
     - Measured
     - Run
     - Met
   * - Setup at SS, func and shift
     - slack >= 0
     - +2.3 ps func, +231.9 ps shift (sign-off)
     - r46
     - yes
   * - Hold at SS, TT and FF, both modes, ring outputs against the promise
     - slack >= 0
     - +1.2 ps at SS, +0.1 ps at TT, +3.3 ps at FF, the worst of every endpoint, each on a ring output (sign-off and ``make ring-promise``); +29.9, +17.3 and +6.4 ps on every other endpoint
     - r46
     - yes
   * - Insertion delay ring_clk
     - 332.5 to 350 ps
     - 334.6 ps
     - r46
     - yes
   * - Insertion delay io_clk, cfg_clk
     - 399 to 420 ps
     - 411.3, 407.4 ps
     - r46
     - yes
   * - Skew within each clock, SS
     - <= 80 ps
     - 56.9, 31.7, 23.1 ps
     - r46
     - yes
   * - Skew at crossing registers
     - <= 80 ps
     - 70.1 ps at SS (ring_clk to cfg_clk), 39.9 ps at FF
     - r46
     - yes
   * - SLVT share of cells
     - <= 25%
     - 0.98% (398 of 40,576 cells, spare cells included)
     - r46
     - yes
   * - Static IR drop per rail, 0.452 mW a macro
     - <= 3%
     - 1.13% VDD, 0.77% VSS (``make ir-drop``)
     - r46
     - yes
   * - Static IR drop per rail, sign-off basis (Liberty plus 0.452 mW a macro)
     - <= 3%
     - 1.76% VDD, 1.80% VSS
     - r46
     - yes
   * - Throughput, write / read / mixed streams, memory home at 46 cycles
     - >= 38.4 GB/s
     - 38.40 / 38.40 / 38.40 GB/s
     - r46
     - yes
   * - Ring hold promise, 85 / 55 / 35 ps at SS / TT / FF
     - output hold slack >= 0
     - +1.2 / +0.1 / +3.3 ps
     - r46
     - yes
   * - Lateness allowed between two grade stops, SS / TT / FF
     - at least 110.3 / 67.3 / 41.8 ps, as published for release 1.3
     - 122.7 / 79.9 / 52.1 ps
     - r46
     - yes
   * - Spare cell groups
     - four within 25 um of every site, two near a core corner
     - 67 groups; fourth-nearest at most 24.71 um, second-nearest in the corner zones at most 24.52 um
     - r46
     - yes
   * - Outline, pins
     - release 1.2's, at most 18,300 um2
     - 171.072 x 106.920 um (18,291 um2); the abstract is byte for byte release 1.2's LEF
     - r46
     - yes
   * - Signal layers
     - M1 to M7
     - M1 to M7, supply straps on M8 and M9
     - r46
     - yes
   * - Scan shift, four-state simulation, equivalence
     - pass
     - 16 chains of 51 to 468 flip-flops shift, the 134 spare flip-flops outside them; no control output unknown after reset; the routed netlist equals the RTL
     - r46
     - yes

Release 1.4 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Release 1.4 of the grade against release 1.3
     - Release 1.3 (r44)
     - Release 1.4 (r46)
   * - Setup at SS, func / shift (sign-off)
     - +9.8 / +262.3 ps
     - +2.3 / +231.9 ps
   * - Hold at SS / TT / FF, worst of every endpoint (sign-off)
     - +6.8 / +8.2 / +9.2 ps
     - +1.2 / +0.1 / +3.3 ps
   * - Ring outputs against the promise, SS / TT / FF
     - +6.8 / +8.2 / +10.6 ps
     - +1.2 / +0.1 / +3.3 ps
   * - Lateness between two grade stops, SS / TT / FF
     - 110.3 / 67.3 / 41.8 ps
     - 122.7 / 79.9 / 52.1 ps
   * - Hold buffers, their area; on the ring inputs, on the hub inputs
     - 2,562, 180.4 um2; 616, 1,091
     - 2,110, 160.3 um2; 553, 940
   * - Placed cells, of them spare cells
     - 39,586, none
     - 40,576, 1,273
   * - Standard-cell area (sign-off), utilization of the core with the macros
     - 5,375 um2, 57.4%
     - 5,559 um2 (171.0 um2 of it spare cells), 59.1%
   * - RVT, LVT, SLVT
     - 91.7%, 6.9%, 1.4%
     - 90.5%, 8.5%, 1.0% (spare cells included; 92.7%, 6.3%, 1.0% without)
   * - Standard-cell power, leakage, sign-off power (typical corner, workload)
     - 21.02 mW, 14 uW, 122.70 mW
     - 21.06 mW, 13.6 uW (1.3 uW of it in spare cells), 122.76 mW
   * - Static drop, sign-off basis, VDD / VSS
     - 1.75% / 1.80%
     - 1.76% / 1.80%
   * - Wire length
     - 369,431 um
     - 370,667 um

Open points of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these is a sign-off miss, and release 1.5 keeps them, since it changes no cell.

* The grade's setup margin is +2.3 ps, and its ring_clk insertion delay, 334.6 ps, is 2.1 ps inside the bottom of its window.
* The grade's ring outputs meet the promise by only 1.2, 0.1 and 3.3 ps at SS, TT and FF, against 6.8, 8.2 and 10.6 ps in release 1.3.
  No flow step holds the R4 clock against the mean, so the inputs carry the lateness between two grade stops, and the ring inputs keep 553 hold buffers (the integration notes, section Ring hold promise between grade stops).

Release 1.3
-----------

Release 1.3 (tag ``v1.3``) adds the 1.2 GHz grade, the level ``buller_ioc_fast`` (the design plan, section Release 1.3: the 1.2 GHz grade).
Its RTL, bench patches, constraints, layout scripts and sign-off configurations are those of commit 3ffd513, which run r44 signed off on all three levels from a clean checkout, and the release bars passed on each.
The commits after it change documents and records, and the Liberty list that ``make power-groups`` and ``make equivalence`` read (commit 1323e73), which ``make signoff`` does not run and which for release 1.1 is the same list.

Its RTL is release 1.2's, and its bench is release 1.2's with one run argument for the memory home's latency (``fast/bench.patch``).
Its layout is built by the release 1.1 flow with the grade's own constraints (``constraints/fast``) and settings (``fast/fast.mk``) in ``build/fast``.
The folder ``fast/`` holds the settings, bench patch and design description of the grade, with its spare cell groups.
Its abstract is byte for byte release 1.2's LEF, and its scan chains, hold buffers and timing models are its own (the integration notes, section The 1.2 GHz grade).
Releases 1.1 and 1.2 are unchanged, and make still rebuilds release 1.1's database with the sums of run r37's and makes the ECO on it.

Release 1.3 also gives the release 1.2 bench a run that counts past 8,192 stalled cycles and the counter a proof of its increment and wrap (the verification document, section Long count and proof of the counter).
The testbench of release 1.2, ``tb/`` with ``eco/bench.patch``, runs 13 tests and the stall scenarios in 12 runs, all passing, with 99.4% of lines and 99.5% of branches covered and 29 of 30 and 18 of 20 mutants caught (run r44).

Release 1.4 lays the grade out again with spare cells and is the grade that tapes out.
Tag ``v1.3`` holds release 1.3's files, and the tables of the integration notes keep its figures beside release 1.4's.

Open points of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock landing's extra passes did not settle the two cfg_clk trees of release 1.3 (record r43).
* The stall run now counts past 8,192 stalled cycles, so a stuck bit 13 of ``HUB_STALLS`` fails the bench, and a proof covers bits 14 and up and the wrap, which no run reaches.
  A stuck bit 25 still passes the bench and fails only the proof (the verification document, section Long count and proof of the counter).
* The bench's own rate check still fails a stream only below 33.99 GB/s, so at the grade only the goals catch a stream between 34.0 and 38.4 GB/s.

Release 1.2
-----------

Release 1.2 (commit 08bf65e, tag ``v1.2``) adds one read-only register, ``HUB_STALLS``, which counts the io_clk cycles in which the hub waited on ``io_req_ready``, and ID revision 0x02 (the interface specification, section Registers).
It is a functional ECO on release 1.1 (commit edc785d, tag ``v1.1``, run r37).
Release 1.1's RTL, testbench and scripts stay as they are, and make still rebuilds its routed database exactly.
The RTL and testbench changes are the patches in ``eco/``, which make applies to a copy, and the ECO stage edits the routed database (the design plan, section Release 1.2 ECO).
The folder ``eco/`` also holds the design description and start sums of the ECO.
Its design, constraint, layout and sign-off files are those of commit f0c1036, which run r41 signed off from a clean checkout.
The ECO added 344 cells, removed 175, and resized and moved none of release 1.1's, and the router routed 864 nets again.
The pins, the LEF and the port budgets are those of release 1.1, and the scan chains 1, 2 and 13 change (the integration notes, section Changes in release 1.2).

The floorplan of release 1.2's database, run r41, is ``doc/floorplan.png``, drawn from its routed DEF by ``make floorplan-image``.
It shows the 19 macros with their pin edges, the placed standard cells and the pins of each interface on their sides, with routing and the supply grid left out.
The routed layout of the same run is ``doc/layout.png``, and its static drop map ``doc/ir_map.png``.

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is that of the release 1.2 database, from run r41, and ``runs/runs.csv`` lists each run with its commit.
Figures that rest on the register files' typical-only timing view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 18 34 10 8

   * - Target
     - Required
     - Measured
     - Run
     - Met
   * - Setup at SS (0.63 V, 100 C), func and shift
     - slack >= 0
     - +31.4 ps func, +313.8 ps shift (sign-off); +12.7 ps (flow)
     - r41
     - yes
   * - Hold at SS and FF, both modes
     - slack >= 0
     - +3.6 ps at SS, +1.2 ps at TT, +3.4 ps at FF on the ring outputs against their hold promise, the worst of every endpoint (sign-off)
     - r41
     - yes
   * - Setup uncertainty ring / io / cfg, hold
     - 30 / 55 / 110 ps, 10 ps
     - in the constraints of both modes, sign-off ``sdc`` passes
     - r41
     - yes
   * - Insertion delay ring_clk
     - 332.5 to 350 ps
     - 337.4 ps
     - r41
     - yes
   * - Insertion delay io_clk, cfg_clk
     - 399 to 420 ps
     - 403.4, 407.9 ps
     - r41
     - yes
   * - Skew within each clock, SS
     - <= 80 ps
     - 59.1, 27.4, 24.5 ps
     - r41
     - yes
   * - Skew at crossing registers, new pairs included
     - <= 80 ps
     - 70.5 ps at SS (ring_clk to cfg_clk), 29.7 ps at FF; the new pairs -40.5 ps (stall flag to counter) and 65.1 ps (counter to read data) at SS
     - r41
     - yes
   * - SLVT share of cells
     - <= 25%
     - 1.23% (487 of 39,476 cells)
     - r41
     - yes
   * - Static IR drop per rail, 0.4 mW a macro
     - <= 3%
     - 1.06% VDD, 0.91% VSS (``make ir-drop``)
     - r41
     - yes
   * - Static IR drop per rail, sign-off basis (Liberty plus 0.4 mW a macro)
     - <= 3%
     - 1.70% VDD, 1.60% VSS
     - r41
     - yes
   * - Throughput, write / read / mixed streams
     - >= 34.0 GB/s
     - 34.00 / 34.00 / 34.00 GB/s
     - r41
     - yes
   * - Ring hold promise, 85 / 55 / 35 ps at SS / TT / FF
     - output hold slack >= 0
     - +3.6 / +1.2 / +3.4 ps
     - r41
     - yes
   * - Outline, starting utilization, aspect
     - at most 18,300 um2, 53%, 1.6:1
     - 171.072 x 106.920 um (18,291 um2), 52.5%, 1.600:1, as release 1.1
     - r41
     - yes
   * - Signal layers
     - M1 to M7
     - M1 to M7, supply straps on M8 and M9
     - r41
     - yes
   * - Tracker entries, cells
     - 32 to 48, about 48,000 (limit 60,000)
     - 48, 29,513 synthesized, buffers and ties aside (39,476 routed)
     - r41
     - see below

The cell count stays below the requirements' estimate of 48,000 at the largest accepted entry count, so the plan's size is corrected and nothing is added to reach it.
The routed count includes 2,502 hold buffers, 1,601 of them behind the hub inputs, whose minimum input delay of 0 from the mean clock arrival bears the register's hold time, the hold uncertainty and 5% OCV on the clock latency (record of run r26).

.. list-table::
   :header-rows: 1

   * - Release 1.2 against 1.1
     - 1.1 (r37)
     - 1.2 (r41)
   * - Routed cells, standard-cell area (sign-off)
     - 39,307, 5,380 um2
     - 39,476, 5,405 um2
   * - Hold buffers, their area
     - 2,561, 178.4 um2
     - 2,502, 174.6 um2
   * - Sign-off power with 0.4 mW added to each macro (typical corner, workload)
     - 109.16 mW
     - 109.23 mW
   * - Setup at SS, func / shift (sign-off)
     - +35.0 / +376.4 ps
     - +31.4 / +313.8 ps
   * - Skew of ring_clk at SS, clock pin slew at TT
     - 48.9 ps, 27.8 ps
     - 59.1 ps, 45.7 ps
   * - Wire length
     - 375,373 um
     - 379,536 um

Open points of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these is a sign-off miss, and release 1.6 keeps them.

* Release 1.2's ring hold promise is met with 1.2 ps to spare at TT and 3.4 ps at FF, and between two copies of release 1.2 it allows the downstream stop's clock only 24.5 ps of lateness at FF (the integration notes, section Ring hold promise).
* The hub inputs keep 1,601 hold buffers in release 1.2 and 940 in the grade, which a minimum delay promised by the hub would mostly remove.
* The timing models read the ring outputs' hold against the promise in the router's timer's convention, and the views leave those 400 checks to the sign-off timing (the integration notes, section Open items).
* The ECO of release 1.2 raised the skew of ring_clk from 48.9 to 59.1 ps and the worst clock pin slew at TT from 27.8 to 45.7 ps, and took 62.6 ps of shift-mode setup slack from a path of the ``stop_id`` strap (record of run r41).
  Its router routed 270 nets again besides the 594 whose pins it changed, within the goal of 1,268.
* The three surviving mutants of release 1.1 (16, 94 and 102, numbered 17, 94 and 102 on the RTL of releases 1.5 and 1.6) stay open, and the protocol models were not run again, since the protocol is untouched.
* The starvation run keeps one command in flight at a time, and the bench's retry deadline bound's 48-turn term has not been seen failing on its own (records of runs r22 and r37).

RTL freeze
----------

RTL freeze was declared at commit 91d501d.
After it, an RTL change needs its reason from a report, a review or a failing test, named in its commit message.
The RTL of release 1.2 is release 1.1's with ``eco/rtl.patch``, which the hub stall counter's specification asks for.
Releases 1.5 and 1.6 add ``eco/cfg_reset.patch``, whose reason is the sweep and proof failing on release 1.4 (record r47) and the sweep failing on release 1.2 (record r50).

Make targets of releases 1.1 to 1.6
-----------------------------------

Releases 1.1 to 1.7 are rebuilt and checked with the make targets below from commit 17e2325 (tag ``v1.7``), since release 1.8 builds only its three levels and not the databases that the ECO stages edit. The README gives release 1.8's targets.
The layout steps run OpenROAD-flow-scripts from ``$FLOW_HOME`` with the project's own scripts in ``flow/``.
``build/`` holds every result and is never committed.
The block is one flat level, so flat timing across a hierarchy does not apply.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - The test command that ``.ci/run`` calls: the sign-off command's lock, design, bench, coverage and mutant checks, the lock, design and bench checks of the ECO configuration, of the 1.2 GHz grade, of release 1.5 and of release 1.6, the five side by side, the counter proof and its bad inputs, the register reset proof and its run on release 1.4, the sweep's runs on release 1.4 and on release 1.2, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run on the placed layout and on the grade's synthesized netlist, the floorplan check with its bad-input test, the bench's cold reset and retry deadline checks on damaged RTL, and the grade's placement with the floorplan, scan and spare cell checks and their two bad inputs.
   * - ``make place``, ``make cts``, ``make route``, ``make finish``
     - The flow to each stage. Each stage is redone only when the content of its inputs changes.
   * - ``make views``
     - The hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF for each corner and the SDC of both modes for each corner, with the inter-clock arrival report, then ``make open-views``, which opens each of them once with OpenROAD or KLayout and fails when a clock captures no path or an endpoint is left untimed. Each timing model is checked port by port against the block and the budgets of its corner's SDC, and the ring outputs' hold promise is left to the sign-off timing.
   * - ``make hold-promise``
     - After ``make views``: how many hold buffers a minimum input delay of 10, 20 or 30 ps promised by the I/O hub (``io_*`` inputs) or the register master (``cfg_*`` inputs) would spare, estimated from the worst hold path of every such input in the hand-off views at SS and FF in both modes, into ``build/flow/hold_promise.txt``. Set ``HOLD_PROMISE_VIEWS`` to read other views. The method is given in the integration notes (section Minimum input delay). Not part of CI.
   * - ``make hold-classes``
     - The hold buffers of the routed block by the class of the worst hold path through each at the fast corner, with their area, into ``hold_classes.txt`` beside the flow's reports. Not part of CI.
   * - ``make own-checks``, ``make clock-report``
     - The project's own checks of the routed block: the scan shift simulation through every chain, the four-state simulation after reset, the SLVT share and the static drop at 0.4 mW a macro (``make ir-drop``), and the report of insertion delay, skew and every crossing's arrival difference.
   * - ``make test-ir-drop``, ``make test-clock-report``, ``make test-open-views``
     - Each own check of the routed block on its bad inputs, where it must fail.
   * - ``make power-groups``
     - The standard-cell power of the sign-off run by group, with the cells and area of each: the dynamic power of the clock network, the registers, the combinational logic and the hold buffers, the leakage of all standard cells, and the macros apart. It reads the run's own power table and the routed netlist and writes ``build/flow/power_groups.txt``. Set ``POWER_GROUPS_SIGNOFF`` to read another sign-off folder and ``POWER_GROUPS_NETLIST`` for another netlist. Not part of CI.
   * - ``make test-power-groups``
     - The power grouping on a table cut inside a row, without the netlist and without the flip-flops' Liberty, where it must fail.
   * - ``make signoff``
     - Everything from a clean checkout to GDS on the five levels: release 1.1's database, the ECO of release 1.2 on it (``make eco``) and release 1.6's ECO on that (``make eco2``) and, beside them, the 1.2 GHz grade and release 1.5's ECO on it (``make fast-eco1``), then on each level the ring hold promise check with its bad input, the whole sign-off run, the clock report, the project's own checks and their bad inputs. Four levels' runs go side by side, and release 1.6's starts when the first of them ends, since five at once outgrow the machine's memory. On the ECO level it first checks the frozen table's list against the ECO's own (``make check-eco-frozen``) and the scan chains against the integration notes (``make check-chain-notes``, with ``make test-chain-notes`` on bad notes), and on the grade its chain list against the notes (``make check-fast-chain-notes`` and ``make test-fast-chain-notes``), the lateness between two grade stops with its bad input (``make test-ring-allowance``) and the floorplan, scan and spare check of the routed database (``make check-routed``). On release 1.5 it also checks the frozen table's list (``make check-fast-eco1-frozen``), runs ``make fast-eco1-wires`` and ``make test-fast-eco1-wires``, the lateness check and the routed spare check with the used cells, and ``make test-fast-eco1-spares``. On release 1.6 it checks the frozen table's list (``make check-eco2-frozen``), runs ``make eco2-wires`` and ``make test-eco2-wires``, and checks the chain that takes the held request against the notes (``make check-eco2-chain-notes`` and ``make test-eco2-chain-notes``). ``SIGNOFF_FLAGS``, ``ECO_SIGNOFF_FLAGS``, ``FAST_SIGNOFF_FLAGS``, ``FAST_ECO_SIGNOFF_FLAGS`` and ``ECO2_SIGNOFF_FLAGS`` set the flags of each level's run, and only release 1.6's records its figures into ``runs/signoff.csv`` by default. Run it with ``THREADS=6``: the grade builds on eight (``FAST_THREADS``).
   * - ``make signoff-release``
     - After ``make signoff``: ``signoff run --release`` on the five configurations, four side by side and release 1.6's when the first of them ends.
   * - ``make eco2``, ``make eco2-stage``, ``make eco2-bench``, ``make eco2-sources``
     - Release 1.6: release 1.2's database, the patched RTL synthesized by the release's script (``make eco2-synth``), and the functional ECO stage (``flow/reset_eco.tcl``) on release 1.2's routed database, checked against ``eco/release_1_2.sha256``, into ``build/eco2/flow``; the copy of ``rtl/`` and ``tb/`` with release 1.2's and release 1.5's patches in ``build/eco2/src``; and the lock, design and bench checks of ``signoff/buller_ioc_eco2.toml`` (part of CI). ``make eco2-views``, ``eco2-open-views``, ``eco2-clock-report``, ``eco2-ring-promise``, ``eco2-own-checks`` and ``eco2-image`` run those reports on it.
   * - ``make eco2-wires``, ``make test-eco2-wires``, ``make check-eco2-chain-notes``, ``make test-eco2-chain-notes``, ``make eco2-frozen``
     - Release 1.6's DEF against release 1.2's: the cells added against the stage's list, the nets routed again against the changed nets and the counted neighbours, and the frozen table's layers, and the same on a copy with a start cell moved, where it must fail; the chain that takes the held request against the integration notes, and on notes with its position moved; and the new clock sink written into the ``except`` line.
   * - ``make eco1-fix-slack``, ``make eco2-fix-slack``
     - Setup and hold at SS and FF in both modes of the 51 cfg_clk registers that the fix reaches, before the change on release 1.2 and after it on release 1.6 with the new flip-flop. Not part of CI.
   * - ``make bench-cfg-reset-sweep-eco2``, ``make test-bench-cfg-reset-sweep-eco2``
     - The register reset sweep of release 1.6's bench at the part's periods on release 1.6's RTL, and on release 1.2's, where it must miss exactly the 18 listed cases (part of CI).
   * - ``make fast-eco1``, ``make fast-eco1-stage``, ``make fast-eco1-bench``
     - Release 1.5: the grade's database, the patched RTL synthesized by the grade's script (``make fast-eco1-synth``), and the metal-only ECO stage (``flow/metal_eco.tcl``) on the grade's routed database, checked against ``eco/release_1_4.sha256``, into ``build/fast_eco1/flow``; and the lock, design and bench checks of ``signoff/buller_ioc_fast_eco1.toml`` (part of CI). ``make fast-eco1-views``, ``fast-eco1-clock-report``, ``fast-eco1-ring-promise``, ``fast-eco1-own-checks``, ``fast-eco1-check-routed`` and the other reports of the grade run on it.
   * - ``make fast-eco1-wires``, ``make test-fast-eco1-wires``
     - The nets that the ECO routed again against those whose pins it changed, and the metal and via layers that it changed, found by comparing its DEF with release 1.4's and held against the frozen table's ``layers``; and the comparison on a copy with one unchanged wire moved, where it must fail.
   * - ``make fast-eco1-frozen``, ``make test-fast-eco1-spares``
     - Writes the ECO's new clock sink into the ``except`` line of its sign-off configuration; the routed spare check of the ECO with a group removed, a spare input untied and a used cell miswired, where it must fail.
   * - ``make fast-fix-slack``, ``make fast-eco1-fix-slack``
     - Setup and hold at SS and FF in both modes of the 51 cfg_clk registers that the register reset fix reaches, before the change on release 1.4 and after it on release 1.5, into ``fix_slack.txt`` in the level's build folder. Not part of CI.
   * - ``make bench-cfg-reset-sweep``, ``make test-bench-cfg-reset-sweep``
     - The register reset sweep of release 1.5's bench on release 1.5's RTL, and on release 1.4's, where it must miss exactly the 18 listed cases (part of CI).
   * - ``make prove-cfg-reset``, ``make test-prove-cfg-reset``
     - The proof of the register reset and acknowledge on release 1.5's RTL, and on release 1.4's, where it must find a counterexample to both properties (both part of CI).
   * - ``make fast``, ``make fast-bench``, ``make fast-early``
     - The 1.2 GHz grade's routed database and GDS in ``build/fast/flow``, from the ECO's patched RTL with ``fast/bench.patch`` in ``build/fast/src``; the lock, design and bench checks of ``signoff/buller_ioc_fast.toml`` (part of CI); and the early sign-off run on the grade's synthesized netlist (part of CI). ``make fast-views``, ``fast-hold-promise``, ``fast-hold-classes``, ``fast-power-groups``, ``fast-clock-report``, ``fast-ring-promise``, ``fast-own-checks``, ``fast-path-classes``, ``fast-setup-reach`` and ``fast-check-routed`` run those reports on the grade, and its views include the list of spare cells (``buller_ioc_spare_cells.txt``).
   * - ``make ring-promise``, ``make test-ring-promise``, ``make test-ring-allowance``
     - The ring outputs' hold promise on the routed database at SS, TT and FF in the sign-off timer's convention, with the ring inputs' worst hold slack and the clock lateness between two copies that both allow, which must reach the figures that a level publishes (``RING_ALLOWANCE_FLOORS``, set for the grade); the same check on a copy whose R4 flip-flops are SLVT, and on one whose hold buffers are the fastest buffer, where it must fail.
   * - ``make check-floorplan``, ``make check-routed``, ``make test-check-spares``
     - The floorplan and scan check on the floorplan and the placed database, and on the routed one, with the spare cell groups where a level has them: count, mix and thresholds, fixed places, tie-offs, held cells, free sites and the reach of every site; and the check on a database with a group removed and on one with a spare input untied, where it must fail. ``make signoff`` runs ``check-routed`` and ``test-ring-allowance`` on the grade.
   * - ``make setup-reach``
     - After ``make views``: the setup endpoints at SS in the functional mode by capture clock, path class and launch clock, and those that keep at least 100 ps, where a fix by a spare gate can land, into ``setup_reach.txt`` in the build folder. Not part of CI.
   * - ``make path-classes``
     - The failing endpoints of the hand-off views by clock and path class, in both modes at SS, TT and FF. Set ``CONSTRAINTS_DIR`` to time them with another level's constraints (record of run r42). Not part of CI.
   * - ``make prove-hub-stalls``, ``make test-prove-hub-stalls``, ``make test-bench-hub-stalls``
     - The proof of ``HUB_STALLS``'s increment, wrap, clear and read path on the patched RTL, the proof on four mutants where it must fail (both part of CI), and the ECO bench's stall run on two mutants (not part of CI).
   * - ``make eco``
     - Release 1.2's database: release 1.1's routed database, checked against the sums of its sign-off run (``eco/release_1_1.sha256``), the patched RTL synthesized by the release's script (``make eco-synth``), and the ECO stage (``flow/eco.tcl``), which writes the final database, GDS and reports into ``build/eco/flow``. The views, clock report and own checks of the ECO level run with ``BUILD=build/eco/flow``, as ``make signoff`` runs them.
   * - ``make eco-sources``, ``make eco-bench``
     - The copy of ``rtl/`` and ``tb/`` with ``eco/rtl.patch`` and ``eco/bench.patch`` applied, in ``build/eco/src``, and the lock, design and bench checks of ``signoff/buller_ioc_eco1.toml`` on it (part of CI).
   * - ``make eco-frozen``
     - Writes the ECO's removed cells and new clock sinks into the ``except`` line of the ECO's sign-off configuration.
   * - ``make ir-map``
     - The drop map ``doc/ir_map.png`` from the sign-off run's voltage table and the drop check's.
   * - ``make model``
     - The two protocol models, which ``model/README.rst`` describes (needs the Debian package rumur). Not part of CI.
   * - ``make floorplan-image``
     - The floorplan picture ``doc/floorplan.png``, drawn from the routed DEF and the kit's LEFs with the klayout Python module in ``$PYTHON_EXE``. Set ``FLOORPLAN_DEF`` to draw another DEF. Not part of CI.
   * - ``make prove-mutants``
     - Equivalence proofs of the mutants that survive the sign-off mutant check, from a cold reset. Not part of CI.
   * - ``make timer-case``
     - Two registers behind a clock gate held open, timed in OpenROAD with and without the hand-off constraints' clock gate section (record of run r23). Not part of CI.
   * - ``make bench-seeds``
     - The random run with seeds 1 to 50 in the four-state simulator and in Verilator, four at a time, with a table of verdicts and retry waits. Not part of CI.
