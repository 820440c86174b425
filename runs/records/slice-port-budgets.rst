Slice port budgets from flat timing
===================================

Run: flat timing across both levels (``make check-flat``) on the routed
slice and the routed top, with the slice closed to its first port budgets of
160 ps on inputs and 110 ps on outputs.

Every path across the slice boundary met timing, with 62.0 ps of setup
slack into a slice and 72.5 ps out of one at SS, and 49.2 ps and 33.7 ps of
hold at FF. The budgets themselves were missed on 30 port groups at SS:

.. code-block:: text

   FAIL u_slice2  out_valid   output setup  110.0  337.0  -227.0
   FAIL u_slice3  in_ready    output setup  110.0  293.6  -183.6
   FAIL u_slice3  in_data[102] input setup  160.0  271.5  -111.5
   FAIL u_slice3  req_valid   input  setup  160.0  188.6   -28.6

The first derivation counted only the wire from the station to the slice
pin. The top side also holds the station's skid-buffer select, port
buffers and the clock-gate enables, whose setup is large, and its clock
arrives earlier than the slice's mean. The slice's own side is short, because
every port is registered at the pin.

The budgets were set about 10% above the flat figures, and the slice was
closed again to them:

.. list-table::
   :header-rows: 1

   * - Port group
     - Flat worst (ps)
     - Old budget (ps)
     - New budget (ps)
   * - ingest inputs
     - 271.5
     - 160
     - 300
   * - ``in_ready``
     - 293.6
     - 110
     - 330
   * - request inputs
     - 188.6
     - 160
     - 220
   * - ``req_ready``
     - 251.1
     - 110
     - 280
   * - ``out_ready``
     - 213.9
     - 160
     - 240
   * - gather outputs
     - 337.0
     - 110
     - 370

With the new budgets the slice gives SIGNOFF PASS (setup +20.8 ps at SS,
hold +10.8 ps at FF, against +24.4 and +11.6 ps before). Flat timing with a
slice and top both built to the new budgets has not been run yet.
