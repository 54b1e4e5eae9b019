Rails against macro obstructions
================================

After the whole global route the detailed route converged to 37 violations in four rounds, and the router's last check, which reads fixed wires too, then found 3,546.

::

    [INFO DRT-0199]   Number of violations = 3546.
    Viol/Layer          M1     M2     M4
    eolKeepOut           0      2      0
    Metal Spacing      624    624      8
    Short             1144   1144      0
      12 at ( 10.52 17.27 ) - ( 10.53 18.64 ): pins or wires hemmed in by obstructions or supply wires
    srcs: net:VSS inst:u_read_return.g_rrb_data\[0\].u_ram.u_macro  (10.5200, 16.1910) - (10.5300, 16.2090) on Layer M1
    srcs: inst:u_read_return.g_rrb_data\[0\].u_ram.u_macro inst:u_read_return.g_rrb_data\[4\].u_ram.u_macro  on Layer M4

Two faults of the fixed layout caused them.
The rows ran flush with the macros' sides, so the M1 and M2 rails ended on the macros' M1 and M2 obstructions (3,538 markers).
The stacked macros, moved onto their tracks, stood 0.032 um apart, under the 0.072 um that M4 wants beside wide metal (8 markers).
An earlier detailed route that converged to 0 never ran the last check, so its clean count had hidden the first fault.

The rows now stop one site short of the macros' sides (``MACRO_ROWS_HALO_X = 0.054``) and the stacked macros keep 0.080 um between them.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Before
     - After
   * - Violations after the last check
     - 3,546
     - 0
   * - Rounds
     - 4
     - 6
