Top power and cell recovery, release 1.4
========================================

Release 1.3's top placed 64,724 cells on 32,168 synthesized, and 26,050 of
the 32,556 added cells were hold buffers: 18,531 BUFx2 and 7,402 BUFx4, all
RVT, because the top's repairs were kept off the kit's weak cells, the delay
cells among them. The measurement record (power-and-cells-1.3) puts 9,215 of
them at the ingest registers' D pins, behind the ``in_*`` ports, and about
9,600 on scan inputs between spine registers. They drew 5.77 mW of the top's
32.82 mW on the workload. This record follows the measures taken on the top,
in the order they were tried. Each trial is a full top flow at 8 threads from
placement or the clock tree, judged on the routed layout by the flow's final
report, ``make added-cells``, ``make check-flat``, ``make check-clock`` and,
where noted, ``signoff run signoff/csr_indexer.toml --only
slack,electrical,power``. The first trials ran on release 1.3's slice views,
the later ones on release 1.4's.

Delay cells for hold
--------------------

An HB4xp67 gives about 44 ps at the fast corner where a BUFx2 gives 18, and
switches a third of the energy (0.06 against 0.17 fJ a transition at TT in
the kit's Liberty). Its delay grows about 2.0 times from FF to SS, a BUFx2's
1.8 times, so a delay cell costs a little more setup for each ps of hold.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Trial
     - Placed
     - Hold cells
     - Result
   * - Release 1.3 (release run)
     - 64,724
     - 26,050
     - sign-off setup +5.6 ps, hold +12.1 ps at FF, 32.82 mW
   * - HB1 to HB4 in every hold repair
     - 59,729
     - 
     - flow setup -54.6 ps: the shift repair at the AXI inputs stacked HB4
       cells on ``axi_awvalid``; dropped
   * - HB1 to HB4 in the general repairs only
     - 60,089
     - 21,047
     - flow setup +2.7 ps; the repair still took BUFx2 first, the smallest
       cell it may use
   * - HB3 and HB4 alone in the general repairs
     - 55,099
     - 16,421
     - sign-off setup -7.1 ps on ``in_data[350]``: an HB3 behind the port's
       long wire took 151 ps at SS; dropped as such
   * - First pass with delay cells keeping 12 ps of setup, second pass with
       buffers, input ports left to the second pass
     - 59,918
     - 21,243
     - sign-off setup +3.1 ps, hold +13.6 ps at FF, 31.00 mW; kept

Two faults showed on the way. Barring the two smallest buffers during the
repair on routed wires also made it size the request inputs' SLVT pads up
to RVT BUFx4, and a first pass that left hold misses handed them to the
AXI inputs' shift repair, whose buffers are kept as placed and so stayed on
the request paths past the step that takes hold buffers off them. Both
moved the request inputs off release 1.3's treatment (design review R19),
so the repair on routed wires is as in release 1.3 and a second pass with
buffers follows the delay cells.

Scan chains by clock leaf
-------------------------

The slice's re-order of its scan chains after the tree (record
slice-recovery-1.4) was extended to the top's four chains, which run north
and back south. On release 1.4's slice it took the top from 59,918 to 51,271
placed cells and its hold cells from 21,243 to 12,820. Flat timing then
showed two slice port groups under their release 1.3 floors: ``out_ready``
setup at 4.6 ps against the 15 ps the release asks, and ``out_data`` hold
at FF at 10.2 ps against 13.1. Sign-off hold at FF was +9.9 ps.

Clock arrivals and the slice budgets
------------------------------------

Release 1.4's slice view puts its latest register 9 ps later than release
1.3's (215.1 to 271.5 ps behind its pin, against 213.0 to 262.5), so the top
tree, aimed at the far slices' latest register, moved the slices' mean and
every spine band 9 ps earlier. The slices' aim was moved 9 ps later (623 ps),
which puts the ingest, request and gather port means back at 617.5, 605.6
and 609.6 ps (release 1.3: 618.4, 607.7, 608.7).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial, release 1.4 slice
     - ``out_ready`` setup
     - ``out_*`` hold, FF
     - flat func setup, SS
   * - Scan re-order
     - 4.6
     - 10.2
     - 12.2
   * - Station bands 6 ps before the slices' mean
     - 17.2
     - 10.6
     - 7.9
   * - Plus an HB1 at station registers behind slice outputs
     - 28.8
     - 19.3
     - 4.7
   * - Plus the slices' aim at 623 ps
     - 5.5
     - 18.3
     - 8.2
   * - Plus cell sizing on spine paths near a slice input budget
     - 28.0
     - 18.3
     - 9.6

The output pads count a slice's mean register at the fast corner from its
pin's late arrival and the middle of the view's register window, which read
9 ps earlier than flat timing on the first trial (1,284 pads, flat margin
24.3 ps); 7 ps of it is added back, and the kept layout has 117 pads. The
sizing step before detailed routing may change a cell's size as well as its
flavour, which the final stage's budget ECO cannot: on ``u_slice2/out_ready``
it took the spine side from 239.2 to 218.7 ps of 240.

Kept layout (release 1.4 slice, last trial): 51,590 placed cells, 13,173
hold cells; sign-off slack and electrical pass with setup +4.2 ps at SS
and hold +11.2 ps at FF in func, +12.4 ps in shift; standard-cell power
29.16 mW; flat timing 4 of 4 with every port group inside its floor. Flat
func setup at SS is +9.6 ps on ``req_desc[7]``, 0.4 ps under the +10 ps that
release 1.4 asks of a margin that was +10.4 ps in release 1.3.

Dropped
-------

- Smaller leaves behind the stations' clock gates. The 511 leaves there are
  SLVT BUFx12f and drew 3.45 mW in release 1.3. Neither an LVT buffer list
  and root for those trees nor ``-sink_clustering_buffer BUFx8_ASAP7_75t_L``
  changed them (545 SLVT BUFx12f leaves each time), and holding the tree's
  buffers against later sizing stopped the final stage's hold ECO on a clock
  buffer (ODB-0368).
- Recovery after routing at the top, by OpenROAD's ``repair_timing
  -recover_power`` with the slice boundary paths, the request and ready
  inputs, the clock network, the registers and the ``test_mode`` and
  ``scan_en`` trees held. Allowed to move cells it swapped 2,069 and left
  1,369 shorts in the extraction (RCX-0577); held to same-footprint swaps
  without moves, pin swaps or buffering it swapped none. Leakage, which a
  flavour swap saves, is 0.07 mW of the top's power at TT.

Not checked here: the full sign-off of these trials (drc, lvs, routing),
which the release run gives for the kept layout.
