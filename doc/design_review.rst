Cheraw-CSR design review
------------------------

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets. Each fault they could show is listed below with the
change made to the plan and the run that covers it. A status stays open
until that run has passed, and it is closed only with the run's result,
whose figure the status gives.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The pointer held only base and count, so a reader walked each row
       from its first word. A window on columns 128 to 191 of a 50%-dense
       row read 8 words first, and its first entry left in cycle 23 (29 for
       a start at column 224). Throughput was capped near 2.4 entries per
       reader-cycle.
     - serious
     - The pointer holds the word offset of each 32-column beat in two
       words of a bank pair, and the reader starts at the beat of
       ``COL_START``. Latency is 14 cycles, 16 at the worst start column at
       50% density.
     - bench run ``+test=latency`` over start columns at every beat phase
     - closed: the latency run passes, 16 cycles at the worst start column
   * - R2
     - The release count of request k+1 freed row r while request k's
       reader was still walking it. The stager overwrote row r and request
       k sent the new row's entries, with nothing flagged.
     - serious
     - A release is queued with its request and applied only after every
       earlier request has sent its last beat from that slice.
     - bench run ``+test=store_full`` with the store full, overlapping
       windows with releases and ``out_ready`` stalls, checked entry by
       entry
     - closed: the ``store_full`` run passes
   * - R3
     - Beats carry one request tag, so with three-row windows the fourth
       reader stalled on the next request's first row. A slice gave about
       2.45 entries per reader-cycle against the goal of 2.85.
     - moderate
     - Each reader has an output queue of 9 entries, sized in Cheraw-CSR
       latency and throughput, so it can run ahead into the next request.
     - bench run ``+test=workload``, which prints
       ``gather_entries_per_reader_cycle``
     - closed: the workload run gives 3.13 entries per reader-cycle
   * - R4
     - The divider's clear stopped ``axi_clk`` while both resets were
       asserted, so no AXI register saw a reset edge and all came up
       unknown. Sampling ``axi_rst_n`` on ``clk`` also missed setup by
       about 110 ps.
     - serious
     - ``axi_rst_n`` reaches the clear through ``sync_2ff`` on ``clk``, with
       a written exception, and the AXI domain is held in reset for four
       ``axi_clk`` edges after the divider restarts.
     - four-state simulation from power-on, and bench run ``+test=resets``
       with both resets together, each alone and each released first
     - closed: the four-state check passes 80 of 80 items (40 control
       outputs known after reset, on RTL and on the netlist), and the
       bench's reset runs pass
   * - R5
     - A row whose last beat left a partial word in the stager had its
       pointer written at once. A reader could read that word from the
       ring's previous pass, and flushing it with ``in_last`` needed a fifth
       bank write.
     - serious
     - A row is complete, and its pointer written, only once its last word
       is in a bank. The stager buffers what does not fit in four writes.
     - bench run ``+test=partial_rows`` with counts that are not multiples
       of eight, each row waited on before it arrives
     - closed: the ``partial_rows`` run passes
   * - R6
     - ``in_ready`` followed free space alone, while three stages lie
       between the slice pin and the stager. Four dense beats already
       inside wrote 16 words over the oldest unreleased row.
     - serious
     - Each beat reserves four words and one pointer when the pin register
       takes it, and ``in_ready`` falls while free space is below the
       reservations of every beat that can still arrive.
     - bench run ``+test=dense_stall`` at 100% density with the gather
       lanes held, checked entry by entry, so that an overwritten row shows
       as a wrong entry
     - closed: the ``dense_stall`` and ``store_full`` runs pass
   * - R7
     - Spine registers on the trunk were clocked at 180 to 350 ps against
       about 610 ps in the slices. Skew was 430 ps, request and ingest
       inputs missed setup by 30 and 87 ps, and hold into the slices needed
       about 7,700 delay cells.
     - serious
     - Spine branches get their delay at their heads and land at the mean
       arrival of the slices' registers. The divider takes an early tap.
       Hold buffers count in the top's cells.
     - flat insertion and skew script, flat timing at the slow and fast
       corners, top cell count
     - closed: every path across the slice boundary meets in flat timing
       on the final pair (worst ``func`` setup +7.2 ps at SS, hold +10.5 ps
       at FF, shift hold +5.8 ps at FF), and every slice port is within its
       budget, re-derived from flat timing
   * - R8
     - With the 5% late derate, 280 plus 330 ps of tree gave 640 ps against
       646 ps, and an RVT or M5 trunk gave 660 ps.
     - serious
     - Top tree at most 270 ps and slice tree at most 315 ps (614 ps
       derated), with LVT clock cells and a trunk on M6 and M7 under a
       non-default rule.
     - flat insertion script, per level and through both
     - closed: 548.0 ps through both levels, with the top tree at 262.6 to
       274.4 ps and the slice tree at 273.6 ps at most (SS, late derate),
       skew 66.2 ps
   * - R9
     - The grant-to-enable path carried clock-to-output, 120 um from the
       readers, 130 um to the far bank, the derated SRAM setup and the
       hold buffers, which left 301 ps for nine logic levels (about
       380 ps).
     - serious
     - Readers register a one-hot bank request beside the arbiter a cycle
       ahead, so the grant cycle holds only arbitration, select fan-out
       and the wire to the bank.
     - placed timing of the slice at the slow corner, arbiter-to-bank
       paths
     - closed: the arbiter-to-bank paths have +46.7 ps of slack in the slice
       flow's placed timing (ideal clocks)
   * - R10
     - Each bank row's 1,068 signals must cross the near bank pair on M6
       alone, about 95% of the tracks with the kit's M6 straps.
     - moderate
     - The 17 um between the bank rows is one horizontal routing strip, and
       M6 straps cross each bank row only as the two feed pairs that the
       banks' supply needs (83% of the tracks, 67% with the strip).
     - global-route congestion report and detailed route of the slice,
       and the slice's static IR drop
     - closed: no global-route edge over its full capacity, no router DRC
       violation, and a static drop of 0.86% (VDD) and 0.94% (VSS)

The flat timing and flat clock checks behind R7 and R8 ran on the final
pair, the slice of sign-off run 6 and the top of sign-off run 5.

Second review
~~~~~~~~~~~~~

A second reading of the plan against the requirements raised the cases S1
to S4. Each held for the plan as it stood. S5 was found while S1 was being
tested. The same rules apply: a status is closed only with the result of the
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The latency bound held only up to 77% density. A row with one
       entry in columns 0 to 31 and columns 32 to 63 all nonzero, read from
       column 63, started at word 0 of beat 1 and found its first kept entry
       in word 4, at edge 18.
     - serious
     - The reader starts at max(``OFFSETb``, ``OFFSETb+1`` - ceil((32 -
       c)/8)), since the entries at columns c and above are the last ones
       of their beat. The worst one-row edge is 16 at any density.
     - bench run ``+test=latency``, 192 one-row requests over dense rows
       and rows whose beats start late in their words
     - closed: the latency run passes, 18 before the change and 16 after
       (record first-entry-dense)
   * - S2
     - The top's drop analysis had no load for the slices, whose memories
       and logic are hidden in the abstract, so the top grid was judged
       with its own cells alone.
     - serious
     - Each slice copy draws its own sign-off run's power at the top. The
       top grid was rebuilt for that current: M7 pairs every 1.8 um and M8
       and M9 straps of 2.0 um.
     - the top's sign-off ir check, with the slices' power in its report
     - closed: top sign-off run 5 counts each copy with 106.4 mW (454.5 mW
       in all) and passes at 0.86% (VDD) and 1.15% (VSS); the old grid gave
       2.62% and 2.72% with that load (record top-ir-grid)
   * - S3
     - The store holds 128 rows but only 2,048 words. A pattern that keeps
       96 rows of 256 columns works at 50% density and waits forever on
       dense rows, and the specification gave no safe limit.
     - moderate
     - The interface's store rule: the rows from the oldest unreleased one
       to the newest one read must fit at four words a beat (2,048 words,
       64 dense rows of 256 columns) and be at most 128 rows.
     - bench run ``+test=dense_stall``, which fills each slice with 64
       dense rows, reads the oldest and newest, and checks that a 65th row
       is held back
     - closed: the ``dense_stall`` run passes
   * - S4
     - At power-on the divider is cleared and ``axi_clk`` stops, so the AXI
       registers, which have synchronous resets, keep whatever they power
       up with. ``axi_bvalid`` or ``axi_rvalid`` could stand at 1 through
       the whole reset.
     - serious
     - A ``clk`` register beside the divider gates the five AXI handshake
       outputs low from the third ``clk`` edge of power-on until the AXI
       domain has seen its reset. It moves only on edges at which
       ``axi_clk`` rises, which the constraints' two-cycle exception relies
       on.
     - four-state power-on check on RTL and netlists, the two ``resets``
       runs started from all ones and from random values, and a bench
       assertion that the outputs change only on ``axi_clk`` rising edges
     - closed: the four-state check passes 90 of 90 and fails with the gate
       removed; both ``resets`` runs pass, and the one from random values
       fails without the gate
   * - S5
     - In windows of three or four rows, the packer took the empty row-end
       heads of rows with nothing in the window before the first entry of
       a later row, which then left at edge 18 (133 of 652 constructed
       windows).
     - serious
     - The packer takes heads that carry entries before empty row-end
       heads, so the first entry leaves with the row whose own bound is
       earliest, at edge 17 at the latest.
     - bench run ``+test=latency``, 640 windows of two to four rows with
       empty leading rows at every phase and width
     - closed: the latency run passes with a worst case of 17

Closure review
~~~~~~~~~~~~~~

A reading of the routed design against the requirements, after the second
review, raised the cases C1 to C4. They concern the built layout rather than
the plan's logic, and C1 changed the clock plan, so they are kept here in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The specification's insertion figures are those of the PE array's
       tree, which the indexer must match. The built tree clocked the top's
       port registers at a mean of about 500 ps at SS and the latest sink at
       548 ps, so the indexer launched gather outputs about 150 ps before
       the PE array captured them, and its inputs had that much less time
       than its own timing showed.
     - serious
     - Delay cells at the ``clk`` pin form a common root in front of the
       trunk, the spine bands are balanced on their port registers, and the
       AXI head gets its own aim. Every ``clk`` sink lands between 526 and
       646 ps, every ``axi_clk`` sink between 645 and 765 ps, and each
       interface's port registers within 60 ps of its figure.
     - ``make check-clock``, which fails outside these windows (and on a
       netlist with the root bypassed), flat timing, and the top's sign-off
     - closed: in the release run of release 1.1 every ``clk`` sink lands
       at 552.9 to 638.2 ps and every ``axi_clk`` sink at 725.4 to
       726.8 ps, with port means of 590.7 to 601.0 ps and 726.3 ps (records
       top-clock-insertion, release-1.1)
   * - C2
     - The slice's DRC left out every marker inside the box of a memory's
       pins, because the memories are empty cells in the GDS, and the top's
       DRC then found the slice's via enclosures standing alone on them.
       Neither showed the spacing between the slice's metal and the pins.
     - moderate
     - A scan of the slice's layout with each memory drawn as its LEF pins
       showed no slice wire or via too close to a pin (record
       slice-memory-pin-drc). The signed-off GDS keeps the memories as
       black boxes, as the sign-off command's guide takes a kit's memory
       without layout.
     - the DRC and LVS of both sign-offs, the scan, and
       ``make check-memory-markers`` at the top
     - closed at the slice, whose DRC passes with the memories as black
       boxes. Open at the top as a limit of the sign-off command, which
       takes black boxes from the top's own instances only: the slice's
       M4 on memory pins stands alone there (M4.W.3, M4.S.2), every marker
       on a memory pin (record top-drc-memory-pins)
   * - C3
     - The gather figure was measured on 128-column windows only. Narrow
       windows were estimated at 2.75 entries per reader-cycle, below the
       goal of 2.85.
     - moderate
     - None in the RTL yet. The workload run now measures 64-column windows
       at random starts and prints its own figure, and the specification
       states the window widths for which the goal holds.
     - bench run ``+test=workload``, figure
       ``gather_entries_per_reader_cycle_64``
     - open: 2.411, held by the packer's two queue heads a cycle
       (record narrow-window-throughput)
   * - C4
     - The slice's setup margin of 2.8 ps at SS rested on the SRAMs'
       typical-only view. Its worst paths ran from the pointer banks, which
       were clocked 42 ps after the readers' walk registers.
     - moderate
     - Each pointer bank's leaf buffer is fed from one tree level up, and
       repair from the tree on keeps 20 ps of setup in hand.
     - the slice's sign-off
     - closed: setup +28.7 ps at SS and hold +11.4 ps at FF in the release
       run (record slice-setup-pointer-path)

Release 1.2 review
~~~~~~~~~~~~~~~~~~

The release 1.2 change, in which a row's end travels with its last head that
carries entries, was reviewed with only the requirements, the plan, and the
design's interface, packer and reader as built. The plan first had the packer
pop every empty row-end head of the current request at no cost. The cases R11
to R14 changed that. The same rules apply to their status.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R11
     - With four readers each reader holds at most one row of a request, so
       the heads that an empty row-end head holds back belong to the next
       request and are not eligible anyway. A three-row window whose rows
       each end in five entry heads and an empty head takes 9 beats with the
       free pop and without it, because the last empty head reaches the
       front of its queue only after the row's last entry head has left.
       Even one cycle saved per request gives at most 2.68 entries per
       reader-cycle on 64-column windows.
     - serious
     - A row's end travels with its last entry head. The queue shows the
       packer the entry behind its head, and an empty row-end head of the
       same row leaves together with it. The plan states the expected rate
       of about 2.80 and the two larger changes that would reach 2.85,
       measured in RTL simulation only.
     - RTL simulation of the change at 32 to 128 columns before layout, and
       the ECO sign-off's goal ``bench_gather_entries_per_reader_cycle_64``
       of at least 2.85
     - closed by release 1.3: its readers merge a row's entries across
       words, and 64-column windows give 2.929 in both levels' sign-off runs
       of the release run (release 1.2: 2.644, release 1.1: 2.411)
   * - R12
     - Each reader's head register is clocked through a clock gate whose
       enable follows ``head_pop``. An ECO that copies only the fan-in cones
       of registers whose D logic changed leaves the gate on the old pop.
       The queue pointers then move past the next request's heads while the
       head register keeps the empty head, which is counted again until the
       request ends early with rows unsent.
     - serious
     - Clock-gate enables are state points when the changed cones are
       chosen, and the patched netlist is proved equal to the changed RTL
       before placement.
     - the cone selection, which compares every state-point input, enables
       of clock gates included, with the signed-off layout's netlist by
       random values and a SAT solver, then ``make eco-slice-logic-equiv``
       before placement, and the ECO sign-off's equiv and rtl checks on the
       final netlist
     - closed: the cone selection lists the head-register clock-gate
       enables of all four readers among its 38 changed points, the patched
       netlist is proved equal before placement, and the equiv and rtl
       checks pass in the release 1.2 sign-off run of the slice
   * - R13
     - With free pops, four rows of one request can end in one cycle, and
       the two-bit count of rows ending wraps to zero. The request never
       sends ``LAST``, and lane alignment then stops every lane until reset.
     - moderate
     - The free pop is not taken. The packer's two places end at most two
       rows a cycle, so no count wraps.
     - bench run ``+test=backpressure``, which holds the gather lanes while
       a four-row request whose rows are all empty is queued behind another
       request, and checks that it gives exactly one beat with ``COUNT`` 0
       and ``LAST`` and that the requests behind it end
     - closed: the backpressure run passes in the release 1.2 sign-off run
       of the slice, and fails on release 1.1's RTL, which ends a held
       request with an empty beat
   * - R14
     - The start database is filled, so with every unchanged cell locked no
       site is free for the new cells, and a repair after the incremental
       route and fill lands on filler with unrouted nets.
     - moderate
     - The ECO's logic step removes fill and decap before the new cells are
       placed. Timing is repaired before the incremental route, threshold
       swaps on the routed layout keep every footprint, and fill comes last.
       The frozen check does not count fill, so only the removed gates are
       listed as exceptions.
     - the ECO sign-off run's placement, routing and frozen checks
     - closed: placement, routing and frozen pass in the release 1.2
       sign-off run of the slice, with 836 cells added, 141 gates removed
       and no start cell moved

Release 1.3 review
~~~~~~~~~~~~~~~~~~

The release 1.3 change, a reader that merges a row's kept entries across
words into heads of up to eight, was reviewed with the requirements, the
plan, and the design's interface, floorplan, reader and packer sources. The
outline step, the spine's wiring room, the merge's data path in the reader's
cycle, the row-end rule and the cell count were found sound. The two faults
below changed the merge as it was first measured.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R15
     - An isolated one-row request of width 1 at ``COL_START`` 0, on a row
       whose first word is fully dense, keeps one entry of word 0 while the
       walk reads words 0 to 4. If every head but a row's last had to carry
       eight entries, that entry would wait for word 4, arrive at edge 18
       and fail the latency limit of 17.
     - serious
     - Heads are merged only while the reader's queue holds a head, judged
       on the registered head and ring counts. With an empty queue a word's
       kept entries are queued at once, as in release 1.2.
     - merge bench case ``width1_dense``, the bench's latency run, and the
       broken copy ``no_r15`` of ``make merge-bench-mutants``
     - closed: ``width1_dense`` gives its entry at edge 14, the model's edge,
       the latency run gives 17 in both levels' sign-off runs of the release
       run, and ``no_r15`` fails nine of the eleven merge cases
   * - R16
     - On a window whose start word keeps five entries, every later head
       leaves a partial of five, and the row's last word (six kept) owes the
       queue a head of eight and a remainder of three in one cycle. With the
       head register full and one free place, one of the two heads would be
       dropped or overwrite a queued one.
     - serious
     - A partial head keeps the credit of the read that opened it, and the
       read slot after a row's last read is left free, so the remainder is
       written in the next cycle.
     - merge bench case ``one_free_place``, which holds the gather lanes
       until the reader's queue is one short of full, checks every entry
       once and fails unless its cover point is reached; the reader checks
       bound into every bench run (credit balance, one push per cycle)
     - closed: ``one_free_place`` passes with its cover point reached once in
       each slice, every entry arriving once (beats 8 8 8 8 8 8 8 3), and
       ``no_issue_hold`` and ``credit_not_kept`` each fail ten of the
       eleven cases

Release 1.4 review
~~~~~~~~~~~~~~~~~~

The release 1.4 plan, power and cell recovery at equal function, was reviewed
with the requirements, the plan and its release 1.4 section, the sign-off
excerpts, the clock-tree, route and settings scripts, the constraints and the
records of the request input window and of release 1.3. The order of the work
(measure, then change), keeping the typical-only memory power out of the
target, the functional guard and the three-attempt rule were found sound.
Each status below names the run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R17
     - The top's own timing sees a slice through its view, so a swap to a
       slower cell there can push a spine path past the slice pin's budget.
     - serious
     - The top keeps every cell on a slice boundary path out of recovery,
       resizes cells on spine paths within the port budget margin before
       detailed routing, and is accepted only on flat timing.
     - ``make check-flat`` on the release layouts, worst margin of each
       slice port group
     - closed: every group keeps at least the smaller of its release 1.3
       margin and 15 ps (``in_*`` setup 13.6 against 0.4, ``out_*`` setup
       28.0 against 27.9; record release-1.4). The top's recovery stage was
       dropped (record top-recovery-1.4)
   * - R18
     - ``test_mode`` and ``scan_en`` are constant in both modes, so a timed
       swap accepts any downsizing on their trees.
     - serious
     - The slice's recovery holds the cells behind those ports, the clock
       network and the registers.
     - the sign-off's electrical check at both levels
     - closed: electrical passes at both levels in the release run
   * - R19
     - Lowering the hold target or touching the request and ready inputs
       spends margins that have no room.
     - serious
     - Hold targets are unchanged. The delay-cell pass leaves the input
       ports to the buffer pass, and the repair on routed wires is release
       1.3's, after a trial that resized the request pads showed the risk.
     - both sign-offs' hold items and ``make check-flat`` at FF
     - partly closed: top setup +4.2 ps (release 1.3: +5.6), whose worst
       path in release 1.4 is ``scan_in[33]`` into an ingest register's scan
       input in ``func`` and not a request input (these keep +8.1 ps), flat hold at
       FF +6.7 and +7.5 ps (+3.5 and +3.6); open: flat func setup at SS
       +9.6 ps on ``req_desc[7]`` against the +10 ps asked of release 1.3's
       +10.4 ps
   * - R20
     - An RTL change that moves the slice's synthesized area out of 7,694 to
       7,894 um2 changes its width and every top pin.
     - serious
     - No RTL change is made in release 1.4.
     - the slice's ``die_area_um2`` goal and the floorplan check
     - closed: 167.616 x 185.76 um, 31,136 um2, synthesis unchanged
   * - R21
     - Hold buffers come at the tree and route stages, so placement or
       global route misjudge the measures.
     - serious
     - Every measure is judged on routed layouts and the top only on the
       slice's final views.
     - records slice-recovery-1.4 and top-recovery-1.4, each with figures
       before and after
     - closed
   * - R22
     - Added cells as a net difference hide churn, and the synthesized count
       differs by source.
     - moderate
     - Placed and synthesized counts come from the project's cell count,
       with the kinds and the removed synthesized cells beside them.
     - ``make cell-count``, ``make added-cells``
     - closed: 269,646 placed and 208,547 synthesized, 61,099 added
   * - R23
     - Parting the stations' clocks from the slices' taps later acts on
       little.
     - moderate
     - The levers taken are the cells used for hold, the scan order and the
       stations' arrival by band.
     - the hold buffers by unit, before and after (``make added-cells``)
     - closed: the top's hold buffers fall from 26,050 to 13,173, the
       ingest registers' from 9,215
   * - R24
     - The release 1.3 records gave no margin per slice port group, and the
       added cells no unit.
     - moderate
     - Flat timing prints each interface's worst margin, and ``make
       added-cells`` counts each added cell by the unit it drives.
     - record power-and-cells-1.3
     - closed

Release 1.5 review
~~~~~~~~~~~~~~~~~~

The release 1.5 plan, spare cells and a metal-programmable revision, was
reviewed with the requirements, the plan and its release 1.5 section, the
flow scripts, the sign-off configurations, the kit's Liberty and LEF and the
release 1.4 record. The spares' area share at the planned reach, the tie
nets' fanout, the GDS writer's repeatability and the pinned thread count were
found sound. One risk could not be shown either way: spares fixed in the
spine could move the top's +4.2 ps setup by more than 2 ps. Each status
below names the run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R25
     - With every spare flop's clock pin tied, some 150 to 280 register clock
       pins are reached by no clock, which fails the sign-off's constrained
       check, and flat timing's register mean would read an unclocked pin.
     - serious
     - One flop a group, a sink of the nearest clock leaf, with D, SI and SE
       tied low. Its clock power counts against the release's power
       allowance.
     - the placed trial of each level, both sign-offs' constrained and
       clocks items, ``make check-flat``
     - closed: the placed trials found every register clocked (record
       spares-trial-1.5); in the release run both sign-offs' constrained and
       clocks items pass, the spare flops sit on 63 slice and 52 top leaves,
       and ``make check-flat`` reports no unclocked pin
   * - R26
     - The scan stitch, the chain check and the slice's power recovery
       gather flops by type, so dont_touch spares stop the stitch or join the
       chains, and recovery clears their dont_touch. DEF carries no
       dont_touch.
     - serious
     - The stitch, the chain check, the recovery and the repairs leave out
       ``spare_*`` by name, recovery restores each cell's own state, and the
       project's check reads dont_touch from the database.
     - the scan shift simulation through every chain, the floorplan and scan
       target check in CI and its bad-input case
     - closed: the chains hold 12,502 flops a slice and 12,063 at the top
       with every spare flop left out, the scan shift passes through every
       chain, and the check fails on a database with group 0 removed
   * - R27
     - The channels run about 140 um past the spine on both sides, and the
       south channel holds the clock trunk, so spares along the spine alone
       leave cells 70 um from the nearest group.
     - moderate
     - Reach is counted over the cells that the level places, and the top's
       groups cover the spine, the AXI corner and every stretch of the
       channels that holds cells, clear of the trunk.
     - the reach figure of each level in the floorplan and scan target check
     - closed: the farthest placed cell lies 18.6 um from a group centre in
       the slice and 28.5 um at the top
   * - R28
     - With one TIELO a group there is no logic one to wire to, so a fix that
       uses a NAND2 as an inverter must spend the group's inverter.
     - moderate
     - Each group holds one TIEHI and one TIELO, and the flop's D, SI and SE
       go to the low one.
     - the group's kinds in the floorplan and scan target check
     - closed: every group holds its 13 cells, a TIEHI and a TIELO among
       them, in the release run's check

Release 1.6 review
~~~~~~~~~~~~~~~~~~

The first release 1.6 plan, a counter wrap flag added by a metal-only ECO
of the top, was reviewed with the requirements, the plan and its release
1.6 section, the register block, event counter, revision cell and clock gate
RTL, the interface document, the spare-cell, placement and clock-tree
scripts of the top, the README and the sign-off command's notes on frozen
checks and ECOs. The wrap rule, a clear winning over a wrap, the resets, the
read path's delay, the revision's move to 0x02, the start's digest
comparison and the hold on the wrap terms were found sound, and no counter is
clock-gated.

The study of the metal-only patch (record eco-1.6-study) then found that no
patch from release 1.5's spares reaches zero slack, and the flag moved to
new base layers of the top (design plan, section Release 1.6 wrap flag).
R31 and R32 are superseded by that change. R29, R30 and R33 describe hazards
of any metal-only ECO, so they now belong to the block's ECO flow, which
starts from release 1.6's routed databases and serves changes after this
release.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R29
     - An incremental route of the routed top moves neighbouring wires and
       the clock trunks, which wire status and dont_touch do not hold. Moved
       wires on M6 and M7 fail the upper-layer freeze, and moved wires on M2
       to M5 go unseen and can shift the request inputs or a clock leaf by
       more than 2 ps.
     - serious
     - The ECO flow routes a patch's nets in a scratch session in which
       every other net is special wiring, on M2 to M5, and splices their
       wiring into the patched database. Every unchanged net must be
       identical on every layer, the rerouted net count must equal the
       patch's, and the changed masks are counted from the layers that
       differ.
     - ECO flow: ``make eco-compare`` (every unchanged net, start against
       ECO) and its bad input, and the frozen check's rerouted net count,
       on the function-neutral trial and on every later ECO
     - closed on release 1.5's top: the trial rerouted 3 nets of 3, left
       54,213 others identical on every layer, changed only V1, M2, V2 and
       M3, passed the frozen check 14 of 14, and the comparison failed on a
       foreign wire moved one track (record eco-1.6-study). Closed on
       release 1.6's start too: 3 nets of 3 rerouted, 52,991 identical,
       V1, M2, V2 and M3 changed, frozen 14 of 14, and the comparison's
       bad input failed again (record release-1.6)
   * - R30
     - A spare flop hangs on its nearest leaf, which can be a clock gate's
       output or an ``axi_clk`` leaf. A flop clocked there sees only some
       ``clk`` edges: an event during a stall is lost, a clear while idle
       is missed, and ``rst_n`` may not reach it.
     - serious
     - An ECO that uses a spare flop takes one whose clock reaches the
       ``clk`` root through buffers and inverters alone, with its leaf
       arrival recorded against that of the register it replaces or
       feeds. The patched netlist is proved equal to the RTL that the ECO
       implements before routing.
     - ECO flow: the spare flop's clock path in the ECO's record, ``make
       eco-patch-equiv``, and the ECO's own clear-while-idle and reset
       cases
     - open until an ECO uses a spare flop. On release 1.5's top two of
       the four flops near the counters reached the root through buffers
       alone (record eco-1.6-study). Release 1.6 places the top's spares
       again, so their clock paths are traced again when one is needed
   * - R31
     - Each counter's D pin takes ``count_enable_q`` and ``clear_pulse_q``
       from ``axi_clk`` registers whose clock arrives 130 ps after the
       counters'. Seven more stages behind them add about 250 ps at SS, and
       a miss after routing cannot be repaired in metal.
     - serious
     - Superseded by the base-layer release. The study found each counter's
       incrementer, not its enable and clear, the latest input of bit 31,
       and none of three budgeted designs reached zero slack. The flag is
       built from the RTL with a registered wrap term in each counter
       (R36).
     - the pre-route budget in record eco-1.6-study
     - superseded: best design -77.2 ps before wires, against a required
       +10 ps (record eco-1.6-study)
   * - R32
     - With the change made in ``rtl/`` and the bench dropped from the lock,
       CI would re-implement release 1.6 from synthesis, a layout that never
       ships, the start would need an older commit, and a weakened release
       1.5 check would pass unseen.
     - serious
     - Superseded by the base-layer release, for the same study. Release
       1.6 ships the re-implemented top, so the change belongs in
       ``rtl/`` and the bench, and the lock holds the bench in its release
       1.6 form. The RTL and bench patches in ``eco/`` and their patched
       copies are retired.
     - ``signoff lock`` and the release 1.6 sign-off of both levels
     - superseded; in the release 1.6 run the lock passed, the slice gave
       SIGNOFF PASS and the top was open on its ``tool:`` DRC rows alone
       (record release-1.6)
   * - R33
     - With its scan input and enable tied low, a spare flop that an ECO
       uses loads D during shift, its value is unknown at capture and can
       reach a scanned register, and no fault in the patch is observable.
     - moderate
     - An ECO stitches each spare flop that it uses into the nearest chain
       of its clock by metal, and the scan shift simulation and chain check
       cover the longer chain.
     - ECO flow: the scan shift simulation and the chain check on the ECO
       database
     - open until an ECO uses a spare flop. Release 1.6's own flops are
       stitched by the flow (R36)

Revised release 1.6 review
~~~~~~~~~~~~~~~~~~~~~~~~~~

The revised plan makes the flag at new base layers of the top, around
release 1.5's slice. It was reviewed with the requirements, the whole plan
and its revised section, the study, the RTL patch, the register block and
event counter, the interface document, the spare-cell and top placement
scripts and the release records. The flag's behaviour was found sound in
both forms: set, hold, a clear against a wrap, each reset alone,
``COUNT_EN`` toggling, the 2:1 read path and scan. The targets below are
those of the design plan, section Release 1.6 wrap flag.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 18 15

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R34
     - Holding every margin within 2 ps of release 1.5 fails by
       construction on a re-implemented top. From release 1.4 to 1.5 top
       hold at SS moved from 45.8 to 42.1 ps (``func``) and from 47.2 to
       41.9 ps (``shift``), the ``req_*`` group from 39.9 to 26.1 ps and
       ``out_*`` setup from 28.0 to 37.6 ps, and two sizings of the
       spine paths in release 1.5 left ``in_*`` at 3.8 and 7.0 ps. A small move of a
       group far inside its budget, or a gain, would fail the release.
     - serious
     - As in releases 1.4 and 1.5, margins above +10 ps must stay at
       +10 ps or more. The four under +10 ps (top setup +6.5, flat
       ``func`` setup +8.1, flat hold at FF +8.2 in ``func`` and +8.6 in
       ``shift``) must stay positive and within 2 ps of release 1.5's or
       better. Each slice port group keeps at least the smaller of its
       release 1.5 margin less 2 ps and 15 ps.
     - both sign-offs' setup and hold items, and ``make check-flat`` with
       each port group
     - closed in the release 1.6 run (record release-1.6): top setup
       +6.7 ps, flat ``func`` setup +16.4 ps, flat hold at FF +8.2 and
       +8.4 ps, every margin above +10 ps in release 1.5 still above it,
       the closest port group ``out_*`` hold at FF 16.0 ps against 15
   * - R35
     - The slices are unchanged, so a 0.5% window (0.63 mW) would fall on
       the top's 29.9 mW alone. Release 1.5's top rebuild moved setup
       repair by -0.69 mW and the clock network by +0.66 mW. Repair back
       at release 1.4's level alone gives 127.28 mW, 0.55% over, before
       the new flops' clock power.
     - moderate
     - Standard-cell power must stay within 1% of release 1.5's
       126.59 mW, the allowance that release 1.5 itself needed, with the
       new flops' share reported.
     - the sign-off's power item on the workload, and ``make
       power-breakdown`` (within 1% of 126.59 mW)
     - closed in the release 1.6 run: 126.27 mW, 0.25% below 126.59 mW;
       the seventeen flops draw 0.029 mW
   * - R36
     - Choosing between the same-cycle OR and registered wrap terms on a
       placed margin misleads. Setup repair first runs at the clock-tree
       stage, and sign-off reads lower than the flow on the request
       inputs, so a placed margin says little about the signed-off one.
       A wrong choice would be found only after a full flow, with a second
       implementation, interface text, unit bench and proof to follow.
     - moderate
     - The registered form is built from the start: one wrap-term flop
       per counter behind one gate, the OR into the flag in the next
       ``clk`` cycle, and the flag's read delay one ``clk`` cycle longer
       than a counter's, stated by edge in the interface document.
     - the sign-off's setup item on the new paths, the unit bench's
       read-delay case and the flag's proof (``make flag-unit-bench``,
       ``make flag-proof``)
     - closed in the release 1.6 run: the flops' D pins keep +56.7 ps of
       setup at SS and +47.6 ps of hold at FF, their Q pins +23.4 ps of
       hold; the unit bench's read delay case and the proof pass
   * - R37
     - Extra spare groups within 30 um of every counter's bit 31 flop
       refer to positions that do not exist when groups are inserted,
       before global placement. The insertion drops groups whose area is
       already covered, and a counter placed outside the rule fails CI
       with no fix short of placing again.
     - moderate
     - Dropped with R38. The top keeps release 1.5's spare plan, placed by
       the same script.
     - the floorplan and scan target check's spare items, as in release
       1.5
     - closed in the release 1.6 run: 64 groups at the top, 1.31% of the
       area, farthest cell 28.1 um, 42 of 42 items of the check
   * - R38
     - Eight extra groups near the counters would be sized to the study's
       second design, whose worst margin was -125.9 ps before wires and
       -520.4 ps at placed loads. The only metal form that avoids the
       same-cycle OR needs sixteen term flops and the flag, seventeen in
       all.
     - moderate
     - No extra groups are added, because denser spares alone would not
       have made the flag in metal. The integration notes state the size
       of fix that the spares serve.
     - the integration notes' spare-cell section
     - closed: the integration notes, section Spare cells and revision,
       give it
