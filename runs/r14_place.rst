Placed timing at the real clock
===============================

The first placements of the full design ran at the real clock of 941.18 ps from the start, with scan flip-flops swapped in after the floorplan, the three clock gates kept, 5% OCV and the stated uncertainties in the constraints.
Synthesis of the RTL at 48 tracker entries gave 29,317 cells, so the entry count stayed at 48 and the planned size was corrected in the plan.

The worst setup path at placement, with ideal clocks and estimated wires at the slow corner, has 38.2 ps of slack, inside the 5% (47 ps) allowed for this stage, and no path fails.
No RTL change was needed for timing at this stage.
The deepest logic, found by a synthesis run at 550 ps, is 12 to 14 cells: the allocation compare that finds the tail entry of a line, the free-entry picker and the update of an entry's state from the combined response.

.. list-table::
   :header-rows: 1

   * - Placed at SS
     - First real RTL
     - Final RTL (r15 build)
   * - Cells after placement
     - 36,185
     - 40,169
   * - Worst setup slack (ps)
     - +52.8
     - +38.2
   * - Total negative slack (ps)
     - 0
     - 0

The figures of the first column come from the run before the reset and fairness fixes of the RTL, the second from the final build of run r15.
