Cheraw-CSR integration notes
----------------------------

``csr_indexer`` is a hard block of 457.38 x 415.8 um in ASAP7, one for each NPU
core, placed between the core's vector unit and its sparse-convolution PE
array. It routes signals on M1 to M7 and its power on M8 and M9, and it has
no pins on its east edge. These notes give what you need to place and
connect it. The figures are measured on the routed block unless they are
marked as estimates. The slice signs off on its own, but the top level has
not yet had a whole sign-off run, so the block as a whole is not signed
off.

Hand-off views
~~~~~~~~~~~~~~

The repository's Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - merged layout of the top with the four slices
   * - LEF
     - abstract with outline, signal pins on M4 to M7, supply pins on M9
       and obstructions on M1 to M9
   * - Liberty
     - timing views at the slow, fast and typical corners
   * - Netlist
     - Verilog of the top, with ``csr_slice`` as a module of its own
   * - SPEF
     - parasitics at each corner, for the top and for each slice instance
   * - SDC
     - constraints for the modes ``func`` and ``shift``

Each timing view is written in a session that has one corner loaded, from
constraints without the ports' driving cells, so that the clock port's
driver is not counted into every arc. The SRAM models have typical data
only, so figures that depend on them are estimates.

Pins and sides
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - gather output ``out_*`` and window requests ``req_*``
   * - south
     - ingest ``in_*``, with ``test_mode`` and the scan ports to their west
   * - west, in the southwest corner
     - ``clk``, ``rst_n``, ``div_phase``, ``axi_rst_n`` and the AXI4-Lite
       ports
   * - east
     - none

The order, layers and spans of the pins are given in the Cheraw-CSR
floorplan, section Pins. The buses are centred on the spine at
x = 228.69 um, so the vector unit should sit south of the block and the PE
array and sequencer north of it. Ingest lane k and gather lane k belong to
the same slice.

Power
~~~~~

The block's sign-off assumes the following bumps on M9. You must confirm
them for the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumption
   * - Pitch
     - one bump per rail in every 50 x 50 um cell
   * - VDD positions
     - (25 + 50i, 25 + 50j) um from the block's origin, 72 bumps
   * - VSS positions
     - (50i, 50j) um, half a pitch from VDD, 72 bumps
   * - Feed
     - each bump feeds the M9 strap under its pad over the pad's width

The specification's 3% static drop per rail is shared as 1.5% in each
slice and 1.5% in the top, both at the typical supply of 0.70 V. The slice
measures 0.86% on VDD and 0.94% on VSS, an estimate because the SRAM power is
assumed. The top's share has not been computed yet. The drop in the chip's
own bumps and package is outside this share.

Clock
~~~~~

``clk`` enters at the southwest corner on M4, at y = 10.33 um. Drive it
with the equivalent of ``BUFx8_ASAP7_75t_R``. The specification limits the
block's insertion from that pin to 646 ps at the latest ``clk`` register and
765 ps at the latest ``axi_clk`` register, at the slow corner with the late
derate, to match the PE array's tree. The block's measured arrivals at SS
are given below.

.. list-table::
   :header-rows: 1

   * - Registers
     - Arrival, SS, late derate
   * - every ``clk`` register, slices included
     - 496.6 to 545.0 ps
   * - spine registers, the port stations included
     - 496.6 to 525.2 ps
   * - ``axi_clk`` registers
     - 516.1 to 517.5 ps

The outside delays of every interface count from the mean arrival of the
registers on each side. The block's port registers are clocked more than
100 ps before 646 ps, so if the neighbours' registers are clocked at 646 ps
you must allow for that difference on each interface. Deliver ``clk`` to
this pin at the same moment as to the roots of the PE array's and the
vector unit's trees.

``axi_clk`` is made inside the block by dividing ``clk`` by two, so the AXI
master must run on ``clk``. It drives and samples the AXI ports only on
``clk`` edges at which it samples ``div_phase`` high, as the Cheraw-CSR
interface describes in section Clocks. Because ``div_phase`` is a port, the
master finds the phase again after any reset without a handshake of its
own.

Reset sequencing
~~~~~~~~~~~~~~~~

Both resets are synchronous and need ``clk`` running. At power-on:

1. Start ``clk`` and hold ``rst_n`` and ``axi_rst_n`` low together for at
   least the minimum length that the Cheraw-CSR interface gives in section
   Resets. This clears the clock divider as well.
2. Release both resets, in either order.
3. Make AXI accesses only once the interface's count of ``axi_clk`` edges
   after the divider restarts has passed. ``STATUS.CORE_READY`` then shows
   when the ``clk`` domain is out of reset.
4. Send ingest beats and requests only while ``in_ready`` and ``req_ready``
   are high.

Later, either domain can be reset alone. A reset of ``rst_n`` alone empties
the store and restarts row numbering, and keeps the AXI registers. A reset
of ``axi_rst_n`` alone keeps the ``clk`` domain and its counters running.
``rst_n`` reaches the ports through a two-register pipeline, so the ports
still take transfers on the first edges of a core reset and drop them. The
interface gives the exact edges in section Resets.

Test
~~~~

``test_mode`` is static, and it is low in functional operation. For scan,
set ``test_mode`` high and shift at up to 200 MHz with ``scan_en`` high,
through the 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. The
longest chain holds 3,016 flops, so one load takes 15.1 us. The
configuration domain is then clocked by ``clk``, and the SRAMs are off.
