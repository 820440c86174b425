Top placement on a provisional slice abstract
=============================================

Run: top synthesis, floorplan and placement on a provisional slice abstract
(185 x 185 um, pins in the planned order), before the slice flow wrote its
own. Placed timing at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Path group
     - Slack
     - Cause
   * - ``scan_out`` of the slices
     - -392 ps
     - the provisional abstract's 390 ps clock-to-output against an ideal clock
   * - raw ``rst_n`` into the north port registers
     - -234 ps
     - ``rst_n`` enters at the southwest corner, over 600 um from the north edge
   * - slice events into the AXI counters
     - -48 ps
     - provisional slice arcs

The second group came from an RTL change that closed the ports on the first
edge that samples ``rst_n`` low, by taking the raw pin into the port
registers' enables. No placement can carry the pin 600 um inside the cycle
after a 354.6 ps input delay. The change was taken back: the ports close
through the two-register reset pipeline, on the third edge that samples
``rst_n`` low, which is the edge on which the logic behind them enters
reset. The interface document's section Resets was changed to say so, and the
testbench was brought to it.

The slice flow's real outline, 164.16 x 185.76 um, also showed that the
planned 85 um spine gives a top of W:H 0.99. The spine is widened so that the
top keeps the required 1.1:1.
