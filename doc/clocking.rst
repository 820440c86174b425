Cheraw-CSR clocking
-------------------

The indexer runs on one core clock, ``clk``, and a configuration clock,
``axi_clk``, that the top level divides from it. Both are synchronous, and
nothing in the design is asynchronous. The slices see ``clk`` only.

.. list-table:: Clocks and modes
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Source
     - Registers
   * - ``clk``
     - ``func``
     - 709.2 ps
     - port at the southwest corner
     - slices, spine stations, splitter, alignment, counters
   * - ``axi_clk``
     - ``func``
     - 1418.4 ps
     - ``clock_divider`` through ``clock_mux``
     - AXI interface and register file in ``axi_regs``
   * - ``clk``
     - ``shift``
     - 5 ns (200 MHz)
     - port at the southwest corner
     - every register, the configuration domain through ``clock_mux``

The specification's uncertainty is 21 ps for setup and 8 ps for hold in
every mode.

Clock tree
~~~~~~~~~~

The ``clk`` pin is at y = 10.3 um on the west edge. The top tree runs a
trunk 226.7 um east along the south channel to the spine centre line, and
then north up the centre of the spine to the height of the north slices'
``clk`` pins. At y = 112.7 um and 310.4 um a tap buffer drives the pins of
the south and north pair, 63.5 um east and west. The far pins are therefore
526.7 + 63.5 = 590 um from the root, and the near pins 392 um. The near pair
gets delay cells in front of its tap until its pins see the arrival of the
far pair.

The trunk is built from LVT buffers every 87.8 um, on M6 and M7 under a
non-default rule of double width and spacing. Inside a slice the tree starts
at the mid-edge pin and reaches the far banks' clock pins about 280 um away.

The spine registers hang on four branches, one for each quarter of the die's
height, each fed from the trunk at the middle of its quarter. The trees behind
the clock gates are built first, so that the tree of each branch balances the
gated registers against the others. Each branch then gets its delay once, at
its head, until its registers land in the middle of the slices' window. The
window is read from the slice's timing view, which gives the earliest and the
latest register of the slice's own tree at the slow corner.

Insertion
~~~~~~~~~

The specification limits insertion through both levels to 646 ps for
``clk`` and 765 ps for ``axi_clk``, measured at the latest register at the
slow corner with the late derate. Every sink counts, the SRAM clock pins and
spine registers included. The budget per level is:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - With the 5% late derate
   * - Top tree, ``clk`` port to a slice's ``clk`` pin
     - 270 ps
     - 283.5 ps
   * - Slice tree, ``clk`` pin to the latest sink
     - 315 ps
     - 330.75 ps
   * - Both levels
     - 585 ps
     - 614.25 ps, which leaves 31.75 ps below 646 ps

An RVT trunk, or a trunk on M5, does not fit this budget, so the clock
cells are LVT and the trunk stays on M6 and M7. The project's own script
measures insertion and skew flat across both levels and reports each level
and the sum.

Skew
~~~~

Skew across both levels is at most 120 ps at every corner. With the latest
``clk`` register at 646 ps, every ``clk`` register lands between 526 and
646 ps. The skew is shared as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Allocation
   * - Spread of the sinks inside a slice, SRAM clock pins included
     - 60 ps
   * - Spread of the four slices' ``clk`` pins
     - 20 ps
   * - Spine registers outside the slices' spread
     - 40 ps
   * - Total
     - 120 ps

You place the spine's registers inside that window by two rules:

* Every spine register that launches to a slice port or captures from one
  lands within 30 ps of the slices' mean arrival. This is the clock
  allowance that the slice port budgets use.
* The top's edge registers land between 616 and 646 ps, near the top of the
  window, because the neighbours' trees also arrive at 646 ps. The 30 ps
  band also meets sign-off's rule for registers on port paths.

Slice port registers likewise stay within 30 ps of their mean in the
slice's own tree.

Divider and early tap
~~~~~~~~~~~~~~~~~~~~~

``clock_divider`` is a toggle register on ``clk``. Its clock comes from an
early tap on the trunk's south-channel leg, at the point nearest to the
divider, which the placement puts near the AXI pins. The divider's output passes
``clock_mux`` and drives the ``axi_clk`` tree in the south end of the spine,
where ``axi_regs`` is placed. The unbalanced arrival of the ``axi_clk``
registers is about (110 + 60 + 30 + 150) x 1.05 = 368 ps, for the tap, the
divider's clock-to-output, the mux and the tree. Balancing delay then moves
them into the band of the edge registers, 616 to 646 ps, because the AXI
ports are edge ports and the 2:1 paths meet ``clk`` registers. The cap of
765 ps leaves 119 ps above that band.

A divider clocked from a spine leaf instead would put the ``axi_clk``
registers at about 600 + (60 + 30 + 150) x 1.05 = 852 ps, over the cap.

The divider register is a clock source and not part of the window, so the
skew script leaves it out. No register in the window samples its output,
because the 500 ps between the early tap and the window would be a hold
violation of that size. ``div_phase`` is therefore taken from a second
toggle register in the window, cleared by the same signal as the divider,
which copies the divider's state without sampling it. The register that
drives the divider's clear sits beside the divider. Its path runs from the
window to the early tap, and leaves about
709.2 + 105 - 646 - 21 - 63 - 25 = 59 ps for the wire at the slow corner.

``axi_clk`` is the generated clock at the output of ``clock_mux``, divided
by two from ``clk``.

Clock mux
~~~~~~~~~

``clock_mux`` selects the divider's output while ``test_mode`` is low and
``clk`` from the early tap while it is high, so shift and capture have one
clock. ``test_mode`` is static and is set by case analysis in each mode. The
mux's test input gets delay cells until it sees the arrival of its
functional input, so the configuration-domain registers are clocked at the
same time in ``shift`` as in ``func``, and the paths between them and the
core registers keep their hold margin in both modes.

Resets
~~~~~~

Both resets are synchronous, because the kit's scan flops have no
asynchronous reset. The minimum length of each reset, and what the ports do
during and after it, are given in the Cheraw-CSR interface, section Resets.

``rst_n`` is registered at its pin and passes through ``reset_pipeline``,
whose registered stages reach the spine stations and each slice's ``rst_n``
pin. The pipeline returns a done signal once every stage behind a port is
clear, and each ready is held low until then. ``axi_rst_n`` resets the AXI
interface and the register file on ``axi_clk``.

The divider is cleared only while both resets are asserted, and runs free
through a reset of either domain alone. The clear stops ``axi_clk``, so
``axi_rst_n`` cannot be sampled on ``axi_clk`` for it. Instead
``axi_rst_n`` reaches the clear through the two-flop synchronizer
``sync_2ff`` on ``clk``. While ``axi_clk`` is stopped, ``axi_rst_n`` can
change at any ``clk`` edge. Checked against the next ``clk`` edge, the
700 ps outside delay leaves 709.2 - 700 - 21 = -11.8 ps before any wire or
setup. The path into the synchronizer's first stage
therefore has a maximum delay of one ``clk`` period, ignoring clock latency,
and no hold check, with that reason written beside the exception. After the
divider restarts, the AXI domain is held in reset for four more ``axi_clk``
edges, so that every AXI register sees an edge with reset asserted.

Scan
~~~~

Every flop is a scan flop. Flops are swapped after the floorplan and
stitched by location after a first placement, into 36 chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Flops (estimate)
     - Chain length (estimate)
   * - each slice
     - 8
     - ``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]`` for slice k
     - 10,000
     - 1,250
   * - top
     - 4
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 12,400
     - 3,100

Shift runs in mode ``shift`` at 200 MHz, on ``clk`` alone, with
``test_mode`` and ``scan_en`` high. ``scan_en`` opens every clock gate
through its test enable, and ``test_mode`` turns the SRAMs' chip enables
off. One load takes the longest chain times 5 ns, which is 15.5 us with the
estimated top chains. The kit's scan flop has only an inverted output, so
data inverts at each flop of a chain, and the shift simulation expects this.

The divider register is left out of the chains, with its scan input tied
low, because its output is the ``axi_clk`` source and must carry no scan
data. In test the mux bypasses it. No chain ends on the first stage of
``sync_2ff``. ``scan_en`` gets its own buffer tree at
each level.
