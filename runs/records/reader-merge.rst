Reader merge: heads of up to eight entries
==========================================

Release 1.2 gives 2.644 entries per reader-cycle on 64-column windows in its
sign-off bench, against the goal of 2.85, because a beat takes at most two
queue heads and a head carries about 6.3 entries at that width (record
slice-eco-packer). Release 1.3 lets each reader merge the kept entries of
consecutive words of a row into heads of up to eight, and it is built from
the RTL at both levels. The rule is in the interface, section Gather output,
and the merge stage and its credits in the plan, section Output packer.

Simulation before layout
------------------------

The rates come from ``make gather-rates`` (the locked bench's ``workload``
run at each ``+narrow_width``, seed 1, and the 64-column phase at seeds 2 and
3) on commit ``4583c01``:

.. code-block:: text

   32 columns, seed 1: 2.365 (main phase 3.237)
   48 columns, seed 1: 2.733 (main phase 3.237)
   64 columns, seed 1: 2.942 (main phase 3.237)
   96 columns, seed 1: 3.107 (main phase 3.237)
   128 columns, seed 1: 3.222 (main phase 3.237)
   64 columns, seed 2: 2.933 (main phase 3.211)
   64 columns, seed 3: 2.923 (main phase 3.221)

.. list-table::
   :header-rows: 1

   * - Columns
     - Release 1.2
     - Release 1.3
   * - 32
     - 2.113
     - 2.365
   * - 48
     - 2.461
     - 2.733
   * - 64
     - 2.616
     - 2.942
   * - 96
     - 2.909
     - 3.107
   * - 128
     - 3.053
     - 3.222
   * - Main figure
     - 3.160
     - 3.237
   * - First-entry latency
     - 17
     - 17

All twelve runs of the locked bench pass. The sign-off's bench, built in
Verilator, gives 3.227 and 2.929 with latency 17 on the same RTL (slice
sign-off run of commit ``4583c01``, development).

The first form of the RTL (commit ``1e1b98c``) judged the merge on the head
register alone. In the cycle after an empty row-end head leaves together with
its entry head, the head register is empty while the ring still holds heads,
and a word arriving then was queued at once. No entry was lost, but the
merge bench's ``merge_decision`` check failed on its three random seeds. The
merge is now judged on the registered head and ring counts, which raised the
64-column rate from 2.913 to 2.942 and the main figure from 3.218 to 3.237.

Two copies of the RTL outside the repository give what the R15 and R16 rules
cost. Merging also with an empty queue gives 2.392 at 32 columns, 2.926 at 64
and 3.237 on the main figure, and fails the latency run by one edge. Leaving
the slot after a last read free only when the word really owes two heads, a
form that needs the word's kept count before the bank request, gives 2.495 at
32 columns, 2.916 at 64 and 3.237. Both costs are within the seed-to-seed
spread at 64 columns and above. The free slot costs about 0.13 at 32 columns.

Merge bench
-----------

``make merge-bench`` runs the eleven cases of ``tb/csr_merge_tb.sv`` in the
simulator, with ``tb/reader_checks.sv`` bound into every reader, in about
4 s. All pass on commit ``4583c01``:

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
   * - ``width1_dense``
     - A width-1 request at ``COL_START`` 0 on a dense row gives its entry
       at edge 14, the latency model's edge, and the beats 1 and 0 with
       ``LAST`` (R15)
   * - ``one_free_place``
     - With the gather lanes held until reader 0 holds eight heads and a
       partial of five, the last word's full head and remainder of three
       both arrive, beats 8 8 8 8 8 8 8 3; the cover point is reached once
       in each slice (R16)
   * - ``one_entry_row``, ``head_boundary``, ``empty_row``
     - Rows of one entry, rows that end on a head boundary (4+8+4 gives 8
       and 8) and rows with none, each with exactly one ``LAST``
   * - ``four_rows_same_cycle``
     - All four rows of a request end in one cycle, three times
   * - ``bank_conflict``
     - A merging reader stalled by another reader's bank read
   * - ``reset_mid_merge``
     - Reset while every reader holds a partial head, none left after, and
       the first requests after reset served correctly
   * - ``random`` seeds 1 to 3
     - Several readers busy, random ``out_ready``

The sign-off's bench check refuses a bench that reaches inside the design,
so the bound checks run in the merge bench only, not in the sign-off's
twelve runs.

``make merge-bench-mutants`` applies 26 broken edits to copies of the RTL
(among them no R15 rule, the merge judged on the head register alone, the
remainder dropped, no free slot after a last read, a partial head that keeps
no credit, one that survives reset, and one reader of one slice that never
merges, as the top sign-off's surviving mutant 96) and runs every case on
each. Every copy fails at least one case: ``no_r15`` nine of the eleven,
``no_issue_hold`` and ``credit_not_kept`` ten, ``no_merge_one_reader`` seven. Two of the bench's checks, on a missing
request and an unknown port value, fail on no broken copy.
