Top closure with the release 1.3 slice
======================================

Release 1.3 widens the slice from 164.16 to 167.616 um, so the top keeps its
die and its spine narrows from 126.9 to 119.988 um. The top's floorplan,
clock tree and routing were rebuilt from the new abstract. The first layout
met the top's own timing, but the project's flat checks and a partial
sign-off of the top found five faults. Each is listed with its cause and fix,
in the order they were found. All runs are development runs on the working
tree, with ``THREADS=8``.

Slice pin clock
---------------

``make check-clock`` on the first layout:

.. code-block:: text

   top tree to u_slice0/clk                  1     356.1     356.1     283.0      <= 283.5  PASS
   top tree to u_slice1/clk                  1     424.8     424.8     351.7      <= 283.5  FAIL
   clk skew, both levels                 62034     567.3     732.9     165.6      <= 120.0  FAIL

The north tap drives both north slices on one net with the trunk's rule of
double width and spacing. The global router found no room for three tracks
at ``u_slice1``'s pin, where the slice pins stand at the 0.192 um pitch, and
sent that branch down the spine on M7 and back up along the slice's edge on
M5, about 180 um. The taps' nets to the slice pins now keep the default rule
(commit ``9a6d258``). The four pins then arrive within 1.6 ps, and skew falls
to 75.4 ps, and to 44.7 ps on the layout of the final RTL.

Slice input budgets
-------------------

``make check-flat``, func at SS:

.. code-block:: text

   FAIL u_slice3  in_data[207]           input  setup    300.0    318.2    -18.2
   FAIL u_slice1  in_data[210]           input  setup    300.0    301.3     -1.3

The slice's timing views time its inputs against its own registers, so the
top saw 137.6 ps of slack on a path that an ``INVx1`` drove over an 11 fF
wire at 172 ps of slew. The top's final stage now swaps the cells on the
spine path into a slice input for a faster flavour of the same footprint,
which needs no new routing, wherever the path comes within 15 ps of the pin's
budget. On the first layout of the final RTL ``in_data[207]`` of
``u_slice3`` went from 308.1 to 252.5 ps in the flow's timing. In the release
run the ECO swaps 10 cells on five ``in_data`` paths.

Shift hold at the AXI inputs
----------------------------

The top's sign-off, ``--only slack,clocks``:

.. code-block:: text

   fail hold/shift/SS: -0.036282 ns (at least 0), axi_arvalid to u_axi_regs.ar_pending_q$_DFFE_PP_/D

The tree step repairs these shift paths against the core registers' mean,
but the setup repair at global routing rebuilt the logic into
``ar_pending_q`` and took the hold off it. The route stage now repairs the
AXI inputs' shift hold once more, with the same reference, ahead of the
request inputs' padding, and keeps the added buffers as placed.

Request inputs at FF
--------------------

Flat timing reads the request inputs' hold about 9 to 12 ps below the top's own,
because it counts them from the mean of both levels' registers. The worst,
``req_valid`` into ``u_request_register.skid_valid_q``, was -1.8 ps at FF
with the padding aimed at 8 ps and -2.8 ps with it aimed at 12 ps. With the
padding aimed at 16 ps and the input ECO at 16 ps over a setup floor of
8 ps, flat hold is +1.2 ps at FF, and +3.5 ps after the slew ECO below.

Slew of the test mode net
-------------------------

The top's sign-off, ``--only slack,electrical``:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst load_slew28555/A 0.3365 ns (at most 0.32)

The flow's constraints hold ``test_mode`` constant, which leaves its net
without a slew, so no repair saw its ``BUFx2`` port buffer. The final stage
now frees ``test_mode`` and swaps the driver of any pin within 30 ps of the
limit for a faster flavour of the same footprint.

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - First layout
     - After the fixes
   * - Top sign-off, slack
     - 33 of 36, shift hold -36.3 ps at SS
     - 36 of 36, setup +5.6 ps, hold +12.1 ps
   * - Top sign-off, electrical
     - 11 of 13, slew 336.5 ps
     - 13 of 13
   * - ``make check-flat``
     - 3 of 4, then 0 of 4 on the final RTL
     - 4 of 4, hold at FF +3.5 ps (func) and +3.6 ps (shift)
   * - ``make check-clock``
     - 1 of 2, skew 165.6 ps
     - 2 of 2, skew 44.7 ps

The release run's figures are in the record release-1.3.
