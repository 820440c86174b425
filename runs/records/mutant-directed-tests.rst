Directed tests for the surviving mutants
========================================

Runs: the mutant draws of the last whole sign-off runs (slice run 7, top run
5), each survivor repeated from the sign-off's own mutant netlist with its
``+signoff_mutant`` number, and then ``signoff run`` on both levels with
``--only design,bench,coverage,mutants`` on the working tree with the new
tests. The mutants keep their numbers from the sign-off's ``mutants.csv``.

Top run 5 left six survivors and slice run 7 three. Each was first read in
the RTL and then run through the twelve bench runs with a port digest, a
copy of the bench kept outside the repository that folds every output of
the design (``out_data``, ``out_valid``, ``in_ready``, ``req_ready``,
``div_phase`` and the AXI outputs) into one 64-bit value on every ``clk``
edge. Three mutants changed the digest or can act only in test mode, and got
a test. Six give the design's digest in every run, with the new tests too,
on all 116,192 edges of the top's runs and 118,169 of the slice's, and the
RTL shows why no input can tell them apart. They stay survivors with the
reasons below, since the design is not changed to remove a mutant.

New tests
---------

Test mode (``+test=registers``, last phase). With the core idle, the bench
raises ``test_mode`` in a ``clk`` cycle that ends on an ``axi_clk`` edge, where
both inputs of the clock mux are low, and reads ``ID``, ``CTRL`` and ``CONFIG``
while ``clk`` clocks the AXI port. Each read must be answered on the second
``clk`` edge after its address is taken. The AXI outputs are sampled a quarter
period after every rising and every falling edge, and a value after a falling
edge must be the one after the rising edge before it. The phase saw 9 output
changes, all after rising edges. ``test_mode`` then falls the same way and
the AXI port goes on with the normal checks.

Two-row windows in one bank (``+test=latency``, last phase). Each of 32
rounds plans a full row, a row that moves the next one to a chosen value
bank, and two rows of eight full words, so that both window rows start in
that bank. A one-row request over the full row walks every bank on one
reader and leaves each bank's rotating priority with the reader after it.
The two-row window then goes, by the dispatcher's strict rotation, to that
reader and the one after it, both ask for the chosen bank in the same cycle,
window row 0 wins it, and the first beat with entries must carry window row
0 only. The rounds cover every bank with four successive reader pairs, so
every pair of neighbouring readers, 128 lane answers in all.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test
     - Result on the mutant
   * - top 13, ``rtl/clock_mux.sv:18``, clock inverted at pin A1 of
       ``u_axi_clock_mux.u_mux``
     - With ``test_mode`` high the AXI domain runs on the falling edge of
       ``clk``. In functional mode the pin is masked by ``test_mode`` low.
     - test mode
     - ``BENCH FAIL registers edge 3533: AXI outputs went from
       0x1880000000c to 0x1800000000c after a falling clk edge in test mode``
   * - top 110, ``rtl/row_dispatcher.sv:290``, ``u_slice3.u_dispatcher.turn_q[0]``
       stuck at 0
     - The dispatcher's turn takes readers 0 and 2 only, so the next row
       after a one-row request goes to the same reader, not the next one.
       Every entry still arrives, in another order and at other times.
     - two-row windows in one bank
     - ``BENCH FAIL latency edge 50169: lane 3 request 1593: first beat
       carries window row 1, but the reader of window row 0 holds the bank's
       priority``
   * - slice 2, ``rtl/bank_arbiter.sv:40``, ``u_arbiter.any_grant[2]`` stuck
       at 0 in the priority update
     - The priority of value bank 2 stays at reader 0, so readers 3 and 0 meeting
       on it are granted in the wrong order.
     - two-row windows in one bank
     - ``BENCH FAIL latency edge 52547: lane 0 request 1635: first beat
       carries window row 1, but the reader of window row 0 holds the bank's
       priority``

Survivors that no test can see
------------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no port shows it
   * - top 8, ``rtl/bank_crossbar.sv:68``, ``pointer_write[0]`` stuck at 1 in
       the chip enable of pointer pair 0 (``u_slice3``)
     - The pair-0 pointer banks also read, outside test mode, in cycles when
       the dispatcher neither reads nor writes them.
     - The dispatcher uses a pair's read data only in the cycle after it read
       that pair (``s1_valid_q`` is set by that read), so every extra read
       lands after the data it would replace has been used.
   * - top 15, ``rtl/clock_gate.sv:9``, clock inverted at pin CLK of
       ``u_slice1.g_reader[2].u_reader.g_store[5].u_gate_store.u_icg``
     - Queue slot 5 of that reader is written on the falling edge in the
       middle of the push cycle instead of the next rising edge, with the same
       data.
     - The slot differs only if the head register loads it on the edge after
       a push into it, which needs a full store. A reader holds 9 credits for
       its head register and 8 slots and takes one at each bank request, so a
       push never meets a full store.
   * - top 95, ``rtl/write_stager.sv:148``, ``span_mask[153]`` stuck at 1
       (``u_slice2``), which the netlist shows is ``span_mask[1][25]`` on the
       path that does not rotate by two words
     - Entry 1 of staging slot 3 (beat's first word 0 or 1) or slot 7 (first
       word 4 or 5) is written in every cycle with the aligned beat's entry at
       that place, or zero beyond the beat.
     - That slot lies two or three words ahead of the beat's first word. It
       holds either the beat's own entry, the same value, or a word that was
       written to its bank on the ring's previous pass and that later beats
       fill again before it is written. The stager never holds more than one
       word unwritten, because a beat brings at most four words, five only at
       the end of a row whose earlier beats brought fewer, and four are
       written a cycle.
   * - top 103, ``rtl/row_reader.sv:113``, ``wait_valid_q`` stuck at 0 in
       ``wait_valid_q && row_load`` (``u_slice3``, reader 0)
     - A reader that ends its walk with a row waiting and takes a new row in
       the same cycle would drop the new row.
     - The dispatcher gives a reader a row only while it holds at most one,
       counting a row until the cycle after its walk ends, so a reader never
       has a row waiting when a new one arrives.
   * - slice 0, ``rtl/write_stager.sv:274``, the decremented
       ``queue_wait_q`` stuck at 0
     - A queued row that waits for more words than are written in a cycle
       would count as complete at once.
     - With at most one word unwritten (top 95), a queued row waits for at
       most one word, and the next cycle writes it. Slice run 7's coverage
       reached this arm only in the two resets runs (872 and 28 times), on
       free slots that hold a random start value, and a push sets a slot's
       count before it is read.
   * - slice 107, ``rtl/output_packer.sv:91``, ``second_found`` stuck at 0 after
       ``if (!first_found)``
     - None. Within the loop ``second_found`` can be set only once
       ``first_found`` is, so it is already 0 there.
     - The new slice run's own proof now calls it equivalent. A Yosys
       equivalence proof of ``output_packer`` with ``second_found`` cleared in
       every pass of the loop, run outside the repository, ended with
       ``Equivalence successfully proven!``, and the same proof with
       ``second_found`` never set failed.

Scores
------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, before
     - Mutants caught, after
     - Lines and branches
     - Bench, all runs
   * - ``csr_slice``
     - 28 of 30, 19 of 20 in control (run 7)
     - 29 of 30, 20 of 20 in control
     - 100%, 100%
     - 8.6 s (6.7 s before)
   * - ``csr_indexer``
     - 27 of 30, 17 of 20 in control (run 5)
     - 28 of 30, 18 of 20 in control
     - 100%, 100%
     - 9.5 s (7.4 s before)

Both runs drew the same mutants as before and set the same ones aside by rule
(slice 8, top 9, 17 and 106). The slice run replaced slice 107, which its proof
now decides, by slice 111, and the bench catches that one. The slice's only
survivor is slice 0. The top's
survivors are top 8 and 15 and, in control, top 95 and 103, all of them in the
table above, so no new survivor appeared. The runs print
``bench_gather_entries_per_reader_cycle`` 3.129 and
``bench_first_entry_latency_cycles`` 17 as before.

A copy of the bench on the RTL with counters inside the slices, kept outside
the repository, read the conditions that the reasons rest on over the twelve
runs (118,169 edges) at all four slices:

.. code-block:: text

   max pending_q 1, queued rows waiting past the write count 0, pushes into a
   full store 0, finish with a waiting row and a load 0, pointer data used
   without a read 0

Not checked
-----------

The digest and the counters cover the twelve bench runs only, and beyond
them the reasons rest on reading the RTL. No formal proof was made of top 8,
15, 95 and 103 or of slice 0, which depend on the state that the rest of the
slice allows. The new phases were not run on the netlists (the sign-off's
gatesim check), and ``make bench`` passed all twelve runs on the RTL.
