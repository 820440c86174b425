Top DRC markers on the memories' pins
=====================================

Runs: the top's whole sign-off runs 2 and 5, its DRC check again alone
(``--only drc``) with the memories' LEF and Liberty views named in the top's
configuration, the slice's DRC and LVS (``--only drc,lvs``) on a GDS with
the memories' pins drawn, a scan of the M4 around the memories in the top's
GDS, and ``make check-memory-markers``. The top's DRC on the GDS with the
pins drawn ran in the release run (record release-1.0).

Run 2 of the top failed two M4 rules that stock blocks do not break:

.. code-block:: text

   fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at (391.24, 46.72) in csr_indexer ...
   fail rule/M4.W.3: 11419 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (417.78, 153.46) in csr_indexer ...

The first reading, that the mirrored slices put their M4 off the top's
track grid, was wrong: the markers lie in all four slices, the unmirrored
ones too. At (417.78, 153.46) the only M4 shape is the 0.408 x 0.096 um
enclosure of a slice grid via (``VIA_VIA45_1_7_58_58``) that lands on a
value bank's M4 supply bar. The kit has no layout for the memories, so they
are empty cells in the slice's GDS. The slice's own DRC takes them as their
LEF pins, and the enclosure merges with the bar there. The top's DRC reads
the slice from its GDS, where the bar is missing, and the enclosure stands
alone.

Naming the memories' LEF and Liberty under the top's ``[[macro]]`` gave the
same 66 and 11,419 markers, so the item was opened as a limit of the sign-off
command, in ``signoff/pending`` with a reason that starts with ``tool:``.

Memories drawn as their pins
----------------------------

The GDS merge now fills each memory's cell with its LEF pins, drawn at build
time, and both configurations name that layout under the memory's
``[[macro]]``. The bars are then in the slice's GDS, and the enclosures merge
with them. A scan of all M4 within 2 um of the 48 memories in the top's GDS
(slice run 7 in top run 5's layout) finds no M4.W.3 edge left. It finds the
memories' own faults instead, which the slice's check also reports now (record
"Slice DRC with the memories' pins drawn"):

.. list-table::
   :header-rows: 1

   * - Rule
     - Top run 5, memories empty
     - Whole top, pins drawn (scan)
     - Shapes with the pins drawn
   * - M4.W.3
     - 10,873
     - 0
     - none
   * - M4.S.2
     - 52
     - 2,144 pairs
     - a value bank's signal pin and the supply bar 24 nm beside it in its
       LEF, 67 in each of the 32 value banks
   * - M4.W.5
     - 0
     - 8 pins
     - the unloaded 36 nm ``rd_out[27]`` of pointer banks 1 and 3 in each
       slice

Run 5 checked 387 of the die's 1,932 windows, and the scan covers the whole
die, so the two columns are not counts of the same area.

In the release run, on the same 387 windows, the top's DRC reports only
these two rules beyond a stock block's:

.. code-block:: text

   fail rule/M4.S.2: 392 of 'Min. horizontal spacing between M4 : 40nm' at (424.72, 154.24) in csr_indexer ...
   fail rule/M4.W.5: 2 of 'Min. horizontal width of M4 : 44nm' at (118.15, 122.89) in csr_indexer ...

``make check-memory-markers`` finds all 394 on memory pins, and the
M4.W.3 markers of run 5 (10,873) are gone.

The stand-in check, ``scripts/memory_pin_markers.py``, transforms every M4
pin of the memories into the frame of each level (4,212 rectangles in the
slice, 16,848 in the top) and requires each marker of M4.S.2 and M4.W.5 to
touch one within 1 nm. On the markers of the slice's run it passes all 106
(0.3 s). Its self-test adds one M4.S.2 marker in the top's spine at
(228, 200) and one 24 nm east of a value bank's pin in the slice, and the
check fails on each. The check shows where the markers are. The scan, not
the check, shows that no slice wire or via takes part in them.

Memories as black boxes again
-----------------------------

For release 1.1 the memories' cells are empty again and neither level names
a memory layout, since the sign-off command's guide takes a kit's memory
without layout as a black box (record slice-memory-pin-drc). The slice's DRC,
LVS and macro checks pass that way (``--only drc,lvs,macros`` on the slice of
release 1.0). At the top the command takes black boxes from the top's own
instances only, so the memories inside the slices have no pin shapes there,
and the markers of run 5 come back. A DRC run alone (``--only
drc,lvs,macros``) on the top's layout with the padded request inputs (record
top-request-input-window), on the same 387 windows:

.. code-block:: text

   fail rule/M4.W.3: 10626 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (417.78, 153.46) in csr_indexer ...
   fail rule/M4.S.2: 52 of 'Min. horizontal spacing between M4 : 40nm' at (391.24, 39.80) in csr_indexer ...

The M4.W.3 markers are the slice's grid via enclosures on the value banks'
supply bars, as in run 5. Each M4.S.2 marker lies between a slice wire that
ends on a value bank's signal pin (at x = 391.220 um in ``u_slice2``) and a
grid via enclosure on the supply bar that starts 24 nm east of it
(391.244 um), the gap between pin and bar in the memory's LEF.
``make check-memory-markers`` now checks the top alone, for M4.W.3 and
M4.S.2, and finds all 10,678 markers on memory pins inside a slice (1.3 s).
Its self-test, the marker at (228, 200) in the spine, fails as before. Both
rules stay open at the top as a limit of the sign-off command, and the
figures of release 1.1 are in its record.
