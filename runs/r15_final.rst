Final build and the whole sign-off run
======================================

The design was built from an empty build folder at six threads (``make finish BUILD=...``, 12 minutes) after the scan stitch renamed the tie net that had kept the name of ``scan_out[0]``, and the whole sign-off command was run on the routed layout.
The run before (same layout, old net name) failed ``structure``, ``equiv`` and ``rtl`` on that net alone, with the port given two drivers and one macro data pin seen as changed:

::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    fail macros: 1 of 2736 macro inputs differ from the synthesised netlist: u_tracker.u_payload_request.u_macro/wdata_in[63]

With the rename, and the inputs that the specification ignores listed with their reasons, those checks pass.

The whole run's ``drc`` and ``lvs`` found no GDS, because a rebuild of the final stage in the same folder (started for the layout picture, and giving the same layout) had removed it, so the two were run again alone on the rebuilt GDS:

::

    PASS  lvs          7 of 7 items passed, 118 s
    PASS  drc          3 of 3 items passed, 343 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 23389 markers lie in 14 rules that stock blocks break too, and are not judged

``record`` failed because ``runs/signoff.csv`` has no row yet, and the run was not made with ``--record``.
Every other check passes but ``ir``.
The static drop reaches 10.45% on VDD and 9.79% on VSS, at the east WDB macros, against 3%:

::

    fail drop/VDD: 10.45 % (at most 3), 73.1 mV at u_ingress.g_wdb_data[7].u_ram.u_macro (164.722, 58.176)
    fail drop/VSS: 9.7851 % (at most 3), 68.5 mV at u_ingress.g_wdb_data[3].u_ram.u_macro (164.722, 30.096)

The analysis adds the specification's 0.4 mW to each macro's own Liberty power, about 4.4 mW at full rate: of the workload's 103.4 mW, 82.7 mW is the 19 macros' Liberty power, where the requirement assumes 7.6 mW for them.
The grid is fed only at six points a net on the M9 straps, 50 um apart, and the worst macros stand 39 um east of the last column of feed points.
The run that would separate the two causes, with exactly 0.4 mW a macro, has not been made, so the item stays open.

.. list-table::
   :header-rows: 1

   * - Routed, r15
     - Figure
   * - Setup slack, SS, func and shift
     - +37.5 ps (flow), +28.7 ps (sign-off, SS)
   * - Hold slack, FF
     - +8.9 ps (flow), +8.6 ps (sign-off)
   * - ring_clk, io_clk, cfg_clk insertion delay
     - 342.2, 406.5, 410.1 ps
   * - Skew ring_clk, io_clk, cfg_clk
     - 67.9, 21.4, 21.1 ps
   * - Largest crossing difference
     - 61.9 ps (ring_clk to cfg_clk)
   * - Standard cells, SLVT share
     - 44,565, 0.4%
   * - Router violations, DRC (40 of 198 windows), LVS (metal traced to pins)
     - 0, pass, pass
   * - IR drop VDD, VSS
     - 10.45%, 9.79% (fail)
