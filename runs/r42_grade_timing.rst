Release 1.2 timed at 1.2 GHz
============================

Before any layout of the 1.2 GHz grade, release 1.2's routed database was timed with the grade's constraints (``constraints/fast``), to find which paths the shorter periods break and by how much.
The views were those of run r41's build (``make views`` on the ECO database), and ``make path-classes CONSTRAINTS_DIR=constraints/fast`` timed them in both modes at SS, TT and FF, one OpenSTA session for each, with each corner's own ring hold promise:

::

    func_ss setup: 1507 failing endpoints
      other logic    ring_clk -> ring_clk    148 endpoints, worst   -76.4 ps, total   -3902.9 ps
      crossings        io_clk -> ring_clk     38 endpoints, worst   -73.8 ps, total    -777.5 ps
      scan           ring_clk -> ring_clk    775 endpoints, worst   -72.9 ps, total  -17585.8 ps
      tracker match    io_clk -> ring_clk    336 endpoints, worst   -72.7 ps, total  -19148.9 ps
      tracker match  ring_clk -> ring_clk     42 endpoints, worst   -72.0 ps, total   -1692.5 ps
      crossings      ring_clk -> io_clk        7 endpoints, worst   -64.0 ps, total    -312.7 ps
      ring pipeline   cfg_clk -> ring_clk     10 endpoints, worst   -61.7 ps, total    -329.4 ps
      crossings      ring_clk -> cfg_clk      32 endpoints, worst   -60.5 ps, total   -1074.5 ps
      ring pipeline  ring_clk -> ring_clk      6 endpoints, worst   -30.3 ps, total    -101.6 ps
      scan           ring_clk -> cfg_clk      12 endpoints, worst   -17.6 ps, total    -139.2 ps
      scan           ring_clk -> io_clk      101 endpoints, worst    -9.6 ps, total    -559.6 ps
    func_ss hold: 0 failing endpoints

Setup fails only at SS in the functional mode, and hold passes at every corner in both modes, the ring outputs' promise included.
The shift mode keeps its 5 ns clock, so it loses nothing.

.. list-table::
   :header-rows: 1
   :widths: 28 18 12 14 28

   * - Path class
     - Clocks
     - Endpoints
     - Worst (ps)
     - What the paths are
   * - Counters and tracker state
     - ring_clk
     - 148
     - -76.4
     - The 32-bit event counters' incrementers (``retries``, ``snoops``, ``hub_stalls``, ``reads``) and the tracker's entry state
   * - Scan enable in the functional mode
     - ring_clk, io_clk, cfg_clk
     - 888
     - -72.9
     - ``scan_en`` with its 300 ps budget to the scan flip-flops' SE pins, through the enable's buffer tree
   * - Tracker match
     - io_clk to ring_clk, ring_clk
     - 378
     - -72.7
     - The allocation compare of the new command's line against every entry (``pred``, ``blocked``) and the R1 to R2 snoop match
   * - Crossings
     - all pairs
     - 77
     - -73.8
     - Hub command valid into the tracker's live count, and the cycle counter into the read data registers
   * - Ring pipeline
     - cfg_clk to ring_clk, ring_clk
     - 16
     - -61.7
     - The injection limit (``starve_limit``) into R2, and the own-data flag into the tracker
   * - Hub ports, register port, macro reads and writes
     - io_clk, cfg_clk
     - 0
     -
     - Their slack at 1.0625 GHz covered the 216 ps and 431 ps that the divided clocks lose

Release 1.1's threshold recovery moved every low-threshold cell with at least 25 ps of slack to the regular threshold, so at 1.2 GHz the paths pile up just below zero: 1,507 endpoints fail, and 4,406 more lie within 75 ps of failing.
Every failing endpoint lies within 77 ps, about 9% of the period, and every failing class is logic of ring_clk or a crossing into it.
None is a long wire across the die, a macro read or a port, so no class needs a floorplan change, and the outline, pins and macro places of release 1.1 stay.

Threshold plan
--------------

In the kit's SS views a low-threshold gate is about a fifth faster than its regular twin (NAND2x1 60.4 to 49.0 ps, AO22x1 72.7 to 55.3 ps, at the middle of their tables), and SLVT about a third, so low-threshold cells on a few hundred picoseconds of a failing path cover 77 ps.
Synthesis of the grade therefore maps to the regular and low thresholds, with the leaky twin priced at 0.01 of a cell's area in place of 0.04, so that the late paths start on low-threshold cells.
SLVT is left to the layout's repairs, for paths that still fail on low-threshold cells, and the share aimed at is at most 15% of the cells.
After detailed routing the recovery moves low-threshold cells back to the regular threshold wherever 25 ps of slack and the slew margin remain, as for release 1.1.
The R4 flip-flops, their output inverters and the ring output buffers keep release 1.1's regular-threshold cells, because the ring hold promise rests on their clock to output (design review, item S3).

What was run, and what was not
------------------------------

The tables are from OpenSTA with the hand-off views' parasitics, which are those that sign-off extracts, and the clock gate section of the flow.
The scan enable and the counters' incrementers were not timed at placement with the grade's constraints before the first layout; the first layout of the grade (record r43) is the test of this plan.
