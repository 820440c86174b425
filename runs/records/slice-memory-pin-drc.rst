Slice DRC with the memories' pins drawn
=======================================

Runs: the slice's DRC and LVS (``--only drc,lvs``) on the routed layout of
slice sign-off run 7, streamed again with each memory's LEF pins drawn into
its cell, once with the memories' pin layouts named under their
``[[macro]]`` and once without; a scan of all M4 within 2 um of the 12
memories, in the slice's GDS and in the top's.

The kit has no layout for the memories. For this analysis each memory was
drawn from its LEF (``scripts/memory_pin_gds.py``, ``make memory-pin-gds``), with every pin rectangle
on its metal, pin and label layers and the outline on the boundary layer.
The obstructions are not drawn, because on M1 to M4 they cover the whole
macro and would join every pin. With the memories' cells filled from these
layouts, the slice's GDS and the top's hold the same M4 that the router saw.

The slice's DRC then fails two rules, with or without the layouts named under
``[[macro]]``:

.. code-block:: text

   fail rule/M4.S.2: 104 of 'Min. horizontal spacing between M4 : 40nm' at (65.06, 83.00) in csr_slice, (65.08, 83.00) in csr_slice, (65.06, 79.55) in csr_slice and 101 more; stock blocks have none
   fail rule/M4.W.5: 2 of 'Min. horizontal width of M4 : 44nm' at (117.11, 88.43) in csr_slice, (117.07, 88.43) in csr_slice; stock blocks have none
   note: the deck ran on 65 of the die's 323 windows; --seed draws others

Every marker lies between shapes of a memory's own LEF:

.. list-table::
   :header-rows: 1

   * - Rule
     - Shapes
     - Markers in the run
     - Whole slice (scan)
   * - M4.S.2
     - a value bank's signal pin (x from 0 to 0.024 um) and the supply bar
       beside it (from 0.048 um), 24 nm apart in the LEF, at each bank's pin
       edge (x from 16.672 to 16.696, 31.560 to 31.584, 65.056 to 65.080
       and 79.944 to 79.968 um, in both bank rows)
     - 104 (52 pairs)
     - 536 pairs, 67 in each of the 8 value banks
   * - M4.W.5
     - the 36 nm pin ``rd_out[27]`` of pointer banks 1 and 3, whose net has
       no load, so no wire widens it
     - 2 (one pin)
     - 2 pins

The scan found no pair in which a slice wire or via is one side. A router
wire on a pin and a grid via enclosure at a bar's end share the memory's
edge and leave the 24 nm gap as it is. The slice's layout therefore has
nothing to fix for these rules, and the flow, ``pdn.tcl`` and ``route.tcl``
are unchanged. The slice's LEF abstract is unchanged too.

The grid via enclosures that stood alone at the top (M4.W.3) now merge with
the bars. The same scan counts 14,432 such edges near the memories of one
slice when only the slice's own M4 is taken, and none once the pins are
drawn.

Both M4.S.2 and M4.W.5 stay open at the slice as a limit of the sign-off
command. When the pins are drawn it judges a memory's own pin shapes against
each other as if they were the slice's metal, and when they are not it leaves
out every marker inside the memory's pin box. ``make check-memory-markers`` stands in at both levels. It requires
each marker of the two rules to touch a memory pin rectangle within 1 nm, and
its self-test fails on a marker 24 nm east of value bank 2's ``we_in`` pin.

.. list-table::
   :header-rows: 1

   * - Slice GDS
     - drc
     - lvs
   * - memories as empty cells (run 7)
     - PASS, memories taken as their LEF pins
     - PASS
   * - memories' pins drawn
     - M4.S.2 104 and M4.W.5 2, all on memory pins
     - PASS, memories traced to their pins

LVS was run on the drawn GDS and passed. The DRC checked 65 of 323 windows,
and no other draw was run. The scan is an analysis outside the sign-off
command and covers only the two rules.

Since release 1.1 the signed-off flow leaves the memories' cells empty again,
and both levels take the memories as black boxes by their LEF pins, as the
sign-off command's guide for a kit's memory without layout describes. The
drawn layouts stay outside the flow, for this record only. The slice's
layout is the same as the one scanned here, so the scan was not repeated.
