Cheraw-CSR latency and throughput
---------------------------------

A window request passes three registers in the top, then the slice's
request register, the reader pipeline and the packer, and three registers in
the top again on its way to the gather port. The stages below apply to an
isolated request, with the slices idle, no bank contention and ``out_ready``
high. Edge 0 is the ``clk`` edge at which the top takes the request, and
cycle n ends at edge n.

Latency stages
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Stage
   * - 1
     - top
     - north request register
   * - 2
     - top
     - splitter
   * - 3
     - top
     - spine station toward the slice
   * - 4
     - slice
     - slice request register
   * - 5
     - slice
     - row dispatch, pointer bank request and grant
   * - 6
     - slice
     - pointer bank access (218 ps), word address and one-hot bank request
       registered
   * - 7
     - slice
     - value bank grant and enable
   * - 8
     - slice
     - value bank access, read data registered through the crossbar
   * - 9
     - slice
     - column filter, rebase and compaction into the reader queue
   * - 10
     - slice
     - output packer
   * - 11
     - slice
     - slice output register
   * - 12
     - top
     - spine station toward the north edge
   * - 13
     - top
     - alignment
   * - 14
     - top
     - north output register

The slice's share is the eight edges from its request register to the top's
station, and the top adds six registers, three on each side.

Bound for every density
~~~~~~~~~~~~~~~~~~~~~~~

The reader starts at the word that holds the first entry of the beat of
``COL_START``, beat b = ``COL_START`` / 32, which is word ``BASE +
OFFSETb``. Each word that it reads before the word holding the first kept
entry adds one edge. If that entry is entry K of the row (counting from 0),
the first beat with an entry is sampled at edge

   14 + floor(K / 8) - ``OFFSETb``

When the first kept entry lies in beat b, or in a later beat with no entries
in between, this is 14 + floor((r + m) / 8). Here r (0 to 7) is the slot of
beat b's first entry within its word, and m is the number of entries of the
row in columns 32b to ``COL_START`` - 1, at most 31.

.. list-table::
   :header-rows: 1

   * - Case
     - m
     - Words before the first kept entry
     - Edge
   * - ``COL_START`` a multiple of 32
     - 0
     - 0
     - 14
   * - 50% density, worst start column (32b + 31) and r = 7
     - 16
     - floor(23 / 8) = 2
     - 16
   * - any row with r + m at most 31
     - up to 24 at r = 7
     - 3 at most
     - 17 at most
   * - 100% density, worst start column and r = 7
     - 31
     - floor(38 / 8) = 4
     - 18

You can read the bound for any row from its pointer and the start column.
The specification's limit of 17 cycles holds at every start
column up to a density of 24 kept entries in the 31 columns ahead of the
start (77%). Only a beat that is denser than that ahead of ``COL_START``,
and starts late in its word, gives edge 18. For a request of several rows
the first entry comes from the earliest row.

The bench's latency run (``+test=latency``) sends isolated requests at start
columns of every beat phase over 50%-dense rows and prints
``first_entry_latency_cycles`` for the worst one. It measures 16 cycles,
against the specification's limit of 17, as the table predicts.

Throughput model
~~~~~~~~~~~~~~~~

The goal is at least 2.85 entries per reader per cycle on the sustained
workload. The model below is an estimate, and the measured rate is given
after it. That workload sends three-row windows of 128 columns, at
``COL_START`` 0 and 128, over rows of 50% density, with ``READERS`` = 4. The
model below takes ingest running every cycle on every slice, which is the
worst case for the banks, and ``out_ready`` high. Each slice then keeps 64
entries per window row and 192 per request.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Writer's bank use
     - 2 word writes per cycle, 25% of bank-cycles
     - 16 entries per beat, eight to a word (each row's partial last word
       adds about 0.06 per beat)
   * - Words read per row
     - 8.9 on average, 9 at most
     - floor((r + 63) / 8) + 1, which is 8 at r = 0 and 9 otherwise
   * - Pointer phase per row
     - 2 cycles
     - dispatch with pointer grant, then pointer access
   * - Stalls on the writer
     - 1.5 cycles per row
     - A reader walks consecutive banks while the writer's pair moves two
       banks a cycle, so they meet on about one word in six (0.17 per word
       over all phases).
   * - Stalls on other readers
     - about 0.5 cycle per row (estimate)
     - rotating priority on value banks and pointer bank pairs
   * - Reader cycles per row
     - 12.9
     - 8.9 + 2 + 1.5 + 0.5
   * - Reader's own rate
     - 4.96 entries per reader-cycle
     - 64 / 12.9
   * - Bank reads
     - up to 2.8 per cycle
     - 4 x 8.9 / 12.9, so at most 4.8 of the 8 banks are busy, writes
       included
   * - Queue entries per row
     - 8.9
     - one for each word read that carries a kept entry
   * - Packer rate
     - 14.2 entries per slice-cycle, 3.56 per reader-cycle
     - two queue heads a cycle, 3 x 8.9 = 26.7 heads and about 13.5 beats
       per request, 192 / 13.5
   * - Lane alignment
     - about 5% lost
     - Each request waits for the slowest of four slices, which carries
       about one standard deviation (10 of 192 entries) more than the mean.
   * - Expected rate
     - about 3.4 entries per reader-cycle
     - 3.56 x 0.95, against the goal of 2.85

The packer's 16 entries per cycle are not the limit, but its two heads per
cycle are, because each head carries the kept entries of one word. Narrow
windows suffer most. For 64-column windows at a random ``COL_START``, a row
has 32 kept entries in 5.8 words, heads carry 5.5 entries, and a slice gives
11 entries per cycle, which is 2.75 per reader-cycle before the alignment
loss. The goal is therefore met for windows of 128 columns, and narrower
windows would need the reader to pack the entries of a row across words.
With ``READERS`` = 2 the packer allows 7.1 per reader-cycle, and the rate is
set by the readers.

Reader queue
~~~~~~~~~~~~

With three-row windows and four readers, the fourth reader takes the first
row of the next request and must not stall while the packer drains the
current one. Each reader therefore holds credits for one whole row of the
sizing workload, which is 9 words. A credit is taken when the reader makes
a bank request and returned when its queue entry leaves, or at once when
the filtered word carries nothing, so the credits cover the words in
flight between the bank request (cycle 6) and the queue (cycle 9). The
queue holds 9 entries, a head register that the packer reads and 8 entries
behind it. A reader with no credit makes no bank request, so a full queue
stalls the reader and loses nothing.

.. list-table:: Reader queue entry
   :header-rows: 1

   * - Field
     - Bits
   * - eight filtered entries, value and rebased column
     - 8 x 15 = 120
   * - count of valid entries, 0 to 8
     - 4
   * - window row
     - 2
   * - request sequence number
     - 3
   * - row end
     - 1
   * - Total
     - 130

Measured rate
~~~~~~~~~~~~~

The bench's sustained workload (``+test=workload``) runs the case of the
model on the RTL and prints ``gather_entries_per_reader_cycle``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Model (estimate)
     - Measured
   * - Gather entries per reader-cycle, 128-column windows
     - at least 2.85
     - about 3.4
     - 3.13
   * - First entry after the request, worst start column at 50% density
     - at most 17 cycles
     - 16 cycles
     - 16 cycles

The measured rate lies about 8% below the model's estimate and 10% above
the goal. Narrow windows of 64 columns have not been measured, and the
model puts them below the goal.
