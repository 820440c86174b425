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

A reader merges the kept entries of consecutive words of a row into one queue
head only while its queue already holds a head. An isolated request finds
the queue empty, so each word's kept entries are queued in cycle 9 as they
arrive, and the merge adds no cycle to the stages above.

Bound for every density
~~~~~~~~~~~~~~~~~~~~~~~

Let b be ``COL_START`` / 32 and c be ``COL_START`` mod 32. The reader starts
at word ``BASE`` + W of the row, where W is the later of two words:

   W = max(``OFFSETb``, ``OFFSETb+1`` - k), with k = ceil((32 - c) / 8) = 4 - floor(c / 8)

``OFFSETb`` holds the first entry of beat b. ``OFFSETb+1`` is the next beat's
offset, or ``COUNT`` / 8 rounded down for beat 7. Beat b has at most 32 - c
entries at columns c and above, and they are its last entries, so none of
them lies before word ``OFFSETb+1`` - k. Each word that the reader reads
before the word holding the first kept entry adds one edge. If that entry is
entry K of the row (counting from 0), the first beat with an entry is sampled
at edge

   14 + floor(K / 8) - W

Let r (0 to 7) be the slot of beat b's first entry within its word, and a the
number of the row's entries in columns 32b to ``COL_START`` - 1, at most c.
The first kept entry, in beat b or in the first later beat with an entry, is
entry 8 x ``OFFSETb`` + r + a. From ``OFFSETb`` the reader therefore reads
floor((r + a) / 8) words before it, which is at most ceil(c / 8). That entry
also lies no later than word ``OFFSETb+1``, so from ``OFFSETb+1`` - k the
reader reads at most k words before it. The smaller of the two bounds applies:

.. list-table::
   :header-rows: 1

   * - c
     - ceil(c / 8)
     - k
     - Words before the first kept entry, at most
     - Edge, at most
   * - 0
     - 0
     - 4
     - 0
     - 14
   * - 1 to 8
     - 1
     - 4 or 3
     - 1
     - 15
   * - 9 to 16
     - 2
     - 3 or 2
     - 2
     - 16
   * - 17 to 23
     - 3
     - 2
     - 2
     - 16
   * - 24 to 31
     - 3 or 4
     - 1
     - 1
     - 15

No row density enters the bound, so the worst case at any density is edge 16,
one below the specification's limit of 17. The later start word is what a
dense beat needs. Take a row with one entry in columns 0 to 31 and all of
columns 32 to 63 nonzero, read from ``COL_START`` 63. Beat 1 starts at entry
1, so ``OFFSET1`` is 0 and ``OFFSET2`` is 33 / 8 = 4. With c = 31, k is 1 and
the reader starts at word 3. Column 63 is entry 32, in word 4, so the first
entry is sampled at edge 15. Started at ``OFFSET1``, the reader would read
words 0 to 3 first and reach edge 18.

The later word never passes the end of the walk. Where it is taken, it is
``OFFSETb+1`` - k, which lies below ``OFFSETb+1`` and so below both the end
offset of the window's last beat and the row's last word. The reader's
end and empty-row compares are therefore unchanged.

The dispatcher finds W from the pointer words in the cycle of the pointer
read. It selects c / 8 together with the start beat a cycle earlier, forms
the skip W - ``OFFSETb`` (0 to 3 words) from the low three bits of the two
offsets, and adds ``BASE`` + ``OFFSETb`` + j for all four skips j in parallel,
so the skip only selects one of four sums on the path from the pointer banks
to the reader's walk registers.

Rows 2 and 3 of a window reach their readers a cycle after rows 0 and 1 and
follow the same rule one edge later. The Cheraw-CSR interface, section Gather
output, gives the rule for windows of several rows.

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
cycle are, because the model takes each head to carry the kept entries of one
word. Narrow windows suffer most. For 64-column windows at a random
``COL_START``, a row has 32 kept entries in 5.8 words, heads carry 5.5
entries, and a slice gives 11 entries per cycle, which is 2.75 per
reader-cycle before the alignment loss. With ``READERS`` = 2 the packer allows
7.1 per reader-cycle, and the rate is set by the readers. Release 1.3's
readers merge the words of a row into heads of up to eight entries whenever
their queues are not empty, which lifts this limit (section Measured rate).

Reader queue
~~~~~~~~~~~~

With three-row windows and four readers, the fourth reader takes the first
row of the next request and must not stall while the packer drains the
current one. Each reader therefore holds credits for one whole row of the
sizing workload, which is 9 words. A credit is taken when the reader makes
a bank request and returned when its queue entry leaves, or at once when
the filtered word leaves nothing to queue or hold, so the credits cover the
words in flight between the bank request (cycle 6) and the queue (cycle 9).
A partial head that waits in the merge stage keeps the credit of the read
that opened it. A row's last read can owe the queue two heads, a full one and
the remainder, so the read slot after it is left free whenever the row had
an earlier read, and the remainder is queued in that slot. The queue holds 9
entries, a head register that the packer reads and 8 entries behind it. A
reader with no credit makes no bank request, so a full queue stalls the
reader and loses nothing.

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

The bench's sustained workload (``+test=workload``) runs the case of the model
on the RTL and prints ``gather_entries_per_reader_cycle``. It then goes on
over the next rows, ingest still running, with three-row windows of 64 columns
at random ``COL_START``, four to a row group so that each row is read as often
as before, and prints ``gather_entries_per_reader_cycle_64``. With
``+narrow_width=N`` that phase uses windows of N columns, 256 / N of them to a
row group and at least two, and prints the figure under N.
``make gather-rates`` runs it at each width in the simulator. The latency run
(``+test=latency``) sends isolated requests at start columns of every beat
phase, over 50%-dense rows and over dense rows whose beats start late in their
words, and prints ``first_entry_latency_cycles`` for the worst one.

.. list-table:: Release 1.3
   :header-rows: 1

   * - Figure
     - Goal
     - Model (estimate)
     - Measured
   * - Gather entries per reader-cycle, 128-column windows at ``COL_START``
       0 and 128
     - at least 2.85
     - about 3.4
     - 3.227
   * - The same, 128-column windows at random ``COL_START``
     -
     -
     - 3.222
   * - The same, 96-column windows at random ``COL_START``
     -
     -
     - 3.107
   * - The same, 64-column windows at random ``COL_START``
     - at least 2.85
     - 2.75
     - 2.929
   * - The same, 48-column windows at random ``COL_START``
     -
     -
     - 2.733
   * - The same, 32-column windows at random ``COL_START``
     -
     -
     - 2.365
   * - First entry after the request, one-row windows, worst start column
       at any density
     - at most 17 cycles
     - 16 cycles
     - 16 cycles
   * - The same, windows of two to four rows
     - at most 17 cycles
     - 17 cycles
     - 17 cycles

The 3.227 and 2.929 come from the workload run of the slice's and the top's
bench, and the latencies from the top's latency run, in the release run of
release 1.3 (record release-1.3). The other widths come from
``make gather-rates`` with seed 1 (Cheraw-CSR plan, section Release 1.3
gather rate), where the 64-column figure is 2.942, 2.933 and 2.923 at seeds 1 to 3. The rate on the sizing workload lies about 5% below the
model's estimate and 13% above the goal. At 64 columns it passes the model's
2.75, which counts one word to a head.

The gather goal holds for windows of 64 columns or more. Windows of 48 and
32 columns stay below it, so a sequencer that needs 2.85 entries per
reader-cycle must ask for windows of at least 64 columns. A narrow window's
rows span few words, so a reader has little to merge, and the read slot left
free after each row's last read is a larger share of its reads. At 32
columns that slot costs about 0.13 (plan, section Release 1.3 gather rate).

Release 1.1 gave 3.129 on the sizing workload and 2.411 at 64 columns, limited
by the packer's two heads a cycle, each of which carried the kept entries of
one word (record Narrow-window gather throughput). Release 1.2 let an empty
row end leave with its row's last entry head and gave 3.142 and 2.644 (record
release-1.2). Release 1.3 merges a row's words into heads of up to eight
entries (record reader-merge). The plan, sections Release 1.2 gather rate
and Release 1.3 gather rate, gives all three releases at every width.
