Narrow-window gather throughput
===============================

Runs: the bench's workload run (``+test=workload``) with its new second
phase, in the bench check of the slice's and the top's sign-off runs with
``--only design,bench,coverage,mutants`` on the working tree, and the same
run with ``+narrow_width`` set to 128, 96, 48 and 32, run once on the RTL in
Verilator as the sign-off builds the bench. The packer and reader counts
below come from a copy of that bench kept outside the repository, with
counters on slice 0 over each measured window. They are not part of the
bench.

The throughput model in the plan (Cheraw-CSR latency and throughput, section
Throughput model) estimated 64-column windows at 2.75 entries per
reader-cycle, against the goal of 2.85, and nothing had measured them. The
workload run now goes on after its main phase over the next rows, with ingest
still running at the same rate, and sends three-row windows of 64 columns at
random ``COL_START``, four to a row group, so that each row is read as often
as in the main phase. It measures from the 16th request of the phase to the
16th before its last, as the main phase does, and prints its own figure:

.. code-block:: text

   [workload 3842] 160532 entries in 3207 cycles
   FIGURE gather_entries_per_reader_cycle 3.129
   [workload 3842] 240 requests of 64 columns at random starts queued
   [workload 6260] 80234 entries in 2080 cycles
   FIGURE gather_entries_per_reader_cycle_64 2.411

Results
-------

.. list-table::
   :header-rows: 1

   * - Windows, three rows at 50% density
     - Entries per reader-cycle
     - Entries per beat, slice 0
     - Empty row-end heads, of all heads
   * - 128 columns at ``COL_START`` 0 and 128 (main phase)
     - 3.129
     - 14.30
     - 1%
   * - 128 columns at random starts
     - 2.884
     - 13.02
     - 8%
   * - 96 columns at random starts
     - 2.691
     - 12.27
     - 10%
   * - 64 columns at random starts
     - 2.411
     - 11.00
     - 14%
   * - 48 columns at random starts
     - 2.194
     - 9.99
     - 16%
   * - 32 columns at random starts
     - 1.826
     - 8.37
     - 21%

The goal of 2.85 holds for 128-column windows only, aligned or not. The plan
now says so in its section Measured rate.

Cause
-----

The packer is the limit. It takes at most two reader queue heads a cycle, and
a head is one stored word, so it holds at most eight entries whatever the
window. At 64 columns the counters over the measured window read:

.. code-block:: text

   PROBE slice0 packer: cycles 2080, beats 1807 (two heads 1692, one head 115), empty heads 490, entries 19873 (11.00 per beat), starved 0, blocked 273, ...
   PROBE slice0 reader 0: reads 1029, empty-row issues 0, bank stalls 174, credit stalls 877, idle 0

The packer never lacks an eligible head (starved 0) and takes two heads in 94%
of its beats. It is held on 13% of the cycles by the port, through
``out_ready`` at 95% and the lane alignment, about as in the main phase
(394 of 3207 cycles). The readers are never idle and wait for queue credits
in 41% to 43% of their cycles, so their start overhead per row and the
queue depth are not what limits the rate. Bank stalls take about 8% of the
reader cycles and are hidden by the full queues.

What falls is the content of a head. A 64-column window at a random start
keeps 32 entries of a row in 4.8 words, since the words at both of its ends
are only partly inside it, and the walk then reads the word that holds the
next beat's first entry, which ends the row and usually keeps nothing. That
empty row-end head takes one of the packer's two places in its cycle. The
heads of a row then carry 5.7 entries on average, against 7.4 on the main
phase's aligned windows.

The RTL was not changed. Two changes would raise the rate, both estimates
from the counts above at the same 87% of cycles with a beat: a row-end flag
carried on the row's last head with entries, so that no empty head is queued
(about 13.2 entries a beat, 2.9 per reader-cycle), or a reader that packs the
kept entries of a row across words before its queue (about 14 entries a beat,
3.1 per reader-cycle). Either is an architecture change for the design review.

Not covered
-----------

Only 50% density, ``READERS`` = 4 and ``out_ready`` at 95% were measured, with
seed 1. The widths other than 64 columns were run once and are not part of the
sign-off's bench runs. Under ``make bench`` the two figures of the workload run
read 3.133 and 2.419, against 3.129 and 2.411 in the sign-off's build, and the
first of them read 3.133 there before this change too.

The workload run also gives the activity for the sign-off's power check, and
it now ends with the narrow phase. The power and IR checks were not run with
it, so the 106.4 mW per slice of slice run 7 has not been confirmed on the
longer run.
