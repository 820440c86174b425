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

The clock tree script places the top's trunk and taps from the positions
of the clock port and the slices' pins, and the clock tree builder only
makes the trees behind the spine and AXI heads and their clock gates. The
``clk`` pin is at y = 10.33 um on the west edge. The trunk runs 226.7 um east along the south
channel to the spine centre line at x = 228.69 um, and then 300.1 um north
up the centre of the spine to the height of the north slices' ``clk`` pins.
At y = 112.67 um and 310.43 um a tap buffer drives the pins of the south and
north pair, 63.5 um east and west. The far pins are therefore
526.7 + 63.5 = 590 um from the root, and the near pins 392 um. The near pair
gets delay cells in front of its tap until its pins see the arrival of the
far pair.

.. list-table:: Top clock tree, final route
   :header-rows: 1

   * - Part
     - Cells
     - Built
   * - Trunk
     - ``BUFx16f_ASAP7_75t_L``, one at the start of each segment
     - 526.7 um in 5 segments of 105.3 um, on M6 and M7 under a rule of double
       width and spacing
   * - Slice taps
     - ``BUFx12f_ASAP7_75t_L``
     - south tap behind 2 delay cells (``BUFx4_ASAP7_75t_L``), north tap at
       the trunk's end
   * - Early tap
     - ``BUFx12f_ASAP7_75t_L``
     - on the south-channel leg at the point nearest the divider, driving
       the divider and the mux's test input
   * - Spine branch heads
     - ``BUFx12f_ASAP7_75t_L``, one for each quarter of the die's height
     - behind 6, 5, 3 and 2 delay cells, south to north
   * - AXI head
     - ``BUFx12f_ASAP7_75t_L`` after ``clock_mux``
     - behind 8 delay cells
   * - Mux test input
     - ``BUFx4_ASAP7_75t_L``
     - behind 3 delay cells

Inside a slice the tree starts at the mid-edge pin and reaches the far
banks' clock pins about 240 um away. In the slice's own flow the tree
reaches its registers at 245 to 261 ps, with 16 ps of skew in the tree.

The spine registers hang on four branches, one for each quarter of the die's
height, each fed from the trunk at the middle of its quarter. The trees
behind the clock gates are built first, so that the tree of each branch
balances the gated registers against the others. Each branch then gets its
delay once, at its head, until its registers reach the mean arrival of the
slices' registers. That mean is the slice pins' arrival plus the middle of
the slice's own window, which the flow reads from the slice's timing view
(the earliest and latest register of its tree at the slow corner). In the
final route the slice pins were at 273.2 ps and the slice's registers 218.7
to 265.5 ps later, so the heads were aimed at 515.2 ps.

Insertion
~~~~~~~~~

The specification limits insertion through both levels to 646 ps for
``clk`` and 765 ps for ``axi_clk``, measured at the latest register at the
slow corner with the late derate. Every sink counts, the SRAM clock pins and
spine registers included. The budget per level and the flat clock check's
figures (SS, late derate) are:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - With the 5% late derate
     - Measured
   * - Top tree, ``clk`` port to a slice's ``clk`` pin
     - 270 ps
     - 283.5 ps
     - 262.6 to 274.4 ps
   * - Slice tree, ``clk`` pin to the latest sink
     - 315 ps
     - 330.75 ps
     - 273.6 ps at most
   * - Both levels, ``clk``
     - 585 ps
     - 614.25 ps, 31.75 ps below 646 ps
     - 548.0 ps at the latest sink
   * - Both levels, ``axi_clk``
     - 765 ps
     -
     - 487.6 ps at the latest sink

An RVT trunk, or a trunk on M5, does not fit this budget, so the clock
cells are LVT and the trunk stays on M6 and M7. The project's own script
measures insertion and skew flat across both levels and reports each level
and the sum. The figures above come from ``make check-clock`` on the slice
of sign-off run 6 and the top of sign-off run 5.

Skew
~~~~

Skew across both levels is at most 120 ps at every corner. The flat clock
check counts 60,258 ``clk`` sinks, and they land between 481.8 and 548.0 ps
at SS. The skew was shared as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Allocation
     - Measured, SS
   * - Spread of the sinks inside a slice, SRAM clock pins included
     - 60 ps
     - 54.2 ps (219.4 to 273.6 ps after the pin)
   * - Spread of the four slices' ``clk`` pins
     - 20 ps
     - 11.8 ps
   * - Spine registers outside the slices' spread
     - 40 ps
     - none, the spine's 488.6 to 518.5 ps lie inside the slices' spread
   * - Total
     - 120 ps
     - 66.2 ps

The 85 ``axi_clk`` registers land within 1.8 ps of each other. At FF the
``clk`` skew is 56.6 ps.

Every spine register, the port stations included, lands near the slices'
register mean, at 488.6 to 518.5 ps in the flat check. The plan first put the top's edge registers at
616 to 646 ps, to meet the neighbours' trees at 646 ps. The built tree does not do that, and the edge registers land with
the rest of the spine. The top's outside delays count from the mean arrival
of its registers, as every budget does, so the integration notes give that
arrival to chip integration. Slice port registers stay within 30 ps of
their mean in the slice's own tree.

Divider and early tap
~~~~~~~~~~~~~~~~~~~~~

``clock_divider`` is a toggle register on ``clk``. Its clock comes from the
early tap, on the trunk's south-channel leg beside the divider
and its register is clocked at 63.5 ps in the flat check. The divider's output passes ``clock_mux`` and drives the
``axi_clk`` tree in the south end of the spine, where ``axi_regs`` is placed.
The plan estimated the unbalanced arrival of the ``axi_clk`` registers at
about (110 + 60 + 30 + 150) x 1.05 = 368 ps, for the tap, the divider's
clock-to-output, the mux and the tree. Eight delay cells at the AXI head
then move them toward the slices' register mean, where they land at 485.8
to 487.6 ps, which leaves 277.4 ps below the cap of 765 ps.

A divider clocked from a spine leaf at about 510 ps instead would put the
``axi_clk`` registers at about 510 + (60 + 30 + 150) x 1.05 = 762 ps, at the
cap with no margin.

The divider register is a clock source and not part of the window, so the
skew script leaves it out. No register in the window samples its output,
because the 430 ps between the early tap and the window would be a hold
violation of that size. ``div_phase`` is therefore taken from a second
toggle register in the window, cleared by the same signal as the divider,
which copies the divider's state without sampling it. The register that
drives the divider's clear sits beside the divider but is clocked in the
window. Its path runs from the window to the early tap of the next cycle,
and leaves about 709.2 + 85 - 525 - 21 - 63 - 25 = 160 ps for the wire at
the slow corner.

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
core registers keep their hold margin in both modes. Without those cells the
first top route missed hold in ``shift`` by 28 ps at FF on 64 paths from
AXI registers to core registers.

Resets
~~~~~~

Both resets are synchronous, because the kit's scan flops have no
asynchronous reset. The minimum length of each reset, and what the ports do
during and after it, are given in the Cheraw-CSR interface, section Resets.

``rst_n`` is registered at its pin and passes through ``reset_pipeline``,
whose two registered stages reach the spine stations and each slice's
``rst_n`` pin. ``rst_n`` enters at the southwest corner, more than 600 um
from the north port registers, so the ports close through that pipeline, on
the third edge that samples ``rst_n`` low. The pipeline returns a done
signal once every stage behind a port is clear, and each ready is held low
until then. ``axi_rst_n`` resets the AXI interface and the register file on
``axi_clk``.

The divider is cleared only while both resets are asserted, and runs free
through a reset of either domain alone. The clear stops ``axi_clk``, so
``axi_rst_n`` cannot be sampled on ``axi_clk`` for it. Instead
``axi_rst_n`` reaches the clear through the two-flop synchronizer
``sync_2ff`` on ``clk``. While ``axi_clk`` is stopped, ``axi_rst_n`` can
change at any ``clk`` edge. Checked against the next ``clk`` edge, the
700 ps outside delay leaves 709.2 - 700 - 21 = -11.8 ps before any wire or
setup. The path into the synchronizer's first stage therefore has a maximum
delay of one ``axi_clk`` period (1418.4 ps), ignoring clock latency, and no
hold check, with that reason written beside the exception. It meets that
limit with 41.6 ps to spare in flat timing at SS. After the divider
restarts, the AXI domain is held in reset for four more ``axi_clk`` edges,
so that every AXI register sees an edge with reset asserted.

The AXI registers get no edge while the divider is cleared, so from power-on
to that fourth edge a ``clk`` register beside the divider holds the AXI
handshake outputs low, as section Top-level decisions describes. It is
clocked in the window, like the register that drives the clear, and is
stitched into the chains like any other flop. It changes the outputs only on
``clk`` edges at which ``axi_clk`` rises, or while they are already low, so
its paths to the AXI outputs need a multicycle exception of two ``clk``
cycles in the functional constraints, with that reason beside it. Without it
a path from ``clk`` to the 700 ps output budget on ``axi_clk`` is timed over
one ``clk`` cycle, and it missed by about 160 ps in synthesis.

Scan
~~~~

Every flop is a scan flop. Flops are swapped after the floorplan and
stitched by location after a first placement, into 36 chains.

.. list-table:: Scan chains, final layouts
   :header-rows: 1

   * - Level
     - Chains
     - Ports
     - Flops
     - Chain length
   * - each slice
     - 8
     - ``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]`` for slice k
     - 12,057
     - 1,507 or 1,508
   * - top
     - 4
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 12,062
     - 3,014 to 3,016

Shift runs in mode ``shift`` at 200 MHz, on ``clk`` alone, with
``test_mode`` and ``scan_en`` high. ``scan_en`` opens every clock gate
through its test enable, and ``test_mode`` turns the SRAMs' chip enables
off. One load takes the longest chain times 5 ns, which is
3,016 x 5 ns = 15.1 us. The kit's scan flop has only an inverted output, so
data inverts at each flop of a chain, and the shift simulation expects this.

The divider register is left out of the chains, with its scan input tied
low. A stitch that included it put its output, the ``axi_clk`` source, onto
the next flop's scan input, which missed hold by 355 ps. In test the mux
bypasses the divider. No chain ends on the first stage of ``sync_2ff``.
``scan_en`` gets its own buffer tree at each level.
