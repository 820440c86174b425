Cheraw-CSR design plan
======================

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
sits between the core's ReLU output and its sparse-convolution PE array, in
ASAP7 at a 1.41 GHz core clock. The top level ``csr_indexer`` holds the spine
logic and four copies of the hardened partition ``csr_slice``, one abstract
for all four. Each slice owns a quarter of the channels. What is seen at the
ports and registers is in the Cheraw-CSR interface document, which this plan
does not repeat.

``READERS`` is 4, the top of its range, because four slices and the top come
to about 209,000 synthesized cells against the 304,000 planned.

Size and skew as built
~~~~~~~~~~~~~~~~~~~~~~

The design was planned at about 304,000 cells. With ``READERS`` at 4 it comes
to 269,646 standard cells as placed in release 1.4, 88.7% of the plan, taps,
decap and fill left out: 54,514 in each slice and 51,590 in the top, on
208,547 synthesized (``make cell-count``). Release 1.3 placed 305,664. The
difference is cells that the flows no longer add (section Release 1.4 power
and cells). No logic was added to reach the planned size.

The 120 ps skew limit was planned as 60 ps for the spread of the registers
inside a slice, 20 ps for the spread of the four slices' ``clk`` pins and
40 ps for spine registers outside the slices' spread. As built, a slice's
registers spread over 38.1 ps at SS, and its SRAM clock pins, which start
4.8 ps before the earliest register, over 32.8 ps. The slices' pins spread
over 1.6 ps and the spine registers land inside the slices' spread, so the
total was 44.7 ps in release 1.3 (``make check-clock``). In release 1.4 a
slice's registers spread over 43.7 ps and the total is 53.1 ps. In release 1.1 the slice's registers
spread over 84.0 ps, because each pointer bank's leaf buffer, fed from one
tree level up, took a whole level of 30 to 60 ps off the banks. In the
release 1.3 tree a level is shorter, and the banks and the walk registers
that they load both sit inside the window.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the commit in which the output packer takes heads
that carry entries first, the last change that a run called for (the
latency run's multi-row windows, design review item S5). A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit. Coverage runs in CI from the freeze on. Release 1.3 changes the
readers for the gather rate (section Release 1.3 gather rate), and the slice
outline follows from its netlist by the same rule.

The outline below follows from the slice's 63% starting utilization and the
top's 1.1:1 aspect ratio. It is fixed with the RTL, so that it can join the
limits.

.. list-table::
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Die area
   * - ``csr_slice``
     - 167.616 um
     - 185.76 um
     - 31,136 um2
   * - ``csr_indexer``
     - 457.38 um
     - 415.80 um
     - 190,178 um2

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
at most at any density. The top adds six registers, three on each side.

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
Its last beat carries ``LAST``, after which the release of the next request
can start.

A reader's queue entries come from its merge stage, which sits between the
registered read word and the queue write. The stage holds a partial head of up
to seven entries of the row being walked, with their count. For each word
that reaches it, the kept run is rotated so that it follows the partial head,
which takes one 3-bit rotation by the partial count minus the run's first
slot, and then joined with it.

.. list-table:: Merge stage, per cycle
   :header-rows: 1

   * - Case
     - Queued
     - Partial head after
   * - queue holds a head, word does not end its row, partial and kept entries
       below eight
     - nothing
     - all entries
   * - queue empty, word does not end its row, entries below eight
     - all entries, if any
     - empty
   * - partial and kept entries eight or more, row not ending
     - a head of eight
     - the rest
   * - word ends its row, entries eight or fewer
     - all entries with the row end (an empty row-end head if none)
     - empty
   * - word ends its row, entries over eight
     - a head of eight
     - the rest, queued in the next cycle with the row end
   * - no word, queue empty, partial head not empty
     - the partial head
     - empty

The queue count that chooses between merging and queuing at once is the
registered one, so the packer's pop path stays out of the merge. With an
empty queue the stage therefore adds no cycle, and a lone request keeps the
edges of release 1.2 (design review R15). A row's last read can owe the queue
two heads, so the read slot after it is left free whenever the row had an
earlier read, and the remainder is written in that slot (R16).

Release 1.2 changed where a row ends, and release 1.3 keeps the rule. Each
reader shows the packer whether the entry right behind its head is the empty
row-end head of the same row. If it is, the row ends in the cycle in which the
entry head is taken, and the two leave the queue together. The empty entry is
dropped from the ring and returns its queue credit, and the head register
stays empty for one cycle before it loads the next entry. An empty row-end
head that is queued after the row's last entry head has left is taken on its
own, as in release 1.1. The packer has two places, so it ends at most two rows
a cycle and the count of ended rows cannot wrap. The rule seen at the port is
in the Cheraw-CSR interface, section Gather output.

Release 1.2 gather rate
~~~~~~~~~~~~~~~~~~~~~~~

From the counts of release 1.1 in the record Narrow-window gather throughput,
the change was expected to give about 2.80 entries per reader-cycle on
64-column windows. That is still below the goal of 2.85, because a request
with an odd number of heads takes a half-empty beat, and the port and lane
alignment hold the packer on about 13% of cycles. The rates below were
measured in the simulator with the bench's workload run
(``+test=workload +narrow_width=W``). Windows have three rows at 50% density and a random
``COL_START``, except for the main figure's 128-column windows at
``COL_START`` 0 and 128. Section Measured rate below still gives the figures
of release 1.1's own sign-off.

.. list-table::
   :header-rows: 1

   * - Windows
     - Release 1.1
     - Release 1.2
   * - 32 columns
     - 1.816
     - 2.113
   * - 48 columns
     - 2.195
     - 2.461
   * - 64 columns
     - 2.419
     - 2.616
   * - 96 columns
     - 2.705
     - 2.909
   * - 128 columns
     - 2.875
     - 3.053
   * - main figure
     - 3.133
     - 3.160
   * - first-entry latency, worst case
     - 17 cycles
     - 17 cycles

The 64-column rate stops at 2.616 rather than 2.80. Counters on slice 0 over
1,500 cycles of the 64-column phase show why. They were taken in simulation
with a temporary monitor that is not part of the design.

.. list-table::
   :header-rows: 1

   * - Packer count
     - Release 1.1
     - Release 1.2
   * - cycles held with no load
     - 193
     - 250
   * - cycles that take heads
     - 1,307
     - 1,250
   * - of which one head only
     - 81
     - 129
   * - empty heads taken
     - 348
     - 0
   * - beats
     - 1,273
     - 1,250
   * - entries
     - 14,253
     - 15,721
   * - entries per beat
     - 11.2
     - 12.6

No empty head takes a place any more. What limits the rate now is that a beat
takes at most two heads, and a head carries about 6.3 entries on average at
64 columns, because the words at a window's edges are only partly inside
it. Port and lane alignment
also hold the packer on about 17% of cycles, more than the 13% of release
1.1, because the faster packers wait more often for the other lanes.

Two variants on top of the change were tried in simulation and not taken.
Letting the head also see a row-end head that arrives in the same cycle while
its ring is empty gives 2.611. Loading the head register in the cycle in which
the two heads leave, without the empty cycle, gives 2.630, and needs a second
read port and 130-bit multiplexers on every ring. The 64-column figure varies
by about 0.03 either way from seed to seed, which covers both gains.

Two larger changes were measured in RTL simulation only, and their RTL is kept
outside the repository. Change A is a reader that packs a row's entries
across words before its queue. Change B is a packer that takes a third head
when it fits the beat. Cells are synthesized cells added to a slice, which
has 40,462 before either change.

.. list-table::
   :header-rows: 1

   * - Change
     - 32 columns
     - 48 columns
     - 64 columns
     - 96 columns
     - 128 columns
     - Main figure
     - Latency (cycles)
     - Cells added
   * - release 1.2
     - 2.113
     - 2.461
     - 2.616
     - 2.909
     - 3.053
     - 3.160
     - 17
     -
   * - A
     - 2.515
     - 2.707
     - 2.930
     - 3.116
     - 3.214
     - 3.237
     - 17
     - 2,497
   * - B
     - 2.307
     - 2.542
     - 2.724
     - 2.993
     - 3.124
     - 3.200
     - 17
     - 4,772

Together, A and B give 2.952 at 64 columns and 3.275 on the main figure, for
5,552 added cells. Change A passes all twelve bench runs. The cell count of B
is that of the form that keeps the packer's timing. A serial form adds only
2,465 cells but misses the clock by far in synthesis. The goal of 2.85 therefore needs change
A. It changes every bit of the reader's queue, so it does not fit an ECO, and
release 1.3 takes it.

Release 1.3 gather rate
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is change A with two rules that the measured form lacked: no
merge while the queue is empty (R15), and a free read slot after a row's last
read (R16). It is built from the RTL at both levels. The rates below come
from ``make gather-rates``, which runs the bench's workload run in the
simulator at each width with seed 1, and the 64-column phase with seeds 2 and
3 as well.

.. list-table::
   :header-rows: 1

   * - Windows
     - Release 1.2
     - Change A as measured
     - Release 1.3
   * - 32 columns
     - 2.113
     - 2.515
     - 2.365
   * - 48 columns
     - 2.461
     - 2.707
     - 2.733
   * - 64 columns, seeds 1, 2 and 3
     - 2.616
     - 2.930
     - 2.942, 2.933, 2.923
   * - 96 columns
     - 2.909
     - 3.116
     - 3.107
   * - 128 columns
     - 3.053
     - 3.214
     - 3.222
   * - main figure
     - 3.160
     - 3.237
     - 3.237
   * - first-entry latency, worst case
     - 17 cycles
     - 17 cycles
     - 17 cycles

Two copies of the release 1.3 RTL, kept outside the repository, show what
each rule costs. With merging also while the queue is empty, the rates are
2.392 at 32 columns, 2.926 at 64 and 3.237 on the main figure, but the
latency run fails: an isolated request's first entry waits for later words
and comes one edge late. With the free slot taken only after a last word that
really owes two heads, which needs the word's kept count before the bank
request and does not fit the cycle, the rates are 2.495 at 32 columns, 2.916
at 64 and 3.237 on the main figure. The R15 rule therefore costs about 0.03
at 32 columns and nothing measurable elsewhere. The free slot costs about
0.13 at 32 columns, where rows are one or two words long and the slot is a
large share of each row's reads. At 64 columns and above both costs are
within the 0.03 that the figure varies from seed to seed.

Release 1.4 power and cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps the RTL of release 1.3 and changes the flows. The power
below is the sign-off's power check at TT on the workload's activity, which
comes from a run without delays, so glitches are not counted. The memories'
share is the sign-off's macro figure, typical-only and partly assumed, and is
left out of the standard cells. ``make power-breakdown`` and ``make
added-cells`` give the tables from a sign-off run and the final layouts.

.. list-table:: Standard-cell power by group, mW (release 1.3 / release 1.4)
   :header-rows: 1

   * - Group
     - Slice
     - Top
     - Design
   * - clock network with its clock gates
     - 4.59 / 4.61
     - 6.69 / 6.26
     - 25.05 / 24.71
   * - registers
     - 9.75 / 9.81
     - 12.77 / 12.83
     - 51.76 / 52.06
   * - synthesized logic
     - 5.63 / 5.46
     - 3.23 / 3.21
     - 25.74 / 25.05
   * - hold buffers
     - 0.28 / 0.13
     - 5.77 / 1.93
     - 6.88 / 2.45
   * - setup repair cells
     - 3.86 / 3.48
     - 1.56 / 1.79
     - 16.99 / 15.72
   * - port buffers, design repair and pads
     - 0.67 / 0.66
     - 2.80 / 3.14
     - 5.50 / 5.76
   * - standard cells
     - 24.77 / 24.15
     - 32.82 / 29.16
     - 131.91 / 125.75

Internal, switching and leakage power of the standard cells are 76.29,
55.03 and 0.59 mW in release 1.3 and 71.92, 53.38 and 0.45 mW in release
1.4. Leakage is under half a percent at TT, so a swap to a slower flavour
saves little there. The memories draw 84.0 mW in each slice (336 mW in all).

.. list-table:: Cells that the flows add (release 1.3 / release 1.4)
   :header-rows: 1

   * - Kind
     - Slice
     - Top
   * - clock tree
     - 791 / 791
     - 813 / 724
   * - hold repair
     - 8,225 / 2,528
     - 26,050 / 13,173
   * - setup repair, net of removed synthesized cells
     - 6,284 / 6,264
     - 2,689 / 2,602
   * - design repair (slew, capacitance, fanout)
     - 170 / 166
     - 368 / 264
   * - port buffers
     - 613 / 613
     - 2,167 / 2,185
   * - request input pads
     - 0 / 0
     - 468 / 458
   * - tie cells
     - 61 / 61
     - 1 / 1
   * - placed less synthesized
     - 16,144 / 10,423
     - 32,556 / 19,407

Over the design the flows add 61,099 cells, 37.1% fewer than release 1.3's
97,132. In release 1.3 most hold buffers sat at the top's ingest registers
behind the ``in_*`` ports (9,215) and on scan inputs (about 9,600 at the top,
6,878 in each slice). Three measures act on that cause. The top repairs
register hold with the kit's HB3 and HB4 delay cells first, which give about
40 ps at FF for a third of a buffer's switching energy, and leaves the input
ports, whose hold and setup count from a reference register without
pessimism removal, to a second pass with buffers. Both levels re-order their
scan chains after the tree, so that neighbours in a chain share a clock leaf.
The slice swaps cells to slower flavours and smaller sizes after routing
where setup allows 25 ps. At the top the station bands land 6 ps before the
slices' mean, cells on spine paths near a slice input budget may be resized
before detailed routing, and a slice output whose station register would eat
into the slice's hold budget gets a delay cell (117 in release 1.4).
Registers and clock networks are 61% of the standard cells' power; 8,653 of
a slice's 12,502 flops and 8,694 of the top's 12,064 are behind clock gates
and switch data on the workload, so the 10% power target is not met. The
records power-and-cells-1.3, slice-recovery-1.4, top-recovery-1.4 and
release-1.4 give the runs.

The top's worst setup path in release 1.4 is a scan path, timed in ``func``
at SS with +4.2 ps. It runs from ``scan_in[33]`` to the scan input (SI) of
``g_lane[0].u_ingest_register.skid_data_q[160]``, the first flop of that
chain, while the request inputs keep +8.1 ps. The functional constraints
hold ``scan_en`` low by case analysis, but the kit's SDFHx1 has an SI-to-CLK
setup arc with no condition beside the two that depend on SE, so the check
at SI and the path from the port to it stay timed. Only the slices' scan
pins have their setup set false in ``func``. The port's input delay there is
half the period (354.6 ps) after the register nearest the mean clock
arrival, and the path through the port buffer and four hold buffers takes
228.9 ps to SI. The first flop's clock arrives 84.6 ps before that reference
register's at SS, and 55.8 ps of the difference is the derate on the part of
the tree that both clocks share, which a port path does not get back. The
re-order by clock leaf starts each chain at the flop nearest its port buffer
and weighs clock arrival only from the second leaf on, so it does not look
at the first flop's arrival, which sets this margin.

Release 1.5 spare cells and revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds spare cells to both levels and takes the revision bits of
``ID`` from cells that a metal-only change can rewire. The function is
release 1.4's. The flows insert the spares after macro placement and before
global placement (``flow/common/spares.tcl``), and the project's floorplan
and scan target check holds them in CI, read from the database.

Each group holds the cells below, all RVT, in one row 5.778 um long
(1.56 um2). The kinds are those that small fixes need, in the drives that
the release 1.4 netlists already use, counted there as shown. The TIEHI is
new to the netlists, and the revision cells use it too.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Role
     - Cell
     - In a group
     - In the release 1.4 netlists
   * - inverter
     - INVx2_ASAP7_75t_R
     - 2
     - 745
   * - NAND2
     - NAND2x1_ASAP7_75t_R
     - 2
     - 16
   * - NOR2
     - NOR2x1_ASAP7_75t_R
     - 2
     - 96
   * - AOI22
     - AOI22x1_ASAP7_75t_R
     - 1
     - 2
   * - OAI22
     - OAI22x1_ASAP7_75t_R
     - 1
     - 53
   * - XOR2
     - XOR2x1_ASAP7_75t_R
     - 1
     - 9
   * - buffer for a long ECO wire
     - BUFx8_ASAP7_75t_R
     - 1
     - 51
   * - scan flop, the design's type
     - SDFHx1_ASAP7_75t_R
     - 1
     - 23,272
   * - tie high and tie low
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 1 each
     - 0 and 64

The cells of group g are named ``spare_<g>_<role>``, and its tie nets
``spare_<g>_high`` and ``spare_<g>_low``. The NAND2 inputs go to the high
tie and every other input to the low one, the flop's D, SI and SE among
them, so no spare switches. Outputs stay open. Every spare and both tie
nets are FIXED and dont_touch. The flop's clock joins the clock port's net
at insertion, leaves it while the tree is built, because the tree builder
stops on a dont_touch sink, and then hangs on the nearest leaf of the tree
that clocks registers and no memory. In the slice that is a ``clk`` leaf.
At the top a spare flop at the AXI corner may take an ``axi_clk`` leaf.
The scan stitch, the chain check, the scan shift, the slice's power
recovery and the top's register means leave ``spare_*`` out by name. The
recovery holds only cells that are not dont_touch already and clears only
those afterwards.

Groups stand on a staggered grid whose pitch is the cover radius less 2 um,
where the cover radius is the reach less 1.2 um, and each grid point is
moved to the nearest free place in a row. A place is free outside the
fixed cells (macros, their halos and taps), a keep-out of 4 um along each
edge that holds ports, and at the top 4 um either side of the clock trunk,
which runs along the south channel and up the spine. Any part of the rows
that is still uncovered then gets a group of its own, and groups that cover
nothing alone are dropped. The slice covers every row. At the top the
logic fills the spine, the south channel west of the east slices (with the
AXI corner) and the channels' ends next to the spine, so the groups cover
those rows only. The far stretches of the middle and north channels hold
taps and fill alone, and a spare flop there would hang on a clock leaf over
100 um away.

.. list-table:: Spare groups by level
   :header-rows: 1

   * - Level
     - Reach
     - Groups
     - Spare cells
     - Spare area
     - Share of placed cell area
     - Farthest placed cell
   * - slice
     - 20 um
     - 67
     - 871
     - 104.5 um2
     - 1.21%
     - 18.6 um
   * - top
     - 30 um
     - 64
     - 832
     - 99.8 um2
     - 1.29%
     - 28.5 um

The reach and the share count the placed cells without taps, fill and
decap, as the floorplan and scan target check reads them from the final
databases of the release run (record release-1.5). Spares take 4,316 of the
design's 271,902 placed cells.

The revision cells hold the eight bits of ``ID[7:0]``. Each is a
``revision_cell`` wrapper around a TIEHI and a TIELO side by side, and its
bit is the output of one of them, so synthesis keeps both and cannot fold
the bit into the read logic. The top's placement fixes each pair beside
the gates that its bit feeds in ``axi_regs``' read multiplexer, at the AXI
corner. ``make check-revision`` traces each bit in the synthesized and
final netlists from its tie cell to the read data register.

Release 1.6 wrap flag
~~~~~~~~~~~~~~~~~~~~~

Each counter wraps at 2\ :sup:`32` with no trace. ``NONZERO_k`` can grow by
32 in one ``clk`` cycle, so at full density it wraps every 2\ :sup:`27`
cycles, 95 ms at 1.41 GHz. A driver that reads the counters once per
network layer cannot tell a wrapped count from a small one. Release 1.6
adds a sticky flag, ``STATUS[2]`` (``WRAPPED``), and revision 0x02
(``ID`` 0x4353_5202). It is built at new base layers of the top, because
the metal-only form studied first could not be timed (below). The
Cheraw-CSR interface specifies the flag in section Registers.

Each ``event_counter`` registers its own wrap term in ``wrap_q``. The term
is set at a ``clk`` edge at which the counter counts and its bit 31 falls,
that is, with bit 31 set and bit 31 of the incremented upper part clear.
The enable, the clear and ``rst_n`` act at this flop as on the count, so a
clear wins over a wrap. ``axi_regs`` ORs the sixteen registered terms into
``wrapped_q`` at the next ``clk`` edge. A clear or ``rst_n`` clears the
flag, a clear wins over a term that is still pending, and ``axi_rst_n``
leaves it. The term costs one gate behind each incrementer, which the
study's arrival times allow, and the OR gets a whole cycle, so the flag's
timing does not depend on how synthesis builds the carry chains. The flag
reads 1 one ``clk`` cycle after the edge at which a counter wrapped, one
cycle later than the wrapped count. Software cannot see the
difference, because two AXI reads take their addresses at least three
``axi_clk`` edges (six ``clk`` cycles) apart. The revision cells give 0x02,
with bit 0 on its TIELO and bit 1 on its TIEHI.

The slice is untouched. Its RTL, layout, abstract, Liberty and layout
digests stay release 1.5's. The top is re-implemented from its RTL around
release 1.5's slice views, with release 1.5's floorplan, spare plan (30 um
reach, 1 to 2% of the placed standard-cell area, placed by the same script
around the new netlist), power grid and clock plan. The seventeen new flops
are ordinary scan flops on ungated ``clk`` leaves, stitched by the flow
with the chains kept balanced.

A re-implemented top moves every margin by a few picoseconds, so release
1.6 holds release 1.5's margins as release 1.5 held release 1.4's. Every
margin above +10 ps in release 1.5, at the top and in flat timing, in each
mode and at each corner, stays at +10 ps or more. The four under +10 ps
stay positive and within 2 ps of release 1.5's or better. Each slice port
group keeps at least the smaller of its release 1.5 margin less 2 ps and
15 ps inside its budget. The floors that follow from release 1.5's
release run (record release-1.5) are these:

.. list-table:: Margin floors of release 1.6, ps
   :header-rows: 1

   * - Margin
     - Release 1.5
     - Release 1.6 floor
   * - top setup at SS (``req_desc[32]``, ``func``)
     - +6.5
     - +4.5
   * - flat ``func`` setup at SS
     - +8.1
     - +6.1
   * - flat hold at FF, ``func``
     - +8.2
     - +6.2
   * - flat hold at FF, ``shift``
     - +8.6
     - +6.6
   * - ``in_*`` setup inside the budget
     - 7.0
     - 5.0
   * - ``req_*`` setup inside the budget
     - 26.1
     - 15
   * - ``out_*`` setup inside the budget
     - 37.6
     - 15
   * - ``out_*`` hold at FF inside the budget
     - 18.5
     - 15
   * - every other margin above +10 ps
     - above +10
     - +10

The new paths (each counter's term, the OR into the flag and the flag into
the read data) close with at least +10 ps of setup at SS and of hold at FF
at sign-off, in both modes, and the counters' own paths keep at least that.
The clock windows of the Cheraw-CSR clocking document (section Insertion)
hold, with skew at most 120 ps. The static drop stays within 1.5% per rail
at each level, SLVT cells stay at most 32%, and the placement stays
routable. Standard-cell power on the workload stays within 1% of release
1.5's 126.59 mW, the allowance that release 1.5 needed for its own
re-implementation. The new flops' share of it is
reported. The bench gives exactly 3.227 and 2.929 entries per reader-cycle
and 17 cycles. The slice gives SIGNOFF PASS and ``--release`` PASS with its
digests equal to release 1.5's. The top is open on nothing but its
``tool:`` DRC rows, and a second build of it in a fresh clone gives the
same DEF and GDS digests at the pinned thread count.

The release 1.6 run met these targets (record release-1.6): top setup
+6.7 ps, flat ``func`` setup +16.4 ps, flat hold at FF +8.2 and +8.4 ps,
the new paths at least +23.4 ps, every port group at or above its floor,
126.27 mW of standard-cell power with 0.029 mW in the seventeen new flops,
and the same digests from the repeat build.

The register block's unit bench (``make flag-unit-bench``) drives real
wraps at full width, of the four ``NONZERO`` counters in CI and of all
sixteen outside it, and checks set, hold, clear, a clear at the wrap's edge
and at the edge after it, ``rst_n``, ``axi_rst_n``, ``COUNT_EN`` at 0 and
the read delay. The flag's proof (``make flag-proof``) shows each of the
sixteen terms setting the flag through its registered term. CI runs both.

The metal-only study. The flag was first planned as a metal-only ECO of
the top on release 1.5's base layers, using the spares and revision cells
that release 1.5 placed. On the rebuilt start database the budget of the
patch found that the latest input of each counter's bit 31 is its
incrementer (1,110 to 1,190 ps at SS against a required time of about
1,250 ps), not the enable and clear that the first plan assumed. The flag
would have had to OR sixteen such signals within the same cycle. The best
of three designs missed zero slack by 77.2 ps before any wire, and the
smallest needs eight OAI22 where the four spare groups within 30 um of the
counters hold four. A registered term in metal would have needed seventeen
spare flops at the counters. Record eco-1.6-study gives the nets, the
spares in reach, the spare flops' clock paths and the three budgets.

The study also produced the block's ECO flow, which serves changes after release
1.6 and starts from release 1.6's routed databases. The patch is applied
from a connection table, every other net is held as special wiring while
the patch nets are routed on M2 to M5 in a scratch session, their wiring
is spliced into the patched database, and the flow compares every net with
the start and counts the masks that changed. Its function-neutral trial
ran on release 1.5's top and is run once more on release 1.6's start,
outside CI. The integration notes describe the flow in section Spare cells
and revision.

Release 1.7 release ordering and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 adds no function. It mends two faults in the order in which a
slice applies releases, times every top port against the clock arrival at the
neighbours' registers, and re-implements the layouts of both levels from the
RTL.

The first fault let a request read a row that the release of the request just
before it had freed. The dispatcher's completeness compare used the stager's
current oldest row and complete count, which did not yet include a release
that still waited in the packer's queue or was being applied a row a cycle. A
request that named the released ring index, meaning the row of the ring's next
pass, was then served the old row. The compare now starts from the oldest row
that the releases of the request and of every earlier one leave, and counts
only the complete rows that they leave.

The second fault freed the wrong number of rows when requests whose releases
mixed 0, 1 and 2 rows were taken back to back. The packer's queue of release
counts has eight entries, and it could take a ninth count over the oldest one
not yet applied. The packer now keeps an entry free for every request in
flight. Section Requests and releases gives both rules as built. The mends add
64 slot bits and an 11-bit count to each slice. In the simulator the latency
stays at 17 cycles and the gather rates of section Release 1.3 gather rate are
unchanged. The Cheraw-CSR interface states the rules that follow in sections
Ingest (when released rows count as free) and Window requests (the
completeness test and when ``req_ready`` is low).

Up to release 1.6 every top port budget counted from the block's own
reference register, the register nearest the mean clock arrival, which the
tree clocks some 40 ps before the neighbours clock theirs. The neighbours
therefore launched and captured later than the sign-off assumed. The
constraints now read the reference register's arrival at each corner, add
the neighbours' lead over it to every input's maximum delay and take it from
every output's minimum delay. The Cheraw-CSR clocking document gives the
neighbours' arrival and the method in sections Clock tree and Port paths.

Counted that way, the request and ready inputs no longer closed. Three
attempts missed, and record top-neighbour-port-timing gives them. With the
tree as late as the 646 ps insertion limit allows and nothing else changed,
the worst request input had -21.3 ps of setup. Lower padding and rebalanced
input ECOs gave -16.2 ps. Clocking the spine registers 12 ps later than the
slices gave -1.7 ps, but left flat hold at -5.4 ps and put the latest sink
at 653 ps, over the limit. Release 1.7 keeps the tree at the limit and adds
two changes. The north request register becomes a capture station (section
Top-level decisions), so no multiplexer stands between a request input and
a register. The flow pads the registers behind these inputs less, and at its
last stage balances each register's setup against its hold.

Targets. The first-entry latency stays at most 17 cycles. The gather goals
are as before: at least 2.85 entries per reader-cycle on the sustained
workload and on 64-column windows, and at least 2.733 and 2.365 on 48- and
32-column windows (``make gather-rates``). Both levels are signed off, the
slice with SIGNOFF PASS and the top open on nothing but its ``tool:`` DRC
rows. ``make check-flat`` and ``make check-clock`` are run on the routed
layouts, the clock limits of the clocking document (section Insertion) hold,
and every port group's margin is measured against the neighbours' arrival. A
target that three different, well-founded attempts miss is listed as a miss,
with its best figure and cause.

Top level
---------

The spine holds registered stations of two entries on every bus
(``capture_station`` at the north request port, ``pipe_station`` elsewhere),
the request splitter (``request_splitter``), the cross-slice alignment
(``slice_align``), the AXI4-Lite register file with counters (``axi_regs``),
the clock divider (``clock_divider``) and the reset pipeline
(``reset_pipeline``). Clock gates, the clock mux and the reset synchronizer
are behind the wrappers ``clock_gate``, ``clock_mux`` and ``sync_2ff``.

Request path: north request register, splitter register, station toward the
slice. Gather path: station from the slice, alignment register, north output
register. Ingest path: south input register, station toward the slice. Every
lane crosses the same stations.

Top-level decisions
~~~~~~~~~~~~~~~~~~~

The north request register is a ``capture_station``, and every other station
is a ``pipe_station``, an output register with a skid entry behind it. In the
capture station two entries load from ``req_desc`` in turn, and a multiplexer
after them selects the older one for the output. No multiplexer or control
logic therefore stands between a request input and a register, and
``req_valid`` only selects between next states that the registers have already
settled. The request inputs have only a narrow window between setup at SS and
hold at FF, and the capture station keeps logic out of it (Cheraw-CSR clocking
document, section Port paths). Both kinds hold two transfers, drive valid and
ready straight from registers, keep their data registers behind ``clock_gate``
and take and give a transfer at the same edges, so the capture station changes
no latency. A bus crosses these registers between the pins and a slice:

.. list-table::
   :header-rows: 1

   * - Path
     - Registers in order
     - Count
   * - Requests
     - ``u_request_register``, ``u_request_splitter``, ``g_lane[k].u_request_station``
     - 3
   * - Gather
     - ``g_lane[k].u_gather_station``, ``u_slice_align`` alignment register,
       ``u_slice_align`` north output register
     - 3
   * - Ingest
     - ``g_lane[k].u_ingest_register``, ``g_lane[k].u_ingest_station``
     - 2

A request taken at edge 0 reaches the slice's pin register at edge 3, and a beat
that the slice's output register loads at edge 10 is sampled at the gather port
at edge 14. The splitter takes the next descriptor once each slice has taken the
current one or takes it in the same cycle.

Lanes are held at the north output register rather than at the alignment
register, because the rule concerns beats sent at the port, and a lane held
earlier could still let another lane's next request overtake a stalled last
beat. A lane that has sent its last beat shows no valid until all four have
sent theirs. The others continue in the cycle after the last lane sends, so
the hold costs no cycle when the lanes finish together.

The reset pipeline registers ``rst_n`` twice before the spine and the slices,
so the spine leaves reset at the second edge after ``rst_n`` is sampled high
and a slice pin register at the same edge. A ``done`` register, cleared on the
first edge that samples ``rst_n`` low, is set seven cycles after the spine
leaves reset. The port stations fold it into their ready and valid registers,
so the ports close on the third edge that samples ``rst_n`` low, the edge on
which the spine registers enter reset. A transfer taken on either of the two
edges before is dropped by the reset. The raw pin is not used to close the
ports sooner, because it enters at the southwest corner, over 600 um from the
north port registers. With the store empty, ``in_ready`` and ``req_ready`` are
first sampled high at the 11th edge after the first edge that samples ``rst_n``
high. ``done`` has three copies (south ports, north ports,
``STATUS.CORE_READY``) to keep the paths to the pins short.

The divider clear is ``rst_n`` registered once and ``axi_rst_n`` through
``u_axi_rst_sync`` (flops ``first_q`` and ``second_q``), both asserted, then
registered. ``axi_clk`` therefore restarts two ``clk`` cycles after ``rst_n``
rises and three after ``axi_rst_n`` rises. The divider register drives only
the clock. A second toggle register, cleared by the same ``clear_q``, gives
``div_phase`` and marks the ``clk`` edges at which ``axi_clk`` falls. A count
of four is loaded while the divider is cleared and steps down on every such
edge. The AXI domain is in reset while that count is nonzero, and also until
``axi_rst_n`` has been sampled high on four ``axi_clk`` edges. Counting the
edge at which ``axi_rst_n`` is first sampled high, or the first ``axi_clk``
edge after a restart, as edge 0, edges 0 to 3 see reset, the ready outputs
rise at edge 4 and the first transfer can be taken at edge 5.

The AXI registers have synchronous resets and see no edge while the divider
is cleared, so at power-on they would keep the values that they power up
with. ``open_q`` in ``clock_divider``, a ``clk`` register, is therefore cleared
while the divider clear or its input is asserted, and set again once the
restart count is zero. It gates ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` with one AND gate each at
the outputs of ``axi_regs``. From power-on it is low from the third ``clk``
edge, because the synchronizer takes two edges. The count reaches zero on an
edge at which ``axi_clk`` falls, so ``open_q`` rises only on edges at which
``axi_clk`` rises, at edge 4 together with the readies. It falls only while
the AXI registers already hold their outputs low, or while ``axi_clk`` is
stopping. Its paths to the AXI outputs therefore have a whole ``axi_clk``
period, as the clocking section explains under Resets.

``div_phase`` is not reset by ``rst_n``. It follows the divider through a
reset of either domain alone and is low only while the divider is cleared,
as the Cheraw-CSR interface states in section Resets.

Signals from ``clk`` into the AXI domain change only on ``clk`` edges at which
``axi_clk`` falls: the restart count and ``core_read_q``, which holds
``STATUS`` and the counters. ``axi_clk`` comes from a register, so a simulator
clocks the AXI registers after the ``clk`` registers have taken their new
values. Launching only on the falling edges keeps RTL and netlist simulation
equal, and leaves the same-edge hold check from ``clk`` to ``axi_clk`` with no
data change to time.

A write is performed, and ``axi_bvalid`` rises, at the first ``axi_clk`` edge
at which both buffers hold a transfer and ``bvalid_q`` is low, so a write
waiting behind a response is performed one edge after the response is taken. A
read address taken at edge n gives ``axi_rvalid`` and the data at edge n+1.
The core-domain registers are sampled at the ``clk`` edge between. A write
whose address and data are taken on the same edge as a read address is
performed on the edge at which the read data is sampled, so the read returns
the value from before the write. ``CLEAR`` is a pulse of one ``axi_clk``
cycle, seen by two ``clk`` edges.

Counter events are registered at the pins (or come from the slice's registered
``evt_`` ports) and again beside the counters, so a counter has taken an event
at most three ``clk`` edges after it reaches the top. Each counter adds its step to the low byte and
selects an upper part that is incremented in parallel. Each counter also
registers its wrap, and ``axi_regs`` ORs the sixteen wraps into
``STATUS.WRAPPED`` one edge later (section Release 1.6 wrap flag). ``STATUS.IDLE`` is high
while, on every lane, as many last beats have been sent at the gather port as
requests were taken at the request port. Each lane keeps an 8-bit count of
the port handshakes, which are registered once on their way to it, and
``idle_q`` follows the counts one edge later, so a request taken or a last
beat sent at edge n shows in ``IDLE`` from edge n + 2. ``CTRL.THRESHOLD`` is
registered once in the ``clk`` domain at the spine before it reaches the
slices' ``cfg_threshold``.

The configuration-domain clock mux is an inverter and an ``AO22x2`` cell behind
``clock_mux``. ``test_mode`` is static, so the mux needs no glitch protection.
Slice k takes ``scan_in[8k+7:8k]`` and drives ``scan_out[8k+7:8k]``. The top's
own chains use ``scan_in[35:32]`` and ``scan_out[35:32]``. In the RTL these
outputs are tied low, and the layout flow stitches the chains after
placement. Reserved descriptor bits and the byte-address bits of the AXI
addresses are not connected.

Slice decisions
---------------

Ports and reset
~~~~~~~~~~~~~~~

Every slice input goes straight into a pin register, with two exceptions.
``out_ready`` selects the load of the output register and of the skid register
behind it, because a registered copy would only be known one cycle after the
transfer that it describes. ``scan_en`` drives the clock gates directly.
Every output comes from a register. ``test_mode`` is registered and then holds
``ce_in`` low on all twelve SRAMs. In the RTL ``scan_out`` is tied low and
``scan_in`` is not read, and the layout flow stitches the chains.

``rst_n`` passes the pin register and a second register, and each unit then
has its own reset register. Only control state is reset. Counting the edge at
which the pin register first samples a change of ``rst_n`` as edge 0,
``in_ready``, ``req_ready`` and ``out_valid`` fall at edge 3, and after reset
``in_ready`` and ``req_ready`` rise at edge 3 with the store empty. A beat or
request taken at edges 0 to 3 of a reset is dropped. One cycle of ``rst_n`` low
is enough to clear the slice. ``COUNT``, ``LAST`` and ``TAG`` of the output
register are reset, so they are known while ``out_valid`` is low. The entry
slots are not reset.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The table counts the edge at which the request pin register takes a request as
edge 0. It shows the fastest case, with the slices idle, the window starting
on a beat and the row's first word holding a kept entry.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at this edge
     - Work in the cycle before
   * - 0
     - request pin register
     -
   * - 1
     - pointer bank pair read, dispatch registers
     - row choice, pointer bank address and enable from the pin register,
       completeness compare
   * - 2
     - reader row registers and one-hot bank request
     - pointer words give the first word address, its skip into the start
       beat, the end offset and the row length
   * - 3
     - value bank read, read token
     - arbitration, the grant drives the bank's enable and address
   * - 4
     - read word, keep mask and rebased entries
     - crossbar select, window compares
   * - 5
     - reader queue head
     - kept run rotated behind the partial head and joined with it, queued
       at once because the queue is empty
   * - 6
     - packer beat register
     - two queue heads joined into one beat
   * - 7
     - output register
     - skid select
   * - 8
     - sampled by the top
     -

Each word read before the first kept entry adds one edge. The reader starts
late enough in the start beat to read at most two such words, so at any
density the first entry is sampled at edge 10 at the latest.

Ingest runs through the pin register, three compactor stages (threshold and
group prefix count, prefix of dropped lanes and kept total, compaction with
the word and pointer accounting) and an align register that shifts the entries
by their place in the first word. The staging ring is written at the next
edge, and complete words reach the banks one cycle later. A pointer is written
in the same cycle as its row's last word, or later when other words wait.

Store and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~

The staging buffer is a ring of eight word slots, slot ``b`` holding the next
word for value bank ``b``, so write data needs no steering. At most four
complete words are written per cycle. Because a row never needs more than four
words per beat, no more than one complete word waits after each cycle's
writes, and a beat of up to 40 entries (32 and the padding of the last word)
always fits behind the waiting words.

Free space is kept as two credits, both reset to the full store:

.. list-table::
   :header-rows: 1

   * - Event
     - Words
     - Pointers
   * - beat taken by the pin register
     - minus 4
     - minus 1 if the beat ends its row
   * - beat written into the staging ring
     - plus 4, minus the words that it opens
     -
   * - row released
     - plus the row's words
     - plus 1

Only the beat that ends a row takes a pointer, so the pointer is reserved there.
``in_ready`` is registered high when the word credit is at least four times,
and the pointer credit at least once, the count of beats that can still
arrive: the beat in the pin register, one taken at the current edge and one at
the next. The beats of an unfinished row and the reservations in flight take
at most 28 words that no finished row accounts for, so ``in_ready`` is high
whenever 64 words and 8 pointers are free.

The 64-word reserve keeps ingest running at full rate, but it does not cut
the space that the sequencer can use. Once every beat taken has been written,
no beat is due but the next, so ``in_ready`` rises whenever four words and
one pointer are free. A beat opens at most four words, so rows that come to
at most 2,048 words at four words a beat, and to at most 128 rows, are all
taken and completed while none of them is released. This is the store rule
of the Cheraw-CSR interface, section Window requests. Beyond it a request can
wait forever for a row that the full store cannot take.

Rows and readers
~~~~~~~~~~~~~~~~

The dispatcher, not the readers, reads the pointers. Each cycle it reads the
next row of the current request from one pointer bank pair and, if the request
has another row, that row from the other pair. The reads start before the
completeness compare finishes. A row that is not complete is read again in
each later cycle, and rows are dispatched in order, so a row that is waited
for also holds back the rows behind it. Rows go to the readers in strict
rotation, and each reader holds at most two rows, one being walked and one
waiting, so it moves to its next row with no idle cycle.

A reader reads the words W to ``min(OFFSETeb+1, ceil(COUNT/8) - 1)`` of its
row, where ``sb`` is the beat of ``COL_START``, ``eb`` the beat of the
window's last column, and the end offset is 31 when ``eb`` is 7. W is
``max(OFFSETsb, OFFSETsb+1 - ceil((32 - c)/8))`` for c = ``COL_START`` mod 32,
with ``COUNT`` / 8 rounded down in place of ``OFFSET8``, as derived in section
Bound for every density. A row with no word in that range gives a queue entry
with no entries and the row-end flag, and still asks for its bank for one
cycle. The window compare uses the value
as well as the column, because padding entries are zero and a kept activation
never is. A word with no kept entry is dropped unless it ends the row.

Each reader queue holds nine heads: a head register and eight slots. A reader
asks for a bank only while it has one of its nine credits, and each read takes
one. A word returns its credit when it is merged into a partial head that an
earlier word opened, or when it keeps nothing and ends no row. A partial head
keeps the credit of the read that opened it, and a popped head returns its
own, so the heads queued, the partial head and the reads in flight never
need more than nine places. The
size follows from the packer, which takes at most 16 entries a cycle from the
current request. A 128-column window at 50% density is about 64 entries in
nine words, so nine places let a reader finish its row of a later request and
take the next one while the packer still drains an earlier request.

Requests and releases
~~~~~~~~~~~~~~~~~~~~~

A slice holds at most six requests from the pin register to the port transfer
of their last beat, and at most eight whose release the stager has not yet
taken. ``req_ready`` falls in time to keep to both. Requests carry a 3-bit
sequence number inside the slice. The packer takes up to two queue heads of
the current request per cycle, in rotating reader order. A beat without
entries is sent only as the last beat of a request.

The packer keeps the release counts in a queue of eight entries, in request
order. The count of request k is passed to the stager once k last beats have
been sent at the port and the stager has finished the count before it. The
stager clips it to the number of complete rows at that moment, frees one row
per cycle from the oldest, and returns the credits one cycle after each row.
A count can wait in the queue long after its request's last beat has left,
behind a long release, so the packer takes a request only while an entry is
free for it and for every request already on its way from the pin register.

The completeness compare looks past the releases that are still to come. The
dispatcher keeps in ``pending_q`` the rows that the releases of the candidate
request and of every earlier request will still free. A release is added when
its request becomes the candidate, and is taken off a row at a time as the
stager frees each row, or at once for the rest of a count that the stager
drops. Row r is complete when ``(r - oldest_row - pending_q) mod 128`` is less
than the stager's complete rows less ``pending_q``, and no row is complete
while ``pending_q`` is the larger. A release can be applied while its own
request is still the candidate, and it frees none of that request's rows, so
the candidate counts it too. A request that names a ring index freed by
an earlier release therefore waits for the row of that index on the ring's
next pass, also while that release waits in the packer's queue or is being
applied, as the Cheraw-CSR interface states in section Window requests.

.. include:: latency.rst

.. include:: floorplan.rst

.. include:: clocking.rst
