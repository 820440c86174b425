# Cheraw-CSR

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
takes 32 dense INT8 activations per cycle on each of four ingest lanes, drops
the zeros, stores each channel row in compressed form, and serves windows of
those rows to the sparse-convolution PE array as 16-entry beats. It is built
in ASAP7 at a 1.41 GHz core clock as the top level `csr_indexer` (457.38 x
415.8 um) around four copies of the hardened partition `csr_slice` (164.16 x
185.76 um, 8 value banks and 4 pointer banks each).

![Slice layout](runs/csr_slice/layout.png)

**Status: release 1.0, not signed off.** In the release run (commit
`ba27cfe`, record `runs/records/release-1.0.rst`) both levels give SIGNOFF
OPEN. Every check of the sign-off command passes except those listed in
`signoff/pending`: the DRC markers between the memories' own LEF pins, which
the sign-off command judges as the slice's metal (a limit of the command, rows
marked `tool:`), and, at the top, the levels check, which takes the slice's
OPEN as open. The project's own flat timing misses by 2.1 ps on
five top inputs. The RTL is frozen (Cheraw-CSR design plan, section RTL
freeze).

## Targets and results

Every figure below comes from the release run of commit `ba27cfe` unless the
run column says otherwise. The tag `v1.0` adds only documents and records to
that commit, and `-k` to the own checks of `make signoff`. `runs/signoff.csv` holds the recorded sign-off
figures, and `runs/runs.rst` the table of runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice timing, SS 0.63 V 100 C, 5% OCV, extracted | 709.2 ps, hold at SS and FF | setup +28.7 ps at SS, hold +11.4 ps at FF | slice sign-off |
| Top timing, same corners, slices by their Liberty | 709.2 ps | setup +4.9 ps at SS; hold +42.0 ps at SS and +0.8 ps at FF (func); shift hold +1.5 ps at FF | top sign-off |
| Flat timing across both levels, each slice's SPEF by path | every path and slice port | func setup -2.1 ps at SS on five top inputs (a miss, see Open); func hold +25.6 ps (SS) and +4.5 ps (FF); shift hold +4.0 ps (FF); every slice port within its budget, the closest 7.8 ps inside it | `make check-flat` |
| Insertion through both levels, SS, late derate | matched to 646 ps `clk` and 765 ps `axi_clk`: every sink in the 120 ps below, port means within 60 ps | `clk` sinks 551.9 to 637.2 ps, `axi_clk` sinks 725.7 to 727.2 ps; port means: ingest 589.8, request 599.9, gather 591.5, AXI 726.6 ps (375.1, 387.2, 385.9 and 436.8 ps at FF) | `make check-clock` |
| Skew through both levels | 120 ps | 85.2 ps at SS and 69.2 ps at FF over 60,258 sinks | `make check-clock` |
| Gather throughput, 50%-dense three-row windows | at least 2.85 entries per reader-cycle | 3.129 on 128-column windows; 2.411 on 64-column windows at random starts (a miss, see Open) | bench `+test=workload`, both sign-offs |
| Request to first entry, no contention | at most 17 cycles | 17 | bench `+test=latency`, both sign-offs |
| Static IR drop, slice share | 1.5% per rail | VDD 0.80%, VSS 0.83% | slice sign-off |
| Static IR drop, top share, each slice at its own run's power | 1.5% per rail | VDD 0.85%, VSS 1.14% | top sign-off |
| Power, sustained workload, TT | (reported) | slice 105.8 mW; top 452.7 mW with the four slices | both sign-offs |
| Coverage, lines and branches | the sign-off's bars | slice 100% and 100%; top 100% and 100% | both sign-offs |
| Mutants caught | the sign-off's bars | slice 29 of 30 and 20 of 20 (control); top 28 of 30 and 18 of 20 | both sign-offs |
| DRC | no rule beyond a stock block's | slice M4.S.2 104 and M4.W.5 2 markers, all between a memory's own LEF pins; top M4.S.2 392 and M4.W.5 2, all on memory pins inside the slices | both sign-offs, `make check-memory-markers` |
| LVS | clean | slice and top clean | both sign-offs |
| SLVT share | at most 32% of cells | slice 16.8%, top 4.8%, design 14.3% | `make check-slvt` |
| Slice starting utilization | 63% | 63% | slice flow |
| Top outline | about 1.1:1 | 457.38 x 415.8 um, 1.100 | top flow |
| Channels between slices | at most 12 um | 12.0 um | top flow |
| Cells as placed | about 304,000 | 281,333 as placed (92.5%): slice 55,661 each, top 58,689, with taps, decap and fill left out; 193,715 synthesized | `make cell-count` |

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
| `make ci` | The test command, about 35 minutes: sign-off's lock, design, bench, coverage and mutant checks at both levels, both flows to routing with the flow gate, the early sign-off of each placed layout, the floorplan and scan target check, the equivalence of each level's final netlist with its RTL, the scan shift, four-state and SLVT checks, and the bad-input tests of the project's own checks |
| `make slice-final slice-gds slice-equiv` | The slice from RTL to GDS, and its equivalence with the RTL |
| `make slice-abstract top-final top-gds` | The slice's LEF and SS, TT and FF Liberty, then the top to GDS |
| `make check-flat check-clock` | Flat timing and clock insertion across both levels |
| `make handoff handoff-check` | The hand-off views in `build/handoff`, with a manifest, and their read-back |
| `make cell-count` | Standard cells as placed at each level and in all, against 304,000 |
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

- Both levels are built from a clean checkout by `make signoff`, and every
  check of the sign-off command passes at each level except the DRC rows and
  the top's levels row in `signoff/pending` (record release-1.0). LVS, IR
  drop, timing at every corner and mode, coverage, mutants, equivalence and
  the goals pass at both levels.
- The clock matches the PE array's tree. Every `clk` sink lands between 526
  and 646 ps and every `axi_clk` sink between 645 and 765 ps, with each
  interface's port registers within 60 ps of its figure (record
  top-clock-insertion).
- The slice's setup margin at SS is 28.7 ps, up from 2.8 ps, with its
  pointer banks clocked one tree level early (record
  slice-setup-pointer-path).
- The memories' LEF pins are drawn into the GDS, so both levels' DRC now
  judges the block's metal around them. No marker involves the block's own
  wires or vias (record slice-memory-pin-drc).
- The hand-off views are built and read back: the top's views give its
  sign-off setup and hold at every corner within 2 ps, and its Liberty
  agrees with flat timing at the ports within 2 ps
  (`make handoff-check`, 16 of 16).
- Directed tests catch three more mutants, and the sign-off now proves a
  fourth equivalent. The five survivors that remain change no port value on
  any edge of the twelve runs (record mutant-directed-tests).
- The own checks pass in the release run: clock insertion, the scan shift
  through all 36 chains, the four-state power-on check (90 of 90), SLVT
  share, the memory marker check, the cell count, and the bad-input test of
  each.

## Open

- Not signed off. The DRC of both levels reports M4.S.2 and M4.W.5 markers
  between a memory's own LEF pins (slice 104 and 2, top 392 and 2). The kit
  has no memory layout, so the GDS draws each memory as its LEF pins, and
  the sign-off command judges them as the block's metal. These are
  `tool:` rows in `signoff/pending`, with `make check-memory-markers`
  standing in. The top's levels check is open because the slice's run is.
- Flat timing misses setup at SS by 2.1 ps on five top inputs
  (`req_desc[33]`, `req_desc[8]`, `req_desc[13]`, `req_desc[29]`,
  `out_ready[1]`). Flat timing counts them from the mean of all registers,
  slices included, about 12 ps after the top's own, which the top's sign-off
  passes with 4.9 ps of setup and 0.8 ps of hold. The request inputs have
  about 5 ps between setup and hold (record top-clock-insertion).
- Gather throughput on 64-column windows at random starts is 2.411 entries
  per reader-cycle, below the goal of 2.85. The goal holds on 128-column
  windows (3.129). The output packer, at two queue heads a cycle, sets the
  rate, and either fix is an architecture change (record
  narrow-window-throughput).
- Surviving mutants with no test that can see them: top
  `rtl/bank_crossbar.sv:68`, `rtl/clock_gate.sv:9`,
  `rtl/write_stager.sv:148`, `rtl/row_reader.sv:113`; slice
  `rtl/write_stager.sv:274`. Each changes no port value on any edge of the
  runs; none is proved equivalent.
- The slice's register window is 83.9 ps wide, over its 60 ps share of the
  skew budget, because the pointer banks are clocked early. The total skew
  is 85.2 ps against 120 ps.
- The design places 281,333 standard cells against the planned 304,000,
  with `READERS` at its maximum of 4. No logic was added to reach a size.
- The top's equivalence proof in CI runs with the checker's pulse and
  crossing guards off, because the top has two clocks (tools/README.rst).
- First-entry latency has no spare cycle: 17 against the limit of 17.
