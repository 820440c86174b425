Slice recovery for release 1.4
==============================

Runs: ``make slice-final THREADS=8`` in a development build of the slice,
first with the scan re-order alone (run A) and then with the power recovery
added (run B). Both start from the release 1.3 synthesized netlist, which was
rebuilt and came out byte for byte equal. The release 1.3 column is the
release run's layout. Each layout was measured with
``signoff run signoff/csr_slice.toml --only slack,electrical,power``.

Scan hold buffers
-----------------

In release 1.3, 6,878 of the slice's 8,225 hold buffers end at the SI pin of
a scan flop (g_reader 4,028, u_stager 1,411, u_compactor 779, u_packer 243,
u_dispatcher 216). The chains are stitched by location after the first
global placement, before the clock tree exists. Neighbours in a chain often
sit on different leaf nets, and where the capturing flop's leaf is clocked
later, the SI hop misses hold at the fast corner. Inside one leaf an SI hop
has about 23 ps of hold slack before the 10 ps repair margin (38 ps clock to
QN, 6.5 ps hold time, 8 ps uncertainty), so only the hops between leaves
need padding.

The clock-tree stage now re-orders every chain after the tree is built and
before timing repair (``flow/common/scan_order.tcl``, called from
``flow/csr_slice/cts.tcl``). Each chain keeps its flops, its port ends and
its falling-edge flops at the end. Its flops are grouped by the net on their
clock pin. The groups are walked west along the lower half of the chain's
flops and back east along the upper half. Each group is entered at the flop
nearest to the last exit and crossed by nearest neighbour. A hop into a group
clocked more than 10 ps later (fast corner) counts 2 um per ps of excess, so
that a nearby group clocked earlier is taken first. The end paths are traced
from the ports, and where the output path shares a net with functional loads,
only its part below that net moves to the new last flop. Buffers and
inverters left without loads are removed (83 of them, placed on SI nets by
the placement repair). ``reports/scan_chains.txt`` is written again in the
stitch's format.

On the placed slice with the tree built, the SI pins under the 10 ps hold
margin fell from 2,430 to 261, and the flop-to-flop chain length from 33,640
to 30,686 um. The routed wire length is 668,686 um against 666,263.

A first version moved the whole output path onto the new last flop, although
on three chains that path began at a buffer or inverter that also drove
functional logic. The equivalence check failed (``g_value_bank[3]`` write
data, port_data_q[250] without partner), and so did the sign-off's workload
on the final netlist (``unreleased row 0 (window row 0) corrupted``). The
trace now stops at the first shared net. Both checks pass on run A.

Power recovery
--------------

The final stage now sources ``flow/csr_slice/recover.tcl`` before fill. It
reads the extracted wires of the route stage and runs
``repair_timing -recover_power 100`` aimed at 25 ps of setup. The clock
network (buffers and clock gates behind ``clk``), every register and the
buffer trees of ``scan_en`` and ``test_mode`` are held. The cells whose size
or place changed are legalized with all others locked, their nets lose their
wires and are routed again incrementally, and the repair on routed wires runs
once more. Aimed at the flow's own 20 ps, the recovery ended at 19.9 ps and
was taken back whole, so it aims 5 ps further.

In run B, 3,721 cells moved to a slower flavour and 3,029 changed size or
place, and 6,196 nets were routed again. The detailed router ended with no
violation. The repair after the reroute found 11 setup ends under the margin
and resized 17 cells, and added 37 hold buffers.

Results
-------

Cells come from ``scripts/cell_count.py`` on each ``6_final.def``. Power is
the sign-off's power check on the workload at TT, with the memories left out
and the groups summed from its ``power/instances.tsv``. Slack is the
sign-off's worst in both modes. Hold buffers are the ``hold*`` cells, and those
at SI feed an SI pin directly or through other hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Run A (re-order)
     - Run B (re-order, recovery)
   * - Placed cells (synthesized 44,091)
     - 60,235
     - 54,477
     - 54,514
   * - Added by the flow
     - 16,144
     - 10,386 (-35.7%)
     - 10,423 (-35.4%)
   * - Hold buffers, at SI
     - 8,225, 6,878
     - 2,491, 941
     - 2,528, 963
   * - Setup repair cells (rebuffer, remap)
     - 5,981, 3,187
     - 5,907, 3,059
     - 5,907, 3,059
   * - Standard-cell power (mW)
     - 24.773
     - 24.621 (-0.6%)
     - 24.148 (-2.5%)
   * - Registers, combinational, clock network (mW)
     - 9.748, 6.592, 4.591
     - 9.820, 6.572, 4.604
     - 9.808, 6.325, 4.612
   * - Setup repair, port, hold buffers (mW)
     - 2.994, 0.570, 0.279
     - 2.936, 0.560, 0.129
     - 2.715, 0.558, 0.130
   * - Standard-cell leakage (mW)
     - 0.128
     - 0.130
     - 0.095
   * - Setup, func, SS and FF (ps)
     - +29.3, +173.8
     - +23.9, +160.7
     - +23.0, +159.5
   * - Hold, func and shift, SS and FF (ps)
     - +29.3, +11.0
     - +24.0, +11.9
     - +23.9, +11.8
   * - Slew, capacitance, fanout
     - pass
     - pass
     - pass
   * - SLVT share
     - 17.7%
     - 19.7%
     - 14.6%
   * - Clock insertion at SS, earliest and latest sink (ps)
     - 117.7, 281.4
     - 118.2, 287.3
     - 118.3, 289.8
   * - Scan shift, equivalence
     - pass, pass
     - pass, pass
     - pass, pass

The worst margin of each port group, setup at SS and hold at FF, was read
with the flow's own constraints and extraction on each routed layout.

.. list-table::
   :header-rows: 1

   * - Port group
     - Release 1.3
     - Run A
     - Run B
   * - ``in_valid``, ``in_data``, ``in_last``
     - 108.3, 22.1
     - 108.9, 25.4
     - 106.1, 26.8
   * - ``in_ready``
     - 84.1, 50.1
     - 86.6, 47.8
     - 86.6, 47.9
   * - ``evt_*``
     - 69.3, 36.4
     - 71.0, 34.7
     - 54.3, 34.9
   * - ``cfg_threshold``
     - 60.1, 22.6
     - 53.9, 26.4
     - 53.7, 26.5
   * - ``rst_n``
     - 177.0, 27.8
     - 173.1, 30.0
     - 171.9, 30.5
   * - ``req_valid``, ``req_desc``
     - 189.8, 22.7
     - 169.9, 26.5
     - 162.7, 28.6
   * - ``req_ready``
     - 141.6, 60.5
     - 122.5, 68.9
     - 122.5, 68.9
   * - ``out_ready``
     - 80.0, 23.7
     - 89.5, 28.6
     - 56.3, 28.5
   * - ``out_valid``, ``out_data``
     - 68.4, 32.8
     - 79.6, 34.7
     - 67.4, 34.7

Both changes are kept. The re-order removes 5,758 added cells (36% of the
slice's), and the recovery takes 0.47 mW more, mostly from combinational
logic and setup repair buffers. Together they save 0.63 mW, 2.5% of the
slice's standard-cell power, which is far from the 10% goal. Registers and
the clock network draw about 60% of it, and neither measure acts on them.

Open items
----------

- The latest sink's insertion at SS grew by 5.9 ps in run A and 8.4 ps in
  run B, and the earliest by at most 0.6 ps. The tree's cells keep their masters
  in both runs. Routing and extraction of the changed layouts move the
  arrival, and the placement repairs of run A shifted 16 tree cells by a site
  or two. The top must be balanced again on the new views, which were not
  written here.
- Setup at SS fell from +29.3 to +23.0 ps, above the +10 ps floor. The
  ``evt_*`` and ``out_ready`` groups lost 15 and 24 ps of setup in run B and
  keep over 50 ps.
- Only the sign-off's slack, electrical and power checks ran. Routing,
  antenna, DRC and IR were not run on these layouts, although the reroute
  after the recovery changed 6,196 nets. The router and the antenna check
  inside the flow reported no violation.
- The re-order is not yet used at the top, which has about 9,600 SI hold
  buffers.
- The hold buffer counts come from a query on each final database, which is
  not part of the project.

Commands
--------

.. code-block:: text

   make slice-final THREADS=8
   make slice-gds THREADS=8
   signoff run signoff/csr_slice.toml --only power --out build/so_pw0                      (release 1.3)
   signoff run signoff/csr_slice.toml --only slack,electrical,power --out build/so_2       (run A)
   signoff run signoff/csr_slice.toml --only slack,electrical,power --out build/so_3       (run B)
   make check-scan-slice THREADS=8
   make slice-equiv THREADS=8
   python3 scripts/cell_count.py --lef LEFS --level csr_slice=build/csr_slice/6_final.def,build/csr_slice/1_synth.v
   python3 scripts/slvt_share.py --level csr_slice=build/csr_slice/6_final.def
