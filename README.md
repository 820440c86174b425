# Cheraw-CSR

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
takes 32 dense INT8 activations per cycle on each of four ingest lanes, drops
the zeros, stores each channel row in compressed form, and serves windows of
those rows to the sparse-convolution PE array as 16-entry beats. It is built
in ASAP7 at a 1.41 GHz core clock as the top level `csr_indexer` (457.38 x
415.8 um) around four copies of the hardened partition `csr_slice` (167.616 x
185.76 um, 8 value banks and 4 pointer banks each).

![Top level after routing, the four slices as abstracts](runs/csr_indexer/layout.png)

**Status: release 1.6 is the current release. The slice is signed off; the
top is open on its two `tool:` DRC rows alone.** Release 1.6 adds a counter
wrap flag (`STATUS[2]`, `WRAPPED`) and revision 0x02 (`ID` 0x4353_5202) at
new base layers of the top: each event counter registers its own wrap term,
and the sixteen terms are ORed into the flag in the next `clk` cycle. The
slice is release 1.5's, unchanged to its digests, and the top is
re-implemented around it. The flag was first studied as a metal-only ECO
on release 1.5's spares and could not be timed there (record
`runs/records/eco-1.6-study.rst`); the metal-only ECO flow that the study
wrote stays as the block's flow for later changes, with its start at
release 1.6's routed databases. Release 1.5 added spare cells to both levels
for such fixes and takes the revision bits of `ID[7:0]` from eight revision
cells: spare groups of 13 RVT cells (inverters, NAND2, NOR2, AOI22, OAI22,
XOR2, a BUFx8, a scan flop and both tie levels), 67 in each slice and 64 at
the top. In release 1.6's release run (commit `f9d54b6`, record
`runs/records/release-1.6.rst`) the slice gives SIGNOFF PASS, and PASS with
`--release`. The top gives SIGNOFF OPEN on its DRC rows M4.W.3 and M4.S.2,
which are limits of the sign-off command (rows marked `tool:` in
`signoff/pending`, with `make check-memory-markers` standing in), and
passes every other check.

## Releases

Tags do not travel with every clone, so each release is named here by its
commits. Build one in a fresh clone with `git checkout COMMIT`, `build`
linked to an empty folder, then `make signoff THREADS=8` (`make
signoff-1.1` on the release 1.2 commit for release 1.1's own layouts). The
release run commit is the one the release run built; the release commit
adds only its records and documents, and carries the tag where the clone
has it.

| Release | Content | Release run commit | Release commit (tag) | Record |
|---|---|---|---|---|
| 1.0 | first full sign-off of both levels, both open on DRC rows | `ba27cfe` | `ed348a0` | release-1.0 |
| 1.1 | slice signed off, top open on its `tool:` DRC rows | `703b50e` | `f3e1bc6` (v1.1) | release-1.1 |
| 1.2 | narrow-window gather rate, functional ECO of the slice | `c349522` | `ecae709` (v1.2) | release-1.2 |
| 1.3 | cross-word packing in the readers, re-implemented | `70141f9` | `5b179f4` (v1.3) | release-1.3 |
| 1.4 | power and cell recovery at equal function | `fbaf04e` | `55d24ec` (v1.4) | release-1.4 |
| 1.5 | spare cells and metal-programmable revision | `0c31289` | `ad41eab` (v1.5) | release-1.5 |
| 1.6 | counter wrap flag at new base layers of the top (after the metal-only study, record eco-1.6-study) | `f9d54b6` | `e0f9aba` (v1.6) | release-1.6 |

The sign-off's lock item of an older release compares it with the current
lock, whose bench is release 1.6's (`ID` 0x4353_5202 and the `WRAPPED`
monitor), so it fails on every release before 1.6 while every other check
runs as it did. Releases 1.0 to 1.5 were not
rebuilt for release 1.6, apart from release 1.5's slice, which release 1.6
builds unchanged.

## Rebuilding the ECO start

A metal-only ECO starts from the released routed databases, `6_final.def`,
`6_final.gds` and `6_final.odb` of `csr_slice` and `csr_indexer`. `build/`
is not kept with a release, so rebuild them from the release run commit in
a fresh clone, with `build` linked to an empty folder and the release's
thread count:

```
git clone REPOSITORY cheraw-eco && cd cheraw-eco
git checkout f9d54b6
mkdir -p /scratch/cheraw-eco && ln -s /scratch/cheraw-eco build
make slice-gds top-gds THREADS=8
make eco-start
```

This took about eight minutes on 8 threads (repeat build of record
release-1.6). `make eco-start` compares the four files with the digests of
record release-1.6 in `eco/start.digests` and stops on any difference; the
slice's two digests there equal release 1.5's. Check out a later commit for
the ECO itself: its flow (`make eco-patch eco-route eco-final eco-gds
eco-compare`) reads the start from `build/`. Commit `f9d54b6` builds a slice
GDS wrongly only when the slice GDS is rebuilt as a prerequisite of the
top's; build `slice-gds` first, as above, or use a later commit (record
release-1.6, section Development runs). The builds were shown equal only at
`THREADS=8` and with the tool versions of `tools/README.rst`, KLayout's
Python module included.

## Targets and results

Every figure below comes from the release run of commit `f9d54b6` (`make
signoff SIGNOFF_FLAGS=--record`, with the slice's `--release` run beside it
in its own output folder) unless the run column says otherwise.
`runs/signoff.csv` holds the recorded sign-off figures, and `runs/runs.rst`
the table of runs. Release 1.5's figures are in its record.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice timing, SS 0.63 V 100 C, 5% OCV, extracted | 709.2 ps, hold at SS and FF | setup +26.5 ps at SS; hold +28.9 ps at SS and +12.0 ps at FF, in func and shift (release 1.5's slice) | slice sign-off |
| Top timing, same corners, slices by their Liberty | 709.2 ps; release 1.6: margins above +10 ps in release 1.5 stay at +10 ps or more, top setup at least +4.5 ps | setup +6.7 ps at SS (`req_desc[31]`, func); hold +43.4 ps at SS and +13.2 ps at FF (func), +44.1 and +15.1 ps (shift) | top sign-off |
| Flat timing across both levels, each slice's SPEF by path | every path and slice port; release 1.6: func setup at least +6.1 ps, hold at FF +6.2 (func) and +6.6 ps (shift), each port group at least the smaller of its release 1.5 margin less 2 ps and 15 ps | func setup +16.4 ps at SS (`req_desc[31]`); hold +29.6 ps (SS) and +8.2 ps (FF) in func, +8.4 ps (FF) in shift; the closest port groups `in_*` setup 24.8 ps, `out_*` setup 20.9 ps and hold 16.0 ps, `req_*` setup 46.2 ps (record release-1.6 lists all seven) | `make check-flat` |
| Release 1.6 wrap flag paths | at least +10 ps setup at SS and hold at FF, in both modes, the counters too | the seventeen flops: D +56.7 / +47.6 ps, SI hold +24.5 ps, Q +350.9 / +23.4 ps; counters +41.6 / +39.2 ps; each flop on an ungated `clk` leaf, 613.4 to 616.7 ps at SS | both modes of the top sign-off, read by script (record release-1.6) |
| Insertion through both levels, SS, late derate | matched to 646 ps `clk` and 765 ps `axi_clk`: every sink in the 120 ps below, port means within 60 ps | `clk` sinks 564.0 to 633.2 ps, `axi_clk` sinks 731.0 to 746.6 ps, spare flops included; port means: ingest 602.0, request 608.7, gather 606.9, AXI 733.4 ps; skew 69.2 ps at SS and 55.3 ps at FF over 62,379 sinks | `make check-clock` |
| Gather throughput, 50%-dense three-row windows | at least 2.85 entries per reader-cycle, on the main figure and on 64-column windows | 3.227 on 128-column windows; 2.929 on 64-column windows at random starts | bench `+test=workload`, both sign-offs |
| Request to first entry, no contention | at most 17 cycles | 17 | bench `+test=latency`, both sign-offs |
| Slice outline | 63% starting utilization, at most 31,137 um2 | 167.616 x 185.76 um, 31,136 um2 | slice sign-off, `make slice-check-floorplan` |
| Static IR drop, slice share | 1.5% per rail | VDD 0.88%, VSS 0.94% | slice sign-off |
| Static IR drop, top share | 1.5% per rail | VDD 0.92%, VSS 1.17% | top sign-off |
| Power, sustained workload, TT | (reported) | slice 108.2 mW; top 462.3 mW with the four slices | both sign-offs |
| Standard-cell power, design (release 1.6 target) | within 1% of release 1.5's 126.59 mW | 126.27 mW, 0.25% below (slice 24.18 mW each, top 29.57 mW); the seventeen new flops 0.029 mW | `make power-breakdown` on both sign-offs |
| Spare cells | every placed cell within 20 um (slice) or 30 um (top) of a group, 1 to 2% of the placed cell area | slice 67 groups, 871 cells, 1.21%, farthest cell 18.6 um; top 64 groups, 832 cells, 1.31%, farthest 28.1 um; FIXED, dont_touch, tied in group, flops on clock leaves and in no chain | `make slice-check-floorplan top-check-floorplan` |
| Revision cells | `ID[7:0]` from eight revision cells, not folded | revision 0x02: bit 1 on its TIEHI, the others on their TIELO, each bit traced from its cell to `rdata_q[k]` in the synthesized and final netlists | `make check-revision`, `make top-check-floorplan` |
| Repeatability of the routed layouts | identical DEF and GDS from a second build; the slice's equal to release 1.5's | identical sha256 of both levels' `6_final.def` and `6_final.gds` in a fresh clone of `f9d54b6` at 8 threads; the slice's equal record release-1.5's | `make layout-digests`, record release-1.6 |
| Release 1.6 unit bench and proof | real wraps at full width, the four NONZERO counters in CI and all sixteen once outside it; every term shown to set the flag; bad designs caught | PASS: four real wraps in 95 s; the proof over the terms and the flag, 16 of 16 covers; 13 of 13 bad designs caught; all sixteen counters wrapped for real outside CI, PASS in 7,272 s (record release-1.6) | `make flag-unit-bench flag-proof flag-selftest`, and `FLAG_WRAP=all` |
| Metal-only ECO flow on release 1.6's start | unchanged nets identical on every layer, rerouted nets equal to the patch's, M6 and above unchanged | function-neutral trial: 3 of 3 nets rerouted, 52,991 identical, masks V1, M2, V2, M3; frozen 14 of 14; trial netlist equivalent to `rtl/` | `make eco-start eco-trial eco-trial-equiv`, record release-1.6 |
| Coverage, lines and branches | the sign-off's bars | slice 100% and 100%; top 100% and 100% | both sign-offs |
| Mutants caught | the sign-off's bars | slice 30 of 30 and 19 of 20 (control); top 28 of 30 and 17 of 20, one of them in the flag's logic and caught | both sign-offs |
| DRC | no rule beyond a stock block's | slice clean, memories as black boxes; top M4.W.3 11,252 and M4.S.2 60 markers, all on memory pins inside the slices (a limit of the sign-off command, see Open) | both sign-offs, `make check-memory-markers` |
| LVS | clean | slice and top clean | both sign-offs |
| SLVT share | at most 32% of cells | slice 14.6%, top 6.4%, design 13.0% | `make check-slvt` |
| Top outline | about 1.1:1 | 457.38 x 415.8 um, 1.100 | top flow |
| Cells as placed | about 304,000 | 270,691 as placed (89.0%), 266,375 without the 4,316 spares: slice 54,855 each, top 51,271, with taps, decap and fill left out; 208,787 synthesized | `make cell-count` |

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
| `make ci` | The test command, 27 min 2 s and 17 of 17 steps passed in a clean-clone trial of commit `e0f9aba`: sign-off's lock, design, bench, coverage and mutant checks of both levels, the merge bench, the register block's unit bench with four real wraps and the wrap flag's proof, in the background; both flows to routing with the flow gate, the early sign-off of each placed layout, the floorplan and scan target check with the spare cells, the equivalence of each level's final netlist with its RTL; the scan shift, four-state, revision, SLVT and added-cell checks, and the bad-input tests of the project's own checks |
| `make bench` | The twelve runs of the locked bench on the RTL, in the simulator |
| `make merge-bench`, `make merge-bench-mutants` | The eleven cases of the readers' merge bench, and every case on 26 broken copies of the RTL |
| `make gather-rates` | The workload run at 32 to 128 columns and at three seeds on 64-column windows |
| `make signoff` | Both levels from the RTL to GDS, `signoff run` on each, the hand-off views, then the project's own checks, the flag's unit bench, its bad designs and its proof; `SIGNOFF_FLAGS=--record` records the figures |
| `make slice-final top-final`, `make check-flat check-clock`, `make handoff handoff-check`, `make cell-count`, `make added-cells`, `make power-breakdown`, `make pin-order` | The steps of `make signoff` one at a time |
| `make check-revision`, `make slice-check-floorplan top-check-floorplan`, `make layout-digests` | The revision cells in the netlists, the spare cells read from the last database of each level, and the digests of the routed layouts |
| `make flag-unit-bench`, `make flag-proof`, `make flag-selftest`, `make top-flag-image` | The register block's unit bench (`FLAG_WRAP=all` wraps all sixteen counters, about 80 minutes), the wrap flag's proof, the bench and proof on thirteen bad designs, and the picture of the AXI corner with the flag's flops |
| `make eco-start` | The ECO start's digest comparison with `eco/start.digests` (release 1.6) |
| `make eco-patch eco-route eco-final eco-gds eco-compare` | The metal-only ECO flow from `eco/connections.tsv` (`ECO_TABLE=FILE` for another table, `ECO_RTL_DIR`, `ECO_DESIGN` and `ECO_SYNTH` for an ECO that changes function); `make eco-trial eco-trial-equiv` runs it on the function-neutral trial table |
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

- Release 1.6's counter wrap flag is in `rtl/` and the bench: a registered
  wrap term in each event counter, the flag in the register block one `clk`
  cycle later, `STATUS[2]` and revision 0x02. The interface document gives
  the read delay by edge and a clear against a wrap at the same edge and
  the edge after. The lock holds the bench in its release 1.6 form and
  passes, and the bench gives 3.227, 2.929 and 17.
- The register block's unit bench wraps counters for real at full width
  (four in CI, all sixteen once outside it), the proof shows each of the
  sixteen terms setting the flag, and thirteen bad designs are caught. The
  four-state runs show the flag and the terms known from reset, and the one
  drawn mutant in the flag's logic was caught.
- The top is re-implemented around release 1.5's slice, which builds to
  release 1.5's digests and signs off with `--release` as before. Every
  margin above +10 ps in release 1.5 stays at +10 ps or more, at the top and
  in flat timing; the margins under +10 ps stay positive and within 2 ps of
  release 1.5's or better: top setup +6.7 ps (+6.5), flat func setup
  +16.4 ps (+8.1), flat hold at FF +8.2 and +8.4 ps (+8.2 and +8.6). Every
  slice port group keeps at least the smaller of its release 1.5 margin less
  2 ps and 15 ps; `in_*`, open in release 1.5 at 7.0 ps, keeps 24.8 ps. The
  flag's paths keep at least +23.4 ps.
- The clock windows, skew, IR shares, SLVT share, spare reach and share and
  both outlines hold. Standard-cell power is 0.25% below release 1.5's.
- A second build of the release commit in a fresh clone gave the same DEF
  and GDS at both levels, and `eco/start.digests` holds them.
- The metal-only ECO flow is kept for later changes, its start moved to
  release 1.6, and its function-neutral trial passed on that start (record
  release-1.6). The patched copies that carried the flag while it was
  studied as an ECO are retired.
- Both levels hold spare groups for metal-only fixes, placed after the
  macros and before global placement, FIXED and dont_touch, each tied to its
  own TIEHI and TIELO, and each flop a sink of its nearest clock leaf and in
  no scan chain (design plan, section Release 1.5 spare cells and revision;
  integration notes, section Spare cells and revision). The floorplan and
  scan target check holds them in CI, read from the database, and fails on
  a database with a group removed.
- `ID[7:0]` comes from eight revision cells at the AXI corner, and
  `make check-revision` traces each bit from its cell in the netlists.

## Open

- The top is not signed off. Its DRC rows are M4.W.3 (11,252) and M4.S.2
  (60) markers: the sign-off command takes black boxes only from the top's
  own instances, so the memories inside the slices have no pin shapes at
  the top, and the slice's via enclosures and wire ends on their M4 pins
  stand alone. They were tried again with the current command in the
  release 1.6 run and stand. These are `tool:` rows in `signoff/pending`,
  with `make check-memory-markers` standing in (all 11,312 markers on memory
  pins). Chip assembly must merge the memories' own layouts into their
  empty cells (integration notes, section Memory layouts).
- Standard-cell power stays 4.3% below release 1.3's 131.91 mW, short of
  release 1.4's 10% target (record release-1.4, section Missed or open).
- The sign-off runs still count their mutant survivors: slice 108 and top
  8, 15, 94 and 105 are proved equivalent outside the sign-off (`make
  mutant-equiv`, `make formal-mutants`; top 8 only with `test_mode` low, as
  the interface specifies it in operation), and top 96, a reader that never
  merges, is caught by the merge bench but not by the locked bench, which
  sums the rate over all readers. The formal proofs are not part of CI
  (record mutant-proofs).
- Thin margins: top setup +6.7 ps at SS on the request inputs, and flat
  hold at FF +8.2 ps on them, whose window between setup and hold rests on
  SLVT logic and padding and two ECOs at the input ports. The `out_*` hold
  at FF keeps 16.0 ps, 1 ps above its floor.
- The slices' output hold pads at the top are 342 delay cells (723 in
  release 1.5, 117 in release 1.4), because the release 1.5 slice view has
  a wider register window (70 ps at the top's pin slew, against 56), whose
  midpoint the top takes as the slices' mean register.
- The flag's logic rests on the unit bench, its proof and their bad
  designs, which the sign-off does not run; the top bench never wraps a
  counter. In CI the twelve stall counters' wrap terms rest on the proof.
- The flag takes a clear only while the divider's `restart_hold` is low.
  No clear can be pending then, so this changes no function, but a mutant
  that drops the term would survive every bench; it was not drawn in this
  release.
- The layouts repeat only at `THREADS=8`; no other count was tried.
- Windows of 48 and 32 columns stay below 2.85 (2.733 and 2.365 in the
  simulator). The free read slot after a row's last read (R16) costs about
  0.13 at 32 columns.
- The top's equivalence proof in CI runs with the checker's pulse and
  crossing guards off, because the top has two clocks (tools/README.rst).
- First-entry latency has no spare cycle: 17 against the limit of 17.
