Release 1.2
===========

Run: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of
commit ``c349522``, with an empty ``build/`` linked to a folder outside the
checkout, from 20:42 to 21:52 UTC. It rebuilt release 1.1's slice and top
from the RTL to GDS, applied the ECO to the slice, signed off the slice's
ECO configuration with ``--record``, and signed off the top's ECO
configuration. That run failed on its two DRC rows alone, because
``signoff/pending`` listed them under the release 1.1 configuration's name
only, so make stopped before the hand-off and the own checks. The rows were
added for ``csr_indexer_eco`` (commit ``3d92c0a``, pending list only), and
the same clone went on (21:53 to 22:44 UTC) with ``signoff run
signoff/csr_indexer_eco.toml --record``, then ``make eco-handoff
eco-handoff-check`` (after the manifest fix of commit ``1acd815``) and the
own checks of ``make signoff``. Beside them ran the slice ECO's ``signoff
run signoff/csr_slice_eco.toml --release`` with its own ``--out``.

The frozen slice rebuilt in this clone is byte for byte the slice of release
1.1 (``5_route.odb``, ``6_final.odb``, DEF, netlist, LEF and Liberty), and
the top's DEF equals release 1.1's. The ECO layout equals the one of the
development build in record slice-eco-packer.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN csr_slice_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   fail bench_gather_entries_per_reader_cycle_64: 2.644 (at least 2.85)
   SIGNOFF FAIL csr_slice_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults   (--release)
   SIGNOFF OPEN csr_indexer_eco (not signed off): 27 passed; open: drc, levels, goals; not applicable: antenna, rebuilt, faults, record
   fail rule/M4.S.2: 52 ... fail rule/M4.W.3: 10626 ... (387 of 1,932 windows)
   fail csr_slice: build/signoff/csr_slice_eco/report.json says OPEN
   handoff-check: 16 passed, 0 failed in 164 s
   check-flat: 4 passed, 0 failed
   check-clock: 2 passed, 0 failed

Neither level is signed off. The slice is open on the 64-column goal alone,
and with ``--release``, which allows nothing open, it fails on that goal and
passes the other 30 checks. The top is open on the same goal, on the slice's
open level, and on its two DRC ``tool:`` rows (record top-drc-memory-pins).

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csr_slice`` 1.1
     - ``csr_slice`` 1.2 (ECO)
     - ``csr_indexer`` 1.1
     - ``csr_indexer`` 1.2
   * - Setup at SS, ``func``
     - +28.7 ps
     - +14.0 ps
     - +10.5 ps
     - +10.5 ps
   * - Hold at SS and FF, ``func``
     - +24.5, +11.4 ps
     - +24.5, +11.4 ps
     - +28.9, +4.7 ps
     - +28.9, +4.7 ps
   * - Hold at SS and FF, ``shift``
     - +24.5, +11.4 ps
     - +24.5, +11.4 ps
     - +18.3, +5.0 ps
     - +18.3, +5.0 ps
   * - Gather, 128-column / 64-column windows
     - 3.129 / 2.411
     - 3.142 / 2.644
     - same
     - same
   * - First-entry latency
     - 17
     - 17
     - 17
     - 17
   * - IR drop VDD / VSS
     - 0.80 / 0.83%
     - 0.82 / 0.84%
     - 0.85 / 1.14%
     - 0.86 / 1.15%
   * - Power, TT workload
     - 105.8 mW
     - 106.5 mW
     - 452.7 mW
     - 455.7 mW
   * - Mutants, all / control
     - 29/30, 20/20
     - 29/30, 19/20
     - 28/30, 18/20
     - 28/30, 18/20
   * - Coverage, lines / branches
     - 100 / 100%
     - 100 / 100%
     - 100 / 100%
     - 100 / 100%
   * - DRC, LVS
     - clean, clean
     - clean, clean
     - 2 tool rows, clean
     - 2 tool rows, clean
   * - Standard cells as placed
     - 55,661
     - 56,356
     - 58,707
     - 58,707

The slice's worst setup path is now the ECO's: from ``info_count_q[0]``
through the readers' pop logic into the new credit adder of reader 3. The
frozen check against release 1.1's slice: 836 cells added, 141 removed, 48
resized, none moved, 1,666 nets rerouted; ports, clock tree, placement,
pins, pin order and outline unchanged. The top's frozen check against
release 1.1's netlist: ports, netlist and clock tree unchanged.

Own checks on the ECO design
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make eco-check-flat``)
     - 4 of 4: ``func`` setup +0.8 ps at SS, hold +25.6 ps at SS and +9.5 ps
       at FF; ``shift`` hold +19.6 ps at SS and +2.1 ps at FF; the closest
       slice port is ``in_data[247]`` of ``u_slice1``, 295.6 of 300 ps
   * - Clock insertion (``make eco-check-clock``)
     - 2 of 2: ``clk`` sinks 552.9 to 638.2 ps, ``axi_clk`` sinks 725.4 to
       726.8 ps, port means 590.7, 601.0, 592.0 and 726.3 ps, skew 85.4 ps
       at SS and 69.2 ps at FF, as in release 1.1
   * - Slice LEF and pin order
     - the LEF equals release 1.1's; ``make eco-pin-order`` finds no change
   * - Scan shift
     - 8 slice chains and 36 top chains pass
   * - Four-state power-on, RTL and netlists
     - 90 of 90
   * - SLVT share
     - slice 17.7%, top 5.5%, design 15.2% (at most 32%)
   * - Memory-pin markers
     - all 10,678 markers of M4.W.3 and M4.S.2 on memory pins
   * - Cell count
     - 284,131 standard cells as placed (93.5% of 304,000), 193,947
       synthesized
   * - Bad-input tests of the flat and marker checks
     - pass
   * - Hand-off views, read back
     - 16 of 16

The first ``make eco-handoff`` failed in its manifest: the ECO's hand-off
reads its levels through a tree of links, and the sign-off runs' inputs
under ``build/`` (the frozen start layout among them) were looked up in that
tree. The manifest now takes the real build folder for them (``--run-build``).

CI: clean-clone trials (``.ci/run``) of commit ``cbfb386``, beside the
release run, and of commit ``9d284cf``, alone, passed 19 steps in 30 and 25
minutes, with the four function checks in the background beside the
layouts.
