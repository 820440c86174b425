Release 1.3
===========

Run: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of
commit ``70141f9``, with an empty ``build/`` linked to a folder outside the
checkout, from 04:54 to 06:18 UTC. It built both levels from the RTL to GDS,
signed off the slice with ``--record`` (SIGNOFF PASS), and signed off the
top, whose run ended in SIGNOFF FAIL on its routing check alone: the router
that checks one of the top's tiles was killed by the kernel for memory
(``openroad exited with -9``, an out-of-memory kill in the system log),
while a CI trial ran beside it. The same clone then ran the top's sign-off
again with ``--record`` (06:24 to 07:14 UTC), alone on the machine, and the rest of
the ``make signoff`` recipe, the hand-off views and the own checks
(07:14 to 07:20 UTC). The slice's ``--release`` run ran beside the top's first
sign-off, from a second clone of the same commit that uses the same build
and the recorded ``runs/signoff.csv``, with its own output folder (05:29 to
06:00 UTC). The first clone lies outside the folder that holds the locked
files, so its lock items are not applicable; the second clone's
``--release`` run passed its lock item, and ``signoff lock`` passes on the
working tree.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS csr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF OPEN csr_indexer (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slice is signed off, with ``--release`` too. The top is open on its two
DRC rows alone, both ``tool:`` rows in ``signoff/pending``: the sign-off
command takes black boxes from the top's own instances only, so the
memories inside the slices have no pin shapes at the top and the slice's M4
on their pins stands alone (record top-drc-memory-pins). The rows were tried
again with this version of the command and stand, with M4.W.3 11,421 and
M4.S.2 66 markers in 387 of 1,932 windows. ``make check-memory-markers``
finds every one of them on a memory pin.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csr_slice`` 1.2 (ECO)
     - ``csr_slice`` 1.3
     - ``csr_indexer`` 1.2
     - ``csr_indexer`` 1.3
   * - Setup at SS, ``func``
     - +14.0 ps
     - +29.3 ps
     - +10.5 ps
     - +5.6 ps
   * - Hold at SS and FF, ``func``
     - +24.5, +11.4 ps
     - +29.3, +11.0 ps
     - +28.9, +4.7 ps
     - +42.2, +12.1 ps
   * - Hold at SS and FF, ``shift``
     - +24.5, +11.4 ps
     - +29.3, +11.0 ps
     - +18.3, +5.0 ps
     - +41.6, +12.9 ps
   * - DRC
     - pass, memories as black boxes
     - pass, memories as black boxes
     - M4.W.3 10,626, M4.S.2 52, all on memory pins
     - M4.W.3 11,421, M4.S.2 66, all on memory pins
   * - LVS
     - pass
     - pass
     - pass
     - pass
   * - Static IR drop, VDD and VSS
     - 0.82%, 0.84%
     - 0.94%, 1.10%
     - 0.86%, 1.15%
     - 0.94%, 1.17%
   * - Power, sustained workload, TT
     - 106.5 mW
     - 108.8 mW
     - 455.7 mW
     - 467.9 mW
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - Gather, 128-column and 64-column windows
     - 3.142, 2.644
     - 3.227, 2.929
     - 3.142, 2.644
     - 3.227, 2.929
   * - First-entry latency
     - 17
     - 17
     - 17
     - 17
   * - Outline
     - 164.16 x 185.76 um
     - 167.616 x 185.76 um
     - 457.38 x 415.8 um
     - 457.38 x 415.8 um

The slice's worst setup path runs from a pointer bank's read data into a
reader's walk register, as in release 1.1. Its worst hold path is inside
the compactor's second stage, at FF.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3
   * - ``check-flat``, func setup at SS
     - +0.8 ps
     - +10.4 ps
   * - ``check-flat``, hold
     - func +25.6 (SS), +9.5 (FF); shift +19.6 (SS), +2.1 (FF)
     - func +30.2 (SS), +3.5 (FF); shift +30.2 (SS), +3.6 (FF)
   * - ``check-flat``, slice ports
     - all within budget, closest 4.4 ps inside it
     - all within budget
   * - ``check-clock``, SS
     - ``clk`` 552.9 to 638.2 ps, ``axi_clk`` 725.4 to 726.8 ps; port means
       590.7, 601.0, 592.0, 726.3 ps; skew 85.4 ps
     - ``clk`` 582.9 to 627.6 ps, ``axi_clk`` 722.2 to 724.1 ps; port means
       618.4, 607.7, 608.7, 723.3 ps; skew 44.7 ps; slice register window
       38.1 ps
   * - ``check-clock``, FF
     - skew 69.2 ps
     - port means 395.2, 392.0, 397.9, 435.7 ps; skew 39.7 ps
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
     - 17.7%, 5.5%, 15.2%
     - 17.7%, 4.9%, 15.0%
   * - ``check-memory-markers`` and its self-test
     - 10,678 markers on memory pins; 1 of 1
     - 11,487 markers (M4.W.3, M4.S.2) on memory pins; 1 of 1
   * - ``cell-count``
     - 284,131 as placed
     - 305,664 as placed: slice 60,235, top 64,724
   * - ``pin-order``
     - unchanged
     - order unchanged, the slices' edge x follows the wider slice
   * - ``merge-bench``
     -
     - 11 of 11
   * - ``handoff-check``
     - 16 of 16
     - 16 of 16

Later commits
-------------

Commit ``39a914b`` moves the declarations of the row reader's
``head_valid_q`` and ``store_count_q`` ahead of the merge that reads them,
which Yosys's ``read_slang`` had refused. The slice's synthesized netlist and
both levels' routed layouts are byte for byte those of this run, and the
CI trial of commit ``40338f5`` ran the lock, design, bench, coverage and
mutant checks of both levels on the moved RTL with the same results and
survivors (15 steps, 26 minutes, beside the top's first sign-off). The other
later commits add the formal proofs (record mutant-proofs), the records and
documents.
