Release 1.0
===========

Run: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of
commit ``ba27cfe``, with an empty ``build/`` linked to a folder outside the
checkout and an empty home, from 08:26 to 09:29 UTC (63 minutes). It rebuilt
both levels from the RTL to GDS, ran the sign-off command on each with
``--record``, built and read back the hand-off views, and then ran the own
checks. The first own check, ``check-flat``, failed on its listed miss, and
``make`` stopped there, so the remaining own checks were run in the same
clone with ``make -k`` (93 s). ``make signoff`` now runs its own checks with
``-k``. Both levels have rows in the pending list, so no ``--release`` run
was made.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN csr_slice (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN csr_indexer (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail rule/M4.S.2: 392 of 'Min. horizontal spacing between M4 : 40nm' at (424.72, 154.24) in csr_indexer ...
   fail rule/M4.W.5: 2 of 'Min. horizontal width of M4 : 44nm' at (118.15, 122.89) in csr_indexer ...
   fail csr_slice: build/signoff/csr_slice/report.json says OPEN
   handoff-check: 16 passed, 0 failed in 134 s
   FAIL func ss setup: WNS -2.1 ps, TNS -4.9 ps

Every open item is listed in ``signoff/pending``. The drc rows and the top's
levels row are limits of the sign-off command (``tool:``), and the flat
timing miss is the project's own.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csr_slice``
     - ``csr_indexer``
   * - Setup at SS, ``func``
     - +28.7 ps
     - +4.9 ps
   * - Hold at SS and FF, ``func``
     - +24.5 ps, +11.4 ps
     - +42.0 ps, +0.8 ps
   * - Hold at FF, ``shift``
     - +11.4 ps
     - +1.5 ps
   * - DRC
     - M4.S.2 104, M4.W.5 2, all between a memory's own pins
     - M4.S.2 392, M4.W.5 2, all between a memory's own pins
   * - LVS
     - pass
     - pass
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.83%
     - 0.85%, 1.14%
   * - Power, sustained workload, TT
     - 105.8 mW
     - 452.7 mW with the four slices
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 18 of 20
   * - Gather, 128-column and 64-column windows
     - 3.129, 2.411
     - 3.129, 2.411
   * - First-entry latency
     - 17
     - 17
   * - Standard cells as placed, synthesized
     - 55,661, 40,392
     - 58,689, 32,147

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat``
     - func setup -2.1 ps at SS on five top inputs (listed miss); func hold
       +25.6 ps (SS) and +4.5 ps (FF); shift hold +19.9 ps (SS) and
       +4.0 ps (FF); every slice port within its budget
   * - ``check-clock``
     - pass at SS and FF: ``clk`` sinks 551.9 to 637.2 ps, ``axi_clk`` sinks
       725.7 to 727.2 ps, port means 589.8, 599.9, 591.5 and 726.6 ps at SS,
       skew 85.2 ps (SS) and 69.2 ps (FF)
   * - crossings, flat, ``func``
     - ``clk`` to ``axi_clk``: setup +117.1 ps at SS, hold +31.5 ps at FF;
       ``axi_clk`` to ``clk``: setup +29.3 ps at SS, hold +39.1 ps at FF
   * - ``check-flat-selftest``
     - 3 of 3 bad inputs caught, the root bypassed among them
   * - ``check-scan-slice``, ``check-scan-top``
     - 8 and 36 chains pass
   * - ``check-fourstate``
     - 90 of 90
   * - ``check-slvt``
     - slice 16.8%, top 4.8%, design 14.3%
   * - ``check-memory-markers`` and its self-test
     - all 106 slice and 394 top markers on memory pins; 2 of 2 bad inputs
       caught
   * - ``cell-count``
     - 281,333 standard cells as placed against 304,000
   * - ``handoff-check``, ``handoff-selftest``
     - 16 of 16; 4 of 4 bad inputs caught

The crossing figures come from a short timer session on the release's flat
netlists and parasitics, outside ``make signoff``.

Against the README
------------------

The README was rewritten from this run. Before it, the README gave the
figures of slice run 6 and top run 5, which this run replaces. Beyond the
changes of this release (clock, slice setup, memory pins), these differed:

- Slice power is 105.8 mW, not 106.4 mW, because the workload run now ends
  with its 64-column phase.
- The top synthesizes to 32,147 standard cells and 4 slices, not 32,161.
- The old table gave the slice 20 of 20 control mutants for run 6; run 7,
  which recorded the figures, caught 19 of 20.
- The cell row gave 275,329 cells after layout; it now counts standard
  cells as placed with taps, decap and fill left out (281,333).

Later commits change only documents, records, the pending list's wording and
``-k`` in ``make signoff``'s own checks, so the tagged commit builds the same
layouts.
