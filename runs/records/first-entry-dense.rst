First entry on dense beats
==========================

Runs: the bench's latency run (``+test=latency``) with its dense-row
phases, on the RTL before and after the commit "Start dense beats nearer
their first kept entry, hold AXI handshakes low through the divider clear,
state the store rule", in the simulator used by ``make bench``.

The reader used to start at the word that holds the first entry of the beat
of ``COL_START``. A dense beat that starts late in its word then made it
read up to four words with nothing to keep. The latency run gained isolated
one-row requests over three kinds of row: every column nonzero, seven
entries in beat 0 (so every later beat starts in slot 7), and one entry in
beat 0 (the case of a row with one nonzero in columns 0 to 31 and all of
columns 32 to 63 nonzero). Each beat is requested at start phases 0, 1, 8,
9, 16, 24, 25 and 31, 192 requests in all, and every request over 17 edges
fails the run.

Before the change, 21 requests (84 lane results) came out at edge 18, at
start columns 32b + 25 and 32b + 31 on the seven-entry rows and 32b + 31 on
the one-entry rows:

.. code-block:: text

   FIGURE first_entry_latency_cycles 18

The dispatcher now starts the reader at max(``OFFSETb``, ``OFFSETb+1`` -
ceil((32 - c)/8)), as the Cheraw-CSR latency derivation, section Bound for
every density, explains.

.. list-table::
   :header-rows: 1

   * - Row kind
     - Worst edge before
     - Worst edge after
   * - 50% density (existing phases)
     - 16
     - 16
   * - every column nonzero
     - not reported separately
     - 14
   * - seven entries in beat 0
     - 18
     - 15
   * - one entry in beat 0
     - 18
     - 15

The slice's sign-off run 5 reads the new RTL and reports
``bench_first_entry_latency_cycles`` 16 (goal at most 17). The dispatcher
change cost 502 cells in synthesis (39,999 to 40,501 before the slice's
layout), and the routed slice kept +12.0 ps of setup slack in the flow and
+13.7 ps in sign-off.

Not covered here: windows of two to four rows. Their first entry is timed
only in the ordinary bench runs, not at their worst case.
