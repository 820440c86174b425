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

The specification's insertion figures, 646 ps for ``clk`` and 765 ps for
``axi_clk`` through both levels at the slow corner with the late derate, are
those of the PE array's tree. The neighbours clock their registers there,
and every port budget counts from their registers (section Port paths). The
indexer's tree must keep every sink at or below the figure, and it stands as
late as that allows, so that its port registers and its reference register
lie as near the neighbours' arrival as the skew inside the slices lets them.

The clock tree script places the root, the trunk and the taps from the
positions of the clock port and the slices' pins, and the clock tree builder
only makes the trees behind the spine and AXI heads and their clock gates.
The ``clk`` pin is at y = 10.33 um on the west edge. Delay cells at the pin
form the common root. The trunk then runs 226.7 um east along the south
channel to the spine centre line at x = 228.69 um, and 300.1 um north up the
centre of the spine to the height of the north slices' ``clk`` pins. At
y = 112.67 um and 310.43 um a tap buffer drives the pins of the south and
north pair, 60.0 um east and west. The far pins are 526.7 + 60.0 = 586.7 um
from the root, and the near pins 389 um.

.. list-table:: Top clock tree, final route
   :header-rows: 1

   * - Part
     - Cells
     - Built
   * - Common root
     - delay cells (``BUFx4_ASAP7_75t_SL``, the last trimmed) up to the
       root's aim
     - at the ``clk`` pin, in front of the first trunk buffer, under the
       trunk's rule
   * - Trunk
     - ``BUFx16f_ASAP7_75t_L``, one at the start of each segment
     - 526.7 um in segments of at most 130 um, on M6 and M7 under a rule of
       double width and spacing
   * - Slice taps
     - ``BUFx12f_ASAP7_75t_L``
     - south tap behind delay cells, north tap at the trunk's end, their
       nets to the slice pins under the default rule
   * - Early tap
     - ``BUFx12f_ASAP7_75t_L``
     - on the south-channel leg at the point nearest the divider, driving
       the divider and the mux's test input
   * - Spine branch heads
     - ``BUFx12f_ASAP7_75t_L``, one for each quarter of the die's height
     - each behind delay cells up to its band's aim
   * - AXI head
     - ``BUFx12f_ASAP7_75t_L`` after ``clock_mux``
     - behind delay cells up to the AXI aim
   * - Mux test input
     - ``BUFx4_ASAP7_75t_SL``
     - behind delay cells up to the arrival of its functional input

The taps' nets to the slice pins keep the default rule, because a wire of
double spacing needs three tracks where the slice pins stand 0.192 um apart.
Under that rule the router sent the branch to ``u_slice1`` about 180 um round
the slice's corner, 69 ps late (record top-release-1.3).

Delay cells are added one at a time in front of a head until its sinks reach
their aim, and the last one is then swapped for the variant (``BUFx4`` in
SLVT, LVT or RVT, or ``BUFx2`` in SLVT) that lands nearest the aim. A head
therefore lands within about 8 ps of its aim at the placement estimate. The
delay cells are SLVT because their delay changes less between the corners
than that of LVT cells, which keeps the cell-heavy south bands closer to the
wire-heavy north ones at the fast corner.

Inside a slice the tree starts at the mid-edge pin and reaches the far
banks' clock pins about 240 um away. The pointer banks are clocked one tree
level early. The slice's own spread, and where its sinks land, are in the
Cheraw-CSR integration notes, section Clock, for the current release.

The aims are set at the placement estimate and are listed with the flow's
clock settings. They are:

- the far slices' latest register at 629 ps, which sets the root's delay;
  the router adds about 15 ps to it, which lands the latest sink of both
  levels some 2 to 4 ps under the 646 ps figure;
- the near pair's pins 8 ps after the far pair's, because the router slows
  the far pair's longer trunk about that much more than the estimate shows;
- each spine band at the slices' register mean plus its own allowance of
  10, -4, -4 and -8 ps, south to north, for the same effect along the
  trunk, so that the spine lands with the slices;
- the AXI registers' mean at 722 ps, which keeps their latest sink some
  15 ps under the 765 ps figure.

The slices' register mean is the mean arrival of their pins plus the middle
of the slice's own window, which the flow reads from the slice's timing view
(the earliest and latest register of its tree at the slow corner). A band
that holds port registers, a tenth of its registers or more, is balanced on
those alone, so that the ports land on the aim. The south band holds the
ingest registers, and the north band the request and gather registers.

Insertion
~~~~~~~~~

``make check-clock`` times both levels flat on the routed layouts, with each
slice's netlist and parasitics under its instance, and fails on any of the
limits below. Every sink counts, SRAM clock pins and spine registers
included. The port registers of an interface are the top's registers that
its input ports reach through buffers and gates, and those that drive its
output ports, on the interface's own clock.

.. list-table:: Clock limits, SS with the late derate
   :header-rows: 1

   * - Part
     - Limit
   * - Common root, ``clk`` port to the trunk
     - none, set by the flow to land the window
   * - Top tree, trunk to a slice's ``clk`` pin
     - 270 ps, 283.5 ps derated
   * - Slice tree, ``clk`` pin to the latest sink
     - 315 ps, 330.75 ps derated
   * - Registers inside each slice, SRAM clock pins apart
     - 60 ps, 63 ps derated
   * - Every ``clk`` sink, both levels
     - 526 to 646 ps
   * - Every ``axi_clk`` sink, both levels
     - 645 to 765 ps
   * - Mean of each ``clk`` interface's port registers
     - 586 ps or more
   * - Mean of the AXI port registers
     - 705 ps or more
   * - Skew through both levels, at SS and at FF
     - 120 ps

The lower end of each window is the figure less the skew limit, and the port
means may lie at most 60 ps below the figure. Where they lie below it, the
constraints count the difference into every port's timing (section Port
paths), so the window bounds how far the tree can stand from the
neighbours, and the margins show what that costs. The root's delay is put
in on purpose and is reported apart, so the top tree is held to its own
budget from the trunk on. The root lies ahead of every sink, so pessimism
removal takes its variation out of every path between two registers. Port
paths get no such credit (section Port paths).

The check also reports the means at FF without a limit, and logs each mean
as the midpoint of early and late arrival, the measure that the
constraints' reference register is chosen by. The figures of the current
release are in the Cheraw-CSR integration notes, section Clock.

Skew
~~~~

The skew limit of 120 ps through both levels is shared as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Allocation
   * - Spread of the registers inside a slice
     - 60 ps
   * - Spread of the four slices' ``clk`` pins
     - 20 ps
   * - Spine registers outside the slices' spread
     - 40 ps
   * - Total
     - 120 ps

``make check-clock`` holds each slice's registers to their 60 ps share and
reports the SRAM clock pins apart. In release 1.1 a slice's sinks spread
over 84.0 ps, over the share, because the pointer banks' leaf buffers, fed
from one tree level up, took a whole level of 30 to 60 ps off the banks.
Most of a slice's registers land within some 10 ps of each other, and about
one in twelve, in the stager's ring, the compactor's last stage and the
spare flops, lands up to 30 ps later. Those latest registers set how late
the whole tree can stand, and so how far the reference register lies before
the neighbours' arrival. The figures of the current release are in the
Cheraw-CSR integration notes, section Clock.

At FF the north slices' pins come out about 7 ps after the south ones,
because their clock runs over more trunk wire, whose delay does not scale
with the corner, while the south tap makes up the same delay with cells.

Port paths
~~~~~~~~~~

The neighbours clock their registers at the PE array's insertion: 646 ps
for ``clk`` and 765 ps for ``axi_clk`` at SS with the late derate, and 498
and 570 ps at TT, 415 and 461 ps at FF, which scale the SS figures as the
block's own port registers scale between the corners. The sign-off's port
budgets count from a reference register, the block's register nearest the
mean clock arrival. The constraints therefore read that register's late
arrival at each corner and add the neighbours' lead over it to every
input's maximum delay, and take it from every output's minimum delay, so
that a neighbour's launch and capture are timed where they happen. The
input's minimum and the output's maximum keep the budget, which errs on the
safe side, since the specification sets the minimum input delay at 0 ps
from the reference. Because the offsets depend on the wires, the layout
stages read the constraints again once the wires are estimated.

A port path's launch then counts from the neighbours' arrival and its hold
from the reference register's early arrival, with no common path between
either and the port register, so the 5% derate takes about a tenth of the
clock's insertion out of the setup and hold margins together (about 60 ps at
SS and 40 ps at FF). The request and ready inputs (``req_valid``,
``req_desc``, ``out_ready``), with the largest budget, keep the narrowest
window between setup at SS and hold at FF. What is left is some 15 to 35 ps
of setup plus twice the hold, and how a path splits it is set by its cells:

- The north request register is a capture station, whose two entries load
  from the port in turn, so no multiplexer stands between a request input
  and a register, and ``req_valid`` selects only between next states that
  the registers have settled.
- The route stage takes the RVT hold buffers off these inputs, gives the
  logic behind them SLVT flavour and double strength where a single-strength
  cell drives the padding, and pads each register with SLVT buffers up to
  6 ps of hold, low because the routed hold comes out higher and a pad can
  be slowed later but not taken out.
- The final stage swaps the cells near every input port for a slower
  flavour where hold is under 10 ps and setup allows, and for a faster one
  where setup is under 20 ps and hold allows. It then balances each register
  behind the request and ready inputs by the flavour of the cells that feed
  it alone, until its setup meets its hold less 8 ps.

The 8 ps are the gap between this flow and flat timing. Flat timing takes
its reference register from every register of both levels, which the tree
clocks some 9 ps before the top's own mean, so it reads the inputs' hold
that much lower. The figures of the current release are in the README's
table of targets.

The final stage also speeds up the spine paths into slice inputs. Where a
path's arrival at a slice pin, counted from the top's register mean, comes
within 25 ps of the pin's budget, the cells on it are swapped for a faster
flavour of the same footprint while the pin keeps its hold. The slice's
timing views time its inputs against the slice's own registers, so the
top's repair saw ample slack on such a path (record top-release-1.3). Flat
timing gives the slice port margins against their budgets (Cheraw-CSR
floorplan, section Slice port budgets).

Divider and early tap
~~~~~~~~~~~~~~~~~~~~~

``clock_divider`` is a toggle register on ``clk``. Its clock comes from the
early tap, on the trunk's south-channel leg beside the divider, and the
clock check reports its register's arrival on a row of its own. The divider's output
passes ``clock_mux`` and drives the ``axi_clk`` tree in the south end of the
spine, where ``axi_regs`` is placed. The early tap sits behind the common
root, so the divider moved with every other sink. Delay cells at the
AXI head then take the ``axi_clk`` registers to their aim, about 120 ps after
the core registers and inside their window below 765 ps.

Without the delay cells the ``axi_clk`` registers would clock about 215 ps
after the divider's clock pin. A divider clocked from a spine leaf at about
600 ps instead would put them near 815 ps, past the figure, so the divided
clock's own delay stays after the mux, where it serves both modes.

The divider register is a clock source and not part of the window, so the
skew script leaves it out. No register in the window samples its output,
because the 450 ps between the early tap and the window would be a hold
violation of that size. ``div_phase`` is therefore taken from a second
toggle register in the window, cleared by the same signal as the divider,
which copies the divider's state without sampling it. The register that
drives the divider's clear sits beside the divider but is clocked in the
window. Its path runs from the window to the early tap of the next cycle,
and leaves about 709.2 + 150 - 617 - 21 - 63 - 25 = 133 ps for the wire at
the slow corner.

``axi_clk`` is the generated clock at the output of ``clock_mux``, divided
by two from ``clk``.

Crossings between ``clk`` and ``axi_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two clocks are synchronous, and their paths are timed like any other.
The ``axi_clk`` registers clock about 100 ps after the core registers, so
the paths into the AXI domain need that much more hold at the slow corner,
and about 45 ps more at the fast one. The flow's hold repair pads them, which
takes part of the setup that they gained.

.. list-table:: Worst crossing paths, flat, func
   :header-rows: 1

   * - Path
     - Before (core and AXI registers together)
     - Release 1.1
   * - ``clk`` to ``axi_clk``, setup at SS
     - 158.2 ps
     - 114.3 ps
   * - ``axi_clk`` to ``clk``, setup at SS
     - 28.0 ps
     - 31.4 ps
   * - ``clk`` to ``axi_clk``, hold at FF
     - 36.2 ps
     - 30.1 ps
   * - ``axi_clk`` to ``clk``, hold at FF
     - 27.0 ps
     - 38.1 ps

The crossing paths were not timed apart on the release 1.3 layouts, where
flat timing passes in every mode and corner.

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

Because the constraints hold ``test_mode`` constant, the flow's repairs never
see the slew on its net. The top's final stage therefore frees ``test_mode``
and swaps every driver whose slew comes within 30 ps of the kit's 320 ps
limit for a faster flavour of the same footprint. Without this the
``test_mode`` port buffer's net reached 336 ps in sign-off (record
top-release-1.3).

In ``shift`` the AXI registers clock as late as in ``func``, but the shift
constraints count the AXI inputs from the core registers' mean, which lies
about 105 ps earlier at SS. The inputs into the AXI registers therefore need
that much hold delay in ``shift`` alone, which the functional repair never
sees. The clock tree script gives the AXI inputs the core reference as a
second minimum delay, 30 ps early, repairs hold once more and marks the
buffers that this adds as fixed, so that the later repairs leave them in
place. The route stage repeats that repair after its own setup repair, which
can rebuild the logic on these paths and took 36 ps of shift hold off
``axi_arvalid`` into ``ar_pending_q`` (record top-release-1.3). The 30 ps
cover flat timing, whose reference over both levels has sat about 20 ps
earlier than the top's own. The functional setup of those inputs
has some 400 ps to spare, so the padding costs nothing there.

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
delay of one ``axi_clk`` period (1418.4 ps) and no hold check, with that
reason written beside the exception. Both ends keep their clock latency.
The outside delay already counts from the AXI registers' mean arrival, about
727 ps, so a limit that ignored the latency at the capture end alone would
take those 727 ps from the period. The path met the limit with 364.9 ps
to spare in flat timing at SS on the first layout with this tree, and it
passes in the release run's flat timing too. After the divider restarts, the AXI domain is
held in reset for four more ``axi_clk`` edges, so that every AXI register
sees an edge with reset asserted.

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
     - 12,577
     - 1,572 or 1,573
   * - top
     - 4
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 12,081
     - 3,018 or 3,021

Shift runs in mode ``shift`` at 200 MHz, on ``clk`` alone, with
``test_mode`` and ``scan_en`` high. ``scan_en`` opens every clock gate
through its test enable, and ``test_mode`` turns the SRAMs' chip enables
off. One load takes the longest chain times 5 ns, which is
3,021 x 5 ns = 15.1 us. The kit's scan flop has only an inverted output, so
data inverts at each flop of a chain, and the shift simulation expects this.

The divider register is left out of the chains, with its scan input tied
low. A stitch that included it put its output, the ``axi_clk`` source, onto
the next flop's scan input, which missed hold by 355 ps. In test the mux
bypasses the divider. No chain ends on the first stage of ``sync_2ff``.
``scan_en`` gets its own buffer tree at each level.
