First routing of the slice
==========================

Run: the slice flow from synthesis to detailed routing on the RTL of commit
"Add the slice RTL".

The first detailed route left 2,867 router DRC violations. They stood where
the M1 rails of the rows ran into the R0 value banks, which were placed with
no halo, and between the four abutted pointer banks (M4 spacing). The fix
gave every value bank a 0.216 um halo, which widened the gap between a bank
pair to 14.472 um so that the pin channel keeps 14.04 um of rows, and put
1.152 um between the pointer banks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router DRC violations
     - 2,867
     - 0
   * - Routed setup WNS at SS, extracted
     - not timed
     - +24.4 ps
   * - Routed hold WNS, SS and FF
     - not timed
     - +12.2 ps
   * - Utilization (floorplan, routed)
     - 63%
     - 63%, 66%

About 2,055 hold buffers remain after routing, most of them on SRAM inputs,
which need about 50 ps of hold at every corner.
