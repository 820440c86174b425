Runs
====

One row per run that decided something. Slack is the worst at the slow
corner (setup) and the fast corner (hold), in ps, on extracted wires unless
the stage is placement. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - slice-synthesis-readers
   * - provisional abstract
     - top
     - placement
     - -392
     - -11,000
     - -220 (before the tree)
     - none
     - 
     - 
     - top-provisional-placement
   * - first route
     - slice
     - routing
     - not timed
     - 
     - not timed
     - none
     - 2,867
     - 
     - slice-first-route
   * - halos
     - slice
     - fill
     - +24.4
     - 0
     - +12.2
     - none
     - 0
     - 8,342
     - slice-first-route
   * - sign-off run 1
     - slice
     - sign-off
     - +29
     - 0
     - +11
     - none
     - 0
     - 8,342
     - slice-ir-grid
   * - sign-off run 3
     - slice
     - sign-off, PASS
     - +24.4
     - 0
     - +11.6
     - none
     - 0
     - 8,342
     - slice-ir-grid
   * - flat timing
     - both
     - routing
     - +2.3 (top I/O)
     - 0
     - +8.5
     - none
     - 0
     - 
     - slice-port-budgets
   * - sign-off run 4
     - slice
     - sign-off, PASS
     - +20.8
     - 0
     - +10.8
     - none
     - 0
     - 8,386
     - slice-port-budgets
   * - first route on the abstract
     - top
     - routing
     - +12.4 (sign-off)
     - 0
     - -28.2 (shift)
     - 4 edges
     - 91
     - 
     - top-first-route
   * - final route
     - top
     - fill
     - +10.5 (sign-off)
     - 0
     - +3.6
     - 2 edges, free tracks
     - 0
     - 7,630
     - top-first-route
   * - sign-off run 2
     - top
     - sign-off, FAIL
     - +10.5
     - 0
     - +3.6
     - none
     - 0
     - 7,630
     - top-drc-memory-pins, top-ir-grid
   * - dense-beat start word
     - slice
     - sign-off, PASS (run 5)
     - +13.7
     - 0
     - +11.2
     - none
     - 0
     - 8,336
     - first-entry-dense
   * - grid trials with the slices' power
     - top
     - power and ir checks only
     - 
     - 
     - 
     - 
     - 
     - 
     - top-ir-grid
   * - sign-off run 3
     - top
     - sign-off, FAIL (latency run, hold -4.0 ps in shift)
     - +2.0
     - 0
     - -4.0
     - none
     - 0
     - 7,729
     - first-entry-dense
   * - packer order, in_ready budget
     - slice
     - sign-off, PASS (run 6)
     - +2.8
     - 0
     - +11.3
     - none
     - 0
     - 8,479
     - 
   * - sign-off run 4 (stopped after slack)
     - top
     - sign-off, slack FAIL
     - -11.0
     - -75.7
     - 
     - none
     - 
     - 
     - 
   * - trunk every 130 um, setup margin 20 ps
     - top
     - sign-off (run 5)
     - +7.8
     - 0
     - +8.0
     - none
     - 0
     - 7,719
     - top-ir-grid
   * - pointer banks clocked one level early, repair aims 20 ps from the tree on
     - slice
     - sign-off slack, clocks, electrical
     - +28.7
     - 0
     - +11.4
     - none
     - 0
     - 
     - slice-setup-pointer-path
   * - memories' LEF pins drawn into the GDS
     - slice
     - sign-off macros, drc, lvs (drc open, tool rows)
     - 
     - 
     - 
     - 
     - 0
     - 
     - slice-memory-pin-drc
   * - common root, port bands on their registers, AXI head at 720 ps
     - top
     - sign-off slack, clocks, electrical
     - -3.0
     - 
     - +0.7
     - none
     - 0
     - 
     - top-clock-insertion
   * - release 1.0, make signoff from a clean clone
     - slice
     - sign-off OPEN (drc, tool rows)
     - +28.7
     - 0
     - +11.4
     - none
     - 0
     - 8,473
     - release-1.0
   * - release 1.0, make signoff from a clean clone
     - top
     - sign-off OPEN (drc and levels, tool rows)
     - +4.9
     - 0
     - +0.8
     - none
     - 0
     - 8,215
     - release-1.0
   * - memories as black boxes again
     - slice
     - sign-off macros, drc, lvs (pass)
     - 
     - 
     - 
     - 
     - 0
     - 
     - slice-memory-pin-drc
   * - request inputs padded to 15 ps in the flow (attempt 1)
     - top
     - fill; flat timing
     - -6.2 (flat)
     - 
     - +1.0 (flat, shift)
     - none
     - 0
     - 
     - top-request-input-window
   * - request inputs padded with SLVT to 8 ps (attempt 2)
     - top
     - sign-off slack, electrical; flat timing
     - +10.5
     - 0
     - +4.7
     - none
     - 0
     - 8,206
     - top-request-input-window
   * - memories as black boxes at the top
     - top
     - sign-off macros, drc, lvs (drc open, tool rows)
     - 
     - 
     - 
     - 
     - 0
     - 
     - top-drc-memory-pins
   * - release 1.1, make signoff from a clean clone
     - slice
     - sign-off PASS, also with --release
     - +28.7
     - 0
     - +11.4
     - none
     - 0
     - 8,473
     - release-1.1
   * - release 1.1, make signoff from a clean clone
     - top
     - sign-off OPEN (drc, tool rows)
     - +10.5
     - 0
     - +4.7
     - none
     - 0
     - 8,206
     - release-1.1
   * - ECO attempt 1, whole cones copied (development build)
     - slice
     - ECO routed
     - -42.7
     - 
     - +11.7
     - none
     - 0
     - 
     - slice-eco-packer
   * - ECO attempt 2, cones cut at proved-equal layout nets (development build)
     - slice
     - ECO routed
     - -8.3
     - -13.1
     - +11.6
     - none
     - 0
     - 
     - slice-eco-packer
   * - ECO attempt 3, with threshold swaps (development build, same layout as release 1.2)
     - slice
     - ECO filled
     - +5.5
     - 0
     - +11.7
     - none
     - 0
     - 
     - slice-eco-packer
   * - release 1.2, make signoff from a clean clone
     - slice ECO
     - sign-off OPEN (goals: 64-column rate)
     - +14.0
     - 0
     - +11.4
     - none
     - 0
     - 8,534
     - release-1.2
   * - release 1.2, make signoff from a clean clone, top signed off again
     - top with the ECO slice
     - sign-off OPEN (drc tool rows, levels, goals)
     - +10.5
     - 0
     - +4.7
     - none
     - 0
     - 8,206
     - release-1.2
   * - release 1.3 readers, first layout (development build of commit ``1e1b98c``)
     - slice
     - fill
     - +28.2
     - 0
     - +11.4
     - none
     - 0
     - 8,904
     - reader-merge
   * - release 1.3 top, first layout (development build)
     - top
     - fill
     - +10.4 (flow)
     - 0
     - flat shift hold -39.9 at SS
     - none
     - 0
     - 
     - top-release-1.3
   * - release 1.3, make signoff from a clean clone
     - slice
     - sign-off PASS, and PASS with ``--release``
     - +29.3
     - 0
     - +11.0
     - none
     - 0
     - 8,990
     - release-1.3
   * - release 1.3, make signoff from a clean clone, top signed off again
     - top
     - sign-off OPEN (drc tool rows)
     - +5.6
     - 0
     - +12.1
     - none
     - 0
     - 8,686
     - release-1.3
   * - release 1.4 slice, scan chains re-ordered by clock leaf (run A)
     - slice
     - fill, sign-off slack, electrical and power only
     - +23.9
     - 0
     - +11.9
     - not read
     - 0
     - 
     - slice-recovery-1.4
   * - release 1.4 slice, run A with power recovery after routing (run B)
     - slice
     - fill, sign-off slack, electrical and power only
     - +23.0
     - 0
     - +11.8
     - not read
     - 0
     - 
     - slice-recovery-1.4
   * - release 1.4 top on release 1.3 views, delay cells for register hold, input ports to the buffer pass
     - top
     - fill, sign-off slack, electrical and power only
     - +3.1
     - 0
     - +13.6
     - not read
     - 0
     - 
     - top-recovery-1.4
   * - release 1.4 top on release 1.4 views, scan re-order, band aims, slice budget steps
     - top
     - fill, sign-off slack, electrical and power only
     - +4.2
     - 0
     - +11.2
     - not read
     - 0
     - 
     - top-recovery-1.4
   * - release 1.4 release run, slice (commit fbaf04e)
     - slice
     - sign-off PASS, --release PASS
     - +23.0
     - 0
     - +11.8
     - none
     - 0
     - 8,580
     - release-1.4
   * - release 1.4 release run, top (commit fbaf04e)
     - top
     - sign-off OPEN on the tool DRC rows
     - +4.2
     - 0
     - +11.2
     - none
     - 0
     - 7,619
     - release-1.4
   * - release 1.5 placed trial with spares and revision cells
     - both
     - placement, sign-off logic and early items
     - 
     - 
     - 
     - 
     - 
     - 
     - spares-trial-1.5
   * - release 1.5 first routed slice, seven-level tree (``--only timing``)
     - slice
     - fill, sign-off timing only
     - +26.1
     - 0
     - +11.9
     - none
     - 0
     - 
     - release-1.5
   * - release 1.5 first routed top on that slice
     - top
     - fill, flow timing only
     - -24.9
     - -34.1
     - +14.4
     - none
     - 0
     - 
     - release-1.5
   * - release 1.5 slice with a six-level tree, top with chain ends at their ports and budget sizing at 25 ps (``--only timing``)
     - top
     - fill, sign-off timing only
     - +6.5
     - 0
     - +10.8
     - none
     - 0
     - 
     - release-1.5
   * - release 1.5 release run, slice (commit 0c31289)
     - slice
     - sign-off PASS, --release PASS
     - +26.5
     - 0
     - +12.0
     - none
     - 0
     - 8,667
     - release-1.5
   * - release 1.5 release run, top (commit 0c31289)
     - top
     - sign-off OPEN on the tool DRC rows
     - +6.5
     - 0
     - +10.8
     - none
     - 0
     - 7,742
     - release-1.5
   * - release 1.6 patch budget on the rebuilt release 1.5 top (three designs, before wires)
     - top
     - budget, no wire drawn
     - -77.2
     - 
     - +14.9
     - 
     - 
     - 
     - eco-1.6-study
   * - release 1.6 ECO flow trial, function-neutral, on spare group 4 (3 nets)
     - top
     - metal-only ECO, routed, frozen check PASS
     - +7.0
     - 0
     - +13.5
     - none
     - 0
     - 7,742
     - eco-1.6-study
   * - release 1.6 first top build, registered wrap terms (signoff --only timing)
     - top
     - routed, sign-off timing items
     - -2.4
     - -3.7
     - +14.2
     - none
     - 0
     - 7,917
     - release-1.6
   * - release 1.6 top with the setup ECO at the input ports
     - top
     - routed, sign-off timing items (slew fails at one test_mode buffer)
     - +5.8
     - 0
     - +14.2
     - none
     - 0
     - 7,917
     - release-1.6
   * - release 1.6 top with the flag's clear behind restart_hold and the routed repair at 290 ps
     - top
     - routed, sign-off timing items PASS; flat hold at FF +5.7
     - +1.1
     - 0
     - +11.5
     - none
     - 0
     - 7,635
     - release-1.6
   * - release 1.6 release run, slice (commit f9d54b6)
     - slice
     - sign-off PASS, --release PASS, digests equal to release 1.5's
     - +26.5
     - 0
     - +12.0
     - none
     - 0
     - 8,667
     - release-1.6
   * - release 1.6 release run, top (commit f9d54b6)
     - top
     - sign-off OPEN on the tool DRC rows
     - +6.7
     - 0
     - +13.2
     - none
     - 0
     - 7,638
     - release-1.6
   * - release 1.6 ECO flow trial, function-neutral, on the release 1.6 start (3 nets)
     - top
     - metal-only ECO, routed, frozen check PASS
     - +8.3
     - 0
     - +15.1
     - none
     - 0
     - 7,638
     - release-1.6
   * - release 1.7 attempt 1: ports against the neighbours, tree at the insertion limit
     - both, flat
     - final
     - -21.3
     - 
     - +0.9
     - none
     - 0
     - 
     - top-neighbour-port-timing
   * - release 1.7 attempt 3: spine registers 12 ps after the slices
     - both, flat
     - final
     - -1.7
     - 
     - -5.4
     - none
     - 0
     - 
     - top-neighbour-port-timing
   * - release 1.7 attempt 4: north request register as a capture station
     - both, flat
     - final
     - 0.0
     - 
     - -0.8
     - none
     - 0
     - 
     - top-neighbour-port-timing
   * - release 1.7 release run, slice (commit e4005a4)
     - slice
     - sign-off PASS, --release PASS
     - +24.4
     - 0
     - +11.8
     - none
     - 0
     - 8,736
     - release-1.7
   * - release 1.7 release run, top (commit e4005a4)
     - top
     - sign-off OPEN on the tool DRC rows
     - +7.1
     - 0
     - +3.0
     - none
     - 0
     - 7,866
     - release-1.7
   * - release 1.7 release run, flat timing (commit e4005a4)
     - both, flat
     - final, missed
     - -2.7
     - -5.9
     - +0.6 (shift -0.0)
     - none
     - 0
     - 
     - release-1.7
