Release 1.6
===========

Release 1.6 adds the counter wrap flag (``STATUS[2]``, ``WRAPPED``) and
revision 0x02 at new base layers of the top. Each event counter registers
its own wrap term, and the sixteen terms are ORed into the flag in the next
``clk`` cycle (design plan, section Release 1.6 wrap flag). The slice is
release 1.5's, and the top is re-implemented from its RTL around the
slice's release 1.5 views with release 1.5's floorplan, spare plan, grid and
clock plan.

Release run: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean
clone of commit ``f9d54b6`` placed beside the lock, 04:02 to 05:34 UTC on
2026-12-25. The slice's ``signoff run signoff/csr_slice.toml --release``
ran from a second clone of the same commit on the same build, with its own
output folder and the release run's recorded ``runs/signoff.csv``, 04:34 to
04:55 UTC. The repeat build (``make slice-gds top-gds THREADS=8``) ran in a
third clone, 04:02 to 04:10 UTC. Every figure below is from the release run
unless it names another.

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
     - +6.7 ps (``req_desc[31]``)
     - +43.4 / +13.2 ps
     - +44.1 / +15.1 ps
     - 0.92 / 1.17%

::

  SIGNOFF PASS csr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN csr_indexer (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS csr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed: the hand-off read-back (16),
flat timing (4 runs), the clock check, the scan shift through all 36
chains, the four-state runs (62 and 62, with the flag and the sixteen wrap
terms), the revision check (0x02), the SLVT share, the memory markers, cell
count, added cells, power breakdown, their bad inputs, the pin tables
(unchanged), the merge bench, both floorplan and scan target checks (43 and
42 items), the flag's unit bench (four real wraps), its thirteen bad
designs and its proof.

Top timing against release 1.5
------------------------------

The top's own sign-off, worst margins in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Target
   * - setup at SS, func
     - +6.5 (``req_desc[32]``)
     - +6.7 (``req_desc[31]``)
     - +4.5 or more
   * - hold at SS / FF, func
     - +42.1 / +12.3
     - +43.4 / +13.2
     - +10 or more
   * - hold at SS / FF, shift
     - +41.9 / +10.8
     - +44.1 / +15.1
     - +10 or more

Flat timing and clocks
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - func setup at SS
     - +8.1 (``req_desc[32]``)
     - +16.4 (``req_desc[31]``)
   * - func hold at SS / FF
     - +29.6 / +8.2
     - +29.6 / +8.2 (``req_desc[25]``)
   * - shift hold at FF
     - +8.6
     - +8.4
   * - ``in_*`` setup / hold at FF inside the budget
     - 7.0 / 37.5
     - 24.8 (``u_slice1/in_data[73]``) / 36.3
   * - ``out_*`` setup / hold at FF
     - 37.6 / 18.5
     - 20.9 (``u_slice0/out_ready``) / 16.0
   * - ``req_*`` setup / hold at FF
     - 26.1 / 50.1
     - 46.2 / 47.2
   * - ``evt_*`` setup / hold at FF
     - 113.9 / 30.0
     - 79.4 / 32.1
   * - ``cfg_*`` setup / hold at FF
     - 73.4 / 56.8
     - 65.8 / 64.6
   * - ``rst_*`` setup / hold at FF
     - 117.7 / 49.6
     - 110.9 / 54.2
   * - ``scan_*`` hold at FF
     - 57.1
     - 66.6
   * - ``clk`` sinks at SS
     - 563.2 to 633.0
     - 564.0 to 633.2
   * - ``axi_clk`` sinks at SS
     - 728.4 to 741.2
     - 731.0 to 746.6
   * - port means: ingest, request, gather, AXI
     - 604.6, 600.2, 600.8, 731.5
     - 602.0, 608.7, 606.9, 733.4
   * - skew at SS / FF
     - 69.8 / 54.9
     - 69.2 / 55.3

All figures are in ps. Every port group keeps at least the smaller of its
release 1.5 margin less 2 ps and 15 ps: the closest is ``out_*`` hold at FF,
16.0 ps against 15 ps. The flat shift hold at FF is 0.2 ps below release
1.5's and inside the 2 ps allowed.

The wrap flag's flops
---------------------

The sixteen wrap terms and the flag are SDFHx1 scan flops, stitched into
the top's four chains (3,020 flops each, against 3,016 in release 1.5). Each
is clocked from a leaf of the ``clock_spine_head_0`` tree through buffers
alone, with no clock gate on its path, read from the sign-off's func run at
SS by a script outside the project. Their clock arrives between 613.4 and
616.7 ps at SS and 347.1 and 349.1 ps at FF. ``core_read_q[2]``, which
samples the flag for ``STATUS``, has +60.0 ps of setup at SS and +58.7 ps of
hold at FF.

.. list-table:: Worst margins at the seventeen flops, ps, in both modes
   :header-rows: 1

   * - Pin
     - Setup at SS
     - Hold at FF
   * - D (the wrap term and the flag's next value)
     - +56.7
     - +47.6
   * - SI (scan shift)
     - +512.1 (func) / +4,802.9 (shift)
     - +24.5
   * - Q (into the flag and ``core_read_q[2]``)
     - +350.9
     - +23.4

The counters' own D pins keep +41.6 ps of setup at SS and +39.2 ps of hold
at FF.

.. list-table:: Leaf of each flop (func run, arrival at SS / FF in ps)
   :header-rows: 1

   * - Flop
     - Leaf
     - Arrival
   * - ``g_slice[0..3].u_nonzero.wrap_q``
     - ``clkbuf_leaf_11`` (slices 0 to 2), ``clkbuf_leaf_17`` (slice 3)
     - 613.6 to 615.9 / 347.5 to 347.7
   * - ``g_slice[0..3].u_bank_stall.wrap_q``
     - ``clkbuf_leaf_14`` (slice 0), ``clkbuf_leaf_11`` (slices 1 to 3)
     - 613.4 to 613.9 / 347.3 to 347.7
   * - ``g_slice[0..3].u_ingest_stall.wrap_q``
     - ``clkbuf_leaf_20``, ``_16``, ``_19``, ``_17``
     - 615.3 to 616.6 / 347.2 to 348.5
   * - ``g_slice[0..3].u_output_stall.wrap_q``
     - ``clkbuf_leaf_13``, ``_19``, ``_13``, ``_15``
     - 614.2 to 616.7 / 347.8 to 349.1
   * - ``wrapped_q``
     - ``clkbuf_leaf_24``
     - 615.2 / 347.1

All leaves are ``clkbuf_leaf_N_clock_spine_head_0_out``. The picture
``runs/csr_indexer/wrap_flag.png`` (``make top-flag-image``) shows the AXI
corner with the seventeen flops (green), the counters' registers and the
spare groups marked.

Power and cells
---------------

.. list-table:: Standard-cell power on the workload at TT, mW (release 1.5 / release 1.6)
   :header-rows: 1

   * - Group
     - Top
     - Design
   * - clock network
     - 6.92 / 6.77
     - 25.31 / 25.16
   * - registers
     - 12.86 / 12.91
     - 52.16 / 52.21
   * - synthesized logic
     - 3.07 / 3.16
     - 24.57 / 24.66
   * - hold buffers
     - 2.00 / 1.76
     - 2.56 / 2.32
   * - setup repair
     - 1.10 / 2.19
     - 15.20 / 16.29
   * - spare cells
     - 0.04 / 0.03
     - 0.22 / 0.20
   * - standard cells
     - 29.88 / 29.57
     - 126.59 / 126.27

The design's standard cells draw 126.27 mW, 0.25% below release 1.5's,
inside the 1% allowance. The seventeen new flops draw 0.029 mW of their own
(internal and leakage power from the sign-off's instance table), 0.10% of
the top's standard cells and 0.02% of the design's. The switching power of
their clock pins is in the clock network row. The slice's figures are
release 1.5's to the row (24.18 mW each).

.. list-table:: Cells added by the flows at the top (release 1.5 / release 1.6)
   :header-rows: 1

   * - Kind
     - Cells
   * - clock tree
     - 839 / 827
   * - hold repair
     - 12,972 / 11,618
   * - setup repair, net of removed cells
     - 2,351 / 2,824
   * - design repair
     - 553 / 113
   * - port buffers
     - 2,189 / 2,105
   * - request pads
     - 462 / 528
   * - tie cells
     - 1 / 1
   * - spare cells
     - 832 / 832

Placed: top 51,271 cells (50,439 without the 832 spares), synthesized
32,423, 140 more than release 1.5's 32,283 for the flag. The design holds
270,691 placed cells (89.0% of the planned 304,000). SLVT share: top 6.4%,
slice 14.6%, design 13.0%.

Spares: 64 groups and 832 cells at the top, 1.31% of the placed cell area,
every placed cell within 28.1 um of a group (30 um asked); the slice's 67
groups are release 1.5's (1.21%, 18.6 um).

Repeatability
-------------

The repeat build in a fresh clone of ``f9d54b6``, the release run and the
development build gave the same digests::

  349c5aeea2698adc40f2be63ee474035811881038a7e9e7f74ae3c16fe56e7ea  csr_slice/6_final.def
  384f288d1422e0a58b02332637065c1f671d5eb8e8184ca0c359e2ddd1aee049  csr_slice/6_final.gds
  0cb70ea75ad9bd58d4c8eae6d7189853ff1dad7a780ee36f86b0386830fcc98e  csr_indexer/6_final.def
  8a078706c34816e342bc3984ba1cfe860415b0d9cdf6e345c42f7fb39fdaee51  csr_indexer/6_final.gds

The slice's two digests equal record release-1.5's. ``eco/start.digests``
holds these four lines.

Function
--------

- The sign-off's function group on the top: lock, design 14 of 14, bench
  15 of 15 (3.227, 2.929 and 17), coverage and mutants PASS. One drawn
  mutant fell in the flag's logic (number 5, a wrap term's ``count_q[31]``
  held at 1) and was caught by the bench's ``registers`` run. The survivors
  are release 1.5's: 8, 15, 94, 96 and 105.
- ``make flag-unit-bench`` (four NONZERO counters wrapped for real at full
  width): PASS in 95 s. ``make flag-unit-bench FLAG_WRAP=all THREADS=2``
  on the development tree (RTL of ``f9d54b6``), outside CI: all sixteen
  counters wrapped for real, each flag rise one edge after its wrap, BENCH
  PASS after 39.6 G ``clk`` cycles in 7,272 s beside the release run.
- ``make flag-proof``: the terms' and the flag's next values proved from any
  state, 16 of 16 single-counter covers reached.
- ``make flag-selftest``: 13 of 13 bad designs caught, among them a term
  flop that ignores the enable, a clear that loses to a pending term, an OR
  with one term dropped and the flag cleared by ``axi_rst_n``.
- The four-state runs show the flag and the sixteen terms known from the end
  of the reset in the RTL and in the routed netlist.

Development runs
----------------

- The first build from the new RTL missed setup at the top by 2.4 ps
  (``scan_in[33]``) and left an ingest input at +0.7 ps, with 57 ps of hold
  at FF on the same port. Hold repair runs before the last setup repairs, so
  some ports end with more hold than they need. The final stage now swaps
  cells near such a port for a faster flavour of the same footprint while
  the port's hold stays at the hold target.
- The same build read 378 ps of slew at a buffer on the ``test_mode`` net to
  the north slices, against 320. The repair on routed wires had buffered
  that net, and the reroute took the new wire on M5 (release 1.5 routed it
  on M7). That repair now aims at the final stage's 290 ps. Freeing
  ``test_mode`` for it as well was tried and let the repair chase the test
  mode's paths, so it stays under case analysis there.
- The four-state netlist run showed the flag unknown from the divider's
  restart after power-on until the first clear, because ``clear_pulse_q``
  is unknown until the first ``axi_clk`` edge and synthesis built the flag's
  next value with the clear in both terms. The flag now takes a clear only
  while ``restart_hold`` is low, when no clear can be pending anyway.
- With that change the request input ``req_desc[14]`` kept 15 ps between
  setup at SS and hold at FF, against 22 to 25 ps at the other request
  inputs: it passed an RVT multiplexer. Sign-off read +1.1 ps of setup at
  the top and flat timing +5.7 ps of hold at FF. The route stage now gives
  the logic between the request and ready inputs and their registers SLVT
  flavour before the padding (43 cells), because SLVT delay changes less
  between the corners. The release layout came from that flow.
- A slice GDS rebuilt as a prerequisite of the top's GDS inherited the top
  rule's block GDS and merged its own old file into itself (digest
  ``4d60cc64`` against release 1.5's ``384f288d``). The variable is now
  private to the top's rule (commit ``3c07817``, after the release run
  commit). ``make signoff`` builds the slice GDS in a call of its own, so the
  release run was not affected, and its digests equal release 1.5's.

ECO start and trial
-------------------

The function-neutral trial ran once on release 1.6's start (the development
build of ``f9d54b6``, whose digests equal the release run's), outside CI:
3 patch nets rerouted of 3, 52,991 nets identical on every layer, masks
changed V1, M2, V2 and M3, M6 and above unchanged, router DRC 0, flow timing
unchanged (+8.3 ps setup at SS, +15.1 ps hold at FF). The ECO
configuration's frozen check passed 14 of 14, with cells added, removed,
resized and moved 0 and nets rerouted 3. The trial's netlist is equivalent
to ``rtl/``. Excerpt: ``runs/csr_indexer_eco/eco_trial.txt``.

Missed or open
--------------

- The top is not signed off: its DRC rows M4.W.3 and M4.S.2 are the
  sign-off command's limit with memories inside the slices, restated in
  ``signoff/pending`` with this run's counts.
- The flat shift hold at FF moved from +8.6 to +8.4 ps, and the ``out_*``
  hold at FF from 18.5 to 16.0 ps. Both stay inside their allowances.
- The rest of release 1.5's open items stand (README, section Open).

CI
--

A clean-clone trial of ``4871ccc`` (``.ci/run`` with an empty home) took
24 min 9 s, and 16 of its 17 steps passed. The own checks' selftest failed:
the four-state check's bad design (the flag without ``rst_n``) matched the
flag's old clear term and changed nothing after the clear moved behind
``restart_hold``. Commit ``b2e06cb`` fixes the bad design. A second
clean-clone trial, of ``e0f9aba``, took 27 min 2 s with 17 of 17 steps
passed, the unit bench with its four real wraps and the flag's proof among
them.
