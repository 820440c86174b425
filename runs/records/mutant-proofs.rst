Formal proofs of the surviving mutants
======================================

Runs: ``make -j3 formal-invariants``, ``formal-mutants``, ``formal-controls``
and ``formal-covers`` (``formal/formal.mk``) on the RTL of commit ``9a6d258``,
whose row reader is release 1.3's, with SBY 0.68, Yosys 0.69 with
``read_slang`` and Yices 2.7.0. Every job had a wall budget of 1,200 s and two
threads, three jobs at a time. Wall times below come from that run.

The five survivors of slice run 7 and top run 5 (record
mutant-directed-tests) had each been given to the equivalence checker as a
sequential proof at the slice ports, and each stopped undecided after 1,083
to 1,134 s of a 1,500 s budget. Each survivor is harmless only because of an
invariant of the slice's reachable state, and the checker had to find that
invariant and the relation between the two copies by itself. It holds inputs
constant but takes no other assumption, so the proofs now run as miters in
SymbiYosys instead: the original unit and a mutated copy of it, renamed by
``scripts/mutant_rtl.py --suffix _mutant``, in one harness, from one start
state, with the same inputs.

Method
------

Each invariant is a checker in ``formal/invariants.sv``, bound into the RTL
module whose state it describes, and proved alone by k-induction on a harness
of its unit (``formal/units.sv``) whose other inputs are free. Strengthening
assertions that the induction needed are proved with it. Where a property
depends on a neighbour, the neighbour's side is a contract that is proved on
the neighbour with free inputs and assumed at the unit's inputs, which are
wired to it directly in the slice. The same checker, with ``ASSUME`` set,
constrains the original copy in the mutant proof.

Each miter asserts its outputs equal in every solver step, each output where
its user takes it (bank write data only with its write, pointer bank address
and data only with a pointer write, a reader's row fields only with
``row_load``). It also asserts the relation that the induction needs: every
register equal, except a place that the mutant may change while nothing
reads it.

All runs model both clock edges, with every clock gate as the ICG cell model,
``scan_en`` low, inputs that change only as the clock rises, and a reset at
the first clock edge, from which the checks start. One solver step is half a
clock cycle, and the induction depth is 8 steps.

Invariants
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Checker, bound into
     - Invariant
     - Assumed
     - Wall time
     - Result
   * - ``compactor``
     - ``compactor_invariants``, ``ingest_compactor``
     - Each packed beat starts where the last ended, fits the 40-entry align
       register, brings the words its span fills, ends a row on a word, and
       holds at most 32 entries when it starts on a word
     - nothing
     - 1 s
     - proved
   * - ``stager``
     - ``stager_invariants``, ``write_stager``
     - At most one word unwritten (``pending_q`` at most 1, and only behind a
       word boundary); at most one row queued for its pointer write, waiting
       for no more than the unwritten word
     - compactor contract
     - 2 s
     - proved
   * - ``packer``
     - ``packer_contract``, ``output_packer``
     - Only a valid head is popped
     - nothing
     - 1 s
     - proved
   * - ``reader``
     - ``reader_invariants``, ``row_reader``
     - Credits, words in flight, the partial head, the store and the head
       register add up to 9, so a push never meets a full store
     - packer contract
     - 2 s
     - proved
   * - ``dispatcher``
     - ``dispatcher_invariants``, ``row_dispatcher``
     - A pair's pointer data is used only in the cycle after that pair was
       read, and a pair is never read while it is written
     - nothing
     - 1 s
     - proved
   * - ``dispatch``
     - ``dispatch_contract``, ``row_reader``, on the dispatcher and four
       readers wired as in the slice
     - A reader never has a row waiting when a new row arrives (the
       dispatcher's held count equals the reader's walking, waiting and
       finished rows)
     - reader and dispatcher invariants
     - 7 s
     - proved

Mutant proofs
-------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Miter and relation
     - Invariant used
     - Prover
     - Wall time, before and now
     - Verdict
   * - top 8, ``bank_crossbar.sv:68``, pointer bank 0 enabled in idle cycles
     - ``pointer_miter``: dispatcher, crossbar and pointer bank read
       registers; bank 0's read register may differ except in the cycle after
       a read of pair 0
     - ``dispatcher``
     - sby prove, smtbmc with Yices, k-induction
     - 1,134 s undecided; 118 s
     - equivalent with ``test_mode`` low
   * - top 15, ``clock_gate.sv:9``, slot 5 of reader 2 on the inverted clock
     - ``reader_miter``: a free queue slot may differ
     - ``reader`` (and ``packer``, ``dispatch``)
     - as above
     - 1,083 s undecided; 181 s
     - equivalent
   * - top 95, ``write_stager.sv:148``, ``span_mask[1][25]`` stuck at 1
     - ``stager_miter``: ring entry 1 of slots 3 and 7 may differ outside a
       word being written, the word left unwritten and the filled part of the
       partial word
     - ``stager`` (and ``compactor``)
     - as above
     - 1,116 s undecided; 92 s
     - equivalent
   * - slice 0, ``write_stager.sv:274``, slot 3 keeps its wait count
     - ``stager_miter``: slot 3's wait count may differ while slot 3 holds no
       row
     - ``stager`` (and ``compactor``)
     - as above
     - 1,114 s undecided; 71 s
     - equivalent
   * - top 103, ``row_reader.sv:113``, ``wait_valid_q`` stuck at 0 in reader 0
     - ``reader_miter``: no difference
     - ``dispatch`` (and ``reader``, ``dispatcher``)
     - as above
     - 1,123 s undecided; 194 s
     - equivalent

Each run ends as the top 95 run does:

.. code-block:: text

   engine_0.induction: ##   0:00:21  Temporal induction successful.
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

Top 8 holds only in functional operation. With ``test_mode`` raised during
traffic the checker's counterexample of 285 s still stands (record
mutant-directed-tests, section Top 8 in test mode): the dispatcher then takes
the word left in bank 0's read register. What the slice sends while
``test_mode`` is high is not specified, so no bench test follows from it, and
top 8 stays listed with that reason.

Checks seen to fail
-------------------

Every run was also given a fault it is there to find (``formal-controls``):
each invariant proof a broken copy of its module, and each miter a mutant at
the same place that changes the outputs, with only the outputs compared. The
faults are the ``control_*`` entries of the mutant table. All eleven ended in
a counterexample, in bounded model checking to 24 steps.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Failed assertion, step
   * - ``compactor``
     - a row end leaves the fill inside a word
     - ``entry_follows_count``, 7
   * - ``stager``
     - three bank writes a cycle
     - ``unwritten_word_behind_fill``, 7
   * - ``packer``
     - heads picked without their valid
     - ``pop_only_valid_head``, 0
   * - ``reader``
     - one credit too many after reset
     - ``credits_cover_places``, 1
   * - ``dispatcher``
     - a pair read while it is written
     - ``read_only_unwritten_pair``, 1
   * - ``dispatch``
     - a third row sent to a reader
     - ``load_to_reader_with_room``, 11
   * - top 8 miter
     - pointer bank 0 never enabled
     - ``rows_loaded_match``, 3
   * - top 15 miter
     - read word register on the inverted clock
     - ``head_outputs_match``, 9
   * - top 95 miter
     - ``span_mask[1][25]`` stuck at 0
     - ``bank_writes_match``, 5
   * - slice 0 miter
     - a row queued in slot 3 waits for one word more
     - ``pointer_writes_match``, 13
   * - top 103 miter
     - a row sent to a walking reader is dropped
     - ``walk_outputs_match``, 7

``formal-covers`` then shows, under the same assumptions, that each mutant
does act (cover mode, 24 steps). Top 8, 95 and slice 0 make their state
differ from the original at steps 3, 3 and 5. Top 15 takes a new entry into
slot 5 at a falling edge while the original still holds the old one, at step
20. Top 103 acts only on a row sent while one waits, which its invariant
rules out, so the nearest case was covered instead: a row sent to a reader in
the cycle its walk ends, at step 3.

Running it again
----------------

``make formal-mutant PLACE=FILE:LINE`` proves the table entry of
``scripts/mutant_rtl.py`` at that place, and ``EDIT_AT``, ``EDIT_TEXT``,
``EDIT_TO`` and ``MITER`` give a mutant by its line and text change instead.
A later sign-off's survivor gets a table entry with its place and edit. Its
miter's relation holds every register equal, so a survivor that leaves a
difference behind also needs a clause in that miter. As a check of this path,
top 103's change made in every reader by ``EDIT_AT=rtl/row_reader.sv:116``
was proved equivalent in 244 s.

What the proofs rest on
-----------------------

* The harnesses. Each unit is cut at its ports, whose inputs are free apart
  from the contracts above. In the slice the units take separate registered
  copies of the reset, which agree from the first clock edge, and each
  harness gives them one reset.
* One start state for both copies, as a bench run of either design would
  have. The equivalence checker's job had let each copy power up alone.
* Inputs that change only as the clock rises, and no delays.
* ``scan_en`` low in every run, and ``test_mode`` low for top 8.
* For top 8, the pointer banks' contents left free: a read gives any word,
  the same on both sides for one address in one cycle. For top 95 and slice
  0, value banks that ignore the write data without a write and the address
  without an enable, as the SRAM model does.
* The reader of release 1.3. The survivors' numbers come from sign-off runs
  on release 1.2's reader, and the edits of top 15 and top 103 still match
  the new one, where top 103's line is now 116.

The formal runs are not part of ``make ci``.

Survivors of the release 1.3 sign-off runs
------------------------------------------

The sign-off runs of the release 1.3 layouts (development runs of the current
layouts, and the release run, record release-1.3) leave these survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Settled by
   * - slice 108 (control)
     - ``output_packer.sv:92``, ``second_found`` forced low where
       ``first_found`` is low
     - ``make mutant-equiv`` (entry ``slice108``): equivalent in 17 s,
       because ``second_found`` can rise only once ``first_found`` is high
   * - top 8
     - ``bank_crossbar.sv:68``
     - the miter ``top8`` above, with ``test_mode`` low
   * - top 15
     - ``clock_gate.sv:9``
     - the miter ``top15`` above
   * - top 94 (control)
     - ``write_stager.sv:148``, ``span_mask[153]``
     - the miter ``top95`` above, the same edit
   * - top 96 (control)
     - ``row_reader.sv:334``, ``merge_mode`` stuck at 0 in one reader of
       ``u_slice3``
     - not equivalent: the reader only stops merging, which the locked
       bench cannot tell from the rate it sums over all readers. The merge
       bench's broken copy ``no_merge_one_reader`` makes the same change and
       fails seven of its eleven cases (record reader-merge)
   * - top 105 (control)
     - ``row_reader.sv:116``, ``wait_valid_q``
     - the miter ``top103`` above, the same edit

Slice 0 (``write_stager.sv:274``) no longer survives: the sign-off's own
equivalence step proves it equivalent. A second run of ``make -j3
formal-invariants formal-mutants`` on commit ``8564cc7`` gave the same
verdicts, all six invariants and all five miters proved, the miters in 68 to
241 s.

Survivors of the release 1.7 mutant check
-----------------------------------------

The slice's mutant check on the release 1.7 RTL (commit ``3a9eb8f``, whose
slice RTL later commits leave unchanged) left four survivors. The check's own
equivalence step had stopped on each of them at its limit of eight time
frames:

.. code-block:: text

   No output failed in 7 frames.  Time =     0.07 sec
   Reached limit on the number of timeframes (8).

Each survivor then went to the miter of its unit, with ``make -j2
formal-mutants formal-controls formal-covers`` and ``FORMAL_BUDGET_S=600``
on the harnesses of commit ``b42bdc2`` (SBY 0.68, Yosys 0.69, Yices 2.7.0,
ABC 1.01). Two are equivalent. The other
two change the outputs of their unit, and ``formal-mutants`` now runs them as
bounded checks that must find the difference (list ``FORMAL_DISTINCT``).
Steps are half clock cycles, counted from the reset at step 0.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change (entry of ``scripts/mutant_rtl.py``)
     - Run
     - Wall time
     - Result
   * - slice 0
     - ``write_stager.sv:275``, queue slot 3 keeps its wait count where it
       would be cleared (``slice0``, the change of the earlier slice 0)
     - stager miter, k-induction, 8 steps
     - 66 s
     - equivalent
   * - slice 1
     - ``row_dispatcher.sv:279``, bit 4 of ``slot_release`` stuck at 0 as a
       waiting request becomes the candidate (``slice1``)
     - pointer miter, outputs only, bounded to 24 steps with ABC's bmc3
     - 78 s
     - outputs differ at step 9 (``rows_loaded_match``)
   * - slice 13
     - ``row_reader.sv:340``, ``merge_mode`` inverted in the idle push of
       reader 2 (``slice13``)
     - reader miter, outputs only, as slice 1
     - 50 s
     - outputs differ at step 13 (``head_outputs_match``)
   * - slice 109 (control)
     - ``output_packer.sv:92``, ``second_found`` forced low where
       ``first_found`` is low (``slice108``, the change of release 1.3's
       slice 108)
     - packer miter, k-induction, 8 steps
     - 64 s
     - equivalent

Slice 1 adds 16 rows too few to ``pending_q`` when a request whose release
count has bit 4 set becomes the candidate from a request slot. In the
counterexample the mutated dispatcher then sends a row to a reader that the
original still holds back as incomplete. The pointer miter leaves the
stager's outputs free (``complete_rows``, ``oldest_row`` and
``release_settled``), so the trace is not one that the slice can produce as
it stands. Read from the RTL, the slice fares worse: the stager settles the
full release count, so once every release has been applied ``pending_q``
stands 16 below zero, the window's complete count is negative and no later
row is sent until ``rst_n``. The first run of this miter, with smtbmc and
Yices, reached step 8 and stopped at its 600 s budget without an answer,
and the bounded checks moved to bmc3 for that reason.

In a cycle without a new word, slice 13 queues the reader's held entries
while a head waits, and keeps them while the queue is empty. In the counterexample a word of seven entries
becomes the head and the next word's entries are held. As the packer pops
the head, the mutated reader queues the held entries at once, while the
original queues them a cycle later, so ``head_valid`` differs. The merge
bench of the testbench already finds this change. On a copy of the RTL with
reader 2 of every slice mutated, four of its eleven cases fail (``make
merge-bench``, 11 passed on the RTL as written):

.. code-block:: text

   slice13 bank_conflict          fail   1 s  CHECK FAIL merge_rule_push
   slice13 random:1               fail   0 s  CHECK FAIL merge_rule_push
   slice13 random:2               fail   1 s  CHECK FAIL merge_rule_push
   slice13 random:3               fail   0 s  CHECK FAIL merge_rule_push

The sign-off's mutant check runs the main bench alone, so the mutant
survives there as top 96 did.

Slice 109 cannot change anything, because ``second_found`` rises only once
``first_found`` is high. The check mutates the multiplexer of one pass of
the loop, and the entry forces the value low in every pass. Either way each
forced value is already low in the original, so the proof of the entry
covers the single pass too, though that single pass was not proved on its
own. The packer had no miter, so ``formal/packer_miter.sv`` was added. It
holds every packer register equal and compares every output.

The miters changed with these runs:

* The pointer miter takes the dispatcher of the mutated side from the
  mutated copy too, where both sides had used the original. Top 8 was proved
  again (121 s).
* The reader miter compares the head's fields only while the head is valid,
  and its entries only up to its count, which is what the packer takes. A
  reset cycle can load the head register from the start state while the
  head is not valid, and the first slice 13 run failed on that at step 1.
* ``formal/proof.sby.in`` takes its engine from the run, smtbmc with Yices
  unless a rule names another.

.. list-table::
   :header-rows: 1

   * - Target
     - Before (commit ``7e0f9f9``)
     - Now
   * - ``formal-invariants``
     - 6 of 6 proved
     - 6 of 6 proved
   * - ``formal-mutants``
     - 5 of 5 equivalent
     - 6 of 6 equivalent, and 2 of 2 distinct with outputs that differ
   * - ``formal-controls``
     - 11 of 11 counterexamples
     - 12 of 12 counterexamples
   * - ``formal-covers``
     - 5 of 5 reached
     - 6 of 6 reached

The new control ``control_slice108`` forces ``second_found`` high in the same
branch, and the packer miter finds it at step 3 (``head_pops_match``). The
new cover shows the packer take two heads in one beat, after the branch of
slice 109 has run.

Not checked: neither counterexample was replayed in the slice or in the
main bench, and the stall that slice 1 causes in the slice is read from the
RTL, not run.
