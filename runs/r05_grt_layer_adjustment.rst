Global route overflow over the payload macros
=============================================

With the platform's layer adjustment of 0.25 on M2 to M7, the global route left 14 tracks of overflow on 12 gcell edges after the repairs, all against the adjusted capacity.
The router still found free tracks there, and a detailed route closed, but the flow routes in detail only after a global route without overflow.

The overflow lies east of and over the payload macros (x 114 to 139 um, y 77 to 105 um), and in the 4.5 um gap between them and the WDB macros below.
The macros block M1 to M4, so M6 alone carries the east-west wires over them, and the ring out registers and pins lie east of them.
The nets in the fullest gcell are the payload read data and the WDB read data on their way to the R4 registers.

::

    [INFO GRT-9011] Tightest area (136.8, 74.1) (139.1, 76.4) um: 110% of what detailed routing can fill
    comment: capacity:8 usage:9 congestion:1
    bbox = (138.5100, 84.3600) - (139.0800, 84.9300) on Layer -
    net:_07471_  u_tracker.u_payload_request.u_macro/rdata_out[3] -> _35166_/A1 at (144, 82)

M2 and M3 keep the quarter of their tracks that cell pins need (``ROUTE_LOWER_ADJUSTMENT``), and M4 to M7, which few pins use, keep a tenth (``ROUTE_UPPER_ADJUSTMENT``).
Taking the clock trunk's wider rule off changed nothing, since the trunk does not cross that gcell, but the rule was left off.
The last track came from the incremental routes of the repairs' new cells, so the global route stage now routes every net again after the repairs (``flow/route_final.tcl``).

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow after repair
     - Setup at SS
   * - Adjustment 0.25 on M2 to M7
     - 14 tracks, 12 edges
     - +30.6 ps
   * - 0.15 on M4 to M7
     - 9 tracks, 9 edges
     - +32.5 ps
   * - 0.10 on M4 to M7
     - 1 track, 1 edge
     - +31.0 ps
   * - 0.10, whole route after repair
     - 0
     - +15.6 ps

The floorplan sends about 400 ring out signals east past the payload macros in a band that offers M6 alone, so this corner stays tight whatever the adjustment.
