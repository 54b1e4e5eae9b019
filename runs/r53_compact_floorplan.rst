Floorplans of the compact derivative
====================================

Run r53 tried two arrangements of release 1.7's macros inside the slot, each from release 1.6's synthesized RTL through global route on six threads (``make compact-grt``), and judged them there, before any detailed route.
The outline is the largest die inside 160 by 100 um, 159.948 by 99.900 um with a core of 155.628 by 95.580 um, and the floorplan started at 60.7% before the spare cells and 62.1% with them and the ring output buffers.

::

    Floorplan: slot 160.000 x 100.000 um, starting utilization 60.7%
    Floorplan: cells 4588.1 um2, macros 4447.5 um2, core 155.63 x 95.58 um, die 159.95 x 99.90 um (1.601:1)
    Spare cells: placed 66 groups of 19 cells, 1122 cells held

The two arrangements keep the RRB in the south-west and the WDB in the south-east in two abutting rows of 56 um, as in release 1.6, and differ in the place of the two payload macros, which no longer fit the northern band.

* A (``PAYLOAD_PLACE=gap``, southern band 14 um): the pair stands in the upper macro row, back to back with the WDB's first upper macro, over the mask macro and the gap's east end. The northern band keeps 25.48 um over the whole width.
* B (``PAYLOAD_PLACE=north``, southern band 11.34 um): the pair stands in the northern band 30 um from the east edge, as in release 1.6, with the southern band lowered by 2.66 um so that the band is 28 um tall.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - A, first try
     - A, halves swapped
     - B
   * - Overflow (tracks, all layers)
     - 0
     - 0
     - 23 (M2 14, M6 6, M4 2, M7 1)
   * - Tightest area, share of the die over 100%
     - 110% at (87.8, 78.7) um, 0.7%
     - 112% at (124.3, 52.4) um, 0.8%
     - 122% at (124.3, 76.4) um, 3.5%
   * - Worst setup at SS after the repair at global route
     - +14.3 ps
     - +22.1 ps
     - +81.2 ps
   * - Wire length, design area
     - 461,255 um, 10,095 um\ :sup:`2` (68%)
     - 461,564 um, 10,115 um\ :sup:`2` (68%)
     - 471,819 um, 10,070 um\ :sup:`2` (68%)

The pictures (``r53_arrangement_a.png`` and ``r53_arrangement_b.png``, drawn by ``make floorplan-image`` from a DEF written out of each global route's database) show the cause of B's overflow.
In B the payload pair takes 25 um of the band's width beside the ring out pins, and the ring-out pipeline and the responder are squeezed between the pair and the east edge, where the ring's 400 output nets and the match vector meet.
In A the band is whole, and its hot spots, above the gap in the first try and in the WDB's channel after the swap, stay close to the detailed router's capacity with no overflow.
B's better setup slack comes from the tracker staying in the band, but the gate to detailed routing asks for no overflow, so the derivative takes A.
A's first try placed the request half of the pair in the west place and the completion half in the east one.
The floorplan then swapped them, since the request macro feeds the ring out registers and the completion macro the hub's response, and the swapped arrangement is the first layout of record r54, whose global route the third column gives and whose placement the picture of A shows.

A third arrangement was not needed, since A closed (records r54 and r55).
