Cheraw-CSR design plan
======================

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
sits between the core's ReLU output and its sparse-convolution PE array, in
ASAP7 at a 1.41 GHz core clock. The top level ``csr_indexer`` holds the spine
logic and four copies of the hardened partition ``csr_slice``, one abstract
for all four. Each slice owns a quarter of the channels. What is seen at the
ports and registers is in the Cheraw-CSR interface document, which this plan
does not repeat.

Slice
-----

Ports
~~~~~

Every slice port is registered next to its pin, so no combinational path
crosses the partition edge. The ports lie on the spine edge in this order from
south to north, so that the order survives the mirror.

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Dir
     - Width
     - Description
   * - ingest
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_last``
     - in, out, in, in
     - 1, 1, 256, 1
     - the slice's ingest lane, as at the top
   * - counter events
     - ``evt_nonzero``
     - out
     - 6
     - entries kept by the compactor in this cycle (0 to 32)
   * - 
     - ``evt_bank_stall``
     - out
     - 3
     - readers that asked for a bank and were not granted in this cycle
   * - configuration
     - ``cfg_threshold``
     - in
     - 8
     - ``CTRL.THRESHOLD``, quasi-static
   * - clock and reset
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ``rst_n`` comes from the top's reset pipeline
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - ``test_mode`` turns the SRAMs' chip enables off
   * - requests
     - ``req_valid``, ``req_ready``, ``req_desc``
     - in, out, in
     - 1, 1, 34
     - ``req_desc[33:0]`` of the top's descriptor
   * - gather output
     - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - 1, 1, 280
     - the slice's gather lane, as at the top

The slice's request-to-beat latency, from the edge at which its request pin
register takes the request to the edge at which the top samples the first
beat with an entry, is 8 edges when ``COL_START`` is a multiple of 32 and 10
at most at 50% density. The top adds six registers, three on each side.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Ingest compactor
     - ``ingest_compactor``
     - Keeps lanes above the threshold and tags each with its column. A prefix
       count of the kept lanes in one stage, log-shifter compaction in the
       next.
   * - Write stager and pointer builder
     - ``write_stager``
     - Packs entries eight to a word, writes up to four words a cycle to
       consecutive value banks, and builds and writes each row's pointer once
       the row's last word is in a bank.
   * - Row readers
     - ``row_reader``, ``READERS`` copies
     - Read a row's pointer, walk its words from the window's first beat,
       filter and rebase the columns, and queue the kept entries.
   * - Bank arbiter and crossbar
     - ``bank_arbiter``, ``bank_crossbar``
     - Grant the writer first, then readers in rotating priority, on eight
       value banks and four pointer banks, and steer address, data and read
       data.
   * - Output packer
     - ``output_packer``
     - Packs the current request's entries from the reader queues into
       16-entry beats, applies releases in request order.
   * - Wrappers
     - ``value_bank``, ``pointer_bank``, ``clock_gate``
     - The only places where ``fakeram_256x128``, ``fakeram7_64x28`` and
       ``ICGx1_ASAP7_75t_R`` are instantiated.

Store
~~~~~

Entries are 16 bits, ``{column[7:0], value[7:0]}``, eight to a 128-bit word,
entry i in bits ``16i+15:16i``. Word address ``w`` (11 bits) lives in value
bank ``w mod 8`` at bank address ``w / 8``. Each row starts on a fresh word,
and the unused slots of its last word are written as zero. Up to 32 entries
arrive per beat, so up to four consecutive words, always in four different
banks, are written in one cycle. A staging buffer of one partial word and up
to four full words holds what is not yet written.

The pointer of a row is 55 bits in two 28-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - A
     - 10:0
     - ``BASE``, word address of the row's first word
   * - A
     - 19:11
     - ``COUNT``, entries in the row, 0 to 256
   * - A
     - 27:20
     - ``OFFSET1[4:0]``, ``OFFSET2[2:0]``
   * - B
     - 1:0
     - ``OFFSET2[4:3]``
   * - B
     - 26:2
     - ``OFFSET3`` to ``OFFSET7``, five bits each
   * - B
     - 27
     - zero

``OFFSETb`` is the word, counted from ``BASE``, that holds the row's first
entry of beat b (columns ``32b`` to ``32b+31``), or the word where that entry
would go if the beat has none. ``OFFSET0`` is always 0 and is not stored.
Ring row r keeps word A in pointer bank ``2*(r mod 2)`` and word B in pointer
bank ``2*(r mod 2) + 1``, both at address ``r / 2``. A reader reads both words
of a pair in the same cycle.

Free space. The stager keeps the word address of the next word to write and
of the oldest unreleased word, and the ring indices of the next row and of the
oldest unreleased row. Each beat that the slice's pin register takes reserves
four words and one pointer until the stager has written it, and ``in_ready``
falls when the free words or pointers would not cover the reservations of
every beat that can still arrive. A register file of 128 row-end word
addresses gives the new oldest word when rows are released, one row a cycle.

Readers and banks
~~~~~~~~~~~~~~~~~

A dispatcher hands the rows of queued requests, in order, to free readers. A
reader that holds a row of request k may take a row of request k+1 as soon as
its own row is walked, and its output queue holds what it has filtered until
the packer takes it. A reader first waits for its row to be complete, then
requests the row's pointer bank pair, then the value bank of each word in
turn. The one-hot bank request is registered beside the arbiter a cycle ahead
of the grant, and the grant drives the bank's enable, address and write data
in the cycle in which it is computed. Read data is registered through the
crossbar in the cycle after the access, then filtered.

The writer has priority on every value bank. Readers share each bank in
rotating priority. A reader that is not granted keeps its request and tries
again in the next cycle.

Output packer
~~~~~~~~~~~~~

The packer serves requests in order. Each reader queue entry holds up to eight
filtered entries of one row, its request sequence number, its window row and
a row-end flag. In each cycle the packer takes up to two queue heads of the
current request, in rotating reader order, and places their entries in the
beat. The request ends once the row-end flags of all its rows have been taken.
Its last beat carries ``LAST``, and the release of the next request is then
applied.

Top level
---------

The spine holds registered pipeline stations with two-entry skid buffers
(``pipe_station``) on every bus, the request splitter (``request_splitter``),
the cross-slice alignment (``slice_align``), the AXI4-Lite register file with
counters (``axi_regs``), the clock divider (``clock_divider``) and the reset
pipeline (``reset_pipeline``). Clock gates, the clock mux and the reset
synchronizer are behind the wrappers ``clock_gate``, ``clock_mux`` and
``sync_2ff``.

Request path: north request register, splitter register, station toward the
slice. Gather path: station from the slice, alignment register, north output
register. Ingest path: south input register, station toward the slice. Every
lane crosses the same stations.
