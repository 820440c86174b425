# Cheraw-CSR

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
takes 32 dense INT8 activations per cycle on each of four ingest lanes, drops
the zeros, stores each channel row in compressed form, and serves windows of
those rows to the sparse-convolution PE array as 16-entry beats. It is built
in ASAP7 at a 1.41 GHz core clock as the top level `csr_indexer` (457.38 x
415.8 um) around four copies of the hardened partition `csr_slice` (164.16 x
185.76 um, 8 value banks and 4 pointer banks each).

![Slice layout](runs/csr_slice/layout.png)

**Status: not signed off.** The partition `csr_slice` gives SIGNOFF PASS
(sign-off run 6, and run 7 on the same layout with the same figures,
recorded in `runs/signoff.csv`). The top level's whole run (sign-off run 5) is SIGNOFF OPEN: 28 checks pass and only drc is open, on a limit of the
sign-off command listed in `signoff/pending`, so the design is not signed off.
The RTL is frozen (Cheraw-CSR design plan, section RTL freeze). Open items
are listed in `signoff/pending` and at the end of this page.

## Targets and results

Each figure names the run that made it. The runs are recorded in `runs/`,
and `runs/signoff.csv` holds the recorded sign-off figures.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice timing, SS 0.63 V 100 C, 5% OCV, extracted | 709.2 ps, hold at SS and FF | setup +2.8 ps, hold +11.3 ps | slice sign-off run 6, PASS |
| Top timing, same corners, slices by their Liberty | 709.2 ps | setup +7.8 ps at SS, hold +44.5 ps at SS and +8.0 ps at FF (func); shift hold +8.0 ps at FF | top sign-off run 5 |
| Flat timing across both levels, extracted, each slice's SPEF by path | every path and slice port | func setup +7.2 ps (SS), hold +30.2 ps (SS) and +10.5 ps (FF); shift hold +5.8 ps (FF); every slice port within its budget | `make check-flat` on the layouts of slice run 6 and top run 5 |
| Insertion through both levels, SS, late derate | 646 ps `clk`, 765 ps `axi_clk` | 548.0 ps, 487.6 ps | `make check-clock`, same layouts |
| Skew through both levels | 120 ps | 66.2 ps over 60,258 sinks | `make check-clock` |
| Top tree, slice tree | 270 ps, 315 ps (283.5 and 330.8 derated) | 262.6 to 274.4 ps, 273.6 ps | `make check-clock` |
| Gather throughput | at least 2.85 entries per reader-cycle | 3.129 | bench `+test=workload`, slice run 6 and top run 5 |
| Request to first entry, no contention | at most 17 cycles | 17 (multi-row windows with empty leading rows), 16 for one-row windows at any density | bench `+test=latency`, same runs |
| Static IR drop, slice share | 1.5% per rail | VDD 0.82%, VSS 0.85% | slice sign-off run 6 |
| Static IR drop, top share, slices drawing 106.4 mW each | 1.5% per rail | VDD 0.86%, VSS 1.15% | top sign-off run 5 |
| Power, sustained workload, TT | (reported) | slice 106.4 mW; top 454.5 mW with the four slices | slice run 6, top run 5 |
| Coverage, lines and branches | the sign-off's bars | slice 100% and 100%, top 100% and 100% | slice run 6, top run 5 |
| Mutants caught | the sign-off's bars | slice 28 of 30 and 20 of 20 (control), top 27 of 30 and 17 of 20 | slice run 6, top run 5 |
| DRC, LVS | clean | slice clean; top LVS clean, DRC open (M4.W.3 10,873 and M4.S.2 52 markers, all on memory pins) | slice run 6, top run 5, `make check-memory-markers` |
| SLVT share | at most 32% of cells | slice 15.9%, top 1.7%, design 13.2% | `make check-slvt` |
| Slice starting utilization | 63% | 63% | slice flow |
| Top outline | about 1.1:1 | 457.38 x 415.8 um, 1.100 | top flow |
| Channels between slices | at most 12 um | 12.0 um | top flow |
| Cells | about 304,000 | synthesized: slice 40,392 each, top 32,161, about 194,000 in all; 275,329 after layout with fill left out | synthesis, `make check-slvt` |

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
| `make ci` | The test command, about 30 minutes: sign-off's lock, design, bench, coverage and mutant checks at both levels, both flows to routing with the flow gate, the early sign-off of each placed layout, the floorplan and scan target check, the equivalence of each level's final netlist with its RTL, the scan shift, four-state and SLVT checks, and the bad-input tests of the project's own checks |
| `make slice-final slice-gds slice-equiv` | The slice from RTL to GDS, and its equivalence with the RTL |
| `make slice-abstract top-final top-gds` | The slice's LEF and SS, TT and FF Liberty, then the top to GDS |
| `make check-flat check-clock` | Flat timing and clock insertion across both levels |
| `make check-memory-markers` | After the top's whole sign-off: every M4 marker that the top's DRC reports inside the slices lies on a memory pin (see Open items) |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each, then the project's own checks |

Make `build/` a link to a folder outside the checkout before a long run. A
stage is redone when the content of its inputs changes, not its date.

## Documents

- `doc/plan.rst` is the specification: units, store and pointer formats,
  latency, floorplan and clocking, with their sizes and margins derived.
- `doc/interface.rst` gives what is seen at the ports and registers.
- `doc/design_review.rst` lists the review findings R1 to R10 and S1 to S5,
  and what covers each.
- `doc/integration.rst` holds the notes for chip integration.

## Open items

- The top's whole sign-off (run 5) is SIGNOFF OPEN on drc alone. Every other
  check passes, levels included, with each slice counting its own run's
  106.4 mW in the top's power and drop analysis.
- The top's DRC reports M4 width and spacing markers inside the slices
  (rules M4.W.3 and M4.S.2). The kit has no layout for the memories, so they
  are empty cells in the slice's GDS. The slice's own DRC takes them as their
  LEF pins and passes, but the top's DRC reads the slice from its GDS, where
  the via enclosures on the memories' M4 pins stand alone. This is a limit
  of the sign-off command, listed in `signoff/pending` with a reason that
  starts with `tool:`. The project's own `make check-memory-markers` stands
  in: it shows that every marker of the two rules lies on a memory pin
  (record top-drc-memory-pins). It does not show that the layout is clean
  around those pins; the slice's own DRC is the evidence for that.
- The top's equivalence proof in CI (`make top-equiv`) runs with the
  checker's pulse and crossing guards off, because the top has two clocks,
  so it covers the logic and not glitches on clocks or clears
  (tools/README.rst). The slice's proof keeps them on.
- First-entry latency has no spare cycle left: windows of three or four rows
  whose leading rows keep nothing reach edge 17, the limit.
- The slice closes with +2.8 ps of setup at SS (pointer bank to the readers'
  walk registers), and the top's request-register inputs with little more,
  because that register is clocked about 75 ps before the spine's mean at SS
  and about 50 ps after it at FF, so its inputs carry hold buffers.
- The design synthesizes to about 194,000 cells, not the planned 304,000,
  with `READERS` at its maximum of 4. No logic was added to reach a size.
- Narrow windows (64 columns at random starts) are estimated at 2.75 entries
  per reader-cycle, below the goal of 2.85, because a reader queues one entry
  group per word read (Cheraw-CSR latency and throughput). The measured
  workload uses 128-column windows.
- Spine and port registers are clocked at about 490 to 520 ps, not near the
  646 ps of the PE array's tree that the plan aimed the port registers at.
  Chip integration must allow for the difference (Cheraw-CSR integration
  notes).
- Surviving mutants without a better test yet. Top run 5: a stuck-at-1
  pointer write into a pointer bank's enable (rtl/bank_crossbar.sv:68), two
  inverted clock-gate clocks (rtl/clock_mux.sv:18, rtl/clock_gate.sv:9), and
  in the control draw rtl/write_stager.sv:148, rtl/row_reader.sv:113 and
  rtl/row_dispatcher.sv:290. Both levels pass the mutant bars, but each of
  these needs a directed test.
- `make bench` runs the bench with the in-house simulator, which exits 0 on
  a failing test, so the target judges each run by its `BENCH PASS` line.
