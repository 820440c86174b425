Release 1.4 release run
=======================

Release 1.4 recovers standard-cell power and added cells at equal function
and builds both levels again from the RTL. The RTL is release 1.3's, unchanged.
The release run is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a
clean clone of commit ``fbaf04e`` beside the lock, 11:11 to 12:29 UTC. The
slice's ``--release`` ran from a second clone of the same commit on the same
build, in its own output folder. Its first run failed only on ``record``,
because that clone's ``runs/signoff.csv`` still held release 1.3's cell area
(8,989.5 against 8,580.2 um2), so it ran again with the release run's
recorded figures. The measurements before the change are in record
power-and-cells-1.3, the slice's measures in slice-recovery-1.4 and the
top's in top-recovery-1.4.

Verdicts
--------

- Slice: SIGNOFF PASS, 28 passed (lock included); ``--release`` PASS, 29
  passed (its second run, 14:33 to 14:52 UTC).
- Top: SIGNOFF OPEN, 28 passed, open only on ``drc``: M4.W.3 11,083 and
  M4.S.2 52 markers, the two ``tool:`` rows; ``make check-memory-markers``
  finds all 11,135 on memory pins inside the slices.
- Hand-off 16 of 16 read back, flat timing 4 of 4, clock 2 of 2, scan 8 and
  36 chains, four-state 90 of 90, SLVT, cell count, pin order, merge bench,
  added cells and power breakdown with its bad-input test all pass.
- CI trial of ``fbaf04e`` in a clean clone: 15 steps pass in 28 min 47 s.

Power, sustained workload, TT
-----------------------------

From ``make power-breakdown`` on the two sign-off runs. Standard-cell power is
each level's sign-off total less its memory (slice) or slice (top) figure.

.. list-table::
   :header-rows: 1

   * - Group, mW
     - Slice 1.3
     - Slice 1.4
     - Top 1.3
     - Top 1.4
     - Design 1.3
     - Design 1.4
   * - clock network
     - 4.591
     - 4.612
     - 6.686
     - 6.262
     - 25.05
     - 24.71
   * - registers
     - 9.748
     - 9.808
     - 12.765
     - 12.831
     - 51.76
     - 52.06
   * - combinational, all kinds
     - 10.434
     - 9.728
     - 13.365
     - 10.064
     - 55.10
     - 48.98
   * - of it hold buffers
     - 0.279
     - 0.130
     - 5.765
     - 1.931
     - 6.88
     - 2.45
   * - standard cells
     - 24.773
     - 24.148
     - 32.817
     - 29.158
     - 131.91
     - 125.75
   * - memories (estimate)
     - 84.0
     - 84.0
     - 
     - 
     - 336.0
     - 336.1

Standard-cell power falls by 6.16 mW, 4.7%, against the 10% target. Internal,
switching and leakage power of the standard cells are 71.92, 53.38 and
0.45 mW over the design. By flavour the slice draws 12.14 mW in RVT, 7.40 in
LVT and 4.61 in SLVT cells, the top 21.73, 2.86 and 4.57.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - slice placed / synthesized
     - 60,235 / 44,091
     - 54,514 / 44,091
   * - top placed / synthesized
     - 64,724 / 32,168
     - 51,590 / 32,183
   * - design placed / synthesized
     - 305,664 / 208,532
     - 269,646 / 208,547
   * - added by the flows, design
     - 97,132
     - 61,099 (-37.1%)
   * - hold repair, design
     - 58,950
     - 23,285
   * - setup repair net of removed cells, design
     - 27,825
     - 27,658
   * - clock tree, design
     - 3,977
     - 3,888

The top's synthesis has 15 cells more, because the slice views that it reads
as cells changed. The placed design is 88.7% of the planned 304,000.

Timing
------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.4
   * - slice setup SS / hold SS / hold FF, func and shift
     - +29.3 / +29.3 / +11.0
     - +23.0 / +23.9 / +11.8
   * - top setup SS
     - +5.6
     - +4.2 (``scan_in[33]``, func)
   * - top hold SS / FF, func
     - +42.2 / +12.1
     - +45.8 / +11.2
   * - top hold SS / FF, shift
     - +41.6 / +12.9
     - +47.2 / +12.4
   * - flat func setup SS
     - +10.4
     - +9.6 (``req_desc[7]``)
   * - flat hold SS, func and shift
     - +30.2
     - +24.0
   * - flat hold FF, func / shift
     - +3.5 / +3.6
     - +6.7 / +7.5

Worst margin of each slice port group inside its budget, over the four
slices (flat timing), setup at SS and hold at FF in func:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup 1.3
     - Setup 1.4
     - Hold 1.3
     - Hold 1.4
   * - ``in_*``
     - +0.4
     - +13.6
     - +39.4
     - +42.5
   * - ``req_*``
     - +54.9
     - +39.9
     - +49.4
     - +52.8
   * - ``out_*``
     - +27.9
     - +28.0
     - +13.1
     - +18.3
   * - ``evt_*``
     - +102.0
     - +125.4
     - +32.9
     - +30.5
   * - ``cfg_threshold``
     - +86.0
     - +80.6
     - +59.3
     - +66.3
   * - ``rst_n``
     - +122.8
     - +85.6
     - +64.0
     - +68.6
   * - scan (shift)
     - +51.3
     - +56.2
     - +68.2
     - +66.9

Clock at SS (``make check-clock``): ``clk`` sinks 582.8 to 635.9 ps,
``axi_clk`` 726.6 to 728.9 ps, port means 617.5 (ingest), 605.6 (request),
609.6 (gather) and 728.2 ps (AXI), skew 53.1 ps at SS and 43.2 ps at FF,
slice register window 43.7 ps of its 60 ps share. IR drop: slice 0.95% and
1.08%, top 0.92% and 1.17%. SLVT share: slice 14.6%, top 5.1%, design 12.8%.
Coverage 100% and 100% at both levels; mutants: slice 30 of 30 and 19 of 20,
top 28 of 30 and 17 of 20. The bench gives 3.227, 2.929 and 17 at both
levels, as in release 1.3.

Missed or open
--------------

- Standard-cell power: 4.7% lower against 10%. The measures that were kept
  are the top's delay cells for hold and both levels' scan re-order, and the
  slice's recovery after routing. Smaller leaves behind the top's station
  clock gates and a recovery stage at the top were tried and dropped (record
  top-recovery-1.4). Registers and clock networks are 61% of the standard
  cells' power, and the registers are already behind clock gates: 8,653 of
  the slice's 12,502 and 8,694 of the top's 12,064 flops are gated and switch
  data on the workload.
- Flat func setup at SS is +9.6 ps on the request inputs, 0.4 ps under the
  +10 ps that the release asks of a margin that was +10.4 ps. The request
  inputs were left as release 1.3 treats them (design review R19), and their
  window moves by a few ps with every layout.
- The slice's setup falls from +29.3 to +23.0 ps and its clock window from
  38.1 to 43.7 ps, both inside their limits.
