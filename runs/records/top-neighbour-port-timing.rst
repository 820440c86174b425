Port timing against the neighbours' clock
=========================================

Runs: development builds of both levels from the release 1.7 RTL, one for
each change below, each taken to the final stage of the top and timed by
``make check-flat`` and ``make check-clock``; the top's sign-off items
``timing``, ``clocks`` and ``sdc`` alone on attempts 5 and 7. The slice's
layout is the same in every build. The release run of release 1.7 rebuilt
the configuration of attempt 7 from its commit (record release-1.7).

Cause
-----

Up to release 1.6 the top's constraints counted every port delay from the
block's reference register, the register nearest the mean clock arrival.
The tree clocked that register about 600 ps after the ``clk`` pin at SS
with the late derate, while the neighbours clock theirs at the PE array's
646 ps. A neighbour therefore launched into the block, and captured from
it, some 40 ps later than the sign-off assumed. The constraints now read
the reference register's late arrival at each corner and add the
neighbours' lead over it to every input's maximum delay and take it from
every output's minimum delay (Cheraw-CSR clocking document, section Port
paths). The lead is 646 ps less the reference at SS, and 498 and 415 ps
less it at TT and FF.

With the release 1.6 flow this took 44 ps of setup from every input, and
the request and ready inputs have no such room. Their launch now counts
from 646 ps and their hold still from the reference register's early
arrival, and both clocks carry the 5% derate without a common path. What
is left of the cycle after the 390 ps budget is some 10 to 35 ps of setup
plus twice the hold at FF, depending on the register, before any logic
that slows more at SS than at FF. Flat timing takes its reference from the
registers of both levels, which the tree clocks some 9 ps before the top's
own, so it reads these inputs' hold that much lower than the top's
sign-off does, and flat timing is where they close or not.

Attempts
--------

.. list-table:: Worst request or ready input, flat timing
   :header-rows: 1

   * - Attempt
     - Change
     - Setup at SS
     - Hold at FF, func
     - Latest ``clk`` sink
   * - 1
     - tree as late as the 646 ps insertion allows (the far slices'
       latest register aimed 10 ps later)
     - -21.3 ps
     - +0.9 ps
     - 647.6 ps, over the limit, so the aim went back 4 ps
   * - 2
     - padding to 10 ps of hold instead of 16, input ECOs judged by the
       hold through each cell
     - -16.2 ps
     - -2.0 ps
     - 643.6 ps
   * - 3
     - spine registers 12 ps after the slices' mean, so that the top's
       reference and port registers move toward 646 ps together
     - -1.7 ps
     - -5.4 ps
     - 653.4 ps, over the limit; ``out_*`` and ``in_*`` inside their slice
       budgets by only 2.6 and 5.7 ps
   * - 4
     - attempt 2 with the north request register as a capture station
       (two entries loaded from the port in turn), no multiplexer between
       a request input and a register
     - 0.0 ps
     - -0.8 ps
     - 643.2 ps
   * - 5
     - entry select taken from the registers, input ECO twelve cells deep
     - +0.1 ps
     - 0.0 ps
     - 643.2 ps
   * - 6
     - RVT delay cells at the spine's band heads
     - -14.5 ps
     - +8.0 ps
     - 641.8 ps
   * - 7
     - SLVT band heads again; padding at no hold margin, a setup repair
       after it, and each register balanced by its own cells' flavour
     - -2.7 ps (``u_slice_align.request_taken_q``)
     - +0.6 ps
     - about 642 ps

Six more builds varied the padding target, the input ECO's limits and the
balance's lead around attempts 5 to 7, and read the worst flat setup from
-14.5 to -0.7 ps.

Attempts 1 to 3 each missed, for a different reason. The tree cannot stand
later, because the slices' latest registers already reach the limit: about
one in twelve of a slice's registers lands up to 30 ps after the rest, so
the mean stays some 28 ps before the neighbours' arrival. Moving hold
padding into setup helps only as far as the hold that flat timing reads.
Moving the spine alone toward 646 ps moves the top's reference with it,
which the top's sign-off credits, but flat timing's reference stays with
the slices, so the hold that the top gained was lost in flat timing, and
the spine's latest registers broke the insertion limit.

The capture station (attempt 4) widened each request entry's setup plus
twice its hold from 8 to 20 ps to 19 to 35 ps on the top's own timing,
which is the change that brought the inputs near zero. The window that is
left is narrow enough that the same flow closes or misses by a few ps as
the placement moves. RVT delay cells at the band heads (attempt 6) clocked
the spine earlier at FF against the slices, which flat timing credited, but
the top's own reference lies in another band than the request register,
so the top's hold lost about 10 ps.

Result
------

The release configuration is attempt 7. On its development build the top's
sign-off items passed: setup +7.1 ps at SS (``u_request_register.entry0_q[23]``),
hold +3.0 ps at FF (``u_request_register.skid_valid_q``), shift hold +3.9 ps.
Flat timing missed func setup by 2.7 ps on ``req_valid`` into
``u_slice_align.request_taken_q`` and shift hold by less than 0.1 ps, and
passed every other run. The flow's own timer and extraction read the same
top paths 10 ps below the sign-off's, and flat timing uses them. The flow
gate, which extracts the final layout on its own, read setup -4.4 ps there,
and lists that item as open (``flow/gate_open.txt``), since the sign-off's
slack item holds these inputs.

Not done: the slices' own trees were not rebalanced to pull their latest
registers in, which would let the whole tree stand later; that changes the
slice's clock plan and its sign-off. Flat timing was not run with the
sign-off's extraction, whose parasitics leave out the unread input ports'
nets that the flat check requires.
