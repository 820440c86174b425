Cheraw-CSR floorplan
--------------------

The indexer is built as a top level, ``csr_indexer``, that holds four
copies of one hardened slice, ``csr_slice``, around a vertical spine. The
slices sit in two columns, and the spine between the columns carries every
bus from the chip edges to the slice ports. This page gives the sizes and
margins of both levels and shows how they are derived. Figures marked as
estimates rest on the plan's cell counts and on typical SRAM views, and you
must replace them with measured figures after the first synthesis and
placement.

Slice outline
~~~~~~~~~~~~~

The slice contains eight value banks and four pointer banks.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um\ :sup:`2`)
   * - ``fakeram_256x128`` (value bank)
     - 8
     - 16.72 x 84
     - 8 x 1,404.48 = 11,235.84
   * - ``fakeram7_64x28`` (pointer bank)
     - 4
     - 14.63 x 6
     - 4 x 87.78 = 351.12
   * - Total
     - 12
     -
     - 11,587

The cell area is an estimate until synthesis. The registers that the plan
names come to about 10,000 bits per slice: the pin registers (about 600),
the compactor's two stages (about 1,000), the stager with its staging words,
bank write registers and row-end file (about 2,800), four readers with their
nine-entry output queues (about 5,000) and the arbiter, crossbar, packer and
request queue (about 600). Every flop becomes a scan flop of 1.35 x 0.27 um.

.. list-table:: Cell area estimate for one slice
   :header-rows: 1

   * - Item
     - Count
     - Area each (um\ :sup:`2`)
     - Area (um\ :sup:`2`)
   * - Scan flops
     - 10,000
     - 0.365
     - 3,650
   * - Other cells, hold buffers included
     - 58,000
     - 0.108 (0.40 um wide on average)
     - 6,260
   * - Tap cells, one every 25 um in 685 rows
     - about 6,200
     - 0.029
     - 180
   * - Cells and taps
     - 68,000 plus taps
     -
     - 10,090

At 63% starting utilization the core must be (10,090 + 11,587) / 0.63 =
34,410 um\ :sup:`2`, which is 185.5 um on a side. The bank stack sets the
height independently: two rows of value banks and the routing strip between
them take 84 + 17 + 84 = 185 um. The slice is therefore 185 x 185 um, and
its starting utilization is 21,677 / 34,225 = 63.3%. The floorplan script
rounds the outline to whole rows of 0.27 um and to the 0.192 um common pitch
of M4 and M6, so that mirrored copies land on the top's tracks. Expect the
utilization to rise after scan insertion, repair and the clock tree.

Slice arrangement
~~~~~~~~~~~~~~~~~

The description below is for ``u_slice0``, which is placed R0 with its spine
edge to the east. The value banks fill the west half in two rows of four.
Within each row the banks form two pairs, and each pair faces a shared pin
channel, with one bank MY and its neighbour R0. The kit's RAMs have all
their pins on one edge, so every bank's pins face a channel that has room
for their hold buffers.

.. list-table:: Value bank columns, west to east (slice coordinates)
   :header-rows: 1

   * - x (um)
     - Content
   * - 0 to 16.72
     - far bank, MY, pins east
   * - 16.72 to 30.76
     - far pin channel, 14.04 um
   * - 30.76 to 47.48
     - far bank, R0, pins west
   * - 47.48 to 64.20
     - near bank, MY, pins east
   * - 64.20 to 78.24
     - near pin channel, 14.04 um
   * - 78.24 to 94.96
     - near bank, R0, pins west
   * - 94.96 to 185
     - logic

The south bank row spans y = 0 to 84 and the north row y = 101 to 185, so
both rows sit flush with the core edges. The pin channels are 14.04 um wide
(260 sites) because rows shorter than 14 um beside a macro get no tap cells.
Each channel holds the hold buffers of the banks that face it, two in each
row. At about five buffers per input and 138 inputs per bank, that is 1,380
cells and some 100 um\ :sup:`2` in each row, under a tenth of the channel.

The logic half is 90 um wide and holds about 9,900 um\ :sup:`2` of cells in
16,650 um\ :sup:`2`, or 59%. The compactor and stager are placed low, near
the ingest pins, and the readers and packer high, near the request and
gather pins. The arbiter and crossbar are placed in the middle beside the
banks, and the pointer banks stand between the stager and the readers with
their pins toward the arbiter. A soft placement blockage keeps logic out of
the 17 um strip.

Routing over the banks
~~~~~~~~~~~~~~~~~~~~~~

The RAMs block M1 to M4, so only M5 and M6 pass over them. M6 is the only
horizontal layer there, and it must carry the far pair's wires east over
the near pair. Every wire of a bank row crosses the near R0 bank, which
gives the following count for one row.

.. list-table:: M6 tracks over one bank row
   :header-rows: 1

   * - Case
     - Free tracks
     - Signals
     - Use
   * - Bank height 84 um at the 0.064 um M6 pitch
     - 1,312
     - 4 x 267 = 1,068
     - 81%
   * - Kit's M6 straps (a pair of 0.288 um every 5.4 um blocks 12 of 84.4
       tracks)
     - 1,125
     - 1,068
     - 95%
   * - Two feed pairs per bank row (24 tracks)
     - 1,288
     - 1,068
     - 83%
   * - Feed pairs, plus half of the strip (265 M6 and 354 M4 tracks in
       17 um, shared by two rows)
     - 1,598
     - 1,068
     - 67%

The 17 um strip is therefore one horizontal routing strip, and only the two
feed pairs of the power grid cross each bank row on M6. The feed pairs are
needed to hold the banks' supply drop, as the power grid section shows.

Top outline
~~~~~~~~~~~

The slices are placed as follows, with ``u_slice2`` and ``u_slice3`` MY so
that every spine edge faces the spine. The origins are those of the routed
slice abstract, 164.16 x 185.76 um, in a core that starts 1.08 um inside the
die.

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Origin (um)
   * - ``u_slice0``
     - southwest
     - R0
     - (1.08, 20.16)
   * - ``u_slice1``
     - northwest
     - R0
     - (1.08, 217.92)
   * - ``u_slice2``
     - southeast
     - MY
     - (292.14, 20.16)
   * - ``u_slice3``
     - northeast
     - MY
     - (292.14, 217.92)

Vertically the die holds the 20 um south channel, two slices, the 12 um
channel between them and the 12 um north channel. With the slice origins on
the 0.192 um grid and the die on whole rows of 0.27 um, its height is
20.16 + 185.76 + 12.00 + 185.76 + 12.12 = 415.8 um. The aspect ratio of 1.1:1
then gives a width of 1.1 x 415.8 = 457.38 um, and the spine takes what the
two slice columns leave, 457.38 - 2 x 1.08 - 2 x 164.16 = 126.9 um. The die
is 457.38 x 415.8 um (0.190 mm\ :sup:`2`). The floorplan script derives all
of these from the abstract's size and the ratio, so they follow the slice.

The spine is sized by its wiring, not by its cells. At mid-height it carries
the ingest lanes of the north slices (2 x 258 bits north, 2 readies south),
the gather lanes of the south slices (2 x 281 bits north, 2 readies south),
the requests to the south slices, the counter events, configuration, reset
and scan wires of the north slices, about 1,230 vertical wires in all. In
126.9 um, M5 offers 2,643 tracks and M7 1,982. After the power straps (7% of
M5 and 11% of M7) about 4,220 remain, so the buses use 29% of them and the
rest serves the local routing of the stations and the clock trunk. After
routing against the slice abstract, the top's own cells (about 50,500, of
which about 12,000 are hold buffers) take about 7,500 um\ :sup:`2`, which is
14% of the spine.

Pins
~~~~

The top's pins are spread along each edge on two layers in turn, so that
adjacent pins on one layer stand 0.192 um apart (four M5 tracks, three M7
tracks, four M4 tracks or three M6 tracks). Each pin leaves free tracks on
both sides for the wire that meets it.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layers
     - Step
     - Span
   * - north
     - ``out_*`` lanes 0 and 1, ``req_*``, ``out_*`` lanes 2 and 3, bits
       ascending west to east
     - 1,128 + 66 = 1,194
     - M5, M7
     - 0.096 um
     - 114.6 um, x = 170.2 to 284.8
   * - south
     - ``scan_*`` and ``test_mode`` west of ``in_*`` lanes 0 to 3
     - 74 + 1,036 = 1,110
     - M5, M7
     - 0.096 um
     - 7.1 um at x = 168 to 175, then 99.5 um at x = 177.8 to 277.2
   * - west
     - ``clk``, ``rst_n``, ``div_phase``, ``axi_rst_n``, then the AXI
       channels aw, w, b, ar, r, south to north
     - 3 + 107 = 110
     - M4, M6
     - 0.096 um
     - 10.6 um, y = 2 to 12.6, inside the south channel
   * - east
     - none
     - 0
     -
     -
     -

The edge buses are centred on the spine, so only their outer 17 um at most
turn into the north and south channels, which have 437 and 728 horizontal
tracks on M4 and M6.

Every slice port is on the spine edge. The edge is vertical, so the pins use
the horizontal layers M4 and M6 in turn, 0.192 um apart, which is 0.384 um
on each layer. The MY copies keep every pin's y position, so the order
below, south to north, holds for all four slices.

.. list-table:: Slice pins (slice coordinates)
   :header-rows: 1

   * - Group
     - Ports
     - Count
     - y (um)
   * - ingest
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_last``
     - 259
     - 8.0 to 57.7
   * - counter events
     - ``evt_nonzero``, ``evt_bank_stall``
     - 9
     - 60.0 to 61.7
   * - configuration
     - ``cfg_threshold``
     - 8
     - 63.0 to 64.5
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
     - 92.5 and 93.0
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - 95.0 to 98.5
   * - requests
     - ``req_valid``, ``req_ready``, ``req_desc``
     - 36
     - 110.0 to 116.9
   * - gather output
     - ``out_valid``, ``out_ready``, ``out_data``
     - 282
     - 125.0 to 179.1

The 614 pins take 118 um of the 185 um edge.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``csr_slice``
     - M1 to M6
     - M1 rails, M5 and M6 straps, supply pins on M6
   * - ``csr_indexer``
     - M1 to M7
     - M1 rails, M5 to M7 straps in the spine and channels, M8 and M9
       straps over the whole die

The clock trunk uses M6 and M7 under a non-default rule of double width and
spacing.

Power grid
~~~~~~~~~~

The slice has rails on M1 (with the kit's M2 follow-pin copy) and vertical
M5 straps of 0.312 um every 5.4 um. Over the logic half, horizontal M6 straps
of 0.288 um every 5.4 um carry the supply pins. Over the banks the grid is
different, because no M6 strap may block the tracks counted above.

A value bank draws 4 mW, which is 5.71 mA at the 0.70 V of the typical
corner, spread over 1,404 um\ :sup:`2` (4.07 uA/um\ :sup:`2`). The current
reaches the bank's M4 pins through M5 straps, which have about 0.46 ohm per
square (an estimate from the kit's extraction rules). If the straps cover a
fraction f of the area for each rail and are fed at one end over a length L,
the drop is j x 0.46 x L\ :sup:`2` / (2f). Fed only from the strip, L is
84 um and the drop is 6.6 mV / f, which exceeds the slice's 10.5 mV even at
f = 0.4. The grid therefore has:

* M5 straps of 0.408 um over the banks, a VDD and a VSS strap every 2.16 um,
  so f = 0.19,
* two M6 feed pairs across each bank row, at a quarter and three quarters of
  its height (y = 21 and 63 um in the south row, 122 and 164 um in the north
  row).

The M5 spans are then 21 um fed at one end and 42 um fed at both ends. Both
give 4.07 uA/um\ :sup:`2` x 0.46 x 441 / (2 x 0.19) = 2.2 mV, which leaves
8.3 mV of the slice's share for the M6 straps, vias and the logic half. The
rows in the channels between the banks draw their current from the same feed
pairs over up to 21 um of the core M5 straps, which are 0.312 um wide for
that reason. The pointer banks draw 1 mW each. They get the value banks' M5
straps too, with vias to their M4 bars and to the M6 straps above, because
the vias of the core straps alone left them 12.8 mV below the supply.

The top carries M8 and M9 straps of 1.6 um. M9 runs north to south under
the bump columns and M8 east to west, and on both layers VDD and VSS
alternate every 25 um. Vertical M7 straps of 0.544 um, a VDD and a VSS strap every 10.8 um, join M8
to the slices' M6 pins and to the spine's own M6 straps.

The top is fed from bumps on M9, one per rail in every 50 x 50 um cell, with
the two rails offset by half a pitch. In die coordinates VDD bumps stand at
(25 + 50i, 25 + 50j) and VSS bumps at (50i, 50j), which gives 9 x 8 = 72
bumps per rail. Each bump is modelled as source points along the M9 strap
under its pad, because a single point per bump overstates the drop in the
thin M9. This is an assumption that chip integration must confirm.

The static drop limit of 3% per rail is shared as 1.5% in the slice and
1.5% in the top, since the two drops add. Sign-off computes the drop at the
typical corner, 0.70 V, so each level has 10.5 mV. The SRAMs alone draw
4 x (8 x 4 + 4 x 1) = 144 mW (0.77 W/mm\ :sup:`2` over the die), and the
workload run of the testbench adds the logic.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The top places every station that faces a slice in the spine half next to
that slice, beside the group's pins, so the wire from the station to the
slice pin is at most 45 um. The budgets below are the outside delays that
the slice's own sign-off uses. They count from the mean clock arrival at the
slice's registers, as every budget does. The top's side of each path is
estimated from the figures below, taken at the slow corner for LVT cells.
The derivations apply the 5% derate to cell delays, and the wire figure
already includes it.

.. list-table:: Path elements (estimates)
   :header-rows: 1

   * - Element
     - Value
   * - Scan flop clock-to-output into one buffer
     - 60 ps
   * - ``BUFx4`` into 45 um of wire (about 9 fF)
     - 52 ps
   * - RC of 45 um of M4 or M6
     - 3 ps
   * - Setup of a scan flop
     - 25 ps
   * - Buffered wire on M5 to M7, derate included
     - 0.6 ps/um
   * - Clock allowance between a top register and the slices' mean
     - 30 ps (Cheraw-CSR clocking, section Skew)
   * - Late arrival of ``axi_clk`` registers against ``clk`` registers
     - 120 ps at most (the skew limit)

.. list-table:: Slice port budgets, maximum delay outside the slice
   :header-rows: 1

   * - Group
     - Ports
     - Top's side of the path
     - Derivation
     - Budget
     - Left to the slice
   * - ingest in
     - ``in_valid``, ``in_data``, ``in_last``
     - ingest station beside the pins
     - (60 + 52 + 3) x 1.05 + 30 = 151
     - 160 ps
     - 528 ps
   * - ingest ready
     - ``in_ready``
     - ingest station
     - (3 + 45 + 25) x 1.05 + 30 = 107
     - 110 ps
     - 578 ps
   * - requests in
     - ``req_valid``, ``req_desc``
     - request station beside the pins
     - as ingest in
     - 160 ps
     - 528 ps
   * - request ready
     - ``req_ready``
     - request station
     - as ingest ready
     - 110 ps
     - 578 ps
   * - gather out
     - ``out_valid``, ``out_data``
     - gather station beside the pins
     - as ingest ready
     - 110 ps
     - 578 ps
   * - gather ready
     - ``out_ready``
     - gather station
     - as ingest in
     - 160 ps
     - 528 ps
   * - counter events
     - ``evt_nonzero``, ``evt_bank_stall``
     - counters in ``axi_regs``, up to 295 um away
     - 177 wire + 158 increment + 26 setup + 30 = 391
     - 400 ps
     - 288 ps
   * - configuration
     - ``cfg_threshold``
     - ``CTRL`` in ``axi_regs`` on ``axi_clk``, up to 295 um away
     - 63 + 177 + 120 = 360
     - 400 ps
     - 288 ps
   * - reset
     - ``rst_n``
     - last register of ``reset_pipeline``, up to 300 um away
     - 63 + 180 + 30 = 273
     - 300 ps
     - 388 ps
   * - test, ``shift`` mode
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - top pins on the south edge, up to 330 um away
     - 2,500 at the top pin + 198 wire = 2,698
     - 3,000 ps of 5 ns
     - 1,979 ps

"Left to the slice" is the period less the 21 ps setup uncertainty and the
budget. In ``func`` the test ports get half the period, as at the top, and
``scan_en`` and ``test_mode`` are held low by case analysis. In ``shift``
the other ports keep half of the 5 ns period. Every slice
port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The minimum
delay is 0 ps on every port, and the top closes hold against the slices'
real arrivals in flat timing, with hold buffers counted in its own cells.

Top edge margins
~~~~~~~~~~~~~~~~

The edge registers sit next to their pins. The time that the specification's
outside delays leave for the top's path between pin and register is shown
below, after the setup uncertainty, setup and the 30 ps clock allowance.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay
     - Derivation
     - Left for pin to register
   * - ingest in
     - 285 ps
     - 709.2 - 285 - 21 - 25 - 30
     - 348 ps
   * - requests in
     - 390 ps
     - 709.2 - 390 - 21 - 25 - 30
     - 243 ps
   * - gather out
     - 320 ps
     - 709.2 - 320 - 21 - 30 - 63
     - 275 ps
   * - ingest ready out
     - 285 ps
     - 709.2 - 285 - 21 - 30 - 63
     - 310 ps
   * - AXI4-Lite, both ways
     - 700 ps
     - 1418.4 - 700 - 21 - 25 - 30
     - 642 ps, for up to 230 um (138 ps)

The longest internal leg of the top, from a south input register to the
station beside a north slice, is about 260 um north plus 65 um east or west,
which is 195 ps of wire against 709.2 - 21 - 63 - 25 - 30 = 570 ps.
