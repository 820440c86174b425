Release 1.7
===========

Release 1.7 mends two release-ordering faults in the slice and times every
top port against the neighbours' clock arrival (design plan, section
Release 1.7 release ordering and port timing). Both levels are
re-implemented from their RTL with release 1.6's floorplans, spare plans and
grids. The top's clock aims and the request inputs' padding are new (record
top-neighbour-port-timing).

Release run: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean
clone of commit ``e4005a4`` placed beside the lock, 17:13 to 18:46 UTC on
2026-12-25. The slice's ``signoff run signoff/csr_slice.toml --release``
ran from a second clone of the same commit on the same build, with its own
output folder and the release run's recorded ``runs/signoff.csv``, 17:51 to
18:22 UTC. The repeat build (``make slice-gds top-gds THREADS=8``) ran in a
third clone, 17:58 to 18:10 UTC. A clean-clone CI trial of the same commit
ran beside them. Every figure below is from the release run unless it names
another.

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
     - +24.4 ps
     - +30.2 / +11.8 ps
     - +30.2 / +11.8 ps
     - 1.02 / 1.11%
   * - top
     - SIGNOFF OPEN on drc alone (M4.W.3 10,875, M4.S.2 52, all on memory
       pins inside the slices), 28 passed
     - +7.1 ps (``req_desc[23]``)
     - +29.6 / +3.0 ps
     - +32.3 / +3.9 ps
     - 0.92 / 1.17%

::

  SIGNOFF PASS csr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN csr_indexer (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS csr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` stopped at the hand-off read-back, which passed 15 of its
16 items: the hand-off views read the top's worst shift setup at FF as
2,101.9 ps (``scan_in[24]`` into ``u_slice3``), while the sign-off's figure
for that mode and corner is 2,099.6 ps, an output path (``u_slice1/scan_out[0]``
to ``scan_out[8]``), 2.3 ps apart against the check's 2 ps. Every other
item, the views' setup and hold in both modes at all three corners among
them, agreed within 0.0 ps. The own checks that follow in ``make signoff``
were then run with the same command line on the same build, 18:50 to
18:59 UTC, and all passed except flat timing (below): the clock check, the
flat check's bad inputs (5), the scan shift through all 36 chains, the
four-state runs (62 and 62), the revision check (0x02), the SLVT share, the
memory markers (10,927 of 10,927 on memory pins) and their bad input, cell
count, added cells, power breakdown and its bad input, the pin tables
(unchanged), the merge bench (11 of 11), both floorplan and scan target
checks (43 and 42 items), the flag's unit bench (four real wraps, 66 s),
its thirteen bad designs and its proof.

Release ordering
----------------

The locked bench's ``store_full`` run now names freed ring indices at once
and sends bursts of releasing requests. It passed at both levels, and the
two pending rows that allowed it to fail are gone. On the unmended RTL the
short runs ``release_reuse`` and ``release_burst`` failed (row 0 read for
row 128, and no transfer for 4,000 cycles); on the mended RTL all twelve
bench runs and both short runs pass. The bench gives 3.227, 2.929 and 17,
as release 1.6 did, and ``make gather-rates`` gave 2.733 and 2.365 at 48
and 32 columns on the development tree of the slice's mend, before the
capture station, whose handshake timing is the pipe station's. The slice gained 75 flops (12,502
to 12,577): the dispatcher's 11-bit pending count and 64 slot bits for the
waiting requests' release counts.

Port timing
-----------

.. list-table:: Neighbours' lead over the top's reference register, top sign-off, ``func``
   :header-rows: 1

   * - Corner
     - ``clk`` reference
     - ``clk`` lead
     - ``axi_clk`` reference
     - ``axi_clk`` lead
   * - SS
     - 622.3 ps
     - 23.7 ps
     - 736.3 ps
     - 28.7 ps
   * - TT
     - 480.4 ps
     - 17.6 ps
     - 546.5 ps
     - 23.5 ps
   * - FF
     - 403.4 ps
     - 11.6 ps
     - 442.5 ps
     - 18.5 ps

Every input's maximum delay and every output's minimum delay count the
lead. The worst top paths are the request inputs: setup +7.1 ps at SS
(``req_desc[23]`` into ``u_request_register.entry0_q[23]``), hold +3.0 ps
at FF (``req_valid`` into ``u_request_register.skid_valid_q``, +3.9 ps in
``shift``). Release 1.6 counted from its reference register alone and read
+6.7 ps of setup and +13.2 ps of hold at FF; with the lead counted, the
release 1.6 flow left the request inputs some 20 ps short (record
top-neighbour-port-timing).

Flat timing and clocks
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - func setup at SS
     - +16.4 (``req_desc[31]``)
     - -2.7 (``req_valid`` into ``u_slice_align.request_taken_q``), missed
   * - func hold at SS / FF
     - +29.6 / +8.2
     - +30.5 / +0.6
   * - shift hold at FF
     - +8.4
     - -0.0 (``req_valid`` into ``u_request_register.skid_valid_q``),
       missed
   * - ``in_*`` setup / FF hold inside the budget
     - 24.8 / 36.3
     - 21.5 / 38.2
   * - ``out_*`` setup / FF hold
     - 20.9 / 16.0
     - 47.0 / 19.1
   * - ``req_*`` setup / FF hold
     - 46.2 / 47.2
     - 67.0 / 49.7
   * - ``clk`` sinks at SS
     - 564.0 to 633.2
     - 581.5 to 642.0
   * - ``axi_clk`` sinks at SS
     - 731.0 to 746.6
     - 732.2 to 747.4
   * - port means at SS: ingest, request, gather, AXI
     - 602.0, 608.7, 606.9, 733.4
     - 618.9, 613.5, 611.6, 736.0
   * - skew at SS / FF
     - 69.2 / 55.3
     - 60.5 / 53.4

Flat timing extracts and times with the flow's own tools. On the same
paths it reads setup about 10 ps below the sign-off (``request_taken_q``:
-2.7 ps flat, +7.2 ps at the top's sign-off), and it counts hold from the
mean register of both levels, some 9 ps before the top's own. The flow
balances the request registers between the two readings, and the window
left is too narrow for both to pass. These two misses are the release's
open timing item.

Power and cells
---------------

.. list-table:: Standard-cell power on the workload at TT, mW (release 1.6 / release 1.7)
   :header-rows: 1

   * - Group
     - Top
     - Design
   * - clock network
     - 6.77 / 6.29
     - 25.16 / 25.10
   * - registers
     - 12.91 / 12.86
     - 52.21 / 51.92
   * - hold buffers
     - 1.76 / 2.26
     - 2.32 / 2.83
   * - setup repair
     - 2.19 / 2.28
     - 16.29 / 14.96
   * - standard cells
     - 29.57 / 29.85
     - 126.27 / 126.57

The design's standard cells draw 126.57 mW, 0.23% above release 1.6's and
4.1% below release 1.3's 131.91 mW. The top's hold buffers grew with the
request inputs' window. Placed cells: top 53,251 (832 spares), synthesized
32,345; slice 55,895 (871 spares), synthesized 44,539; design 276,831,
91.1% of the planned 304,000. SLVT share: top 9.6%, slice 15.2%, design
14.1%. Spares: slice 67 groups, 1.20% of the placed area, reach 18.7 um;
top 64 groups, 1.27%, reach 28.1 um.

Repeatability
-------------

The repeat build in a fresh clone of ``e4005a4``, the release run and the
last development build gave the same digests::

  4e748e9bb283785cdd0560e73dd0120dda008212c66dfb59c8e0afe02d500dda  csr_slice/6_final.def
  6d78f8df4fe3d910194d69c9168cc585d8f60130d9dcc411e591daf87c572833  csr_slice/6_final.gds
  e2b2c94c934b3db5ac02b97fbd565bfc4664febcfbc557c821032b535183dfe1  csr_indexer/6_final.def
  7c8c72f51011e136afc7bb3fbdf96a38926f0e45d0288cdc912a54e9a9a34260  csr_indexer/6_final.gds

``eco/start.digests`` keeps release 1.6's, because the metal-only ECO flow
runs at release 1.6's commit (README, section The metal-only ECO flow).

Function
--------

- The sign-off's function group: slice bench 15 of 15, coverage 100% of
  860 lines and 305 branches, mutants 27 of 30 (2 more proved equivalent by
  the sign-off) and 19 of 20 (control); top bench 15 of 15, coverage 100%
  of 1,116 lines and 423 branches, mutants 28 of 30 and 17 of 20.
- The slice's survivors are new with the changed RTL: 0 (a stager queue's
  wait count held) and 109 (control, a packer's second find held low) are
  proved equivalent, 1 (bit 4 of a waiting request's release count held at
  0 as it enters the pending count) and 13 (a reader that never merges) are
  shown by the prover to change the outputs, and 13 is caught by the merge
  bench (record mutant-proofs, section Release 1.7). The top's survivors
  are release 1.6's, renumbered 9, 16, 94, 96 and 105.
- The formal harnesses take the dispatcher's new inputs and compare the
  stager's new output, and every formal target passed (record
  mutant-proofs).

Development runs
----------------

- The first builds timed against the neighbours read the constraints'
  offsets before any wires were estimated, which put the reference register
  near 445 ps and the lead near 200 ps, and the route stage's repair then
  chased paths that were not late. The route and final stages now read the
  constraints again once their wires are estimated.
- The slice's clock tree stage stopped on the mended netlist: removing a
  pointer bank leaf's parent left without loads destroyed an instance that
  the walk over all instances then reached. The banks are listed first.
- The sign-off's timing sessions and the flow gate name their scene
  ``default``, so the constraints take the corner from the sign-off's and
  the gate's own variables. The gate first stopped there in a CI trial of an
  earlier commit, and the release run was restarted on the fixed commit.
- The flow gate reads the top's final stage, because the routed stage
  leaves the request inputs some ps short before the final stage's
  balance, and lists the setup item as open (``flow/gate_open.txt``): its
  own extraction read -4.4 ps where the sign-off reads +7.1 ps.

Missed or open
--------------

- Flat timing misses func setup by 2.7 ps and shift hold by less than
  0.1 ps on the request inputs (above, and record
  top-neighbour-port-timing).
- The top is not signed off: its DRC rows M4.W.3 and M4.S.2 are the
  sign-off command's limit with memories inside the slices, restated in
  ``signoff/pending`` with this run's counts.
- The top's hold at FF fell from +13.2 to +3.0 ps (func) and from +15.1 to
  +3.9 ps (shift), all on the request inputs, whose window the neighbours'
  clock narrowed.
- The rest of release 1.6's open items stand (README, section Open).

CI
--

A clean-clone trial of ``e4005a4`` (``.ci/run`` with an empty home), run
beside the release run and the repeat build, took 39 minutes with 17 of 17
steps passed. An earlier trial of ``7c6f59c`` stopped at the top's flow
gate (above).
