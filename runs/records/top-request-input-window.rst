Request and ready input window
==============================

Runs: the top's layout of release 1.0 (before), and two top flows from the
clock tree stage of that layout with the padding below (attempts 1 and 2).
On each, ``make check-flat``, and a timing session of the top alone (its
netlist, SPEF and the slice's Liberty, func constraints, one corner a session)
and of the flat design, with the worst setup path at SS and hold path at FF
from each of the 39 request and ready inputs that reach a register
(``req_desc[63:34]`` is reserved and drives none). On attempt 2 also the top's
sign-off ``slack`` and ``electrical`` checks alone.

Cause
-----

Release 1.0 missed flat timing by 2.1 ps at SS on ``req_desc[33]``, ``[8]``,
``[13]``, ``[29]`` and ``out_ready[1]``, while the top's sign-off passed them.
A port path's launch counts from the reference register's late clock
arrival and its capture from the port register's early one, with no
pessimism removal over the 550 ps that the two clocks share. The window
between setup at SS and hold at FF that is left to the data path is small,
and the padding that hold repair put on it spent it at a high ratio. For
``req_desc[33]`` (top alone):

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - Period, less the port's 390 ps maximum and 0 ps minimum delay, both
       uncertainties (21 and 8) and the register's setup and hold (20.5, 6.1)
     - 263.6
   * - Clock, capture against reference: -76.0 at SS, +54.8 at FF
     - -130.8
   * - of which the 5% derate on both clocks, no pessimism removal
     - -91.7
   * - of which the nominal offset: the request register 20 ps before the
       reference at SS and 19 ps after it at FF
     - -39.2
   * - Data path, 198.0 at SS less 74.5 at FF
     - -123.5
   * - Window left, setup plus hold
     - 9.3

The data path is the port's wire (12.8 ps at SS, 5.6 at FF), an RVT input
buffer (53.8, 26.1), the skid mux (30.1, 13.8) and three RVT hold buffers
(101.3, 44.2), which cost 2.3 ps at SS for each ps of hold at FF. Flat timing
takes the reference near the mean of all registers, a slice register 5.7 ps
after the top's at SS and 2.1 ps after it at FF, so the same path lost 5.8 ps
of setup there and gained 2.0 ps of hold.

The clock term is set by the tree that matches the PE array's insertion, and
moving the spine's registers toward the slices' mean would move the ingest
registers too, whose paths into the slices were 7.8 ps inside their budget.
The padding is the term that these ports alone can change.

Fix
---

At global route, the flow takes the hold buffers off the request and ready
inputs (298 of them), gives each port an SLVT input buffer, and pads
each register behind them with SLVT buffers, which take about 1.8 ps at SS
for each ps at FF, until its hold in the flow reaches 8 ps. The pads are kept
as placed through the hold repair that follows. The hold target is the
padding's own, below the repair margin of 15 ps, because this flow read the
padded ports' hold 3 to 4 ps below the sign-off.

.. list-table::
   :header-rows: 1

   * - Layout
     - Pads
     - Top setup, SS
     - Top hold, FF
     - Flat setup, SS
     - Flat hold, FF
   * - release 1.0, RVT hold buffers
     - none
     - +3.7 (``req_desc[33]``)
     - +2.5 (``req_desc[25]``)
     - -2.1 (``req_desc[33]``)
     - +4.5 (``req_desc[25]``)
   * - attempt 1, pads to 15 ps in the flow
     - 501 at 94 registers
     - +5.2 (``req_desc[13]``)
     - +11.1 (``req_desc[21]``)
     - -6.2 (``req_desc[13]``)
     - +12.2 (``req_desc[21]``)
   * - attempt 2, pads to 8 ps, kept through repair
     - 415 at 87 registers
     - +24.3 (``req_valid``)
     - +5.9 (``req_desc[1]``)
     - +12.9 (``req_valid``)
     - +8.5 (``req_desc[1]``)

The figures are the worst over the 39 ports, from the timing sessions,
which read hold up to 2 ps above the sign-off (release 1.0: +2.5 ps here,
+0.8 ps in the sign-off). In
attempt 1 the hold repair after the padding swapped some pads to RVT, and
the padding went to a hold margin that sign-off reads 3 to 4 ps higher
still, so setup lost more than the SLVT cells gained. For ``req_desc[33]``
in attempt 2 the pads take 92.8 ps at SS and 50.5 at FF, and its window is
42.5 ps (setup +35.9, hold +6.6).

The top's sign-off checks ``slack`` and ``electrical`` on attempt 2: setup
+10.5 ps at SS (+4.9 before), hold +4.7 ps at FF (+0.8), shift hold +5.0 ps
at FF (+1.5). ``make check-flat``: func setup +0.9 ps at SS (-2.1 before),
func hold +8.5 ps at FF (+4.5), shift hold +3.5 ps at FF (+4.0). The worst
flat setup is now a scan input into an ingest register's scan pin in the
functional mode, and every slice port stays within its budget, the closest
``in_data[247]`` of ``u_slice1``, 297.7 of 300 ps. ``make check-clock``
passes with the means and windows of release 1.0 within 1.1 ps.

Not done: the register was not moved nearer the pins, since the wire from
the north pins is 12.8 ps of the 198. The figures of release 1.1 are in its
own record.
