Top level routed on the slice abstract
======================================

The top was taken from synthesis to fill on the routed slice's own abstract
(164.16 x 185.76 um), in place of the provisional one. The die follows from
the abstract and the 1.1:1 ratio: 457.38 x 415.8 um, with a 126.9 um spine.

First route
-----------

The first detailed route ended with 91 violations, all on the slices' pin
edges (x = 165.2 and 292.1 um)::

    Short  net:_12730_ inst:u_slice2  (292.140, 165.546) on M2
    Metal Spacing  net:_13312_ inst:u_slice0  (165.170, 31.456) on M6
    11 at ( 292.15 145.12 ) - ( 292.20 145.39 ): more nets than tracks

The abstract had been written with shapes grown to merge, which left gaps
beside the pins. The router dropped vias into them, onto the slice's own
wires. The abstract now blocks every layer that the slice uses, and the top
reaches the pins from outside the slice. The same route then ended with no
violation.

Sign-off timing on that layout failed on two items. ``out_ready[2]`` had no
port buffer, so the placement now buffers any port that repair left bare.
Hold missed in ``shift`` by 28 ps at FF on 64 paths from AXI registers to
core registers, because in test the mux passed the early tap straight on and
skipped the divider's clock-to-output. The mux's test input now gets delay
cells until it sees the arrival of its functional input. A miss of under
1 ps then remained at two input ports at FF, so the hold margin went from 10
to 12 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Final
   * - Router DRC violations
     - 91
     - 0
   * - Global route, edges over the adjusted capacity
     - 4 edges by 5 tracks
     - 2 edges by 2 tracks, with free tracks on all
   * - Setup WNS, SS (flow, extracted)
     - 7.1 ps
     - 0.4 ps
   * - Hold WNS, FF (flow, extracted)
     - 10.3 ps
     - 15.7 ps
   * - Setup WNS, SS (sign-off, func)
     - 12.4 ps
     - 10.5 ps
   * - Hold WNS, FF (sign-off, worst mode)
     - -28.2 ps (shift)
     - 3.6 ps (func and shift)
   * - Slice clock pins, SS late
     - 270 to 274 ps
     - 270 to 275 ps
   * - Spine registers, SS late
     - 497 to 524 ps
     - 498 to 523 ps
   * - AXI registers, SS late
     - 515 to 516 ps
     - 507 to 508 ps
   * - Top cells (without taps and fill)
     - 50,589
     - 51,737

The final layout was built after the slice's own final stage was run again
on its current inputs, so its abstract is the slice of that run. Figures at
the top rest on the slice's timing views, not on flat timing. GDS, power, IR
drop, DRC and LVS of the top were not run.
