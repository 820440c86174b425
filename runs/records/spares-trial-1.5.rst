Placed trial of the spare and revision cells, release 1.5
=========================================================

Runs: the placement stage of each level with the spare groups and, at the
top, the revision cells (``make slice-place THREADS=8``, ``make top-place
THREADS=8``), then ``signoff run signoff/NAME.toml -D stage=3_place --only
logic,timing --out DIR`` and ``signoff run signoff/NAME.toml --early
build/NAME/3_place.def`` on each placed database. This was done before the
first full flow of either level. The slice's trial placed 67 groups (871
cells), the top's 89 (1,157 cells) with the spare grid over every row; the
top's groups were later limited to the rows that take logic (64 groups).

What the sign-off said
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - size
     - PASS
     - PASS
   * - structure
     - PASS, 6 of 6
     - PASS, 7 of 7 (the 4 listed constant outputs and 59 listed unread
       inputs of release 1.4)
   * - equiv
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - rtl
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - crossings
     - PASS, 2 of 2
     - PASS, 3 of 3
   * - timing group (corners, parasitics, slack, clocks, electrical, sdc,
       constrained, exceptions)
     - error: extraction found no routed net
     - error: extraction found no routed net
   * - early run: lock, placement (taps), exceptions, constrained, sdc
     - PASS, 5 of 5
     - PASS, 5 of 5

The open outputs of the spares and of the unused tie in each revision cell,
and the spare flops, drew no item from the structure, equivalence, RTL or
crossing checks. The spare flops' clock pins stand on the clock port's net
at placement, so the early run's constrained check found every register
clocked (19 of 19 at each level). The timing group needs routed wires, so on
a placed database it cannot run, and it was judged on the first routed
layouts instead (``--only timing``): it passed at both levels there.

No ``[[allow]]`` or ``[[inserted]]`` entry was added to either
configuration for the spares or the revision cells.

Found after the trial
---------------------

- The top's first full flow hung spare flops in the far stretches of the
  middle channel on spine leaves over 100 um away. ``make check-clock``
  failed on ``spare_0_flop`` at 655.8 ps against the 646 ps limit. Those
  stretches hold taps and fill alone, so the top's groups now cover the
  spine, the south channel west of the east slices and the channels' ends
  next to the spine, and spare flops at the AXI corner may take an
  ``axi_clk`` leaf.
- A spare flop on a slice leaf that clocks only a pointer bank came 30 ps
  before the earliest register. Leaves that drive a memory are no longer
  taken.
- The slice's power recovery ends a fraction of a ps under its aim when the
  routed slack already meets it, and the repair then takes it back whole.
  It now aims 1 ps above the routed slack and tries sizes alone if taken
  back.
