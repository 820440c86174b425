Power and added cells of release 1.3
====================================

Release 1.4 recovers power and cells at equal function, so release 1.3 is
measured first, on its own layouts. This record gives the workload power of
each level by group, the cells that the flows added by kind and by the unit
that they drive, and the timing floor of every slice port group.

Runs
----

Power and the memories' share come from the release 1.3 release run, sign-off
of ``70141f9`` (the slice's ``--record`` run and the top's ``--record`` run
that followed it, record release-1.3). Everything else was run on copies of
that run's ``csr_slice`` and ``csr_indexer`` build folders in ``build/``, with
the scripts of this commit:

.. code-block:: text

   make cell-count
   make added-cells
   make power-breakdown SIGNOFF_DIR=<release 1.3 build>/signoff
   make check-flat THREADS=4
   make check-clock THREADS=4
   make power-selftest SIGNOFF_DIR=<release 1.3 build>/signoff

Both flat checks passed (``check-flat: 4 passed, 0 failed``,
``check-clock: 2 passed, 0 failed``), and the selftest saw each of its six
bad inputs fail. ``power-breakdown`` holds its table to the sign-off report:
the per-instance sums equal the report's internal, switching and leakage
figures, and the standard cells equal the total less the macro figure, to
0.01 mW.

Power
-----

The figures are the sign-off's power check at TT on the sustained workload,
in mW. The clock network is every cell that drives a clock net, the clock
gates and the flows' named clock cells, and its sum equals the sign-off's own
clock figure at both levels. The registers equal its sequential figure. The
rest of the sign-off's combinational figure is split by the name that each
flow step gives its cells. The memories' row is the sign-off's macro figure:
48.0 mW of each slice's 84.0 mW comes from the memories' typical-only
Liberty, and 36.0 mW is the per-macro power that the slice's limits assume
(4 mW a value bank, 1 mW a pointer bank).

=====================  ========  ========  ======  =======
Group                  Slice x1  Slice x4  Top     Design
=====================  ========  ========  ======  =======
Clock network             4.591    18.362   6.686   25.048
Registers                 9.748    38.993  12.765   51.759
Synthesized logic         5.627    22.510   3.233   25.742
Hold buffers              0.279     1.114   5.765    6.879
Setup repair cells        3.856    15.424   1.563   16.987
Design repair buffers     0.103     0.411   0.742    1.153
Port buffers              0.570     2.280   2.041    4.321
Request pads                  -         -   0.022    0.022
Standard cells           24.773    99.094  32.817  131.911
Memories (estimate)      83.999   335.997       -  335.997
Total                   108.773   435.090  32.817  467.908
=====================  ========  ========  ======  =======

The tie cells, fill, taps and decap draw nothing in the table. Standard cells
split as follows.

==============  ========  =========  =======
Standard cells  Internal  Switching  Leakage
==============  ========  =========  =======
Slice             13.803     10.843    0.128
Top               21.078     11.658    0.081
Design            76.288     55.031    0.591
==============  ========  =========  =======

=======  ===========  ========  =========  ======
Flavour  Slice cells  Slice mW  Top cells  Top mW
=======  ===========  ========  =========  ======
R             40,931    11.842     59,871  24.851
L              8,658     6.823      1,703   2.908
SL            10,646     6.109      3,150   5.058
=======  ===========  ========  =========  ======

SLVT cells carry 0.113 of the slice's 0.128 mW of leakage and 0.072 of the
top's 0.081 mW. Leakage is at most about half a percent of the standard
cells' power at TT, so a swap to a slower flavour can gain only through the
internal and switching power of the cells that it changes. Note that the slice's 8,225 hold buffers draw only
0.28 mW, because most sit on scan inputs that do not toggle in the workload,
while the top's 26,050 draw 5.77 mW on data paths.

Cells added by the flows
------------------------

Placed and synthesized counts are those of ``make cell-count``. The kinds
follow the names that each step gives its cells, as the stage logs show: the
clock tree builder (``clkbuf_``) and the top's clock script (``clock_``), the
hold repair at the clock-tree and route stages (``hold``), the setup repair's
buffers and rebuilt logic (``rebuffer``, ``remap``), the design repair at
placement and at the top's route stage (``load_slew``), ``buffer_ports`` and
the top's buffers on bare ports (``input``, ``output``, ``port_buffer``), and
the top's request pads (``window_pad``). No ``split``, ``clone``, ``wire``,
``max_`` or ``fanout`` cell is placed, and no name is left unknown. The slice's
61 tie cells come from the placement repair, which gives each tie the name of
the pin it drives, and the top's one from its scan stitch.

====================================  ======  ======  =======
Kind                                  Slice   Top     Design
====================================  ======  ======  =======
Standard cells as placed              60,235  64,724  305,664
Standard cells synthesized            44,091  32,168  208,532
Placed less synthesized               16,144  32,556   97,132
Clock tree                               791     813    3,977
Hold repair                            8,225  26,050   58,950
Setup repair                           9,168   2,711   39,383
Synthesized cells removed or rebuilt  -2,884     -22  -11,558
Design repair                            170     368    1,048
Port buffers                             613   2,167    4,619
Request pads                               0     468      468
Tie cells                                 61       1      245
Other                                      0       0        0
====================================  ======  ======  =======

Hold buffers are the largest kind, 61% of the design's added cells. Each
added cell is counted by the unit whose register, memory, slice pin or port
it reaches, through chains of added cells and through combinational logic;
a cell that reaches several units counts for the one with most endpoints
(230 of the top's hold buffers and 61 of the slice's reach more than one).
These are the units with the most hold buffers, with the pin kind that they
reach.

==================================================  =====  =====
Top unit (pin)                                      Cells  Share
==================================================  =====  =====
``g_lane[k].u_ingest_register`` (D)                 9,215  35.4%
``g_lane[k].u_gather_station`` (D)                  2,771  10.6%
``u_slice_align.g_lane[k].u_align_register`` (SI)   2,419   9.3%
``g_lane[k].u_gather_station`` (SI)                 2,327   8.9%
``u_slice_align.g_lane[k].u_output_register`` (SI)  1,934   7.4%
``u_slice_align.g_lane[k].u_align_register`` (D)    1,546   5.9%
``g_lane[k].u_ingest_station`` (SI)                 1,139   4.4%
``u_slice_align.g_lane[k].u_output_register`` (D)     943   3.6%
``g_lane[k].u_ingest_register`` (SI)                  895   3.4%
port ``out_data``                                     728   2.8%
``u_axi_regs`` (D)                                    565   2.2%
``g_lane[k].u_ingest_station`` (D)                    564   2.2%
``u_axi_regs`` (SI)                                   446   1.7%
``g_lane[k].u_request_station`` (SI)                  121   0.5%
``u_request_register`` (SI)                            56   0.2%
==================================================  =====  =====

By pin kind the top's hold buffers reach 15,699 D pins, 9,617 SI pins and 734
ports. Most of the 9,215 on the ingest registers' D pins sit between the
``in_data`` ports and those registers: walking back through added cells
alone, 5,672 of them reach an ``in_data`` or ``in_last`` port. So the largest
group at the top is the ingest input's hold, not the station-to-slice paths,
and the scan paths between the spine's registers come second.

============================================  =====  =====
Slice unit (pin)                              Cells  Share
============================================  =====  =====
``g_reader[k].u_reader.g_store[k]`` (SI)      3,011  36.6%
``g_reader[k].u_reader`` (SI)                 1,017  12.4%
``g_value_bank[k].u_bank.u_ram`` (``wd_in``)    824  10.0%
``u_stager.g_align[k]`` (SI)                    422   5.1%
``u_stager.g_ring[k]`` (SI)                     328   4.0%
``in_data_q`` (D)                               276   3.4%
``u_compactor.g_stage_c[k]`` (SI)               276   3.4%
``u_packer`` (SI)                               243   3.0%
``u_stager.g_row_queue[k]`` (SI)                224   2.7%
``u_stager.g_row_words[k]`` (SI)                220   2.7%
``u_stager`` (SI)                               208   2.5%
``u_compactor.g_stage_a[k]`` (SI)               201   2.4%
``u_compactor.g_stage_b[k]`` (SI)               167   2.0%
``u_dispatcher.g_slot[k]`` (SI)                 165   2.0%
``in_data_q`` (SI)                              161   2.0%
============================================  =====  =====

In the slice 6,867 of the 8,225 hold buffers reach SI pins, 891 the value
banks' write data and 441 D pins. ``make added-cells`` prints the same tables
for setup repair, design repair and port buffers, and the setup repair cells
of the slice sit mostly in the readers (4,255) and the stager's ring (1,801).

Timing floors of the slice ports
--------------------------------

``check-flat`` now ends each run with the worst margin of each slice
interface over the four slices, against the slice's own port delays (the
budgets of ``constraints/csr_slice_*.sdc``). Hold budgets are 0. Setup budgets
are 300 ps for ``in_data``, 240 ps for ``out_ready``, 220 ps for
``req_desc``, 400 ps for ``cfg_threshold`` and ``evt_*`` in ``func``, and
2,500 ps (3,000 ps on ``scan_in``) in ``shift``.

==========  =====================  =============  ===============  ==============
Interface   Setup, func SS         Hold, func FF  Setup, shift SS  Hold, shift FF
==========  =====================  =============  ===============  ==============
``in_*``    +0.4 (``in_data``)             +39.4         +2,200.4           +39.5
``req_*``   +54.9 (``req_desc``)           +49.4         +2,292.2           +49.4
``out_*``   +27.9 (``out_ready``)          +13.1         +2,221.7           +13.1
``evt_*``   +102.0                         +32.9         +2,202.0           +32.9
``cfg_*``   +86.0                          +59.3         +2,186.0           +59.3
``rst_n``   +122.8                         +64.0         +2,322.8           +64.0
``scan_*``  untimed                        +68.2            +51.3           +68.3
==========  =====================  =============  ===============  ==============

The ``in_*`` setup floor is ``u_slice1/in_data[235]``, in the north-west slice,
where the top's side takes 299.6 ps of its 300 ps budget. That is the slice
port margin that release 1.4 must keep (at least the smaller of 0.4 ps and
15 ps). The ``out_*`` hold floor is ``out_data[278]`` of ``u_slice3`` at FF.
Hold at SS is larger on every group (``out_*`` +27.8 ps, ``in_*`` +91.8 ps),
and setup at FF is larger than at SS on every group. The full tables per slice and per
bus are in ``build/flat/*/summary.rpt``.

The same runs repeat the whole-design figures of the release record: flat setup at SS
+10.4 ps in ``func``, hold +3.5 ps (``func``) and +3.6 ps (``shift``) at FF.
``check-clock`` at SS gives ``clk`` sinks from 582.9 to 627.6 ps (skew
44.7 ps) and ``axi_clk`` from 722.2 to 724.1 ps, with each slice tree at
265.7 ps and the top tree to the slice pins at 272.9 to 274.6 ps against
283.5 ps.

What the figures leave out
--------------------------

The activity comes from a simulation without cell delays, so glitch power is
not counted, and the synthesized logic and setup repair cells, where glitches
arise, are the groups that it understates. The memories' power rests on
typical-only views and an assumed figure per macro, so it is an estimate and
is not a target of release 1.4. All power is at TT alone. The unit of a cell
is the one that most of its endpoints belong to, so a buffer on a net shared
by several units is counted once, for the largest. The flat timing figures
here were run with four threads, and the sign-off power was not run again.
