Slice setup on the pointer-bank paths
=====================================

Run: slice sign-off run 6 (before), and the slack, clocks and electrical
checks of the sign-off on a routed slice with the change below (after).

Slice sign-off run 6 passed setup at the slow corner by 2.8 ps. The five worst
paths all start at a pointer bank and end at a reader's walk registers, which
the pointer read data loads through the crossbar and the dispatcher. The SRAM
timing view is typical only, so this margin is an estimate with nothing in
hand.

.. code-block:: text

   Startpoint: g_pointer_bank[3].u_bank.u_ram
   Endpoint: g_reader[1].u_reader.walk_group_q[6]$_DFFE_PP_
        0.2352 ^ clkbuf_leaf_89_clk/Y (BUFx12_ASAP7_75t_L)
        0.2370 ^ g_pointer_bank[3].u_bank.u_ram/clk (fakeram7_64x28)
        0.4768 v g_pointer_bank[3].u_bank.u_ram/rd_out[12] (fakeram7_64x28)
        0.8556 ^ g_reader[1].u_reader.walk_group_q[6]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R)
        0.9042 ^ g_reader[1].u_reader.walk_group_q[6]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_R)
        0.0028   slack (MET)

Diagnosis
---------

The path was taken apart on the routed slice of run 6, with the extracted
wires. Cell positions, wire delays and the clock arrival at each bank were read
with the open timer on the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Run 6
   * - Clock at the pointer bank (five buffers)
     - 237.0 ps
   * - SRAM clock to read data (218 ps typical, derated by 1.10)
     - 239.8 ps
   * - Logic, 15 cells from the crossbar to the walk register
     - 378.8 ps
   * - Clock at the walk register (five buffers, early derate)
     - 195.0 ps
   * - Setup time and uncertainty, less pessimism removal
     - 30.2 and 21.0 ps, less 5.4 ps

The wires are not the cause. The pointer banks stand at x = 117.1 um, between
y = 79.9 and 107.4 um, with their read pins at the lower end of the west edge.
The readers' walk registers are placed on average about 20 um west and 30 um
north of the read pins, and the wires on the worst path add about 5 ps in
all. The first gate is 19 um from the read pin and its net takes 1.6 ps. No
hold buffers lie on these paths, because hold from the pointer banks has more
than 200 ps of slack.

The cause is the clock. The tree gives each bank a leaf buffer of its own at
the end of a branch as deep as those of the registers, and for banks 2 and 3
that branch runs north into the readers' area and back down. The bank's clock
arrives 42 ps after that of the walk register. The two branches part at the
root buffer, so only 5.4 ps of the derates comes back as pessimism removal.
The skew is already in the flow's report after the clock tree (pointer bank 1
at 258.5 ps against 205.4 ps at the walk register, +1.5 ps of slack), so a
change can be judged at that stage. Paths into the pointer banks (address,
enable and write data) had 77 ps of setup slack, so the banks can be clocked
earlier without a new miss.

Fix
---

Two changes were made in the slice flow. The RTL, the floorplan and the
placement are unchanged.

* After the tree is built, the clock tree script connects each pointer
  bank's leaf buffer to the net one level above its driver. A driver left
  without loads would be removed, but none was in this layout. Banks 2 and 3
  are then clocked 32 ps earlier and banks 0 and 1 63 ps earlier, because
  their old driver was a BUFx8 with nine loads.
* Setup repair from the clock tree on aims at 20 ps of slack (`setup_margin`
  in the slice's settings). Placement repair keeps its own setting at zero
  (`place_setup_margin`), because a trial with 20 ps there gave a different
  placement and a tree whose mean insertion was about 30 ps later (read by
  the open timer), and the top's clock balance is built on the slice's
  insertion.

The placement, the scan chains, the port pins and the outline of the new
layout are the same as in run 6 (the placement DEF, the chain report and the
final DEF's pins compare equal).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - After
   * - Sign-off setup slack, func SS
     - +2.8 ps
     - +28.7 ps
   * - Sign-off hold slack, func SS
     - +29.2 ps
     - +24.5 ps
   * - Sign-off hold slack, func FF
     - +11.3 ps
     - +11.4 ps
   * - Sign-off setup slack, func TT and FF
     - +118.6 and +169.6 ps
     - +133.2 and +176.2 ps
   * - Clock at the pointer bank, worst path
     - 237.0 ps
     - 205.1 ps
   * - Skew on the worst path, launch to capture
     - 42.0 ps
     - 10.2 ps
   * - Mean clock arrival, func SS
     - 223.2 ps
     - 222.9 ps
   * - Clock skew, func SS
     - 52.9 ps
     - 49.4 ps
   * - Port register skew, func SS
     - 13.6 ps
     - 13.1 ps
   * - Worst clock slew, TT (at most 60 ps)
     - 28.1 ps
     - 41.9 ps
   * - Flow, setup WNS after the clock tree
     - +1.5 ps
     - +9.6 ps
   * - Flow, routed setup WNS
     - +0.5 ps
     - +26.7 ps
   * - Flow, routed hold WNS
     - +11.7 ps
     - +11.7 ps
   * - Design area, cells and macros
     - 20,207 um2
     - 20,201 um2
   * - Router DRC violations, flow antenna check
     - 0 and 0
     - 0 and 0

The worst setup path still runs from pointer bank 3 to
`g_reader[1].u_reader.walk_group_q[6]`, now with 10.2 ps of skew, and the
next paths from the pointer banks follow within 7 ps. The paths into the
pointer banks keep 72.6 ps of setup slack. The worst hold at SS is now a scan
path inside the readers, and at FF it stays on the compactor's scan paths.

The worst clock slew rose on one leaf net of the write stager's gated clock
(`clknet_leaf_4__13243_`, 16 sinks), whose cell and sinks are unchanged but
whose routed load went from 7.3 to 12.3 fF. It stays within the limit of 60
ps. With the clock change alone the worst clock slew was 27.4 ps, so the rise
follows from the different routing after the setup repair with its 20 ps aim.

Three other trials were run through routing and judged by the flow's own
reports. The clock change alone gave +16.6 ps routed (+18.4 ps at sign-off,
with hold at +11.7 ps at FF and the mean clock arrival at 222.7 ps). A 20 ps
aim at placement as well gave +34.7 ps routed, but moved the tree as stated
above, so it was not taken further. A 20 ps aim after the tree alone, with
the routed repair at zero, gave +18.3 ps.

Not checked
-----------

Only the slack, clocks and electrical checks of the sign-off were run on the
new layout, and of the project's own checks the scan shift simulation (8
chains passed) and the floorplan check (29 passed). DRC, LVS, IR drop,
antennas and the gate-level bench were not run on it. The layout has 55,661
standard cells as placed against 55,528 in run 6, with the same 727 clock
buffers and 130 fewer hold buffers. The slice's Liberty and LEF views were not
rebuilt, and the top and flat timing were not rerun with the new slice.
