Release 1.5
===========

Release run: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean
clone of commit ``0c31289`` placed beside the lock, 18:08 to 19:35 UTC. The
slice's ``signoff run signoff/csr_slice.toml --release`` ran from a second
clone of the same commit on the same build, with its own output folder and
the release run's recorded ``runs/signoff.csv``, 19:28 to 19:47 UTC. The
repeat build ran in a third clone, 18:08 to 18:15 UTC. Every figure below
is from the release run unless it names another.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at SS / FF, func
     - Hold at SS / FF, shift
     - IR, VDD / VSS
   * - slice
     - SIGNOFF PASS, 28 passed; ``--release`` PASS, 29 passed
     - +26.5 ps
     - +28.9 / +12.0 ps
     - +28.9 / +12.0 ps
     - 0.88 / 0.94%
   * - top
     - SIGNOFF OPEN on drc alone (M4.W.3 11,252, M4.S.2 60, all on memory
       pins inside the slices), 28 passed
     - +6.5 ps (``req_desc[32]``)
     - +42.1 / +12.3 ps
     - +41.9 / +10.8 ps
     - 0.92 / 1.17%

::

  SIGNOFF PASS csr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN csr_indexer (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS csr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed: the hand-off read-back (16),
flat timing (4 runs), the clock check, the scan shift through all 36
chains, the four-state runs (45 and 45), the revision check, the SLVT share,
the memory markers, cell count, added cells, power breakdown, their bad
inputs, the pin tables, the merge bench, and both levels' floorplan and scan
target checks (43 and 42 items).

Flat timing and clocks
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - func setup at SS
     - +9.6 (``req_desc[7]``)
     - +8.1 (``req_desc[32]``)
   * - func hold at SS / FF
     - +24.0 / +6.7
     - +29.6 / +8.2
   * - shift hold at FF
     - +7.5
     - +8.6
   * - ``in_*`` setup inside the budget
     - 13.6
     - 7.0 (``u_slice3/in_data[62]``)
   * - ``req_*`` setup inside the budget
     - 39.9
     - 26.1
   * - ``out_*`` setup / hold at FF inside the budget
     - 28.0 / 18.3
     - 37.6 / 18.5
   * - ``clk`` sinks at SS
     - 582.8 to 635.9
     - 563.2 to 633.0
   * - ``axi_clk`` sinks at SS
     - 726.6 to 728.9
     - 728.4 to 741.2
   * - port means: ingest, request, gather, AXI
     - 617.5, 605.6, 609.6, 728.2
     - 604.6, 600.2, 600.8, 731.5
   * - skew at SS / FF
     - 53.1 / 43.2
     - 69.8 / 54.9
   * - slice register window
     - 43.7
     - 46.3

All figures are in ps. The spare flops are among the clock sinks: 332 of
them, from 589.2 to 741.2 ps at SS (the four top flops on ``axi_clk``
leaves the latest).

Power and cells
---------------

.. list-table:: Standard-cell power, mW (release 1.4 / release 1.5)
   :header-rows: 1

   * - Group
     - Slice (x1)
     - Top
     - Design
   * - clock network
     - 4.61 / 4.60
     - 6.26 / 6.92
     - 24.71 / 25.31
   * - registers
     - 9.81 / 9.83
     - 12.83 / 12.86
     - 52.06 / 52.16
   * - synthesized logic
     - 5.46 / 5.37
     - 3.21 / 3.07
     - 25.05 / 24.57
   * - hold buffers
     - 0.13 / 0.14
     - 1.93 / 2.00
     - 2.45 / 2.56
   * - setup repair
     - 3.48 / 3.53
     - 1.79 / 1.10
     - 15.72 / 15.20
   * - spare cells
     - - / 0.04
     - - / 0.04
     - - / 0.22
   * - standard cells
     - 24.15 / 24.18
     - 29.16 / 29.88
     - 125.75 / 126.59

The design's standard cells draw 126.59 mW, 0.67% over release 1.4's,
inside the 1% allowance. The spare cells' own power is 0.22 mW; the
switching power of the clock leaves into the spare flops' clock pins is in
the clock network row.

.. list-table:: Cells added by the flows (release 1.4 / release 1.5)
   :header-rows: 1

   * - Kind
     - Slice
     - Top
   * - clock tree
     - 791 / 805
     - 724 / 839
   * - hold repair
     - 2,528 / 2,698
     - 13,173 / 12,972
   * - setup repair, net of removed cells
     - 6,264 / 5,544
     - 2,602 / 2,351
   * - design repair
     - 166 / 172
     - 264 / 553
   * - port buffers
     - 613 / 613
     - 2,185 / 2,189
   * - request pads
     - 0 / 0
     - 458 / 462
   * - tie cells
     - 61 / 61
     - 1 / 1
   * - spare cells
     - 0 / 871
     - 0 / 832

Placed: 271,902 cells (89.4% of 304,000), 267,586 without the 4,316
spares; slice 54,855 each (871 spares), top 52,482 (832 spares).
Synthesized: 208,647 (slice 44,091, top 32,283, which holds the 16 revision
cells). Without the spares the flows add 58,939 cells, against 61,099 in
release 1.4.

Repeatability
-------------

The repeat build (``make slice-gds top-gds THREADS=8`` in a fresh clone of
``0c31289``, 6.5 minutes beside the release run), the release run and the
development build gave the same digests::

  349c5aeea2698adc40f2be63ee474035811881038a7e9e7f74ae3c16fe56e7ea  csr_slice/6_final.def
  384f288d1422e0a58b02332637065c1f671d5eb8e8184ca0c359e2ddd1aee049  csr_slice/6_final.gds
  a9ca3b8213d635a255025abaf87473c04c973cefbd1528339579826674e437b0  csr_indexer/6_final.def
  9f1f09718865f4fb42bb29527be3f44a28c488bb38a8a82e44f144448c5cb07a  csr_indexer/6_final.gds

A second build of release 1.4 (commit ``fbaf04e``) had matched its release
run at every stage of both levels too, so no step needed a fix.

Development runs
----------------

- The slice's first routed layout with spares built a clock tree of seven
  levels, 25 ps later on average than release 1.4's six (mean register
  279.4 against 254.3 ps). Its view's register window widened, the top then
  clocked the slices 12 ps earlier, and flat func setup fell to -2.3 ps on
  the request inputs while 1,935 delay cells went onto the slices' outputs.
  With the tree's cells allowed 120 um apart (the tree is routed on M5) the
  builder made six levels again; 90 um did too, and 160 and 200 um gave the
  seven-level tree of the default.
- The top's first full flow ended a scan chain 400 um from its scan output,
  whose wire missed func setup by 24.9 ps. The re-order now ends each chain
  in the clock group nearest its output.
- The slice's recovery was taken back whole in the first builds and in
  trials on their routed layouts, at aims from 25 to 30 ps, each time
  ending 0.1 to 0.8 ps under its aim. With sizes alone it was kept, and the
  release run kept the full recovery at its first aim (31.7 ps, 1 ps above
  the routed slack).

Missed or open
--------------

- ``in_*`` port group: 7.0 ps inside its budget, against the 13.6 ps asked.
  Three attempts: the six-level slice tree, which restored the slices'
  clock against the spine; spine-path sizing within 20 ps of the budgets,
  which left it at 3.8 ps; and within 25 ps, which gave 7.0 ps. The pin's
  spine driver (an INVx1 and a BUFx4 after the station register) drives a
  long wire to the slice's input buffer, and flat timing loads it with the
  slice's own wire, which the top reads about 16 ps lighter.
- The top's slice-output hold pads rose from 117 to 723 (record section
  Power and cells counts them as hold repair).
- Merge bench mutants and the formal proofs were not rerun in this release;
  the RTL of the slice is unchanged.

CI
--

A clean-clone trial of ``0c31289`` (``.ci/run`` with an empty home) took
29 min 10 s: 14 of its 15 steps passed, and the top's flow gate failed with
setup -7.0 ps on ``req_desc[32]``. The gate read the constraints before the
extracted wires, so their reference register was picked on unrouted clock
arrivals, and the pick was a spare flop whose clock shares less of the tree
with the request registers. Commit ``52a415f`` leaves the spare flops out of
the gate and reads the constraints again on the wires. Rerun alone on the
trial's layouts, the gate gave +7.2 ps at the top and +39.0 ps in the slice,
and its bad-input test (an unrouted net) still failed as it must. CI was not run whole again
after that change.
