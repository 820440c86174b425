# Cheraw-CSR

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
takes 32 dense INT8 activations per cycle on each of four ingest lanes, drops
the zeros, stores each channel row in compressed form, and serves windows of
those rows to the sparse-convolution PE array as 16-entry beats. It is built
in ASAP7 at a 1.41 GHz core clock as the top level `csr_indexer` (457.38 x
415.8 um) around four copies of the hardened partition `csr_slice` (164.16 x
185.76 um, 8 value banks and 4 pointer banks each).

![Slice after the release 1.2 ECO, its new cells in red](runs/csr_slice/eco_layout.png)

**Status: release 1.2. Neither level is signed off.** Release 1.2 raises
the gather rate on narrow windows by a functional ECO on the signed-off
slice of release 1.1: a row's end now travels with its last head that
carries entries (`eco/rtl.patch`, applied to a copy of the frozen RTL). In
the release run (commit `c349522`, record `runs/records/release-1.2.rst`)
the ECO slice gives SIGNOFF OPEN on one goal alone: 2.644 entries per
reader-cycle on 64-column windows against 2.85, listed in `signoff/pending`.
With `--release`, which allows nothing open, it gives SIGNOFF FAIL on that
goal and passes every other check. The top, whose own layout is release
1.1's, gives SIGNOFF OPEN with the ECO slice: its two DRC rows are limits of
the sign-off command (rows marked `tool:`, with `make check-memory-markers`
standing in), and the 64-column goal and the slice's open level stand with
them. Release 1.1 still builds and signs off from this checkout (`make
signoff-1.1`): its slice gave SIGNOFF PASS (record release-1.1).

## Targets and results

Every figure below comes from the release run of commit `c349522` (`make
signoff SIGNOFF_FLAGS=--record`, then the slice ECO's `--release` run; the
top's sign-off was run again after its DRC rows were listed under the ECO
configuration's name, see the record) unless the run column says otherwise.
`runs/signoff.csv` holds the recorded sign-off figures, and `runs/runs.rst`
the table of runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice timing, SS 0.63 V 100 C, 5% OCV, extracted | 709.2 ps, hold at SS and FF | setup +14.0 ps at SS (release 1.1: +28.7); hold +24.5 ps at SS and +11.4 ps at FF (func and shift) | slice ECO sign-off |
| Top timing, same corners, slices by their Liberty | 709.2 ps | setup +10.5 ps at SS; hold +28.9 ps at SS and +4.7 ps at FF (func); shift hold +18.3 ps at SS and +5.0 ps at FF, as in release 1.1 | top ECO sign-off |
| Flat timing across both levels, each slice's SPEF by path | every path and slice port | func setup +0.8 ps at SS; func hold +25.6 ps (SS) and +9.5 ps (FF); shift hold +19.6 ps (SS) and +2.1 ps (FF); every slice port within its budget, the closest 4.4 ps inside it (`in_data[247]` of `u_slice1`) | `make eco-check-flat` |
| Insertion through both levels, SS, late derate | matched to 646 ps `clk` and 765 ps `axi_clk`: every sink in the 120 ps below, port means within 60 ps | `clk` sinks 552.9 to 638.2 ps, `axi_clk` sinks 725.4 to 726.8 ps; port means: ingest 590.7, request 601.0, gather 592.0, AXI 726.3 ps; skew 85.4 ps at SS and 69.2 ps at FF over 60,258 sinks, all as in release 1.1 | `make eco-check-clock` |
| Gather throughput, 50%-dense three-row windows | at least 2.85 entries per reader-cycle; the ECO's goals: at least 3.0 on 128-column windows and 2.85 on 64-column windows | 3.142 on 128-column windows (release 1.1: 3.129); 2.644 on 64-column windows at random starts (release 1.1: 2.411; a miss, see Open) | bench `+test=workload`, both sign-offs |
| Request to first entry, no contention | at most 17 cycles | 17 | bench `+test=latency`, both sign-offs |
| ECO size, against the signed-off slice | ports, pins, pin order, outline, clock tree and every unchanged cell's place kept | 836 cells added, 141 removed, 48 resized, none moved, 1,666 nets rerouted; LEF equal to release 1.1's | slice ECO sign-off (frozen), `make eco-lef-check` |
| Static IR drop, slice share | 1.5% per rail | VDD 0.82%, VSS 0.84% | slice ECO sign-off |
| Static IR drop, top share | 1.5% per rail | VDD 0.86%, VSS 1.15% | top ECO sign-off |
| Power, sustained workload, TT | (reported) | slice 106.5 mW; top 455.7 mW with the four slices | both sign-offs |
| Coverage, lines and branches | the sign-off's bars | slice 100% and 100%; top 100% and 100% | both sign-offs |
| Mutants caught | the sign-off's bars | slice 29 of 30 and 19 of 20 (control); top 28 of 30 and 18 of 20 | both sign-offs |
| DRC | no rule beyond a stock block's | slice clean, memories as black boxes; top M4.W.3 10,626 and M4.S.2 52 markers, all on memory pins inside the slices (a limit of the sign-off command, see Open) | both sign-offs, `make check-memory-markers` |
| LVS | clean | slice and top clean | both sign-offs |
| SLVT share | at most 32% of cells | slice 17.7%, top 5.5%, design 15.2% | `make check-slvt` on the ECO design |
| Top outline | about 1.1:1 | 457.38 x 415.8 um, 1.100 | top flow |
| Cells as placed | about 304,000 | 284,131 as placed (93.5%): slice 56,356 each, top 58,707, with taps, decap and fill left out; 193,947 synthesized | `make cell-count` on the ECO design |

The SRAM views have one typical timing and power model, so SRAM timing, power
and IR figures are estimates. The bumps are an assumption of the plan.

## Using the repository

You need the machine's standard open tools (OpenROAD, Verilator, KLayout and
its Python module, Tcl), the ASAP7 platform under `$FLOW_HOME`, the
`signoff` command (required: it is the project's sign-off), and the team's
four in-house tools for synthesis, layout, simulation and equivalence.
`tools/README.rst` names them, gives their versions and says which of them
runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command, 25 minutes in a clean-clone trial of commit `9d284cf` (19 steps; 30 minutes for commit `cbfb386` beside the release run): sign-off's lock, design, bench, coverage and mutant checks of both levels for release 1.1 and for the ECO design, in the background; both flows to routing with the flow gate, the early sign-off of each placed layout, the floorplan and scan target check, the equivalence of each level's final netlist with its RTL; the slice's ECO through its proof before placement and through detailed routing, with the flow gate on the ECO's routed layout; the scan shift, four-state and SLVT checks, and the bad-input tests of the project's own checks |
| `make eco-sources eco-bench` | The changed RTL and bench under `build/eco`, from the patches in `eco/`, and the twelve bench runs on them |
| `make eco-slice-logic-equiv` | The changed RTL synthesized, the changed cones copied into the slice's signed-off layout, and the patched netlist proved equal to the changed RTL |
| `make eco-slice-gds eco-slice-abstract eco-lef-check` | The ECO placed, repaired, routed and filled, its GDS and views, and the check that its LEF equals release 1.1's |
| `make eco-check-flat eco-check-clock` | Flat timing and clock insertion with the ECO slice |
| `make eco-handoff eco-handoff-check` | The hand-off views of the ECO design in `build/handoff_eco`, and their read-back |
| `make mutant-equiv-eco` | The proof that survivor 107 of the slice's ECO sign-off is equivalent to the changed design |
| `make signoff` | Release 1.2: the frozen databases, the ECO, `signoff run` on both ECO configurations, the hand-off views, then the project's own checks on the ECO design; `SIGNOFF_FLAGS=--record` records the figures |
| `make signoff-1.1` | Release 1.1 as it was signed off, from the same checkout |
| `make slice-final top-final`, `make check-flat check-clock`, `make handoff handoff-check`, `make cell-count`, `make mutant-equiv`, `make pin-order` | The same steps for release 1.1's layouts |

Make `build/` a link to a folder outside the checkout before a long run. A
stage is redone when the content of its inputs changes, not its date.

## Documents

- `doc/plan.rst` is the specification: units, store and pointer formats,
  latency, floorplan and clocking, with their sizes and margins derived.
- `doc/interface.rst` gives what is seen at the ports and registers.
- `doc/design_review.rst` lists the review findings and what covers each.
- `doc/integration.rst` holds the notes for chip integration, and
  `doc/pin_order.rst` the generated pin tables.

## Closed

- The release 1.2 change is specified (interface document, section Gather
  output), measured in simulation before any layout (2.616 at 64 columns
  from 2.419, with no width worse and latency unchanged), and built as an
  ECO on the signed-off slice: 38 changed state points, the head registers'
  clock-gate enables among them, 385 cells copied, the patched netlist
  proved equal to the changed RTL before placement, and no start cell moved
  (record slice-eco-packer).
- The ECO slice passes every sign-off check but the 64-column goal: timing
  in both modes at every corner, equivalence with its synthesis and RTL,
  the frozen check, DRC, LVS, IR, coverage 100% and mutants. Its LEF and
  pin order are release 1.1's, so the top's floorplan stands.
- The one new mutant survivor of the ECO slice (`output_packer.sv:92`) is
  proved equivalent to the changed design (`make mutant-equiv-eco`).
- The two larger changes that would reach 2.85 were measured in RTL
  simulation only, their RTL kept outside the repository: a reader that
  packs a row's entries across words, 2.930 at 64 columns with 2,497 more
  cells a slice, and a packer that takes a third head, 2.724 with 4,772
  more (plan, section Release 1.2 gather rate).
- The own checks pass on the ECO design in the release run: flat timing
  (4 of 4) and clock insertion (2 of 2) with the ECO slice's netlist and
  SPEF, the scan shift through all 8 and 36 chains, the four-state check
  (90 of 90), SLVT share, the memory marker check (all 10,678 markers on
  memory pins), the cell count, the unchanged pin order, and the bad-input
  tests. The ECO design's hand-off views are built and read back (16 of 16).
- CI runs the ECO configurations' function checks and the ECO through
  detailed routing, in 25 minutes (trial of commit `9d284cf`).
- Release 1.1 stays buildable: the frozen slice rebuilt from this checkout
  equals release 1.1's layout byte for byte, and `make signoff-1.1` signs it
  off as before.

## Open

- The 64-column gather rate is 2.644 in the sign-off's bench, below 2.85. A
  beat still takes at most two queue heads of about 6.3 entries each on
  64-column windows, and port and lane alignment hold the packer on about
  17% of cycles. The reader that packs across words (2.930 in RTL
  simulation) is an architecture change, the basis of a later release.
- Neither level is signed off: the ECO slice is open on that goal, and the
  top on it, on the slice's open level, and on its DRC rows. The DRC rows
  are M4.W.3 (10,626) and M4.S.2 (52) markers in 387 of 1,932 windows: the
  sign-off command takes black boxes only from the top's own instances, so
  the memories inside the slices have no pin shapes at the top, and the
  slice's via enclosures and wire ends on their M4 pins stand alone. These
  are `tool:` rows in `signoff/pending`, with `make check-memory-markers`
  standing in. Chip assembly must merge the memories' own layouts into
  their empty cells (integration notes, section Memory layouts).
- The ECO slice's setup margin is 14.0 ps at SS, from 28.7 ps, on a path
  from the packer's request count through the readers' pop logic into the
  new credit adder.
- Five surviving mutants of release 1.1 stay in the ECO design's runs
  without a test or a proof, all in unchanged logic: top
  `bank_crossbar.sv:68`, `clock_gate.sv:9`, `write_stager.sv:148`,
  `row_reader.sv:114` (113 before the patch); slice `write_stager.sv:274`
  (record mutant-directed-tests).
- The request inputs' window rests on their SLVT hold padding, with 4.7 ps
  of hold at FF on the worst of them, flat shift hold at FF is 2.1 ps, and
  the closest slice port in flat timing is 4.4 ps inside its budget.
- The slice's register window is 84.0 ps wide in release 1.1, over its
  60 ps share of the skew budget.
- The design places 284,131 standard cells against the planned 304,000,
  with `READERS` at its maximum of 4. No logic was added to reach a size.
- The top's equivalence proof in CI runs with the checker's pulse and
  crossing guards off, because the top has two clocks (tools/README.rst).
- First-entry latency has no spare cycle: 17 against the limit of 17.
