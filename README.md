# Cheraw-CSR

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
takes 32 dense INT8 activations per cycle on each of four ingest lanes, drops
the zeros, stores each channel row in compressed form, and serves windows of
those rows to the sparse-convolution PE array as 16-entry beats. It is built
in ASAP7 at a 1.41 GHz core clock as the top level `csr_indexer` (457.38 x
415.8 um) around four copies of the hardened partition `csr_slice` (167.616 x
185.76 um, 8 value banks and 4 pointer banks each).

![Top level after routing, the four slices as abstracts](runs/csr_indexer/layout.png)

**Status: release 1.4. The slice is signed off; the top is open on its two
`tool:` DRC rows alone.** Release 1.4 recovers power and cells at equal
function: the top repairs register hold with the kit's delay cells, both
levels re-order their scan chains by clock leaf after the tree, and the slice
swaps cells to slower flavours and smaller sizes after routing. The cells
that the flows add fall by 37.1% (97,132 to 61,099), past the 20% target.
Standard-cell power on the workload falls by 4.7% (131.91 to 125.75 mW),
short of the 10% target (see Open). The RTL and the bench figures are
release 1.3's. In the release run (commit `fbaf04e`, record
`runs/records/release-1.4.rst`) the slice gives SIGNOFF PASS, and PASS with
`--release`. The top gives SIGNOFF OPEN on its DRC rows M4.W.3 and M4.S.2,
which are limits of the sign-off command (rows marked `tool:` in
`signoff/pending`, with `make check-memory-markers` standing in), and passes
every other check.

Releases 1.1 to 1.3 build from their tags: `git checkout v1.1` (or `v1.2`,
`v1.3`) in a fresh clone, then `make signoff` (`make signoff-1.1` on the
`v1.2` tag for release 1.1's own layouts). Their sign-off's lock item now
compares them with the release 1.4 lock, whose bench files are newer than
releases 1.1 and 1.2, so it fails there while every other check runs as it
did.

## Targets and results

Every figure below comes from the release run of commit `fbaf04e` (`make
signoff SIGNOFF_FLAGS=--record`, with the slice's `--release` run beside it
in its own output folder) unless the run column says otherwise.
`runs/signoff.csv` holds the recorded sign-off figures, and `runs/runs.rst`
the table of runs. Release 1.3's figures are in its record.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice timing, SS 0.63 V 100 C, 5% OCV, extracted | 709.2 ps, hold at SS and FF | setup +23.0 ps at SS; hold +23.9 ps at SS and +11.8 ps at FF, in func and shift | slice sign-off |
| Top timing, same corners, slices by their Liberty | 709.2 ps | setup +4.2 ps at SS; hold +45.8 ps at SS and +11.2 ps at FF (func), +47.2 and +12.4 ps (shift) | top sign-off |
| Flat timing across both levels, each slice's SPEF by path | every path and slice port | func setup +9.6 ps at SS; hold +24.0 ps (SS) and +6.7 ps (FF) in func, +7.5 ps (FF) in shift; every slice port group inside its budget, the closest `in_*` setup by 13.6 ps and `out_*` hold by 18.3 ps | `make check-flat` |
| Insertion through both levels, SS, late derate | matched to 646 ps `clk` and 765 ps `axi_clk`: every sink in the 120 ps below, port means within 60 ps | `clk` sinks 582.8 to 635.9 ps, `axi_clk` sinks 726.6 to 728.9 ps; port means: ingest 617.5, request 605.6, gather 609.6, AXI 728.2 ps; skew 53.1 ps at SS and 43.2 ps at FF over 62,034 sinks; slice register window 43.7 ps against its 60 ps share | `make check-clock` |
| Gather throughput, 50%-dense three-row windows | at least 2.85 entries per reader-cycle, on the main figure and on 64-column windows | 3.227 on 128-column windows; 2.929 on 64-column windows at random starts (as release 1.3) | bench `+test=workload`, both sign-offs |
| Request to first entry, no contention | at most 17 cycles | 17 | bench `+test=latency`, both sign-offs |
| Slice outline | 63% starting utilization, at most 31,137 um2 | 167.616 x 185.76 um, 31,136 um2; starting utilization 62.4% ((7,848 + 11,587) / 31,136 um2 of synthesized cells and memories), 64.2% after placement repair | slice sign-off, `make slice-check-floorplan` |
| Static IR drop, slice share | 1.5% per rail | VDD 0.95%, VSS 1.08% | slice sign-off |
| Static IR drop, top share | 1.5% per rail | VDD 0.92%, VSS 1.17% | top sign-off |
| Power, sustained workload, TT | (reported) | slice 108.2 mW; top 461.8 mW with the four slices | both sign-offs |
| Standard-cell power, design (release 1.4 target) | at least 10% below release 1.3's 131.91 mW | 125.75 mW, 4.7% below (slice 24.15 mW each, from 24.77; top 29.16 mW, from 32.82); missed, see Open | `make power-breakdown` on both sign-offs |
| Cells added by the flows, design (release 1.4 target) | at least 20% below release 1.3's 97,132 | 61,099, 37.1% below (slice 10,423 each, from 16,144; top 19,407, from 32,556) | `make added-cells` |
| Coverage, lines and branches | the sign-off's bars | slice 100% and 100%; top 100% and 100% | both sign-offs |
| Mutants caught | the sign-off's bars | slice 30 of 30 and 19 of 20 (control); top 28 of 30 and 17 of 20 | both sign-offs |
| DRC | no rule beyond a stock block's | slice clean, memories as black boxes; top M4.W.3 11,083 and M4.S.2 52 markers, all on memory pins inside the slices (a limit of the sign-off command, see Open) | both sign-offs, `make check-memory-markers` |
| LVS | clean | slice and top clean | both sign-offs |
| SLVT share | at most 32% of cells | slice 14.6%, top 5.1%, design 12.8% | `make check-slvt` |
| Top outline | about 1.1:1 | 457.38 x 415.8 um, 1.100 | top flow |
| Cells as placed | about 304,000 | 269,646 as placed (88.7%): slice 54,514 each, top 51,590, with taps, decap and fill left out; 208,547 synthesized | `make cell-count` |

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
| `make ci` | The test command, 29 minutes in a clean-clone trial of commit `fbaf04e` (15 steps): sign-off's lock, design, bench, coverage and mutant checks of both levels and the merge bench, in the background; both flows to routing with the flow gate, the early sign-off of each placed layout, the floorplan and scan target check, the equivalence of each level's final netlist with its RTL; the scan shift, four-state, SLVT and added-cell checks, and the bad-input tests of the project's own checks |
| `make bench` | The twelve runs of the locked bench on the RTL, in the simulator |
| `make merge-bench`, `make merge-bench-mutants` | The eleven cases of the readers' merge bench, and every case on 26 broken copies of the RTL |
| `make gather-rates` | The workload run at 32 to 128 columns and at three seeds on 64-column windows |
| `make signoff` | Both levels from the RTL to GDS, `signoff run` on each, the hand-off views, then the project's own checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make slice-final top-final`, `make check-flat check-clock`, `make handoff handoff-check`, `make cell-count`, `make added-cells`, `make power-breakdown`, `make pin-order` | The steps of `make signoff` one at a time |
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

- Release 1.3's power and added cells are measured by group, kind, flavour
  and unit, with each slice port group's timing floor (record
  power-and-cells-1.3, `make power-breakdown`, `make added-cells`).
- The cells that the flows add fall by 37.1%. The top's hold buffers fall
  from 26,050 to 13,173: register paths take the kit's delay cells, its scan
  chains are re-ordered by clock leaf, and input ports keep the buffer repair
  of release 1.3 (record top-recovery-1.4). The slice's hold buffers fall
  from 8,225 to 2,528 by the scan re-order (record slice-recovery-1.4).
- Every setup and hold margin above +10 ps in release 1.3 stays at +10 ps or
  more at both levels, but flat func setup (see Open). The top's setup
  (+4.2 ps) and flat hold at FF (+6.7 and +7.5 ps) stay positive and within
  2 ps of release 1.3's or better. Every slice port group keeps at least the
  smaller of its release 1.3 margin and 15 ps.
- The clock windows, IR shares, SLVT share and both outlines hold. The slice
  gives SIGNOFF PASS and `--release` PASS; the top is open on its `tool:`
  DRC rows alone, restated with this run's counts.
- The bench gives release 1.3's figures, 3.227, 2.929 and 17, and the RTL is
  unchanged.
- Releases 1.1 to 1.3 build from their tags.

## Open

- Standard-cell power is 4.7% below release 1.3's, against the 10% target,
  after three measures (record release-1.4, section Missed or open).
  Registers and clock networks are 61% of it, and most registers are already
  behind clock gates and switch data on the workload.
- Flat func setup at SS is +9.6 ps on the request inputs, 0.4 ps under the
  +10 ps asked of a margin that was +10.4 ps in release 1.3. The request and
  ready inputs keep release 1.3's pads, buffers and clock placement.
- The top is not signed off. Its DRC rows are M4.W.3 (11,083) and M4.S.2
  (52) markers: the sign-off command takes black
  boxes only from the top's own instances, so the memories inside the slices
  have no pin shapes at the top, and the slice's via enclosures and wire
  ends on their M4 pins stand alone. They were tried again with the current
  command and stand. These are `tool:` rows in `signoff/pending`, with `make
  check-memory-markers` standing in (all 11,135 markers on memory pins).
  Chip assembly must merge the memories' own layouts into their empty cells
  (integration notes, section Memory layouts).
- The sign-off runs still count their mutant survivors: slice 108 and top
  8, 15, 94 and 105 are proved equivalent outside the sign-off (`make
  mutant-equiv`, `make formal-mutants`; top 8 only with `test_mode` low, as
  the interface specifies it in operation), and top 96, a reader that never
  merges, is caught by the merge bench but not by the locked bench, which
  sums the rate over all readers. The formal proofs are not part of CI
  (record mutant-proofs).
- Thin margins: top setup +4.2 ps at SS in func, from `scan_in[33]` into the
  scan input of its chain's first flop (design plan, section Release 1.4
  power and cells). The request inputs keep +8.1 ps there and +9.6 ps in flat
  timing, and their window between setup and hold rests on SLVT padding.
- Windows of 48 and 32 columns stay below 2.85 (2.733 and 2.365 in the
  simulator). The free read slot after a row's last read (R16) costs about
  0.13 at 32 columns.
- The top's equivalence proof in CI runs with the checker's pulse and
  crossing guards off, because the top has two clocks (tools/README.rst).
- First-entry latency has no spare cycle: 17 against the limit of 17.
