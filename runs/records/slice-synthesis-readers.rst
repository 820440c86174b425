First synthesis and the number of row readers
=============================================

Run: slice synthesis at full size with ``READERS`` = 4, the slow corner
libraries, on the RTL of commit "Add the slice RTL, the SRAM models and the
cell models for simulation". The top was synthesized with the slices as black
boxes on the RTL of commit "Add the top-level RTL".

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Macros
   * - ``csr_slice``
     - 40,449 (40,103 after the last RTL change)
     - 12,057
     - 12
   * - ``csr_indexer`` own logic
     - 28,845 (32,223 with the real slice pins)
     - 12,063
     - 4 slices

Four slices and the top come to about 193,000 cells, against the plan's
304,000. ``READERS`` is already at the top of its range of 2 to 4, so it stays
at 4, which is the setting nearest the plan. No logic was added to reach a
size. Each level stays well inside the 110,000 synthesized cells that sign-off
fits on this machine, and inside 1.5 times the specification's cells (136,000
for the slice, 64,000 for the top). The slice outline was sized from this
synthesis: 164.16 x 185.76 um at 63% starting utilization.
