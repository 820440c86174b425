# Cheraw-CSR

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
takes 32 dense INT8 activations per cycle on each of four ingest lanes, drops
the zeros, stores each channel row in compressed form, and serves windows of
those rows to the sparse-convolution PE array as 16-entry beats. It is built
in ASAP7 at a 1.41 GHz core clock as the top level `csr_indexer` (457.38 x
415.8 um) around four copies of the hardened partition `csr_slice` (164.16 x
185.76 um, 8 value banks and 4 pointer banks each).

![Slice layout](runs/csr_slice/layout.png)

**Status: release 1.1. The slice `csr_slice` is signed off; the top is
not.** In the release run (commit `703b50e`, record
`runs/records/release-1.1.rst`) the slice gives SIGNOFF PASS, and SIGNOFF PASS
again with `--release`. The top gives SIGNOFF OPEN: every check passes except
two DRC rules listed in `signoff/pending` as limits of the sign-off command
(rows marked `tool:`). The sign-off command takes black boxes only from the
top's own instances, so the memories inside the slices have no pin shapes
there, and the slice's M4 on their pins stands alone. Every one of those
markers lies on a memory pin (`make check-memory-markers`). The project's
own checks, flat timing included, all pass. The RTL is frozen (Cheraw-CSR
design plan, section RTL freeze).

## Targets and results

Every figure below comes from the release run of commit `703b50e` unless the
run column says otherwise. The tag `v1.1` adds documents, records and the
mutant proof analysis (`make mutant-equiv`) to that commit, none of which
changes a layout. `runs/signoff.csv` holds the recorded sign-off figures,
and `runs/runs.rst` the table of runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice timing, SS 0.63 V 100 C, 5% OCV, extracted | 709.2 ps, hold at SS and FF | setup +28.7 ps at SS, hold +11.4 ps at FF (func and shift) | slice sign-off |
| Top timing, same corners, slices by their Liberty | 709.2 ps | setup +10.5 ps at SS; hold +28.9 ps at SS and +4.7 ps at FF (func); shift hold +18.3 ps at SS and +5.0 ps at FF | top sign-off |
| Flat timing across both levels, each slice's SPEF by path | every path and slice port | func setup +0.9 ps at SS; func hold +25.6 ps (SS) and +8.5 ps (FF); shift hold +18.5 ps (SS) and +3.5 ps (FF); every slice port within its budget, the closest 2.3 ps inside it | `make check-flat` |
| Insertion through both levels, SS, late derate | matched to 646 ps `clk` and 765 ps `axi_clk`: every sink in the 120 ps below, port means within 60 ps | `clk` sinks 552.9 to 638.2 ps, `axi_clk` sinks 725.4 to 726.8 ps; port means: ingest 590.7, request 601.0, gather 592.0, AXI 726.3 ps (375.8, 387.8, 386.3 and 436.6 ps at FF) | `make check-clock` |
| Skew through both levels | 120 ps | 85.4 ps at SS and 69.2 ps at FF over 60,258 sinks | `make check-clock` |
| Gather throughput, 50%-dense three-row windows | at least 2.85 entries per reader-cycle | 3.129 on 128-column windows; 2.411 on 64-column windows at random starts (a miss, see Open) | bench `+test=workload`, both sign-offs |
| Request to first entry, no contention | at most 17 cycles | 17 | bench `+test=latency`, both sign-offs |
| Static IR drop, slice share | 1.5% per rail | VDD 0.80%, VSS 0.83% | slice sign-off |
| Static IR drop, top share, each slice at its own run's power | 1.5% per rail | VDD 0.85%, VSS 1.14% | top sign-off |
| Power, sustained workload, TT | (reported) | slice 105.8 mW; top 452.7 mW with the four slices | both sign-offs |
| Coverage, lines and branches | the sign-off's bars | slice 100% and 100%; top 100% and 100% | both sign-offs |
| Mutants caught | the sign-off's bars | slice 29 of 30 and 20 of 20 (control); top 28 of 30 and 18 of 20 | both sign-offs |
| DRC | no rule beyond a stock block's | slice clean, memories as black boxes; top M4.W.3 10,626 and M4.S.2 52 markers, all on memory pins inside the slices (a limit of the sign-off command, see Open) | both sign-offs, `make check-memory-markers` |
| LVS | clean | slice and top clean | both sign-offs |
| SLVT share | at most 32% of cells | slice 16.8%, top 5.5%, design 14.4% | `make check-slvt` |
| Slice starting utilization | 63% | 63% | slice flow |
| Top outline | about 1.1:1 | 457.38 x 415.8 um, 1.100 | top flow |
| Channels between slices | at most 12 um | 12.0 um | top flow |
| Cells as placed | about 304,000 | 281,351 as placed (92.5%): slice 55,661 each, top 58,707, with taps, decap and fill left out; 193,715 synthesized | `make cell-count` |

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
| `make ci` | The test command, 26 minutes in a clean-clone trial of commit `5cdb274` (28 minutes, 1,661 s, in CI at the landing of release 1.0): sign-off's lock, design, bench, coverage and mutant checks at both levels, both flows to routing with the flow gate, the early sign-off of each placed layout, the floorplan and scan target check, the equivalence of each level's final netlist with its RTL, the scan shift, four-state and SLVT checks, and the bad-input tests of the project's own checks |
| `make slice-final slice-gds slice-equiv` | The slice from RTL to GDS, and its equivalence with the RTL |
| `make slice-abstract top-final top-gds` | The slice's LEF and SS, TT and FF Liberty, then the top to GDS |
| `make check-flat check-clock` | Flat timing and clock insertion across both levels |
| `make handoff handoff-check` | The hand-off views in `build/handoff`, with a manifest, and their read-back |
| `make cell-count` | Standard cells as placed at each level and in all, against 304,000 |
| `make mutant-equiv` | Sequential equivalence proofs of the surviving mutants against the frozen slice, an analysis outside the sign-off; each proof has a 30-minute budget, and `-j 4 THREADS=1` runs four at once |
| `make pin-order` | The pin tables of `doc/pin_order.rst`, from the final layouts |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each, the hand-off views, then the project's own checks; `SIGNOFF_FLAGS=--record` records the figures |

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

- The slice is signed off. Its sign-off gives SIGNOFF PASS in the release
  run and again with `--release` (record release-1.1). Every check of the
  top's sign-off passes too except its two DRC rows below, the levels check
  included.
- The memories are black boxes again at both levels, as the sign-off
  command's guide takes a kit's memory without a layout. The slice's DRC
  passes that way, and a scan of the slice's layout with the memories drawn
  as their LEF pins found no slice wire or via too close to a pin (record
  slice-memory-pin-drc).
- Flat timing passes in both modes at SS and FF. The request and ready
  inputs, which missed by 2.1 ps in release 1.0, now have SLVT hold padding
  at their registers, and the worst of them has 12.9 ps of flat setup at SS
  (record top-request-input-window). The top's setup at SS rose from 4.9 to
  10.5 ps and its hold at FF from 0.8 to 4.7 ps.
- The clock matches the PE array's tree. Every `clk` sink lands between 526
  and 646 ps and every `axi_clk` sink between 645 and 765 ps, with each
  interface's port registers within 60 ps of its figure (record
  top-clock-insertion).
- The hand-off views are built and read back: the top's views give its
  sign-off setup and hold at every corner within 2 ps, and its Liberty
  agrees with flat timing at the ports within 2 ps
  (`make handoff-check`, 16 of 16).
- The own checks pass in the release run: flat timing, clock insertion, the
  scan shift through all 36 chains, the four-state power-on check (90 of
  90), SLVT share, the memory marker check, the cell count, and the
  bad-input test of each.

## Open

- The top is not signed off. Its DRC reports M4.W.3 (10,626) and M4.S.2 (52)
  markers in 387 of 1,932 windows. The sign-off command takes black boxes
  only from the top's own instances, so the memories inside the slices have
  no pin shapes at the top, and the slice's via enclosures and wire ends on
  their M4 pins stand alone. These are `tool:` rows in `signoff/pending`,
  with `make check-memory-markers` standing in: every marker lies on a memory
  pin inside a slice. Chip assembly must merge the memories' own layouts
  into their empty cells (integration notes, section Memory layouts).
- Gather throughput on 64-column windows at random starts is 2.411 entries
  per reader-cycle, below the goal of 2.85. The goal holds on 128-column
  windows (3.129). The output packer, at two queue heads a cycle, sets the
  rate, and either fix is an architecture change (record
  narrow-window-throughput).
- Five surviving mutants have no test that sees them and no proof: top
  `rtl/bank_crossbar.sv:68`, `rtl/clock_gate.sv:9`,
  `rtl/write_stager.sv:148`, `rtl/row_reader.sv:113`; slice
  `rtl/write_stager.sv:274`. Sequential proofs against the frozen slice
  were undecided within their budgets, except that the first shows a
  difference at the slice ports when `test_mode` rises during traffic,
  which the interface leaves unspecified, so no test checks it (record
  mutant-directed-tests).
- The request inputs' window rests on their SLVT hold padding, with 5.9 ps
  of hold at FF on the worst of them, and the closest slice port in flat
  timing is 2.3 ps inside its budget (`in_data[247]` of `u_slice1`).
- The slice's register window is 84.0 ps wide, over its 60 ps share of the
  skew budget, because the pointer banks are clocked early. The total skew
  is 85.4 ps against 120 ps.
- The design places 281,351 standard cells against the planned 304,000,
  with `READERS` at its maximum of 4. No logic was added to reach a size.
- The top's equivalence proof in CI runs with the checker's pulse and
  crossing guards off, because the top has two clocks (tools/README.rst).
- First-entry latency has no spare cycle: 17 against the limit of 17.
