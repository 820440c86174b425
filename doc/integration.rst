Cheraw-CSR integration notes
----------------------------

``csr_indexer`` is a hard block of 457.38 x 415.80 um in ASAP7, one for each
NPU core, placed between the core's vector unit (south) and its
sparse-convolution PE array and sequencer (north). It routes signals on M1 to
M7 and its power on M8 and M9, and it has no pins on its east edge. It holds
four copies of the hardened partition ``csr_slice``, two of them mirrored,
and 48 SRAMs. These notes give what you need to place, connect, clock, power
and test it. Figures are measured on the routed block in the release run of
release 1.7 (record release-1.7) unless they name another run or are marked
as estimates.

Release 1.7 mends two release-ordering faults in the slice and times every
port against the neighbours' clock arrival (section Clock). Both levels are
rebuilt from their RTL, so take the views of both from this release. The
outline, ports and pins stay as they are, and the interface's timing is
unchanged apart from the release rules that the Cheraw-CSR interface gives
in sections Ingest and Window requests.

Edges
~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - north
     - gather output ``out_valid[3:0]``, ``out_ready[3:0]``,
       ``out_data[1119:0]``, and window requests ``req_valid``,
       ``req_ready``, ``req_desc[63:0]``
     - PE array and sequencer
   * - south
     - ingest ``in_valid[3:0]``, ``in_ready[3:0]``, ``in_data[1023:0]``,
       ``in_last[3:0]``, with ``test_mode``, ``scan_en``, ``scan_in[35:0]``
       and ``scan_out[35:0]`` to their west
     - vector unit, test controller
   * - west, in the southwest corner
     - ``clk``, ``rst_n``, ``div_phase``, ``axi_rst_n`` and the AXI4-Lite
       ports
     - clock spine, reset controller, AXI master
   * - east
     - none
     -

Ingest lane k and gather lane k belong to slice k. The buses are centred on
the spine at x = 228.69 um. The order, layer, position range and pitch of
every pin, and the x position of each slice's spine-edge pins, are listed in
the Cheraw-CSR pin order, which is generated from the final layouts. The
ports themselves are in the Cheraw-CSR interface, section Top-level ports.

Budgets
~~~~~~~

The top's port budgets are the specification's outside delays. Each applies
both ways on its interface and counts from the neighbours' registers, which
you must clock at the PE array's insertion (section Clock). Drivers are
``BUFx4_ASAP7_75t_R`` and loads 10 fF, and ``clk`` is driven by
``BUFx8_ASAP7_75t_R``.

.. list-table:: Top port budgets, maximum delay outside the block
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget
   * - ingest
     - ``in_*``
     - ``clk``
     - 285 ps
   * - window requests
     - ``req_*``
     - ``clk``
     - 390 ps
   * - gather output
     - ``out_*``
     - ``clk``
     - 320 ps
   * - AXI4-Lite
     - ``axi_*``
     - ``axi_clk``
     - 700 ps
   * - reset, divider phase, test in ``func``
     - ``rst_n``, ``div_phase``, ``test_mode``, ``scan_*``
     - ``clk``
     - 50% of the period, 354.6 ps
   * - every port in ``shift``
     -
     - ``clk`` at 5 ns
     - 50% of the period, 2,500 ps

The constraints place the neighbours' registers against the block's
reference register, the register nearest the mean clock arrival, at each
corner. Every input's maximum delay is its budget plus the time by which the
neighbours clock later than that register, and every output's minimum delay
is 0 ps less that time. Every input's minimum delay is 0 ps and every
output's maximum delay is its budget. The slices' own port budgets, which
the slice's sign-off uses, are derived in the Cheraw-CSR floorplan, section
Slice port budgets. They are internal to the block.

Clock
~~~~~

``clk`` enters at the southwest corner on M4, at y = 10.33 um. Deliver it to
this pin at the same moment as to the roots of the PE array's and the vector
unit's trees, so that the neighbours' registers are clocked as the table
below gives. The block's constraints time every port against these figures.

.. list-table:: Clock arrival at the neighbours' registers, from the root
   :header-rows: 1

   * - Clock
     - SS, late derate
     - TT
     - FF
   * - ``clk``
     - 646 ps
     - 498 ps
     - 415 ps
   * - ``axi_clk`` (the AXI master's registers)
     - 765 ps
     - 570 ps
     - 461 ps

The SS figures are the PE array's insertion. The TT and FF figures scale
them as the block's own port registers scale between the corners. If your
neighbours' trees scale otherwise, time the ports with your figures.

The block's tree keeps every sink at or below 646 ps (``clk``) and 765 ps
(``axi_clk``) at SS, as the Cheraw-CSR clocking document describes in section
Insertion, and stands as late as that allows. Its sinks and port registers
land as follows.

.. list-table:: Clock arrival from the ``clk`` pin, flat through both levels
   :header-rows: 1

   * - Registers
     - SS, late derate
     - FF
   * - every ``clk`` sink, slices, SRAM clock pins and spare flops included
     - 581.5 to 642.0 ps
     - 366.0 to 419.4 ps
   * - every ``axi_clk`` sink, the top's four spare flops on it included
     - 732.2 to 747.4 ps
     - 437.8 to 449.0 ps
   * - ingest port registers, mean
     - 618.9 ps
     - 395.0 ps
   * - request port registers, mean
     - 613.5 ps
     - 397.1 ps
   * - gather port registers, mean
     - 611.6 ps
     - 398.5 ps
   * - AXI port registers, mean
     - 736.0 ps
     - 440.0 ps
   * - skew over all ``clk`` sinks
     - 60.5 ps
     - 53.4 ps

The figures come from ``make check-clock`` in the release 1.7 run. The
block's reference register, which the top's sign-off counts from, is
clocked at 622.3 ps (``clk``) and 736.3 ps (``axi_clk``) at SS, so the
neighbours clock 23.7 and 28.7 ps later than it, and 11.6 and 18.5 ps later
at FF (top sign-off, ``func``). Every port's timing counts those
differences.

``axi_clk`` is made inside the block by dividing ``clk`` by two, so the AXI
master must run on ``clk``. It drives and samples the AXI ports only on
``clk`` edges at which it samples ``div_phase`` high, as the Cheraw-CSR
interface describes in section Clocks. Because ``div_phase`` is a port, the
master finds the phase again after any reset without a handshake of its own.

Resets
~~~~~~

Both resets are synchronous, active low, and need ``clk`` running. At
power-on:

1. Start ``clk`` and hold ``rst_n`` and ``axi_rst_n`` low together for at
   least 16 ``clk`` cycles. This also clears the clock divider, which stops
   ``axi_clk`` low while both are low.
2. Release both resets, in either order.
3. Make AXI accesses from the fifth ``axi_clk`` edge after the later of
   ``axi_rst_n`` rising and the divider restarting. The five AXI handshake
   outputs stay low until then.
4. Send ingest beats and requests only while ``in_ready`` and ``req_ready``
   are high. They are first sampled high at the 11th ``clk`` edge after the
   first edge that samples ``rst_n`` high.

.. list-table:: Resets alone
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every ``clk`` register is reset, the store is emptied and row
       numbering restarts; the AXI registers keep their values
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles (16 ``clk`` cycles)
     - the AXI interface and register file return to their reset values;
       the ``clk`` domain and its counters keep running, and ``WRAPPED``
       keeps its value

``rst_n`` reaches the ports through a two-register pipeline, so the ports
may still take a transfer on the first two edges of a core reset, and drop
it. The Cheraw-CSR interface gives the exact edges in section Resets.

Test
~~~~

``test_mode`` is static and low in functional operation. For scan, set
``test_mode`` high and shift at up to 200 MHz with ``scan_en`` high, through
the 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. In test mode the
configuration domain is clocked by ``clk`` and the SRAMs are disabled.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Ports
     - Length
   * - 8 in each slice k
     - ``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]``
     - 1,572 or 1,573 flops
   * - 4 in the top
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - 3,018 or 3,021 flops

One load takes 3,021 x 5 ns = 15.1 us. ASAP7's scan flop has only an
inverted output, so data inverts at each flop of a chain. The divider
register is not in a chain.

Power
~~~~~

The block's sign-off assumes bumps on M9, one per rail in every 50 x 50 um
cell, with the two rails offset by half a pitch. You must confirm them for
the chip.

.. list-table:: Bumps assumed
   :header-rows: 1

   * - Rail
     - Positions from the block's origin
     - Count
   * - VDD
     - (25 + 50i, 25 + 50j) um
     - 72
   * - VSS
     - (50i, 50j) um
     - 72

Each bump is taken as a 16 um pad that feeds the M9 straps under it. The
specification's 3% static drop per rail is shared as 1.5% in each slice and
1.5% in the top, at the typical supply of 0.70 V.

.. list-table:: Power and static drop, sustained workload, TT
   :header-rows: 1

   * - Level
     - Power
     - Standard cells
     - Memories
     - Drop VDD
     - Drop VSS
   * - each slice
     - 108.2 mW
     - 24.2 mW
     - 84.0 mW
     - 1.02%
     - 1.11%
   * - top, own cells
     - 29.8 mW
     - 29.8 mW
     - none
     - 
     - 
   * - top, with the four slices
     - 462.7 mW
     - 126.6 mW
     - 336.0 mW
     - 0.92%
     - 1.17%

The standard cells split into 73.1 mW internal, 53.0 mW switching and 0.5 mW
leakage power over the block, of which the clock networks take 25.1 mW, the
registers 51.9 mW and the spare cells 0.2 mW (Cheraw-CSR design plan,
sections Release 1.4 power and cells and Release 1.5 spare cells and
revision). Release 1.6 drew 462.3 mW, 126.3 mW of it in standard cells, and
release 1.5 462.6 mW and 126.6 mW.

The SRAMs count as 4 mW for each value bank and 1 mW for each pointer bank
(144 mW for the block), the specification's estimates, because their views
have no real power data. The power and drop figures are therefore estimates.
The drop in the chip's bumps and package is outside this share.

Views
~~~~~

``make handoff`` builds the views from the final databases of both levels
into ``build/handoff``, with a manifest that gives each file's source, run,
commit and hash. ``make handoff-check`` reads them back.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the top with the four slices merged, and the slice alone; the SRAM
       cells are empty (see Memory layouts below)
   * - LEF
     - the top, and the slice's one abstract for its R0 and MY copies
   * - Liberty
     - both levels at SS, TT and FF, each written in a session with one
       corner loaded, from constraints without the ports' driving cells
   * - Netlist
     - Verilog of both levels, without fill, decap and tap cells
   * - SPEF
     - both levels; the kit has one set of extraction rules, so one file
       serves every corner
   * - SDC
     - both levels for ``func`` and ``shift`` at each corner, as signed off,
       in ps

Memory layouts
~~~~~~~~~~~~~~

The kit has no layout for its SRAMs, so both GDS files hold the memories as
empty cells of their LEF names, placed as in the DEF. The sign-off takes them
as black boxes by their LEF pins. Before tape-out, chip assembly must merge
each memory's own layout into these cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - In a slice
     - In the top
   * - ``fakeram_256x128``
     - value bank
     - 8
     - 32
   * - ``fakeram7_64x28``
     - pointer bank
     - 4
     - 16

Until then, a DRC of the top's GDS reports the slice's via enclosures and
wires on the memories' M4 pins as standing alone (M4.W.3, M4.S.2), because
the memories' own pin shapes are missing under them.

Note these limits of the views:

- The SRAM views have typical timing only, at every corner, so every figure
  on an SRAM path is an estimate, and so are the Liberty arcs that pass one.
- The top's Liberty leaves out the exceptions that end inside the block: the
  two-cycle path onto the AXI handshake outputs and the synchronizer on
  ``axi_rst_n``, so its hold at the AXI handshake outputs is optimistic.
  Time those ports from the netlist, or with the exceptions restated.
- The top's Liberty carries no on-chip variation derate in its arcs. Apply
  the 5% early and late derates in your own session.

Spare cells and revision
~~~~~~~~~~~~~~~~~~~~~~~~

Both levels carry spare groups for metal-only fixes. A group is one row of
RVT cells: two INVx2, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an
XOR2x1, a BUFx8 for a long ECO wire, one SDFHx1, and one TIEHIx1 and one
TIELOx1. Its cells are named ``spare_<g>_<role>`` (``inv_0``, ``inv_1``,
``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``aoi22``, ``oai22``,
``xor2``, ``buf``, ``flop``, ``tiehi``, ``tielo``), and its tie nets
``spare_<g>_high`` and ``spare_<g>_low``.

.. list-table:: Spare groups
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Reach
   * - ``csr_slice`` (each copy)
     - 67
     - 871
     - every placed cell within 20 um of a group centre (farthest 18.6 um)
   * - ``csr_indexer``
     - 64
     - 832
     - every placed cell within 30 um of a group centre (farthest 28.1 um)

Every spare and both tie nets are FIXED and dont_touch in the released
databases. The NAND2 inputs sit on the high tie and every other input on
the low one, so no spare switches, and the outputs are open. The spare flop
is a sink of the nearest clock leaf (``clk``, or ``axi_clk`` at the top's
AXI corner), with D, SI and SE on the low tie, and it is in no scan chain.
A slice's spares lie inside its abstract, so a fix in a slice is made on
the slice's own layout.

Both levels' spares were placed again by the same plan around release
1.7's netlists: in the slice 67 groups, 1.20% of the placed cell area, with
every placed cell within 18.7 um of a group, and at the top 64 groups,
1.27%, within 28.1 um.

The spares serve a small fix: a few gates and at most one flop, within
reach of one group (20 um in the slice, 30 um at the top). A changed
enable, an inverted condition or one more term in a register's logic are
fixes of that size. The fix must also fit the slack of the path that it
enters, because its gates and wire add delay there. A change that needs a
flop at many registers, or more complex gates than the groups near its
logic hold, needs new base layers.

The counter wrap flag of release 1.6 is such a change. In metal, a
registered wrap term at each of the sixteen counters and the flag's own
register would take seventeen flops, where the four groups within reach of
the counters hold four. The form that ORs the sixteen terms into the flag
in the same cycle could not be timed: the best of three designs missed
zero slack by 77.2 ps before any wire was drawn (record eco-1.6-study).
Release 1.6 therefore builds the flag in new base layers of the top
(Cheraw-CSR design plan, section Release 1.6 wrap flag), and its spares are
left for later fixes.

ECO flow
^^^^^^^^

To use a spare in a metal-only ECO, start from the released routed database
of the level (README, section Rebuilding the ECO start). Clear the
dont_touch of the cells and nets that change, move the inputs that the fix
needs from the group's tie nets to the nets of the fix, connect the output,
remove the wires of every touched net and route those nets again. The base
layers stay as they are.

The project's ECO flow does this. Its start is release 1.6's routed
databases of both levels, rebuilt from that release's commit, and the flow
runs at commit ``e0f9aba`` (release 1.6), because release 1.7 re-implements
both levels. The README gives the steps. A change to release 1.7 in metal
first needs the start and the trial table moved to release 1.7's databases.
``make eco-start`` compares their DEF and GDS with the digests in
``eco/start.digests`` and stops on any difference. The change is given as a connection table (rows of instance, pin
and net, tab-separated, new nets named ``eco_*``; ``tests/cases/eco_trial.tsv``
is an example). ``make eco-patch`` applies the table to the start, and
``make eco-patch-equiv`` proves the patched netlist equal to the RTL that
the ECO implements. ``make eco-route`` routes only the changed nets, on M2
to M5, in a scratch session in which every other net is held as special
wiring, and splices their wiring into the patched database. A net that
only gains pins keeps its start wiring and gets a branch. ``make eco-final
eco-gds`` write the final database, netlist and GDS, and ``make
eco-compare`` fails unless every other net, cell, pin and special net
equals the start and M6 and above are unchanged. It also lists the masks
that changed. An ECO that changes function names its own RTL for the
proof and leaves ``rtl/`` as it is, so that the start still builds.

Before a patch uses a spare flop, trace the flop's clock to the ``clk``
root. It must get there through buffers and inverters alone, because a
leaf behind a clock gate or on ``axi_clk`` misses ``clk`` edges, and with
them events, clears and ``rst_n``. Stitch the flop by metal into the
nearest chain of its clock, and run the scan shift simulation and the chain
check on the ECO database, so that the flop is tested and holds no unknown
value at capture.

The function-neutral trial (``make eco-trial``) rewires spare inputs and an
output of one group without changing any function, and runs the whole flow
on the start. It is run once on release 1.6's start and recorded, outside
CI. On release 1.6's start it rerouted 3 nets of 3, left 52,991 others
identical, changed V1, M2, V2 and M3 only, and the sign-off's frozen check
passed 14 of 14 (record release-1.6), as it had on release 1.5's top
(record eco-1.6-study). The patches of the RTL and the bench that carried the flag
while it was studied as an ECO, and ``make eco-sources``, which applied
them to copies, are retired, since the change is now in the RTL and the
bench.

Revision
^^^^^^^^

``ID[7:0]`` reads the revision, 0x02 in this release. Each bit comes from a
revision cell at the top, a TIEHI and a TIELO side by side beside the AXI
registers' read multiplexer (``u_axi_regs.g_revision[k].u_revision``, with
the cells ``u_high`` and ``u_low`` and the bit's net ``level``). Bit 1 is
wired to its TIEHI and every other bit to its TIELO. Release 1.5 read 0x01,
with bit 0 on its TIEHI. To change a bit, move its short wire from one
tie's output to the other's. ``ID[31:8]`` is fixed logic.

Open items
~~~~~~~~~~

The top is not signed off; the slice is (SIGNOFF PASS, with ``--release``
too). These items were open in the release run of release 1.7:

- The top's DRC reports the slice's M4 on the memories' pins as standing
  alone (M4.W.3 and M4.S.2 markers, counted in record release-1.7),
  because the sign-off command takes black boxes from the top's own
  instances only and the memories inside the slices have no shapes at the
  top. Every marker lies on a memory pin (``make check-memory-markers``).
  These markers go once the memories' own layouts are merged (see Memory
  layouts). The slice is signed off.
- The request inputs, timed against the neighbours' 646 ps, keep only a few
  ps between setup at SS and hold at FF. The top's sign-off passes them
  with 7.1 ps of setup (``req_desc[23]``) and 3.0 ps of hold at FF
  (``req_valid``, 3.9 ps in ``shift``). Flat timing, which extracts and
  times with the flow's own tools and counts hold from the mean register of
  both levels, misses setup by 2.7 ps on ``req_valid`` into
  ``u_slice_align.request_taken_q`` and ``shift`` hold by less than 0.1 ps
  on ``req_valid`` into ``u_request_register.skid_valid_q``. Treat the
  390 ps budget as exact, and clock the sequencer no later than 646 ps at
  SS. The three attempts that missed before the release configuration are
  in record top-neighbour-port-timing.
- Windows of 48 and 32 columns stay below the gather goal of 2.85 entries
  per reader-cycle, at 2.733 and 2.365 in the simulator. The goal holds on
  windows of 64 columns or more (2.929 at 64 columns, 3.227 on the sustained
  workload's 128-column windows), as the Cheraw-CSR latency document gives in
  section Measured rate.
- SRAM timing, power and drop figures are estimates, because the SRAM views
  are typical-only and their power is assumed.
