Top DRC markers on the memories' pins
=====================================

Runs: the top's whole sign-off run 2, its DRC check again alone (``--only
drc``) with the memories' LEF and Liberty views named in the top's
configuration, a slice DRC and LVS check (``--only drc,lvs``) on a trial
GDS with the memories' pin shapes drawn, and ``make check-memory-markers``
on the markers of run 2.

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

Two ways round it were tried and dropped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - name the memories' LEF and Liberty under the top's ``[[macro]]``
     - the same 66 and 11,419 markers
   * - draw each memory's LEF pins into its cell in the slice's GDS
     - slice LVS passes, but the slice's DRC then fails M4.S.2 (104 markers)
       and M4.W.5 (2), so the GDS merge was left as it was

The item is therefore open as a limit of the sign-off command, in
``signoff/pending`` with a reason that starts with ``tool:``. The smallest
own check stands in for it: ``scripts/memory_pin_markers.py`` transforms
every M4 pin of the 48 memories into top coordinates (16,848 rectangles)
and requires each marker of the two rules to lie on one, within 0.1 um.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers in run 2
     - On memory pins
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - M4.W.3
     - 11,419
     - 11,419
     - 3,663
     - 2,651
     - 3,116
     - 1,989
   * - M4.S.2
     - 66
     - 66
     - 22
     - 18
     - 26
     - 0

The top's final run 5 reports 10,873 M4.W.3 and 52 M4.S.2 markers, and the
check finds all 10,925 on memory pins (1.3 s).

Its self-test adds one M4.W.3 marker in the spine at (228, 200) and the
check fails on it. The check shows where the markers are, not that the
layout is clean around the pins: the slice's own DRC, which takes the
memories as their LEF pins and passes, is the evidence for that.
