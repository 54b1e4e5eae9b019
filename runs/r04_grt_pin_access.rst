Macro pins off the routing tracks
=================================

The first global route stopped before routing, because no macro pin could be reached.

::

    [ERROR DRT-0073] No access point for u_ingress.g_wdb_data\[4\].u_ram.u_macro/rdata_out[0] (fakeregfile_64x64).
    2943 pins have none ... 2943 pins of blocks lie on no track of their layer

The floorplan places the macros on the 0.27 um row grid.
Their M4 pins sit 14.700 um and more above the macro origin, and the M4 tracks lie at 0.012 um plus multiples of 0.048 um, so a macro at 16.2 um puts its pins half a track off.

A hook before the taps (``flow/macro_tracks.tcl``) now moves each macro by the least whole number of track offsets that puts its pins on tracks, from the bottom up.
Stacked macros cannot both abut and keep their pins on tracks, because 28 um is not a multiple of the track pitch.
The first version left them 0.032 um apart, which the router's last check later found (see the record of the whole global route), so they are now kept at least 0.072 um apart, the M4 spacing of wide metal.

.. list-table::
   :header-rows: 1

   * - Macro row
     - Before
     - After
   * - RRB and WDB lower row
     - 16.200 um
     - 16.176 um
   * - RRB and WDB upper row
     - 44.200 um
     - 44.256 um
   * - Payload
     - 76.760 um
     - 76.752 um
