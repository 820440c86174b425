Release 1.1
===========

Run: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of
commit ``703b50e``, with an empty ``build/`` linked to a folder outside the
checkout, from 15:36 to 16:44 UTC (68 minutes). It rebuilt both levels from
the RTL to GDS, ran the sign-off command on each with ``--record``, built and
read back the hand-off views, and ran the own checks, all of which passed
(make exit 0). Then, in the same clone, ``signoff run signoff/csr_slice.toml
--release`` with its own ``--out`` (16:47 to 17:05 UTC).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS csr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN csr_indexer (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   fail rule/M4.S.2: 52 of 'Min. horizontal spacing between M4 : 40nm' at (391.24, 39.80) in csr_indexer ...
   fail rule/M4.W.3: 10626 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (417.78, 153.46) in csr_indexer ...
   PASS  levels       1 of 1 items passed, 0 s
   handoff-check: 16 passed, 0 failed in 155 s
   check-flat: 4 passed, 0 failed

The slice's ``--release`` run:

.. code-block:: text

   SIGNOFF PASS csr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice is signed off. The top is open on its two drc rows alone, both
``tool:`` rows in ``signoff/pending``: the sign-off command takes black
boxes from the top's own instances only, so the memories inside the slices
have no pin shapes at the top and the slice's M4 on their pins stands alone
(record top-drc-memory-pins). ``make check-memory-markers`` finds all 10,678
markers on memory pins. The top's levels check now passes, because the
slice's run passes on the same GDS.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csr_slice`` 1.0
     - ``csr_slice`` 1.1
     - ``csr_indexer`` 1.0
     - ``csr_indexer`` 1.1
   * - Setup at SS, ``func``
     - +28.7 ps
     - +28.7 ps
     - +4.9 ps
     - +10.5 ps
   * - Hold at SS and FF, ``func``
     - +24.5, +11.4 ps
     - +24.5, +11.4 ps
     - +42.0, +0.8 ps
     - +28.9, +4.7 ps
   * - Hold at SS and FF, ``shift``
     - +24.5, +11.4 ps
     - +24.5, +11.4 ps
     - +19.4, +1.5 ps
     - +18.3, +5.0 ps
   * - DRC
     - M4.S.2 104, M4.W.5 2 (memory pins drawn)
     - pass, memories as black boxes
     - M4.S.2 392, M4.W.5 2 (memory pins drawn)
     - M4.W.3 10,626, M4.S.2 52, all on memory pins
   * - LVS
     - pass
     - pass
     - pass
     - pass
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.83%
     - 0.80%, 0.83%
     - 0.85%, 1.14%
     - 0.85%, 1.14%
   * - Power, sustained workload, TT
     - 105.8 mW
     - 105.8 mW
     - 452.7 mW
     - 452.7 mW
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Gather, 128-column and 64-column windows
     - 3.129, 2.411
     - 3.129, 2.411
     - 3.129, 2.411
     - 3.129, 2.411
   * - First-entry latency
     - 17
     - 17
     - 17
     - 17
   * - Standard cells as placed, synthesized
     - 55,661, 40,392
     - 55,661, 40,392
     - 58,689, 32,147
     - 58,707, 32,147

The slice's layout is the same as in release 1.0. Only its GDS differs, with
the memories' cells empty. The top's worst ``func`` setup path at SS is now
a scan input into an ingest register's scan pin (``scan_in[33]``), 10.5 ps;
the request inputs lie above it.

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - ``check-flat``, func setup at SS
     - -2.1 ps on five top inputs
     - +0.9 ps (``scan_in[33]``), pass
   * - ``check-flat``, hold
     - func +25.6 (SS), +4.5 (FF); shift +19.9 (SS), +4.0 (FF)
     - func +25.6 (SS), +8.5 (FF); shift +18.5 (SS), +3.5 (FF)
   * - ``check-flat``, closest slice port to its budget
     - ``in_data`` of ``u_slice1``, 292.2 of 300 ps
     - ``in_data[247]`` of ``u_slice1``, 297.7 of 300 ps
   * - ``check-clock``, SS
     - ``clk`` 551.9 to 637.2 ps, ``axi_clk`` 725.7 to 727.2 ps; port means
       589.8, 599.9, 591.5, 726.6 ps; skew 85.2 ps
     - ``clk`` 552.9 to 638.2 ps, ``axi_clk`` 725.4 to 726.8 ps; port means
       590.7, 601.0, 592.0, 726.3 ps; skew 85.4 ps
   * - ``check-clock``, FF
     - port means 375.1, 387.2, 385.9, 436.8 ps; skew 69.2 ps
     - port means 375.8, 387.8, 386.3, 436.6 ps; skew 69.2 ps
   * - crossings, flat, ``func``
     - ``clk`` to ``axi_clk`` setup +117.1 (SS), hold +31.5 (FF);
       ``axi_clk`` to ``clk`` +29.3, +39.1 ps
     - ``clk`` to ``axi_clk`` setup +114.3 (SS), hold +30.1 (FF);
       ``axi_clk`` to ``clk`` +31.4, +38.1 ps
   * - ``check-flat-selftest``
     - 3 of 3
     - 3 of 3
   * - ``check-scan-slice``, ``check-scan-top``
     - 8 and 36 chains
     - 8 and 36 chains
   * - ``check-fourstate``
     - 90 of 90
     - 90 of 90
   * - ``check-slvt``
     - 16.8%, 4.8%, 14.3%
     - 16.8%, 5.5%, 14.4%
   * - ``check-memory-markers`` and its self-test
     - 106 slice and 394 top markers on memory pins; 2 of 2
     - 10,678 top markers (M4.W.3, M4.S.2) on memory pins; 1 of 1
   * - ``cell-count``
     - 281,333 as placed
     - 281,351 as placed
   * - ``handoff-check``
     - 16 of 16
     - 16 of 16

The crossing figures come from a short timer session on the release's flat
netlists and parasitics, outside ``make signoff``. The request inputs' own
figures (worst setup +24.3 ps at SS in the top alone and +12.9 ps flat, hold
+5.9 ps at FF in the top alone) come from the timing sessions of record
top-request-input-window, run again on this layout, which is identical to
that record's attempt 2.

What changed
------------

- The memories are black boxes again at both levels (record
  slice-memory-pin-drc, top-drc-memory-pins).
- The request and ready inputs' hold padding is SLVT, at each register
  (record top-request-input-window).
- The five surviving mutants were given to the equivalence checker as
  sequential proofs: four undecided, top 8 with a counterexample that needs
  ``test_mode`` raised during traffic, and undecided otherwise (record
  mutant-directed-tests). No test was added and the RTL is unchanged.

Later commits change documents, records, the analysis of the mutants and its
make include, so the tagged commit builds the same layouts.
