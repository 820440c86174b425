# Cheraw-CSR

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
takes 32 dense INT8 activations per cycle on each of four ingest lanes, drops
the zeros, stores each channel row in compressed form, and serves windows of
those rows to the sparse-convolution PE array as 16-entry beats. It is built
in ASAP7 at a 1.41 GHz core clock as the top level `csr_indexer` (457.38 x
415.8 um) around four copies of the hardened partition `csr_slice` (167.616 x
185.76 um, 8 value banks and 4 pointer banks each).

![Top level after routing, the four slices as abstracts](runs/csr_indexer/layout.png)

**Status: release 1.3. The slice is signed off; the top is open on its two
`tool:` DRC rows alone.** Release 1.3 lets each row reader merge a row's kept
entries across words into heads of up to eight, which lifts the gather rate
on 64-column windows from 2.644 to 2.929 entries per reader-cycle in the
sign-off's bench, above the goal of 2.85. Both levels are built again from
the RTL. In the release run (commit `70141f9`, record
`runs/records/release-1.3.rst`) the slice gives SIGNOFF PASS, and PASS with
`--release`. The top gives SIGNOFF OPEN on its DRC rows M4.W.3 and M4.S.2,
which are limits of the sign-off command (rows marked `tool:` in
`signoff/pending`, with `make check-memory-markers` standing in), and passes
every other check. The later commits move two declarations in the row
reader, which leaves the synthesized and routed netlists byte for byte the
same (CI trial of commit `40338f5`), and add proofs, records and documents.

Releases 1.1 and 1.2 build from their tags: `git checkout v1.1` (or `v1.2`)
in a fresh clone, then `make signoff` (`make signoff-1.1` on the `v1.2` tag
for release 1.1's own layouts). Their sign-off's lock item now compares them
with the release 1.3 lock, whose bench and goals are newer, so it fails there
while every other check runs as it did.

## Targets and results

Every figure below comes from the release run of commit `70141f9` (`make
signoff SIGNOFF_FLAGS=--record`, with the slice's `--release` run beside it
in its own output folder; the top's sign-off ran a second time in the same
clone after the first lost a routing tile to the memory limit, see the
record) unless the run column says otherwise. `runs/signoff.csv`
holds the recorded sign-off figures, and `runs/runs.rst` the table of runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice timing, SS 0.63 V 100 C, 5% OCV, extracted | 709.2 ps, hold at SS and FF | setup +29.3 ps at SS; hold +29.3 ps at SS and +11.0 ps at FF, in func and shift | slice sign-off |
| Top timing, same corners, slices by their Liberty | 709.2 ps | setup +5.6 ps at SS; hold +42.2 ps at SS and +12.1 ps at FF (func), +41.6 and +12.9 ps (shift) | top sign-off |
| Flat timing across both levels, each slice's SPEF by path | every path and slice port | func setup +10.4 ps at SS; func hold +30.2 ps (SS) and +3.5 ps (FF); shift hold +30.2 ps (SS) and +3.6 ps (FF); every slice port within its budget | `make check-flat` |
| Insertion through both levels, SS, late derate | matched to 646 ps `clk` and 765 ps `axi_clk`: every sink in the 120 ps below, port means within 60 ps | `clk` sinks 582.9 to 627.6 ps, `axi_clk` sinks 722.2 to 724.1 ps; port means: ingest 618.4, request 607.7, gather 608.7, AXI 723.3 ps; skew 44.7 ps at SS and 39.7 ps at FF over 62,034 sinks; slice register window 38.1 ps against its 60 ps share (release 1.1: 84.0) | `make check-clock` |
| Gather throughput, 50%-dense three-row windows | at least 2.85 entries per reader-cycle, on the main figure and on 64-column windows | 3.227 on 128-column windows (release 1.2: 3.142); 2.929 on 64-column windows at random starts (release 1.2: 2.644) | bench `+test=workload`, both sign-offs |
| Request to first entry, no contention | at most 17 cycles | 17 | bench `+test=latency`, both sign-offs |
| Slice outline | 63% starting utilization, at most 31,137 um2 | 167.616 x 185.76 um, 31,136 um2 | slice sign-off, `make slice-check-floorplan` |
| Static IR drop, slice share | 1.5% per rail | VDD 0.94%, VSS 1.10% | slice sign-off |
| Static IR drop, top share | 1.5% per rail | VDD 0.94%, VSS 1.17% | top sign-off |
| Power, sustained workload, TT | (reported) | slice 108.8 mW; top 467.9 mW with the four slices | both sign-offs |
| Coverage, lines and branches | the sign-off's bars | slice 100% and 100%; top 100% and 100% | both sign-offs |
| Mutants caught | the sign-off's bars | slice 30 of 30 and 19 of 20 (control); top 28 of 30 and 17 of 20 | both sign-offs |
| DRC | no rule beyond a stock block's | slice clean, memories as black boxes; top M4.W.3 11,421 and M4.S.2 66 markers, all on memory pins inside the slices (a limit of the sign-off command, see Open) | both sign-offs, `make check-memory-markers` |
| LVS | clean | slice and top clean | both sign-offs |
| SLVT share | at most 32% of cells | slice 17.7%, top 4.9%, design 15.0% | `make check-slvt` |
| Top outline | about 1.1:1 | 457.38 x 415.8 um, 1.100 | top flow |
| Cells as placed | about 304,000 | 305,664 as placed (100.5%): slice 60,235 each, top 64,724, with taps, decap and fill left out; 208,532 synthesized | `make cell-count` |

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
| `make ci` | The test command, 26 minutes in a clean-clone trial of commit `40338f5` (15 steps): sign-off's lock, design, bench, coverage and mutant checks of both levels and the merge bench, in the background; both flows to routing with the flow gate, the early sign-off of each placed layout, the floorplan and scan target check, the equivalence of each level's final netlist with its RTL; the scan shift, four-state and SLVT checks, and the bad-input tests of the project's own checks |
| `make bench` | The twelve runs of the locked bench on the RTL, in the simulator |
| `make merge-bench`, `make merge-bench-mutants` | The eleven cases of the readers' merge bench, and every case on 26 broken copies of the RTL |
| `make gather-rates` | The workload run at 32 to 128 columns and at three seeds on 64-column windows |
| `make signoff` | Both levels from the RTL to GDS, `signoff run` on each, the hand-off views, then the project's own checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make slice-final top-final`, `make check-flat check-clock`, `make handoff handoff-check`, `make cell-count`, `make pin-order` | The steps of `make signoff` one at a time |
| `make mutant-equiv`, `make formal-invariants formal-mutants` | The proofs about the sign-off's surviving mutants (record mutant-proofs) |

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

- The release 1.3 change is specified (interface document, section Gather
  output, and plan, sections Output packer and Release 1.3 gather rate) and
  was measured in simulation before any layout: 2.942 at 64 columns from
  2.616, every width better, first-entry latency 17 (record reader-merge).
  The design review's R15 and R16 changed it before layout, and both are
  closed by the merge bench and the release run.
- 64-column windows meet the gather goal at both levels: 2.929 in the
  sign-off's bench, with 3.227 on the main figure. The goals are in both
  levels' limits, and no goal is pending.
- The slice passes every sign-off check, with `--release` too. Its outline
  follows from the netlist by the 63% rule, two width steps over release
  1.1's, within the 31,137 um2 goal.
- The top, rebuilt from the new abstract with its die unchanged and a
  narrower spine, passes every sign-off check but its two `tool:` DRC rows.
  Flat timing passes in both modes with every slice port within its budget,
  and the clock windows hold with 44.7 ps of skew (record top-release-1.3).
- The slice's register window is 38.1 ps, inside its 60 ps share.
- The one slice mutant survivor (`output_packer.sv:92`) is proved
  equivalent to the design (`make mutant-equiv`), and the carried slice
  survivor `write_stager.sv:274` is now proved equivalent by the sign-off
  itself. The top's new survivor 96 (one reader never merges) fails seven
  merge bench cases.
- The placed design comes to 305,664 standard cells against the planned
  304,000.
- Releases 1.1 and 1.2 build from their tags; release 1.2's ECO flow and
  patches left main.

## Open

- The top is not signed off. Its DRC rows are M4.W.3 (11,421) and M4.S.2
  (66) markers in 387 of 1,932 windows: the sign-off command takes black
  boxes only from the top's own instances, so the memories inside the slices
  have no pin shapes at the top, and the slice's via enclosures and wire
  ends on their M4 pins stand alone. They were tried again with the current
  command and stand. These are `tool:` rows in `signoff/pending`, with `make
  check-memory-markers` standing in (all 11,487 markers on memory pins).
  Chip assembly must merge the memories' own layouts into their empty cells
  (integration notes, section Memory layouts).
- The sign-off runs still count their mutant survivors: slice 108 and top
  8, 15, 94 and 105 are proved equivalent outside the sign-off (`make
  mutant-equiv`, `make formal-mutants`; top 8 only with `test_mode` low, as
  the interface specifies it in operation), and top 96, a reader that never
  merges, is caught by the merge bench but not by the locked bench, which
  sums the rate over all readers. The formal proofs are not part of CI
  (record mutant-proofs).
- Thin margins: top setup +5.6 ps at SS on the request inputs, whose window
  between setup and hold rests on SLVT padding; flat hold at FF +3.5 ps
  (func) and +3.6 ps (shift) on `req_valid`.
- Windows of 48 and 32 columns stay below 2.85 (2.733 and 2.365 in the
  simulator). The free read slot after a row's last read (R16) costs about
  0.13 at 32 columns.
- The top's equivalence proof in CI runs with the checker's pulse and
  crossing guards off, because the top has two clocks (tools/README.rst).
- First-entry latency has no spare cycle: 17 against the limit of 17.
