Top IR drop with the slices' current
====================================

Runs: the top's whole sign-off run 2; then sign-off's power and ir checks
alone (``--only power,ir``) on the routed top of run 2, with the grid rebuilt
in place by pdngen at each setting and each slice copy drawing 106.3 mW (the
power of slice sign-off run 4) through ``power.macro_mw`` in a trial copy of
the configuration; then the top's whole sign-off run 5 on the final layout.

Run 2 passed the top's drop check at 0.88% (VDD) and 0.76% (VSS), but its
power report gave the slices no power at all:

.. code-block:: text

   macro_power_mw 0.0
   note: the power of csr_slice is only what Liberty and power.macro_mw state, if anything

The slice's level check had failed in that run, and without a matching slice
run the top took the abstract's Liberty, which has no power. The top grid was
therefore judged with its own 29 mW, while the four slices draw about 425 mW
more through the same M7, M8 and M9. With that load the old grid failed:

.. list-table::
   :header-rows: 1

   * - Grid (M7 pair pitch, M8 and M9 strap width)
     - VDD drop
     - VSS drop
   * - 10.8 um, 1.0 and 1.6 um (run 2's grid)
     - 2.62% (18.4 mV)
     - 2.72% (19.1 mV)
   * - 5.4 um, 1.0 and 1.6 um
     - 1.97%
     - 2.29%
   * - 2.7 um, 1.0 and 1.6 um
     - 1.53%
     - 1.96%
   * - 5.4 um, 2.0 and 2.0 um
     - 1.59%
     - 1.75%
   * - 2.7 um, 2.0 and 2.0 um
     - 1.19%
     - 1.45%
   * - 2.7 um, 2.0 um M8, M9 of 1.4 um every 4.8 um
     - 1.17%
     - 1.43%
   * - 1.8 um, 2.0 and 2.0 um (chosen)
     - 0.86%
     - 1.15%

The worst node is always at a slice, at the same place in each copy. The
current enters a slice only through its M6 pins, which run the full width
only at the bank feed rows and cover the east 40% elsewhere, so the V6 cuts
near those pins and the M7 above them carry most of it. The trend over the
M7 pitch shows about 8 mV (VSS) that no M7 density removes, which the wider
M8 and M9 reduced. M8 and M9 carry no signals, and M7 had about 3% of its
tracks in use for signals, so the denser M7 costs little routing.

The final layout was routed on the chosen grid, and the top's whole
sign-off run 5, with the slice's run 6 passing on the same GDS, counted each
slice copy with its own run's power:

.. code-block:: text

   PASS  power        3 of 3 items passed, 536 s
           note: each csr_slice counts with the 106.4 mW of its own run
   PASS  ir           2 of 2 items passed, 1178 s
   drop/VDD: 0.85757 % (at most 1.5), 6 mV at u_slice0 (142.052, 113.016)
   drop/VSS: 1.1469 % (at most 1.5), 8.03 mV at u_slice3 (315.445, 310.764)

The top's total is 454.5 mW. Its timing moved little with the denser M7:
the routed top in run 5 has no router violation and no overflow.

The drop figures above rest on the memories' power as the configuration
states it and on the assumed bumps, so they are estimates.
