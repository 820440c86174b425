Slice ECO: the row end travels with the last entry head
=========================================================

Release 1.1 gives 2.419 entries per reader-cycle on 64-column, three-row,
50%-dense windows, against the goal of 2.85 (record
narrow-window-throughput). The change of release 1.2 lets a row end with its
last head that carries entries when the row's empty row-end head is queued
right behind it, so that the empty head takes no packer place. It is the
patch ``eco/rtl.patch``, applied to a copy of the frozen RTL, and it is
built as an ECO on the signed-off slice.

Simulation before layout
------------------------

The locked bench's ``workload`` run, ``+narrow_width=W``, in the simulator,
on release 1.1 and on the patched RTL:

.. list-table::
   :header-rows: 1

   * - Columns
     - Release 1.1
     - Release 1.2
   * - 32
     - 1.816
     - 2.113
   * - 48
     - 2.195
     - 2.461
   * - 64
     - 2.419
     - 2.616
   * - 96
     - 2.705
     - 2.909
   * - 128
     - 2.875
     - 3.053
   * - Main figure (128 columns at the two halves)
     - 3.133
     - 3.160
   * - First-entry latency (``latency`` run)
     - 17
     - 17

All twelve runs of the locked bench pass on the patched RTL. A temporary
monitor in the packer (not part of the design) counted 1,500 cycles of the
64-column phase in slice 0. The empty heads that release 1.1 took (348) are
gone, and each beat carries 12.6 entries on average (release 1.1: 11.2).
What holds the rate now is the two heads a beat, at about 6.3 entries a head
on windows whose edge words are partial, and port and lane alignment, which
held the packer on 250 of the 1,500 cycles (release 1.1: 193). Two variants
were simulated and not taken: the head also sees a row-end head arriving in
the same cycle (2.611), and the head register refilled in the cycle in which
the two leave (2.630, at the cost of a second read port on every ring).

The two larger changes of the plan were measured in RTL simulation only,
with their RTL kept outside the repository (plan, section Release 1.2 gather
rate): a reader that packs a row's entries across words, 2.930 at 64
columns, latency 17, 2,497 more synthesized cells a slice; a packer that
takes a third head, 2.724, latency 17, 4,772 more cells; both, 2.952, 5,552
more cells. The 64-column goal stays open in ``signoff/pending``.

The ECO
-------

``make eco-slice-route`` runs the stages in order:

#. The changed RTL is synthesized with the frozen flow's script (40,462
   cells).
#. ``flow/common/eco_cones.py`` compares every state-point input of the
   signed-off layout's netlist (register D pins, clock-gate enables, memory
   inputs) with the changed synthesis: by random values, then by the z3
   solver for the 12,518 points whose values agree. 38 points changed: the
   four bits of the credit count, ``head_valid_q`` and the head register's
   clock-gate enable of each reader, and in the packer ``current_seq_q``,
   ``rows_ended_q``, ``info_head_q``, ``info_count_q``, ``pack_valid_q``
   and ``pack_q[277]`` (``LAST``). The four clock-gate enables are the case
   of review item R12.
#. The cones of those points are copied from the changed synthesis into the
   routed database. A cone stops at any layout net that the solver proves
   equal to one of its nets, so 385 cells are copied of the 1,254 in the
   whole cones, and 591 nets are reused. The fill and decap come out first,
   and the 141 gates left without loads are removed.
#. ``make eco-slice-logic-equiv`` proves the patched netlist equal to the
   changed RTL before any placement: EQUIVALENT in 10 s.
#. The new cells are seeded at the centre of the cells they connect to and
   legalized with every start cell locked, timing is repaired on them, the
   changed nets are routed incrementally, and thresholds are swapped on the
   routed layout within each cell's footprint. Fill comes last.

Attempts (the flow's own timing at SS; the start layout had +26.7 ps):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells copied
     - Setup after routing
     - Cause and next step
   * - 1: whole cones, points found against the start synthesis
     - 1,251
     - -42.7 ps
     - The copied packer selection, 25 cells deep from the head sequence
       numbers to ``info_count_q``, sat in left-over sites up to 25 um from
       its seed. The cones were cut at proved-equal layout nets.
   * - 2: cones cut at equal layout nets
     - 385
     - -8.3 ps
     - The worst path ran from ``info_count_q`` through the layout's own
       ``head_pop`` logic into the new credit adder of reader 3. Start cells
       could not be resized in the repair.
   * - 3: as 2, with threshold swaps on the routed layout
     - 385
     - +5.5 ps
     - 61 swaps, no wire changed.

Attempt 3 is the ECO as committed. Its frozen check against the start
layout, in the ECO sign-off run: 836 cells added (385 copied, 451 repair
buffers and rebuilt gates), 141 removed, 48 start cells resized by the
threshold swaps, none moved, 1,666 nets rerouted. The slice's LEF written
from the ECO layout equals release 1.1's line for line (``make
eco-lef-check``), and the pin order tables are unchanged (``make
eco-pin-order``).

Sign-off runs on this layout (development build, before the release run):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack ...    setup_slack_ns=0.014043 hold_slack_ns=0.011368
   FAIL  goals        fail bench_gather_entries_per_reader_cycle_64: 2.644 (at least 2.85)
   PASS  frozen       7 of 7 items passed     (second run, --only frozen,rebuilt)
   note: placement: frozen.except allows 141 changes

The first run also failed ``frozen`` on an except entry for fill
(``FILLER_*``): the check does not count fill, so the entry matched no change
and was dropped. Flat timing with the ECO slice (``make eco-check-flat``)
passed 4 of 4: ``func`` setup +0.8 ps at SS, hold +25.6 ps at SS and +9.5 ps
at FF, ``shift`` hold +19.6 ps at SS and +2.1 ps at FF; ``make
eco-check-clock`` passed at both corners.

Mutants
-------

The slice ECO run left survivor 107 (``output_packer.sv:92``, the value of
``second_found`` in the branch taken while ``first_found`` is low, stuck at
0). It passes every run of the bench under the sign-off's own mutant
netlist, and the sign-off's bounded proof found no difference in 8 frames.
In the RTL, ``second_found`` can only rise in the branch where
``first_found`` is already high, so it is always low in that branch.
``make mutant-equiv-eco`` proves the mutant, written into a copy of the
changed RTL, equivalent to the changed design's netlist (EQUIVALENT, 14 s).
Survivor 0 of the slice (``write_stager.sv:274``) and the top's survivors
8, 15, 95 and 104 are those of release 1.1, in unchanged logic (record
mutant-directed-tests).
