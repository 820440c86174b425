Cheraw-CSR floorplan
--------------------

The indexer is built as a top level, ``csr_indexer``, that holds four
copies of one hardened slice, ``csr_slice``, around a vertical spine. The
slices sit in two columns, and the spine between the columns carries every
bus from the chip edges to the slice ports. The sizes below are those of the
routed layouts, and each is derived from the data that set it. Figures that
rest on the SRAMs' typical-only views are marked as estimates.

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

The outline is sized from the synthesized netlist of release 1.3, 44,103
cells of which 12,502 are flops (the first synthesis of the release 1.3
readers gave 44,218). The floorplan script counts every flop at the size of
the scan flop that replaces it, which gives 7,848 um\ :sup:`2` of cells.

The bank stack sets the height. Two rows of value banks and a routing strip
of at least 17 um take 2 x 84 + 17 = 185 um, which is rounded up to whole
steps of 2.16 um (8 rows, 45 M4 tracks), so the core is 185.76 um high and
the strip 17.76 um.

The width follows from the 63% starting utilization, less the 0.43% of each
row that the tap cells take (0.108 um every 25 um):

   (7,848 + 11,587) / (0.63 - 0.0043) / 185.76 = 167.2 um

This is rounded up to whole steps of 1.728 um (32 sites, or 9 steps of the
0.192 um pitch common to M4 and M6), so that mirrored copies land on the
top's tracks. The slice is therefore 167.616 x 185.76 um (31,136
um\ :sup:`2`), and the core fills the die so that the banks can stand flush
with its edges. Releases 1.1 and 1.2, with about 3,800 fewer cells, came to
164.16 um, so the readers' merge adds two width steps.

.. list-table:: Slice utilization, release run of release 1.3
   :header-rows: 1

   * - Stage
     - Cells, taps and macros (um\ :sup:`2`)
     - Utilization
   * - Floorplan, after the scan swap and taps
     - 19,577
     - 63%
   * - Placement
     - 19,920
     - 64%
   * - Clock tree
     - 20,365
     - 65%
   * - Routed
     - 20,718
     - 67%

Slice arrangement
~~~~~~~~~~~~~~~~~

The description below is for ``u_slice0``, which is placed R0 with its spine
edge to the east. The value banks fill the west part of the slice in two rows
of four. Within each row the banks form two pairs, and each pair faces a
shared pin channel, with one bank MY and its neighbour R0. The kit's RAMs
have all their pins on one edge, so every bank's pins face a channel that
has room for their hold buffers.

.. list-table:: Value bank columns, west to east (slice coordinates)
   :header-rows: 1

   * - x (um)
     - Content
   * - 0 to 16.72
     - far bank, MY, pins east
   * - 16.72 to 31.54
     - far pin channel
   * - 31.54 to 48.26
     - far bank, R0, pins west
   * - 48.38 to 65.10
     - near bank, MY, pins east
   * - 65.10 to 79.92
     - near pin channel
   * - 79.92 to 96.64
     - near bank, R0, pins west
   * - 96.64 to 167.616
     - logic, 70.976 um wide

The south bank row spans y = 0 to 84 and the north row y = 101.76 to
185.76, so both rows sit flush with the core edges and the 17.76 um strip
lies between them. Every bank keeps a halo of 0.216 um free of rows, because
rails that ran into the banks gave the first route of the slice its DRC
violations. A pin channel must hold at least 14.04 um of rows (260 sites),
because rows shorter than 14 um beside a macro get no tap cells. The script
therefore asks for 14.04 + 2 x 0.216 = 14.472 um between the banks of a
pair. The banks stand on a 0.432 um grid, which makes each channel 14.816 um
wide in the layout. After its first route the slice held about 2,055 hold
buffers, most of them on SRAM inputs.

The compactor and stager go low in the logic part, near the ingest pins,
and the readers and packer high, near the request and gather pins. The
arbiter and crossbar go in the middle beside the banks. The pointer
banks stand in one column at x = 117.07 um, 30% of the way into the logic
part, from y = 79.92 to 107.38 um around mid-height. They face west to the
arbiter, between the stager to the south and the readers to the north. The
four pointer banks are 1.152 um (24 M4 tracks) apart, because a pin at the
top of one bank is too near the next bank's obstruction when they abut. A
soft placement blockage keeps logic out of the strip and leaves it to
buffers and to the far banks' wires.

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
   * - Feed pairs, plus half of the strip (235 free M6 and 370 M4 tracks
       in 17.76 um, shared by two rows)
     - 1,590
     - 1,068
     - 67%

The strip between the rows is therefore one horizontal routing strip, and
only the two feed pairs of the power grid cross each bank row on M6. The
strip keeps the core's M6 straps, and its free tracks above allow for them.
The feed pairs are needed to hold the banks' supply drop, as the power grid
section shows.

The slice routes with no router DRC violation. Global routing leaves no
edge over its full capacity. In the final run 1,965 edges use part of the
quarter of each layer that the flow holds back, and every one of them keeps
free tracks.

Top outline
~~~~~~~~~~~

The slices are placed as follows, with ``u_slice2`` and ``u_slice3`` MY so
that every spine edge faces the spine. The origins are those of the routed
slice abstract, 167.616 x 185.76 um, in a core that starts 1.08 um inside the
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
     - (288.684, 20.16)
   * - ``u_slice3``
     - northeast
     - MY
     - (288.684, 217.92)

Vertically the die holds the south channel, two slices, the channel between
them and the north channel. With the slice origins on the 0.192 um grid and
the die on whole rows of 0.27 um, its height is
20.16 + 185.76 + 12.00 + 185.76 + 12.12 = 415.8 um. The aspect ratio of
1.1:1 then gives a width of 1.1 x 415.8 = 457.38 um, and the spine takes
what the two slice columns leave, 457.38 - 2 x 1.08 - 2 x 167.616 = 119.988 um.
The die is 457.38 x 415.8 um (0.190 mm\ :sup:`2`). The floorplan script
derives all of these from the abstract's size and the ratio, so they follow
the slice.

The first plan gave the spine about 85 um, from a slice estimated at
185 um wide. With the measured slice, an 85 um spine would give a die of
W:H 1.0, so the ratio of 1.1:1 in the requirements and the slice's 63%
starting utilization set the spine at 126.9 um instead. Release 1.3 keeps
the die, so the spine narrows to 119.988 um by what the wider slices take.

The spine is sized by its wiring, not by its cells. At mid-height it carries
the ingest lanes of the north slices (2 x 258 bits north, 2 readies south),
the gather lanes of the south slices (2 x 281 bits north, 2 readies south),
the requests to the south slices, the counter events, configuration, reset
and scan wires of the north slices, about 1,230 vertical wires in all. In
119.988 um, M5 offers 2,499 tracks and M7 1,874. After the power straps
(about 7% of each) about 4,070 remain, so the buses use 30% of them and the rest
serves the local routing of the stations and the clock trunk. In the release
run of release 1.3 the top's own cells (64,724 without taps, decap and fill,
26,050 of them hold buffers) take 8,686 um\ :sup:`2`, 13.6% of the core
outside the slices.

Pins
~~~~

The top's pins are spread along each edge on two layers in turn. The edge
buses take 130 um centred on the spine centre line at x = 228.69 um. Within
each edge the lane of the slice nearer that edge takes the outer place, so
that the far slices' lanes run up the middle of the spine and no lanes
cross.

.. list-table:: Top pins, final route
   :header-rows: 1

   * - Edge
     - Ports, west to east or south to north
     - Count
     - Layers
     - Step
     - Span (um)
   * - north
     - ``out_*`` lane 1, lane 0, ``req_*``, lane 2, lane 3
     - 1,128 + 66 = 1,194
     - M5, M7
     - 0.109 um
     - x = 163.7 to 293.6
   * - south, test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 74
     - M5, M7
     - 0.5 um
     - x = 122.7 to 159.2
   * - south, ingest
     - ``in_*`` lane 0, lane 1, lane 3, lane 2
     - 1,036
     - M5, M7
     - 0.125 um
     - x = 163.7 to 293.6
   * - west
     - AXI write channels (aw, b, w), ``clk``, ``rst_n``, ``div_phase``,
       AXI read channels (ar, r) with ``axi_rst_n``
     - 110
     - M4, M6
     - 0.165 um
     - y = 1.1 to 19.1, ``clk`` at 10.33, inside the south channel
   * - east
     - none
     - 0
     -
     -
     -

The requests take the middle of the north edge, x = 225.1 to 232.1 um,
because they go to every slice. The 130 um span is only 3.1 um wider than
the spine, so nearly every edge wire runs straight into it. The test pins
stand west of the spine, 4.5 um from the ingest pins, and their wires turn
into the south channel, which has 735 horizontal tracks on M4 and M6. The
north channel has 441.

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
     - 8.0 to 57.6
   * - counter events
     - ``evt_nonzero``, ``evt_bank_stall``
     - 9
     - 60.0 to 61.5
   * - configuration
     - ``cfg_threshold``
     - 8
     - 63.0 to 64.3
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
     - 92.5 and 93.0
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - 95.0 to 98.3
   * - requests
     - ``req_valid``, ``req_ready``, ``req_desc``
     - 36
     - 110.0 to 116.8
   * - gather output
     - ``out_valid``, ``out_ready``, ``out_data``
     - 282
     - 125.0 to 179.0

The 614 pins take about 117 um of the 185.76 um edge. The ``clk`` pin sits
at mid-edge, 0.4 um below the slice's centre line.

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
M5 straps of 0.312 um every 5.4 um. Over the logic part, horizontal M6
straps of 0.288 um every 5.4 um carry the supply pins. Over the banks the
grid is different, because no M6 strap may block the tracks counted above.

A value bank draws 4 mW (an estimate), which is 5.71 mA at the 0.70 V of the
typical corner, spread over 1,404 um\ :sup:`2` (4.07 uA/um\ :sup:`2`). The
current reaches the bank's M4 pins through M5 straps, which have about
0.46 ohm per square (an estimate from the kit's extraction rules). If the
straps cover a fraction f of the area for each rail and are fed at one end
over a length L, the drop is j x 0.46 x L\ :sup:`2` / (2f). Fed only from the
strip, L is 84 um and the drop is 6.6 mV / f, which exceeds the slice's
10.5 mV even at f = 0.4. The grid therefore has:

* M5 straps of 0.408 um over the value and pointer banks, a VDD and a VSS
  strap every 2.16 um, so f = 0.19, with vias to the banks' M4 bars and to
  M6,
* two M6 feed pairs across each bank row, near a quarter and three quarters
  of its height on the core's M6 pitch (y = 17.4 and 60.6 um in the south
  row, 120.0 and 163.2 um in the north row, VSS below VDD).

The M5 spans are then about 21 um fed at one end and 42 um fed at both ends.
Both give 4.07 uA/um\ :sup:`2` x 0.46 x 441 / (2 x 0.19) = 2.2 mV, which
leaves 8.3 mV of the slice's share for the M6 straps, vias and the logic
part. The rows in the channels between the banks draw their current from
the same feed pairs over up to 21 um of the core M5 straps, which are
0.312 um wide for that reason.

The static drop limit of 3% per rail is shared as 1.5% in the slice and
1.5% in the top, since the two drops add. Sign-off computes the drop at the
typical corner, 0.70 V, so each level has 10.5 mV. The SRAMs alone draw
4 x (8 x 4 + 4 x 1) = 144 mW (0.77 W/mm\ :sup:`2` over the die), and the
workload run of the testbench adds the logic. The slice's drop rests on the
SRAM power above, so it is an estimate.

.. list-table:: Static IR drop of the slice at TT
   :header-rows: 1

   * - Rail
     - First sign-off run, 0.12 um core M5 straps
     - Sign-off run 4
     - Limit
   * - VDD
     - 1.83% (12.8 mV)
     - 0.86% (6.02 mV)
     - 1.5%
   * - VSS
     - 1.83% (12.8 mV)
     - 0.94% (6.55 mV)
     - 1.5%

In the first run the pointer banks reached M6 only through the few vias
where the narrow core M5 straps crossed their M4 bars, and the channel rows
carried their current along those straps. Widening the core M5 straps to
0.312 um and giving the pointer banks the value banks' straps brought both
rails under the limit without an M6 strap over the bank rows.

The top carries M8 straps of 2.0 um east to west and M9 straps of 2.0 um
north to south, the widest that the rules allow, with a VDD and a VSS strap
every 6.4 um on each layer. Vertical M7 straps of 0.288 um, a pair every
1.8 um, join M8 to the slices' M6 supply pins and to the spine's own M6
straps (0.288 um every 5.4 um), which feed M5 straps of 0.12 um and the
rails. Most of the top's current is the slices' (each copy draws its own
sign-off run's power, about 106 mW), and it enters each slice only where
the slice exposes M6 pins: full width at the bank feed rows, and the east
40% of the slice elsewhere. With the first grid (M7 every 10.8 um, M8 of
1.0 um and M9 of 1.6 um) the drop was 2.62% (VDD) and 2.72% (VSS) once the
slices drew their power; denser M7 and wider M8 and M9 brought it under the
limit (record top-ir-grid).

The top is fed from bumps on M9, one per rail in every 50 x 50 um cell, with
the two rails offset by half a pitch. In die coordinates VDD bumps stand at
(25 + 50i, 25 + 50j) and VSS bumps at (50i, 50j), which gives 9 x 8 = 72
bumps per rail. Each bump is a 16 um pad that feeds every M9 strap of its
rail under it, modelled as source points 6 um apart along those straps,
because a single point per bump overstates the drop in the thin M9. This is
an assumption that chip integration must confirm. With each slice drawing
its own run's 105.8 mW, the top's static drop is 0.85% (VDD) and 1.14%
(VSS) in the release run of release 1.1 (record release-1.1), and the
slice's own drop is 0.80% and 0.83%.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The budgets below are the outside delays that the slice's own sign-off
uses. They count from the mean clock arrival at the slice's registers,
because the top's stations on the other side are clocked with the slices,
and they come from flat timing across both levels on the routed slice and
the routed top at the slow corner. The top's own port budgets count from the
neighbours' registers instead (Cheraw-CSR clocking document, section Port
paths).

The first derivation counted only the wire from the top's station to the
slice pin, and gave 160 ps on inputs and 110 ps on outputs. Flat timing
showed that every path across the slice boundary met, with at least 62.0 ps
of setup slack into a slice and 72.5 ps out of one, but that the top's side
took far more than those budgets. The top's side also holds the station's
skid-buffer select, port buffers and clock-gate enables, and the top's
registers are clocked earlier than the slices' mean, while the slice's own
side is short because every port is registered at the pin. Each budget is
therefore set about 10% above the worst flat figure of its group. The
``in_ready`` budget was raised from 330 to 390 ps once the top's grid was
rebuilt (section Power grid), when flat timing on the routed pair showed the
top's side of ``u_slice1`` at 354.8 ps. Its path inside the slice starts at a
register at the pin, so the slice keeps ample slack.

.. list-table:: Slice port budgets, maximum delay outside the slice
   :header-rows: 1

   * - Group
     - Ports
     - Worst flat figure, release 1.1
     - Budget
     - Left to the slice
   * - ingest in
     - ``in_valid``, ``in_data``, ``in_last``
     - 297.7 ps
     - 300 ps
     - 388 ps
   * - ingest out
     - ``in_ready``
     - 287.1 ps
     - 390 ps
     - 298 ps
   * - requests in
     - ``req_valid``, ``req_desc``
     - 128.1 ps
     - 220 ps
     - 468 ps
   * - requests out
     - ``req_ready``
     - 251.4 ps
     - 280 ps
     - 408 ps
   * - gather in
     - ``out_ready``
     - 219.1 ps
     - 240 ps
     - 448 ps
   * - gather out
     - ``out_valid``, ``out_data``
     - 289.4 ps
     - 370 ps
     - 318 ps
   * - counter events out
     - ``evt_nonzero``, ``evt_bank_stall``
     - 318.4 ps
     - 400 ps
     - 288 ps
   * - configuration in
     - ``cfg_threshold``
     - 278.5 ps
     - 400 ps
     - 288 ps
   * - reset in
     - ``rst_n``
     - 171.4 ps
     - 300 ps
     - 388 ps
   * - test, ``func`` mode
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     -
     - 50% of the period, 354.6 ps
     - 333.6 ps
   * - scan data, ``shift`` mode
     - ``scan_in``, ``scan_out``
     -
     - 3,000 ps
     - 1,979 ps
   * - every other port, ``shift`` mode
     -
     -
     - 50% of the period, 2,500 ps
     - 2,479 ps

"Left to the slice" is the period less the 21 ps setup uncertainty and the
budget. The counter events, configuration and reset keep the budgets of the
first derivation, which the flat figures already met. In ``func`` the
``scan_en`` and ``test_mode`` ports are held low by case analysis. Every
slice port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The
minimum delay is 0 ps on every port, and the top closes hold against the
slices' real arrivals in flat timing, with hold buffers counted in its own
cells.

The slice's own sign-off uses these budgets, and flat timing in the release
run of release 1.1 (record release-1.1) confirms them: every slice port lies
within its budget, the closest being ``in_data`` of ``u_slice1`` at 297.7 ps
against 300 ps. The first flat figures, from which the budgets were set, came from an
earlier layout pair (in_ready 354.8 ps, gather out 337.0 ps). The top's
clock now lands its spine registers later than before, so the top's side of
most ports got shorter.

Top edge margins
~~~~~~~~~~~~~~~~

The edge registers sit next to their pins. The time that the specification's
outside delays leave for the top's path between pin and register is shown
below, after the setup uncertainty, setup and a 30 ps allowance for the
register's place in the clock window. The clock-to-output and setup figures
are estimates.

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
which is 195 ps of wire against 709.2 - 21 - 63 - 25 - 30 = 570 ps. Flat
timing counts the top's ports from the mean of all registers, slices
included, which gives the request inputs about 6 ps less setup at SS than
the top's own sign-off. Their hold is padded with SLVT buffers for that
reason (Cheraw-CSR clocking, section Port paths). In the release run of
release 1.1 the worst flat setup slack is 0.9 ps in ``func`` at SS, on a
scan input into an ingest register's scan pin, and the worst flat hold slack
is 3.5 ps at FF in ``shift``.
