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
     - Sequential proof at the slice ports
   * - top 8, ``rtl/bank_crossbar.sv:68``, ``pointer_write[0]`` stuck at 1 in
       the chip enable of pointer bank 0, word A of pair 0 (``u_slice3``)
     - Pointer bank 0 also reads, outside test mode, in cycles when the
       dispatcher neither reads nor writes pair 0.
     - The dispatcher uses a pair's read data only in the cycle after it read
       that pair (``s1_valid_q`` is set by that read), so every extra read
       lands after the data it would replace has been used. This holds only
       while ``test_mode`` is low.
     - Counterexample with ``test_mode`` raised during traffic (``top8/proof``,
       285 s). Undecided with ``test_mode`` held low (``top8/functional``,
       1134 s of a 1500 s budget).
   * - top 15, ``rtl/clock_gate.sv:9``, clock inverted at pin CLK of
       ``u_slice1.g_reader[2].u_reader.g_store[5].u_gate_store.u_icg``
     - Queue slot 5 of that reader is written on the falling edge in the
       middle of the push cycle instead of the next rising edge, with the same
       data.
     - The slot differs only if the head register loads it on the edge after
       a push into it, which needs a full store. A reader holds 9 credits for
       its head register and 8 slots and takes one at each bank request, so a
       push never meets a full store.
     - Undecided (``top15/proof``, 1083 s of a 1500 s budget).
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
     - Undecided (``top95/proof``, 1116 s of a 1500 s budget).
   * - top 103, ``rtl/row_reader.sv:113``, ``wait_valid_q`` stuck at 0 in
       ``wait_valid_q && row_load`` (``u_slice3``, reader 0)
     - A reader that ends its walk with a row waiting and takes a new row in
       the same cycle would drop the new row.
     - The dispatcher gives a reader a row only while it holds at most one,
       counting a row until the cycle after its walk ends, so a reader never
       has a row waiting when a new one arrives.
     - Undecided (``top103/proof``, 1123 s of a 1500 s budget).
   * - slice 0, ``rtl/write_stager.sv:274``, the arm after the decrement
       of ``queue_wait_q`` stuck off, in queue slot 3 only
     - Slot 3 keeps its wait count in a cycle where the count would be
       cleared (``queue_wait_q[3] <= 4'd0``), so a queued row in that slot
       that is not yet at the head of the queue could wait for words that
       were already written.
     - With at most one word unwritten (top 95), a queued row waits for at
       most one word, and the next cycle writes it. Slice run 7's coverage
       reached this arm only in the two resets runs (872 and 28 times), on
       free slots that hold a random start value, and a push sets a slot's
       count before it is read.
     - Undecided (``slice0/proof``, 1114 s of a 1500 s budget).
   * - slice 107, ``rtl/output_packer.sv:91``, ``second_found`` stuck at 0 after
       ``if (!first_found)``
     - None. Within the loop ``second_found`` can be set only once
       ``first_found`` is, so it is already 0 there.
     - The new slice run's own proof now calls it equivalent. A Yosys
       equivalence proof of ``output_packer`` with ``second_found`` cleared in
       every pass of the loop, run outside the repository, ended with
       ``Equivalence successfully proven!``, and the same proof with
       ``second_found`` never set failed.
     - Not run again. The sign-off's own proof replaced it.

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

Sequential equivalence proofs
-----------------------------

Each survivor was then given to the equivalence checker as a sequential
proof at the ports of ``csr_slice``. A proof there also covers the top,
because every top survivor lies inside one slice. ``make mutant-equiv``
(``tools/mutant_equiv.mk``) writes a copy of the slice RTL with the mutant
(``scripts/mutant_rtl.py``, which never touches ``rtl/``), synthesizes the
frozen slice once, and compares each mutated copy with that netlist from
reset. A first proof holds the netlist equal to the frozen RTL under the same
job, so an answer on a pair is an answer on the mutated against the frozen
RTL. The job holds ``rst_n`` low for 16 cycles, the minimum reset length, and
``scan_en`` at 0, as the project's equivalence jobs do. Every other input is
free, ``test_mode`` included. Registers are free rather than paired, and a
register without a reset may power up to any value. Synthesis keeps every
register that something reads, even one that can only hold a constant,
because a netlist that drops such a register matches the RTL only from a
chosen power-up state.

The SRAMs must be seen through, or a mutant that changes only pins the SRAM
ignores fails at the box. The pointer SRAM therefore runs as its RTL model
(``models/fakeram7_64x28.sv``) on both sides, and the value SRAM stays a box
whose address is compared only while it is enabled and whose data only while
it is written, which is how the model uses those pins. The proofs rest on
these models and not on the macros.

Each mutant was applied where the sign-off's mutant netlist applies it, and
in two cases that is narrower than the text of ``mutants.csv``. Top 8 changes
the chip enable of pointer bank 0 only, because the loop gives each bank of
pair 0 its own OR gate. Slice 0 is the enable of the clearing arm of queue
slot 3, stuck off, and not the decremented value. The rows of the survivor
table above now say so.

.. list-table::
   :header-rows: 1

   * - Run (under ``mutant-equiv/``)
     - Pair
     - Budget, threads
     - Wall time
     - Result
   * - ``frozen/proof``
     - frozen RTL against its netlist
     - 600 s, 4
     - 9 s
     - proved equivalent
   * - ``top8/proof``
     - top 8
     - 300 s, 4
     - 285 s
     - counterexample, 192 cycles from reset, needs ``test_mode`` high
   * - ``top8/functional``
     - top 8 with ``test_mode`` held low
     - 1500 s, 1
     - 1134 s
     - undecided
   * - ``top15/proof``
     - top 15
     - 1500 s, 1
     - 1083 s
     - undecided
   * - ``top95/proof``
     - top 95
     - 1500 s, 1
     - 1116 s
     - undecided
   * - ``top103/proof``
     - top 103
     - 1500 s, 1
     - 1123 s
     - undecided
   * - ``slice0/proof``
     - slice 0
     - 1500 s, 1
     - 1114 s
     - undecided

A first pass with 300 s and 4 threads gave the same answers for all five.
Every undecided run stopped after about 1,100 s, when the search for a
relation between the registers of the two sides had used up its share of
the budget without finding one.

The reasons in the survivor table rest on invariants of the slice's
reachable state (the reader's credits against its queue, the dispatcher's
held rows against the reader's waiting row, the stager's pending words
against its staging slots), and no proof found them on its own. These four stay survivors on
the reasons above and are not proved. The inverted clock of top 15 was
accepted as written (the gate's clock pin is an inverter on ``clk`` in the
reference), so no other tool was tried for it.

Top 8 in test mode
~~~~~~~~~~~~~~~~~~

While ``test_mode`` is high every SRAM has its chip enable low, but the
dispatcher goes on sending complete rows to the readers. It then takes the
pointer from the output register of the pointer bank, which holds the word of
that bank's last access. In the frozen slice that is the dispatcher's last
read or write of pair 0. In the mutant it is the word at the dispatcher's
idle read address in the last cycle before ``test_mode`` rose. The reader
then walks from another word, and its bank requests, and so
``evt_bank_stall`` and the gather output, differ.

The checker's trace was replayed on both RTL copies in the simulator with the
SRAM models, using a replay bench kept outside the repository. With every
register and memory bit starting at 1, ``evt_bank_stall`` is 2 on the frozen
slice and 1 on the mutant in cycle 191. With every bit starting at 0 the
ports agree on all 192 cycles. With ``test_mode`` held low in the same trace
they agree from both start states. A directed test takes this sequence:

#. Reset for 16 cycles and ingest rows, so that pointers of pair 0 (even
   rows) are written.
#. With ``test_mode`` low, let the stager write a pointer of pair 0 while the
   dispatcher is idle. The frozen slice's bank 0 output then holds the word
   that the write replaced. The mutant reads again in the next idle cycle, at
   the even row of the last request's first two rows.
#. Raise ``test_mode`` and send a request for complete rows that starts in
   pair 0.
#. Compare ``evt_bank_stall`` and ``out_data`` with the frozen slice. They
   can differ once the two held words differ, which on the ring's first pass
   depends on the SRAM's start state.

The interface specification gives ``test_mode`` as static and low in
functional operation, and what the slice sends while it is high is not
specified, so the bench has no expected value to compare there. The test was
therefore not added to the bench.

Not checked by the proofs
~~~~~~~~~~~~~~~~~~~~~~~~~

The proofs cover the slice from reset with ``scan_en`` low. They rest on the
SRAM models named above and say nothing of the macros themselves. The replay
of the top 8 trace used two start states, all ones and all zeros, and did not
search for others.
