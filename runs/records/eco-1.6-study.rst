Release 1.6 wrap flag: study of the metal-only patch
====================================================

Runs: ``make eco-start eco-nets eco-budget THREADS=8`` on the rebuilt
release 1.5 databases (both levels' routed DEF and GDS equal to the digests
of record release-1.5, ``layout-digests: PASS, 4 files``). ``eco-nets``
(``scripts/eco_netlist.py``) simulates the start netlist's cones with the
kit's cell functions on 4,096 biased random register states and names the
net that equals each function that a wrap term can use. ``eco-budget``
(``scripts/eco_budget.tcl``) counts the spares in reach, traces every spare
flop's clock path, times the identified nets on the start database with its
extracted wires at SS in ``func``, and budgets three patch designs. It fails when no design
reaches +10 ps, as here, so its report is kept in its log,
``build/csr_indexer_eco/logs/budget.log``, with an excerpt in
``runs/csr_indexer_eco/eco_budget.txt``. No connection table
was written and no database was changed, because every design failed the
budget, which the plan puts before any wire is drawn.

Result: no patch that gives the flag's function exactly can be built in
metal from release 1.5's spares. The best design misses the +10 ps setup
target by 87 ps and zero slack by 77 ps before any wire, and none fits the
spares within reach. The flag is not made in this release, ``ID`` stays
0x4353_5201, and no layout changes.

Spares in reach
---------------

The sixteen counters' bit 31 flops stand at x = 95 to 137 um, y = 4 to 16 um
at the AXI corner, and ``core_read_q[2]`` at (150.4, 8.2). Four groups lie
within the top's 30 um reach of them: g3, g4, g5 and g8 (g3 only of three
counters, g8 only of ``core_read_q[2]``). The next groups, g2 and g17, stand
47 um or more away.

.. list-table::
   :header-rows: 1

   * - Kind
     - Within 30 um (g3, g4, g5, g8)
     - Within 50 um (with g2)
   * - INVx2
     - 8
     - 10
   * - NAND2x1
     - 8
     - 10
   * - NOR2x1
     - 8
     - 10
   * - AOI22x1
     - 4
     - 5
   * - OAI22x1
     - 4
     - 5
   * - XOR2x1
     - 4
     - 5
   * - BUFx8
     - 4
     - 5
   * - SDFHx1
     - 4
     - 5

Clock paths of the spare flops in reach (SS, late; ``core_read_q[2]`` at
604.4 ps):

.. list-table::
   :header-rows: 1

   * - Flop
     - Leaf arrival (ps)
     - Clock
     - Path to the root
   * - ``spare_5_flop``
     - 605.4
     - ``clk``
     - buffers only (leaf ``clkbuf_leaf_30_clock_spine_head_0_out``)
   * - ``spare_4_flop``
     - 605.9
     - ``clk``
     - buffers only (leaf ``clkbuf_leaf_19_clock_spine_head_0_out``)
   * - ``spare_8_flop``
     - 605.0
     - ``clk``
     - behind the clock gate of ``g_lane[0].u_ingest_register``
   * - ``spare_3_flop``
     - 735.9
     - ``axi_clk``
     - through the AXI clock multiplexer

``spare_5_flop`` and ``spare_4_flop`` would serve the flag as R30 asks, with
no clock pin moved.

What the netlist holds
----------------------

Synthesis folded each counter's enable, clear and low-byte carry into the
select and hold terms of its bit 31 gate (an AO32 whose A-term carries the
incremented bit and whose B-term holds the old one). The simulation found, in
every one of the sixteen counters, no net equal to bit 31 of the full
incremented value, to the low byte's carry alone, or to the wrap itself.
Each nonzero counter holds "bits 30 to 8 all set" and bit 31 of the
incremented upper part; each stall counter holds only the latter, as an
AO332. A wrap term therefore needs bit 31, the incremented upper bit 31 and
the select net, three inputs, or else bit 31 and the counter's own D net.

The plan takes the enable and clear to be the latest inputs of the bit 31 D
pins (R31). On this netlist the incrementer is later:

.. list-table::
   :header-rows: 1

   * - Signal (SS, func)
     - Arrival (ps)
   * - ``count_enable_q`` output
     - 828
   * - ``rst_n`` and no clear (``_15394_``)
     - 918
   * - select nets (enable, clear and low carry)
     - 1,010 to 1,075
   * - bits 30 to 8 all set (nonzero counters)
     - 1,070 to 1,145
   * - bit 31 of the incremented upper part
     - 1,110 to 1,190
   * - bit 31 D pins
     - 1,088 to 1,215, slack +35.7 to +114.2

The flag's D pin must be reached by about 1,250 ps (its flop is clocked
within 1.5 ps of the counters), so no more than one or two gates fit behind
the incremented bit.

Three designs
-------------

Stage delays are the median delay of each spare kind's master among the
design's own placed cells (NOR2x1 26.7, NAND2x1 20.9, OAI22x1 31.8 ps);
wires are left out, so every margin is optimistic.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Design
     - Cells
     - Fits in reach
     - Worst margin before wires
   * - 1
     - the plan's form: terms from bit 31, the incremented upper bit 31
       and the select net; balanced tree OAI22, NOR2, NAND2, NOR2 into an
       OAI22 flag gate
     - about 36, 10 of them AOI22 or OAI22
     - no (8 AOI22 and OAI22 in reach)
     - -77.2 ps (``g_slice[0].u_output_stall``); only
       ``g_slice[2].u_nonzero`` reaches +10 ps
   * - 2
     - terms from each counter's D net, ``w = q31 & ~D31``, which equals the
       wrap while counting and is masked by the flag gate under a clear or
       reset; pairs by OAI22, the latest pairs nearest the flag's D, flag
       gate ``OAI22(G_n, QN, G_n, W_n)``
     - 20 (8 OAI22)
     - no (4 OAI22 within 30 um, 5 within 50 um)
     - -125.9 ps (``g_slice[0].u_bank_stall``, 7 stages); the latest pair,
       3 stages, -60.3 ps
   * - 3
     - attempt 2 with the flag's clock pin behind two spare inverters,
       27.3 ps later at SS, the most that the clock window's end (646 ps)
       allows
     - 22
     - no
     - -98.7 ps (``g_slice[0].u_bank_stall``); hold at FF +14.9 ps

Attempt 2's gate network was checked against the changed RTL's flag by the
budget script: 4,096 cases over the sixteen counters (every combination of
``rst_n``, clear, ``COUNT_EN``, flag, bit 31 and the incremented bit 31), no
mismatch; with the clear and reset left out of the flag gate, 2,880
mismatches. With Liberty delays at the placed loads (input capacitance and
1 fF per 10 um between the cells that the design would use, which reach to
groups g11, g17 and g32), attempt 2's worst margin is -520.4 ps. Adding
each pair's load costs the counters' own bit 31 paths 15 to 55 ps, which
they could bear (+20.4 ps or more left).

Storing the flag inverted would let the latest pair enter the flag's gate
in two stages: about -6 ps for that pair and -41 ps for the next, before
wires, by arithmetic from the same tables. It was not budgeted further,
since the other pairs still need five or seven stages and the OAI22
shortage remains.

Cause and what would close it
-----------------------------

The wrap of a 32-bit counter is decided by its carry chain, which synthesis
built as slow ripple logic because the counters' own paths had slack; the
flag must OR sixteen such late signals within the same ``clk`` cycle, and
the spare groups at the AXI corner hold half the complex gates that even the
smallest design needs. A registered wrap term per counter would move the OR
into the next cycle, but needs sixteen flops and changes the read delay that
the plan states. The flag can be made by re-implementing the top from the
changed RTL (new base layers), or in metal on a later base whose spare grid
at the AXI corner is denser and whose counters' carry chains are timed with
the flag's OR in mind.

Trial of the ECO flow
---------------------

Run: ``make eco-trial eco-trial-equiv THREADS=8`` (82 s for the trial), then
``signoff run signoff/csr_indexer_eco.toml --only frozen`` on the trial's
final DEF. The trial table (``tests/cases/eco_trial.tsv``) drives a new net
from ``spare_4_inv_0``, moves ``spare_4_inv_1``'s input onto it and moves
``spare_4_nand2_0``'s input A from the high tie to the low one, so every
spare output stays open and no function changes. It exercises each part of
the flow that a real patch needs: a new net, a tie net that loses a pin and
one that gains one.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - nets rerouted against the patch's nets
     - 3 of 3 (``eco_trial_inverted``, ``spare_4_low``, ``spare_4_high``);
       54,213 other nets identical on every layer
   * - cells, pins, special nets, rows, vias
     - 264,319 components, 2,414 pins and 2 special nets identical
   * - masks changed (GDS)
     - V1, M2, V2, M3; M6 and above unchanged
   * - router DRC, unrouted nets, antennas
     - 0, 0, 0
   * - timing, flow extraction
     - setup +7.0 ps at SS and hold +13.5 ps at FF, as the start
   * - comparison's bad input (one M3 wire of ``_00001_`` moved one track)
     - fails, naming the net
   * - equivalence of the trial's netlist with the release 1.5 RTL
     - equivalent, ``scan_en`` held at 0
   * - sign-off ``frozen`` (ports, clock tree, placement, base layers,
       pins, pin order, outline, M6 to M9)
     - PASS, 14 of 14; cells added, removed, resized and moved 0,
       nets rerouted 3

Two larger test patches gave the same kind of result while the flow was
written: 9 nets (the revision bits and a spare NAND2) and 68 nets over four
groups, both with V1 to M5 changed and M6 and above unchanged. The 68-net
patch showed why a net that only gains pins must keep its start wiring: 22
of the nets that the flag's designs would touch (``_15394_`` and ``net3701``
among them) have wiring on M6 or M7, which a whole reroute on M2 to M5 would
change. Such nets get a branch from the new pins to their start wiring, and
the flow stops on a net that would lose M6 or M7 metal.
