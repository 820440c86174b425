Slice IR drop and the M5 straps
===============================

Run: full sign-off of the routed slice on the sources as of commit "Add the
top level's constraints by mode and its floorplan, grid and placement flow",
with the port budgets from the top floorplan in the slice's constraints.

The first full sign-off of the routed slice, with the port budgets from the
top floorplan, passed timing, DRC and LVS and failed the static IR drop check
on both rails:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 848 s
           fail drop/VDD: 1.833 % (at most 1.5), 12.8 mV at g_pointer_bank[1].u_bank.u_ram (124.387, 90.192)
           fail drop/VSS: 1.8347 % (at most 1.5), 12.8 mV at clkbuf_leaf_34_clk (79.164, 185.22)

The sign-off feeds each rail over the M6 pin shapes. A map of the voltage
files in 10 um squares showed two hot areas. The pointer banks reached M6
only through the few vias where the 0.12 um core M5 straps crossed their M4
bars, and dropped 12 mV. The channel rows between the value banks dropped 8
to 10 mV, because they are fed from the two M6 feed pairs of each bank row
and carry their current up to 21 um along 0.12 um M5 straps. The logic half,
with M6 straps every 5.4 um, stayed under 3 mV.

The grid was changed in two places. The core M5 straps are now 0.312 um wide
at the same 5.4 um pitch, and the pointer banks get the value banks' macro
grid of 0.408 um M5 straps at 2.16 um, with vias to both M4 and M6. No strap
was added on M6 over the bank rows, so the routing strip keeps its tracks.
The flow was rerun from the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop, VDD
     - 1.833 % (12.8 mV)
     - 0.764 % (5.34 mV)
   * - IR drop, VSS
     - 1.835 % (12.8 mV)
     - 0.851 % (5.96 mV)
   * - Flow, routed setup WNS
     - +24.3 ps
     - +17.0 ps
   * - Flow, routed hold WNS
     - +11.9 ps
     - +11.9 ps
   * - Sign-off setup slack, func SS
     - +29.2 ps
     - +24.4 ps
   * - Sign-off hold slack, func FF
     - +11.4 ps
     - +11.6 ps
   * - Router DRC violations
     - 0
     - 0
   * - Signal wire length
     - 629,150 um
     - 631,240 um

The drop rests on the macros' power as the sign-off configuration states it
(4 mW a value bank, 1 mW a pointer bank), so it is an estimate. The same
first run also failed gatesim on the synthesized netlist, from one of its random
start states, with the AXI readies high before the port may accept. That
logic lies in the top's register file and clock divider, which the bench
holds as RTL. Once the register file's reset and the bench were revised, the
next run passed every gatesim item.
