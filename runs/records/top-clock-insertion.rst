Top clock insertion matched to the PE array
===========================================

Runs: a top flow from the placement of top
sign-off run 5 on the slice views of slice sign-off run 6; ``make
check-clock check-flat`` on that layout with the slice of run 6; and the
top's sign-off checks ``slack``, ``clocks`` and ``electrical`` alone on it.
The figures before are the same checks on the layouts of top run 5 and slice
run 6.

Cause
-----

The specification's insertion figures, 646 ps for ``clk`` and 765 ps for
``axi_clk``, are those of the PE array's tree. The top's port budgets count
from the mean clock arrival at its registers, so they hold at the neighbours
only when that mean matches them. The tree of run 5 was built to stay under
the figures and landed far below them:

.. code-block:: text

   ingest port registers, mean            2053     488.9     512.8     502.6      >= 586.0  FAIL
   AXI port registers, mean                 85     485.8     487.6     486.5      >= 705.0  FAIL
   clk earliest sink, both levels        60258     481.8     548.0     481.8      >= 526.0  FAIL
   axi_clk earliest sink, both levels       85     485.8     487.6     485.8      >= 645.0  FAIL

Fix
---

Delay cells at the ``clk`` pin, in front of the trunk, form a common root
that moves every sink by 87 ps, so pessimism removal takes their variation
out of every path between registers. The spine bands are balanced on their
port registers where they hold them, each with an allowance for what the
router adds along the trunk, and the near slices' tap is aimed 8 ps after
the far one for the same reason. Sixteen delay cells after the clock mux take
the AXI registers to 735 ps. The last delay cell of each head is swapped for
the variant that lands nearest the aim. The delay cells are SLVT, which left
the north bands 9 to 12 ps after the south ones at FF, against 18 to 21 ps
with LVT cells on an earlier route.

Three further changes came out of the first routes:

- The AXI reset's path into its synchronizer had a maximum delay that
  ignored clock latency, while its outside delay counts from the AXI
  registers' mean. Both ends now keep their latency (constraints for
  ``func``), and the path meets its limit by 364.9 ps instead of missing by
  about 100 ps.
- In ``shift`` the AXI inputs into the AXI registers missed hold by up to
  93 ps at the clock tree stage, because the shift constraints count them from the core registers'
  mean. The clock tree script now repairs them against that reference, 30 ps
  early, and fixes the 581 buffers that this adds.
- Port registers on heads of their own, 15 to 22 ps above the slices, cost
  about 6,700 hold buffers at the input ports and filled the hold repair's
  buffer limit, so the ports stay on the band heads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flat unless noted)
     - Before
     - After
   * - ``clk`` sinks, SS late
     - 481.8 to 548.0 ps
     - 584.1 to 638.7 ps
   * - ``axi_clk`` sinks, SS late
     - 485.8 to 487.6 ps
     - 734.4 to 735.8 ps
   * - Common root
     - 2.9 ps
     - 87.3 ps
   * - Top tree, trunk to slice pins
     - 259.7 to 271.5 ps
     - 277.3 to 277.9 ps
   * - Skew, SS and FF
     - 66.2 and 56.6 ps
     - 54.5 and 46.0 ps
   * - Port register means at SS: ingest, request, gather, AXI
     - 502.6, 510.3, 511.4, 486.5 ps
     - 607.9, 607.7, 608.8, 734.9 ps
   * - Port register means at FF: ingest, request, gather, AXI
     - 309.6, 329.4, 332.3, 274.1 ps
     - 385.9, 395.3, 398.3, 439.4 ps
   * - Crossings ``clk`` to ``axi_clk``: setup SS, hold FF
     - 158.2, 36.2 ps
     - 135.9, 47.2 ps
   * - Crossings ``axi_clk`` to ``clk``: setup SS, hold FF
     - 28.0, 27.0 ps
     - 25.3, 32.1 ps
   * - ``func`` setup SS, hold FF
     - 7.2, 10.5 ps
     - 5.9, 0.4 ps
   * - ``shift`` hold SS, FF
     - 30.2, 5.8 ps
     - 30.2, -2.0 ps (4 ends at the request register)
   * - Sign-off, top: setup SS, hold FF (worst mode)
     - 7.8, 8.0 ps
     - -3.0 ps (``in_data[960]``, 1 end), 0.7 ps
   * - Sign-off, top: ``clocks``, ``electrical``
     - pass
     - pass
   * - Hold buffers in the top
     - 15,099
     - 20,274
   * - Top cells, taps and fill left out
     - 53,217
     - 58,740
   * - Clock delay cells in the top
     - 29
     - 49
   * - Top clock power, TT
     - 5.12 mW
     - 5.19 mW

Clock power is the clock group of the timer's power report on each final
database at TT, with the constraints' clocks and the default activity on
every other net, the same way for both. The bench's activity was not used,
and the slices' own power is not in it.

Open items
----------

The port paths have almost no room left. Their launch counts from the
reference register's late arrival and their capture from the port register's
early one, with no common path, so the 5% derate now takes about 97 ps of
their setup and hold together, some 19 ps more than before. Sign-off's
setup misses by 3.0 ps at one ingest input and its hold passes by 0.7 ps at
the request inputs, and flat ``shift`` hold misses by 2.0 ps at four request
inputs. The flow's reference register lies some 10 ps from sign-off's and
from the flat one, so the hold repair cannot centre these paths for all
three. Padding hold with SLVT buffers alone widened sign-off's window from
about -2 to 11 ps, but it filled the hold repair's buffer limit and took the
top to 61,100 cells. With SLVT buffers alone the ``shift`` AXI paths were
left 24 ps short in sign-off, and with SLVT and LVT buffers 54 ps short in
flat timing, so neither was kept.

The latest ``clk`` sink lands at 638.7 ps, 3.7 ps above the aim of 635 ps.

The slice's layout and views were written anew after these runs, with an
earlier and wider register window (the flat check shows 186.6 to 270.6 ps
after the pin). On those views the same scripts give a top with the ingest
and request means at 585.4 and 585.3 ps, just below the 586 ps floor, and a
skew of 84.9 ps, so the aims must be checked again on the slice that is
signed off. Power, IR drop, DRC and LVS of the new layout were not run.

Final settings
--------------

On the slice with its pointer banks clocked early (record
slice-setup-pointer-path), the top was built again with the far slices'
latest register aimed at 614 ps, the second band's allowance lowered from 8
to 2 ps (the top's side of ``u_slice0``'s ``req_desc[29]`` had reached
220.4 ps against its 220 ps budget), and repair margins of 15 ps for hold and
24 ps for setup. Setup repair on the global routes now keeps every buffer,
because removing buffers had taken the input buffer off ``axi_araddr[7]``
(sign-off's electrical check failed ``port_buffers``). A hold ECO in the
final stage then swaps cells next to input ports whose hold is under 6 ps
for a slower flavour of the same footprint, while setup through each stays
above 10 ps. It swapped 7 cells on the request inputs, and needs no new
routing.

.. list-table:: Working build on the final scripts
   :header-rows: 1

   * - Figure
     - Result
   * - ``clk`` sinks, SS late, flat
     - 551.9 to 637.2 ps, skew 85.2 ps (69.2 ps at FF)
   * - ``axi_clk`` sinks, SS late, flat
     - 725.7 to 727.2 ps
   * - Port means at SS: ingest, request, gather, AXI
     - 589.8, 599.9, 591.5, 726.6 ps
   * - Port means at FF, same order
     - 375.1, 387.2, 385.9, 436.8 ps
   * - Sign-off ``slack`` and ``electrical`` alone
     - pass, setup +4.9 ps at SS, hold +0.8 ps at FF
   * - Flat ``func`` setup at SS
     - -2.1 ps, five top input ports (``req_desc[33]``, ``[8]``, ``[13]``,
       ``[29]``, ``out_ready[1]``)
   * - Flat ``func`` hold at FF, ``shift`` hold at FF
     - +4.5 ps, +4.0 ps
   * - Top cells as placed (taps, decap and fill left out)
     - 58,424 (``make cell-count``)

Flat timing takes its port reference near the mean of all 60,258 registers,
most of them in the slices, whose mean lies about 12 ps after the spine's.
The top's own sign-off takes it near the mean of the top's registers. With
only about 5 ps between setup and hold on the request inputs, the two
references cannot both be met, and the top's sign-off passes while flat
timing misses by 2.1 ps. The release run repeats these figures from a clean
checkout (record release-1.0).
