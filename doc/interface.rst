Cheraw-CSR interface
====================

The indexer turns dense rows of INT8 activations into compressed rows, holds
them in four slices, and serves windows of those rows to the PE array. This
page gives what is seen at the ports and in the registers of ``csr_indexer``
and of its partition ``csr_slice``. You can verify the design from it. The
reference model in the testbench follows it line by line.

Every interface is a valid/ready handshake on the rising edge of its clock. A
transfer happens on an edge where both valid and ready are sampled high. A
sender holds valid and the payload until the transfer. Ready may depend on
nothing but registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Used by
   * - ``clk``
     - top port, southwest corner
     - 709.2 ps (1.41 GHz)
     - ingest, requests, gather output, slices, counters
   * - ``axi_clk``
     - ``clk`` divided by two inside the top level
     - 1418.4 ps
     - AXI4-Lite interface and register file

``axi_clk`` is synchronous to ``clk``. Its rising edges coincide with every
second rising edge of ``clk``. ``div_phase`` is high in the ``clk`` cycle that
ends on a rising edge of ``axi_clk``. An AXI master outside the block drives
and samples the AXI ports only on ``clk`` edges that are sampled with
``div_phase`` high. In scan shift (``test_mode`` high) ``clk`` clocks every
register directly.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``div_phase``
     - out
     - 1
     - ``clk``
     - high in the ``clk`` cycle that ends on an ``axi_clk`` rising edge
   * - ``in_valid``, ``in_ready``
     - in, out
     - 4, 4
     - ``clk``
     - ingest handshake, bit k for slice k
   * - ``in_data``
     - in
     - 1024
     - ``clk``
     - lane k is ``in_data[256k+255:256k]``, 32 INT8 activations, with
       activation j in ``in_data[256k+8j+7:256k+8j]``
   * - ``in_last``
     - in
     - 4
     - ``clk``
     - bit k marks the last beat of a row of slice k
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - ``clk``
     - window request handshake
   * - ``req_desc``
     - in
     - 64
     - ``clk``
     - window descriptor
   * - ``out_valid``, ``out_ready``
     - out, in
     - 4, 4
     - ``clk``
     - gather output handshake, bit k for slice k
   * - ``out_data``
     - out
     - 1120
     - ``clk``
     - lane k is ``out_data[280k+279:280k]``, one gather beat
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI reset, synchronous to ``axi_clk``, active low
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axi_clk``
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - read data channel
   * - ``test_mode``
     - in
     - 1
     - static
     - low in functional operation; high selects ``clk`` for the AXI domain
       and turns the SRAMs off
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - ``clk``
     - 36 scan chains, 8 in each slice (``scan_in[8k+7:8k]``) and 4 in the
       top (``scan_in[35:32]``)

``req_desc[63:34]`` is reserved. It must be zero and is ignored.
``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored.

Ingest
------

Each slice takes its own stream of rows. A row is one channel row of up to 256
activations, sent as up to eight beats of 32 INT8 activations. Activation j
of the b-th beat of a row (b counts from 0) is column ``32*b + j``. The beat
with ``in_last`` high ends the row. The eighth beat ends the row whether
``in_last`` is high or not, and the next beat starts a new row.

An activation is kept when its value, read as an unsigned byte, is greater
than ``CTRL.THRESHOLD`` (reset value 0, so every nonzero activation is kept).
A kept activation becomes an entry with its 8-bit column and its 8-bit value.
A row may have no entries.

A new ``THRESHOLD`` applies to every beat that the ingest port takes at or
after the ``axi_clk`` edge at which ``axi_bvalid`` rises for the write. A beat
that the port takes before that edge is compacted with the old value, unless
it waits in the top's stations for room in slice k. Such a beat takes the
value in force when slice k takes it, and a new value is in force at slice k
from the second ``clk`` edge after the edge at which ``axi_bvalid`` rises.
Change ``THRESHOLD`` while ingest is idle and slice k has taken every beat
sent if it must take effect at an exact row.

A reset of the AXI domain returns ``THRESHOLD`` and ``COUNT_EN`` to their
reset values at the first ``axi_clk`` edge that samples ``axi_rst_n`` low, or
at edge 0 after a divider restart (section Resets). For this rule and for
the rule on ``COUNT_EN`` in section Registers, that edge counts as the edge
at which ``axi_bvalid`` rises for a write.

Rows of a slice are numbered from 0 after ``rst_n`` in the order in which
their last beats are taken, and are named by their ring index, the row number
modulo 128. A row is complete once all of its entries are in the store. Rows
become complete in order.

The store of a slice holds 2,048 words of eight entries and 128 row pointers.
Each row takes ``ceil(entries/8)`` words, at least one, and one pointer. Rows
are freed only by the release count of a request (below). Slice k takes a
beat only while it has free space for that beat and for the beats that it has
already taken, and never overwrites a row that has not been released. The top
level holds up to four beats of lane k in its two stations ahead of the slice,
so ``in_ready[k]`` falls once they hold four beats that slice k cannot yet
take. Ingest is never stalled by readers or by bank conflicts. While at least
64 words and 8 pointers are free, ``in_ready[k]`` is high outside reset.
Words and pointers held by rows that are not yet released, or reserved by
beats that slice k has taken and not yet written (four words a beat), are not
free. Once every beat that slice k has taken is written, the slice takes the
next beat whenever four words and one pointer are free, so the whole store
can be filled. Because rows leave the store only when they are released, the
sequencer must keep its requests within the store rule in section Window
requests.

Slice k applies the releases in request order, one at a time. The release of
request k starts at the latest of three edges: the edge after the slice has
sent the last beat of every earlier request into the top's stations, the
second edge after the slice takes request k, and the edge at which the release
before it ends. A request reaches the slice three edges after ``req_ready``
takes it, at the earliest. A release that frees n rows ends n + 2 edges after
it starts, and its rows count as free one per edge, the first from the third
edge after it starts. When the release waits for the last beat of every
earlier request, its first row counts as free from edge g + 1 at the latest,
where g is the edge at which the gather port sends that beat. It counts as
free earlier while that beat waits in the top's stations for ``out_ready[k]``.

Window requests
---------------

A request asks each of the four slices for the same window: the entries of
``ROWS`` consecutive rows whose columns lie in ``[COL_START, COL_START +
WIDTH - 1]``. Every request goes to all four slices, and each slice answers it
on its own gather lane.

.. list-table:: ``req_desc``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``ROW_FIRST``
     - ring index of the window's first row
   * - 8:7
     - ``ROWS_M1``
     - number of rows minus one (1 to 4 rows); window row i is ring index
       ``(ROW_FIRST + i) mod 128``
   * - 16:9
     - ``COL_START``
     - first column of the window
   * - 23:17
     - ``WIDTH_M1``
     - width minus one (1 to 128 columns); columns above 255 do not exist
   * - 31:24
     - ``RELEASE``
     - number of oldest rows to free, 0 to 128
   * - 33:32
     - ``TAG``
     - returned on every beat of the answer
   * - 63:34
     - reserved
     - zero

Slices serve requests in the order in which they were accepted. A row that is
not yet complete when it is read is waited for. A request takes the releases
of every earlier request as applied from the edge at which it is taken,
however much later the slice frees those rows. A row is taken as not yet
complete when ``(index - oldest) mod 128`` is not less than the number of
complete rows that those releases leave unreleased, where ``oldest`` is the
ring index of the oldest row that they leave unreleased. A request for a row
that is never written therefore stalls that slice's answers until ``rst_n``.
A request for a ring index that the release of an earlier request frees
waits for the row with that index on the ring's next pass, also while that
release has not yet started.

``RELEASE`` of request k frees the oldest ``RELEASE`` complete rows once the
slice has sent the last beat of every earlier request. Rows that request k or
a later request reads must not be among them: the sequencer releases only
rows that it no longer uses. A release larger than the number of complete
unreleased rows frees those rows and the rest of the count is dropped.

``req_ready`` is low while the top's stations hold five requests that some
slice cannot yet take. Slice k takes a request only while that leaves it with
at most six requests that it has taken and whose last beat it has not yet sent
into the top's stations, and at most eight requests whose release has not yet
started. Because releases are applied one at a time (section Ingest), a long
release holds back the releases behind it, and requests that the gather port
has already answered can fill the eight places. Slice k decides one cycle
ahead, so with five requests of the first kind, or seven of the second, it
takes at most one request every second cycle.

Store rule. Take the rows from the oldest row that the releases of request k
and of every earlier request leave unreleased, up to the newest row that
request k reads. Counted at four words for each 32-column beat of a row, the
most that a beat can fill, these rows must take at most 2,048 words, and they
must be at most 128 rows. A release counts here only for rows that are
complete when it is applied. A row of 256 columns (eight beats) counts 32
words, so at most 64 such rows can be unreleased up to the newest row read.
The rule applies to each slice with its own rows.

A request pattern that breaks the store rule can work at low density, where
rows fill fewer words, and wait forever at high density. For example, with 96
rows of 256 columns kept unreleased, dense rows fill 32 words each and only
64 of them fit, so a request for the 65th row waits until ``rst_n``.

Gather output
-------------

.. list-table:: one beat, ``out_data[280k+279:280k]``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 17i+16 : 17i
     - entry i (i = 0 to 15)
     - ``{WROW[1:0], RCOL[6:0], VALUE[7:0]}``
   * - 276:272
     - ``COUNT``
     - valid entries, 0 to 16, in slots 0 to ``COUNT-1``
   * - 277
     - ``LAST``
     - last beat of the request on this lane
   * - 279:278
     - ``TAG``
     - the request's ``TAG``

``WROW`` is the entry's window row, ``RCOL`` its column minus ``COL_START``,
and ``VALUE`` its activation. Slots at and above ``COUNT`` are zero. Each
request gives at least one beat on each lane. Every beat but the last carries
at least one entry, and the last may carry none. The entries of one window row
come in ascending column order. Entries of different window rows of one
request may interleave, and their relative order is free. Beats of one
request are never mixed with those of another.

Packing. Each reader walks one window row, reads its words in column order
and keeps the entries that lie inside the window. It queues them in heads of
up to eight entries of that row, in column order. While its queue already
holds a head, it merges the kept entries of consecutive words into one
partial head, and queues that head once it holds eight. Entries beyond the
eighth start the next partial head. While its queue is empty, it queues a
word's kept entries at once, together with what the partial head holds, so a
request that finds the reader idle waits for no later word. At the row's
last word the reader queues what it holds with the row's end, as one head,
or as a head of eight followed by the rest in the next cycle. When the last
word keeps none and nothing is held, it queues an empty row-end head that
only closes the row. No head holds entries of two rows.

The packer serves one request at a time, in the order in
which requests were taken. In every cycle in which the lane has room for a
beat, it takes up to two queue heads of that request, from two readers in
rotating reader order, heads that carry entries before empty ones, and joins
their entries into one beat. A cycle that takes only empty heads gives no beat
unless it ends the request.

A row normally ends when its last queued head is taken. When the head that
carries a row's last entries has the row's empty row-end head queued right
behind it, the row ends with that entry head instead. The two leave the
queue together, and the empty head takes no place in the packer. The last
beat of a request is the one packed in the cycle in which its last row ends,
and it may carry none.

.. list-table:: Queue heads that meet in the packer
   :header-rows: 1

   * - Case
     - Outcome
   * - A head with entries, with its row's empty row-end head queued right
       behind it
     - The row ends in the cycle in which the entry head is taken. The empty
       head leaves with it and adds no beat.
   * - A row's empty row-end head queued after the row's last entry head has
       left
     - The empty head is taken as in release 1.1. It takes one of the two
       places, after the heads that carry entries, and ends the row in that
       cycle. If that ends the request, its last beat may carry none.
   * - Heads of the next request at the front of some queues
     - They are not taken until the current request's last beat is packed. No
       beat carries entries of two requests.
   * - A request whose rows all keep no entry
     - Its empty heads give no beat until the last of them ends the request.
       The request gives exactly one beat, with ``COUNT`` 0 and ``LAST``.
   * - Several rows of one request ending in one cycle
     - Every one of them counts, up to all four rows of a window, so the
       request sends ``LAST`` in the cycle in which its last row ends and the
       lane goes on with the next request.

A lane packs up to nine beats ahead of its port, three in the slice and two in
each of the three stations of the top, and then waits while ``out_ready[k]`` is
low. If you hold ``out_ready[k]`` low until every reader has queued the whole
of its row, a request whose rows all keep entries ends with a beat that
carries entries, unless the lane packed a row's last entries before that
row's empty row-end head was queued.

Earlier releases queue every word that keeps an entry as a head of its own,
so a head carries about six entries on 64-column windows. Release 1.1 also
gives every empty row-end head a place of its own, so a request held as
above usually ends with an extra beat that carries none. Releases 1.1 and 1.2
are built from their own tags, and the rest of this page holds for every
release.

A lane that has sent the last beat of a request sends nothing of the next
request until the other three lanes have sent the last beat of that request,
so the four lanes stay within one request of each other.

Latency. Count the ``clk`` edge at which a request is taken as edge 0. With
the slices idle, no bank contention and ``out_ready`` high, the first beat that
carries an entry of a one-row window is sampled at the gather port at edge
``14 + floor(K/8) - W``, at every density. K is the number of the row's
entries in columns below ``COL_START``, and W is the word of the row at which
its reader starts:

   ``W = max(floor(E(b)/8), floor(E(b+1)/8) - ceil((32 - c)/8))``

where b is ``floor(COL_START/32)``, c is ``COL_START mod 32``, and E(j) is the
number of the row's entries in columns below 32j (E(8) counts them all). The
edge is 14 when c is 0, 15 at most when c is 1 to 8 or 24 to 31, and 16 at
most for any other c.

In a window of several rows each row follows this rule, and window rows 2
and 3 one edge later, because they reach their readers one cycle after rows
0 and 1. Because the packer takes heads that carry entries first, the first
beat that carries an entry of the request comes with the row whose rule gives
the earliest edge, at edge 17 at the latest. The readers merge nothing while
their queues are empty, so the merge leaves these edges unchanged.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The writer and a reader want one value bank in one cycle
     - The writer wins. The reader retries next cycle. Ingest never waits.
   * - Two readers want one value bank or one pointer bank
     - One reader is granted, by a rotating priority that moves past the
       granted reader. The order is free and no entry is lost.
   * - A pointer write and a read of the same row
     - The read waits for the row to be complete, and reads the written
       pointer.
   * - A request for an incomplete row
     - The reader waits. Later rows of other readers may go on, but no beat
       of a later request leaves before this request's last beat.
   * - A release against reads in flight
     - The release of request k is applied only after the last beat of every
       earlier request has been sent, so reads of earlier requests finish first.
   * - An AXI write and read of one register taken on the same ``axi_clk`` edge
     - The read returns the value from before the write.
   * - A counter event and a counter clear in the same cycle
     - The clear wins, and the counter reads zero.
   * - A counter wrap and a counter clear at the same ``clk`` edge
     - The clear wins. The counter reads zero and no wrap is taken, so
       ``WRAPPED`` reads 0 after the clear, whatever it read before.
   * - A counter clear at the ``clk`` edge after a wrap
     - The clear wins over the wrap that the flag has not yet taken, and
       clears the flag, so ``WRAPPED`` reads 0 after the clear.
   * - Write address before data, or data before address
     - Either order is accepted. Each channel holds one transfer until the
       other arrives.

Registers
---------

32-bit registers on the AXI4-Lite port, at byte addresses. A write honours
``axi_wstrb``. Every access gets the response OKAY. Unmapped addresses read
zero and ignore writes. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_5202
     - [31:8] block identity 0x435352, [7:0] revision 0x02
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0100
     - [7:0] ``THRESHOLD``, [8] ``COUNT_EN``; other bits read zero
   * - 0x008
     - ``CLEAR``
     - WO
     - 0
     - writing 1 to bit 0 clears every counter and ``WRAPPED``; reads zero
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - [0] ``CORE_READY``: the ``clk`` domain is out of reset; [1] ``IDLE``:
       no request is in flight in any slice; [2] ``WRAPPED``: a counter
       has wrapped since the last clear or ``rst_n``; other bits read zero
   * - 0x010
     - ``CONFIG``
     - RO
     - 
     - [3:0] row readers per slice, [7:4] slices (4); other bits read zero
   * - 0x100 + 0x10k
     - ``NONZERO_k``
     - RO
     - 0
     - entries kept by slice k
   * - 0x104 + 0x10k
     - ``INGEST_STALL_k``
     - RO
     - 0
     - ``clk`` cycles with ``in_valid[k]`` high and ``in_ready[k]`` low
   * - 0x108 + 0x10k
     - ``BANK_STALL_k``
     - RO
     - 0
     - reader-cycles in slice k in which a reader asked for a bank and was
       not granted
   * - 0x10C + 0x10k
     - ``OUT_STALL_k``
     - RO
     - 0
     - ``clk`` cycles with ``out_valid[k]`` high and ``out_ready[k]`` low

The revision in ``ID[7:0]`` is programmable in metal. Each of its bits is
wired to one of a pair of tie cells, so a metal-only change of the block can
give it another revision without new base layers. Read ``ID[7:0]`` to tell
such revisions apart. ``ID[31:8]`` is the same in every revision. Revision
0x02 (release 1.6) is the first with ``STATUS[2]`` (``WRAPPED``). In
revision 0x01 (release 1.5) that bit reads 0.

Counters count in the ``clk`` domain while ``COUNT_EN`` is 1 and wrap at
2\ :sup:`32`. A stall event reaches its counter up to 8 ``clk`` cycles after
it happens. ``NONZERO_k`` counts a beat's entries within 8 ``clk`` cycles after
slice k takes the beat, which is when its event happens. While slice k is
full, a beat waits in the top's stations, and its entries are counted only
once the slice takes it. A new ``COUNT_EN`` applies to every event that
happens at or after the ``axi_clk`` edge at which ``axi_bvalid`` rises for the
write, and not to events more than 8 ``clk`` cycles before that edge.
``rst_n`` clears the counters. ``axi_rst_n`` does not.

A read of ``STATUS`` or of a counter returns the ``clk`` domain's value as
it stands after the ``clk`` edge that takes the read address. The value is
sampled at the next ``clk`` edge, at which ``axi_clk`` falls, and returned
with ``axi_rvalid`` at the next ``axi_clk`` edge. A write of 1 to ``CLEAR``
bit 0 acts at the two ``clk`` edges that follow the ``axi_clk`` edge at
which ``axi_bvalid`` rises for it. The counters take no event at either of
them.

Counted by the edge that takes the read address, as for every ``STATUS``
read, ``CORE_READY`` reads 0 from the first ``clk`` edge that samples
``rst_n`` low. It reads 1 from the 9th edge after the first edge that
samples ``rst_n`` high, two edges before ``in_ready`` and ``req_ready`` are
first sampled high. A request taken, or a last beat sent at the gather port,
at edge n shows in ``IDLE`` from edge n + 2. ``IDLE`` reads 1 from the third
edge of a core reset.

Wrap flag. At full density ``NONZERO_k`` grows by 32 in one ``clk`` cycle
and wraps every 2\ :sup:`27` cycles (95 ms at 1.41 GHz). ``BANK_STALL_k``
grows by up to 4 a cycle and wraps in 0.76 s at the least, and
``INGEST_STALL_k`` and ``OUT_STALL_k`` in 3.05 s. ``WRAPPED`` tells you that
a count may have passed 2\ :sup:`32` since the counters were last cleared.
A counter wraps at a ``clk`` edge at which it counts (``COUNT_EN`` at 1, no
clear and no ``rst_n``) and its bit 31 goes from 1 to 0. A wrap of any of
the sixteen counters sets the flag, and the flag stays set until a write of
1 to ``CLEAR`` bit 0 or ``rst_n`` clears it together with the counters.
``axi_rst_n`` does not clear it. While ``COUNT_EN`` is 0 no counter counts,
so none wraps and the flag keeps its value.

Each counter registers its wrap, and the flag takes the sixteen registered
wraps at the next edge. The flag is therefore set at the ``clk`` edge after
the edge at which the counter wrapped. Count that wrap edge as edge 0. A
``STATUS`` read whose address is taken at edge 0 or earlier returns
``WRAPPED`` at 0 for this wrap, and one taken at edge 1 or later returns 1,
unless a clear came between. A counter read taken at edge 0 already returns
the wrapped count. Read addresses are taken at least three ``axi_clk`` edges
(six ``clk`` cycles) apart, so a ``STATUS`` read issued after a read that
returned the wrapped count always returns ``WRAPPED`` at 1, if no clear
came between.

A clear removes every wrap up to the last of its two ``clk`` edges. A wrap
at either edge is not taken, because the counter is cleared instead. A wrap
at the edge just before the first one has not reached the flag yet, and the
clear drops it together with the flag's value. ``WRAPPED`` therefore reads 0
after a clear until a counter wraps at a later edge, and 1 from the edge
after that wrap.

AXI handshake. ``axi_awready`` and ``axi_wready`` are high while their
one-entry buffer is empty. A write is performed, and ``axi_bvalid`` rises,
at the first ``axi_clk`` edge at which both buffers hold a transfer and
``axi_bvalid`` is sampled low. A write waiting behind a response is
therefore performed one edge after the edge that takes that response.
``axi_arready`` is high while no read response is pending.
``axi_rvalid`` rises on the ``axi_clk`` edge after the read address is taken.
``axi_bresp`` and ``axi_rresp`` are always 0.

Resets
------

Both resets are synchronous and active low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps running
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - every ``clk`` register: slices (store emptied, row numbering back to
       0), stations, splitter, alignment, counters, ``WRAPPED``
     - clock divider, AXI interface and registers (``CTRL`` keeps its value)
   * - ``axi_rst_n`` alone
     - 8 ``axi_clk`` cycles (16 ``clk`` cycles)
     - AXI interface and register file, back to reset values; transfers in
       flight are dropped
     - clock divider, all ``clk`` logic, counters and ``WRAPPED``
   * - both, overlapping
     - both low together for 16 ``clk`` cycles
     - all of the above, and the clock divider, which stops ``axi_clk`` low
       while both are low
     - nothing

``rst_n`` reaches the port registers through a two-register pipeline, because
it enters at the southwest corner, far from the north and south edges.
``in_ready``, ``req_ready`` and ``out_valid`` are low from the third edge that
samples ``rst_n`` low. The logic behind the ports enters reset on that same
edge, so a transfer taken on either of the first two edges of a reset is
dropped, and no port takes a transfer while the logic behind it is in reset.
With the store empty, ``in_ready`` and ``req_ready`` are first sampled high at
the 11th ``clk`` edge after the first edge that samples ``rst_n`` high.
``axi_rst_n`` acts at once: from the first ``axi_clk`` edge that samples it
low, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low.

The divider is cleared while both resets are low, seen through a two-flop
synchronizer on ``clk``, and ``axi_clk`` then stays low. The AXI registers get
no edge while the divider is cleared, and after power-on they hold unknown
values. A register in the ``clk`` domain therefore holds those five AXI
handshake outputs low from the second ``clk`` edge after the first edge that
samples both resets low, until the AXI domain has seen its reset. No AXI
transfer can happen while the divider is cleared. The divider starts again two
or three ``clk`` cycles after either reset rises. The AXI domain is then held
in reset for four ``axi_clk`` edges, so that every AXI register sees its
reset. Counting the first ``axi_clk`` edge after the restart as edge 0, the
hold on the handshake outputs ends at edge 4. ``axi_rdata`` is not held, and
after power-on it is unknown until edge 0.

.. list-table:: AXI handshake outputs (``axi_awready``, ``axi_wready``,
   ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``) around a reset
   :header-rows: 1

   * - Reset
     - Low from
     - Low until
   * - ``rst_n`` alone
     - not affected, the AXI port keeps working
     -
   * - ``axi_rst_n`` alone
     - the first ``axi_clk`` edge that samples ``axi_rst_n`` low
     - the fourth ``axi_clk`` edge after the first that samples
       ``axi_rst_n`` high
   * - both, with ``axi_rst_n`` falling while ``axi_clk`` runs
     - the first ``axi_clk`` edge that samples ``axi_rst_n`` low, which
       always comes before the divider stops
     - the later of edge 4 after the divider restarts and the fourth
       ``axi_clk`` edge after the first that samples ``axi_rst_n`` high
   * - both, at power-on with every register unknown
     - the third ``clk`` edge at which both resets are low
     - as in the row above

When ``rst_n`` is first sampled low at the ``clk`` edge that first samples
``axi_rst_n`` high, the divider sees the two resets overlap through the
synchronizer. It is cleared for one cycle, and ``div_phase`` keeps marking
the ``clk`` cycles that end on a rising edge of ``axi_clk``. The five
outputs then stay low until edge 4 after the divider restarts, one
``axi_clk`` edge later than the row for ``axi_rst_n`` alone gives.

The readies rise at the edge in the last column, and a valid rises only in
answer to a transfer. The AXI port accepts transfers from the next
``axi_clk`` edge, which is the fifth after ``axi_rst_n`` is sampled high or
after the divider restarts, whichever is later.

``div_phase`` follows the divider through a reset of either domain alone, so
an AXI master can find the phase at any time. It is low while the divider is
cleared.
