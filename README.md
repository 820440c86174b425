# Cheraw-CSR

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
takes 32 dense INT8 activations per cycle on each of four ingest lanes, drops
the zeros, stores each channel row in compressed form, and serves windows of
those rows to the sparse-convolution PE array as 16-entry beats. It is built
in ASAP7 at a 1.41 GHz core clock as the top level `csr_indexer` (457.38 x
415.8 um) around four copies of the hardened partition `csr_slice` (167.616 x
185.76 um, 8 value banks and 4 pointer banks each).

![Top level after routing, the four slices as abstracts](runs/csr_indexer/layout.png)

**Status: release 1.5 is the current release. The slice is signed off; the
top is open on its two `tool:` DRC rows alone. Release 1.6, a counter wrap
flag (`STATUS[2]`, revision 0x02) as a metal-only ECO of the top, was not
made:** no patch built from release 1.5's spares gives the flag's function
at the timing target, because each counter's incrementer is the latest
input of its bit 31 and the spare groups near the counters hold too few
complex gates (best design -77.2 ps before wires against +10 ps, record
`runs/records/eco-1.6-study.rst`). The RTL and bench changes stand as
patches in `eco/`, pass the sign-off's function group through
`signoff/csr_indexer_eco.toml`, and the ECO flow runs on the release 1.5
top as a function-neutral trial. Release 1.5 adds spare cells to both levels
for metal-only fixes, and takes the revision bits of `ID[7:0]` from eight
revision cells. Each level holds spare groups of 13 RVT cells (inverters,
NAND2, NOR2, AOI22, OAI22, XOR2, a BUFx8, a scan flop and both tie levels):
67 in each slice and 64 at the top. In release 1.5's release run (commit
`0c31289`, record `runs/records/release-1.5.rst`) the slice gives SIGNOFF
PASS, and PASS with `--release`. The top gives SIGNOFF OPEN on its DRC rows
M4.W.3 and M4.S.2, which are limits of the sign-off command (rows marked
`tool:` in `signoff/pending`, with `make check-memory-markers` standing in),
and passes every other check.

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
| 1.6 | counter wrap flag as a metal-only ECO: not made | none | none | eco-1.6-study |

The sign-off's lock item of an older release compares it with the current
lock, whose bench files are newer than releases 1.1 and 1.2, so it fails
there while every other check runs as it did. Releases 1.0 to 1.4 were not
rebuilt for release 1.6.

## Rebuilding the ECO start

A metal-only ECO starts from the released routed databases, `6_final.def`,
`6_final.gds` and `6_final.odb` of `csr_slice` and `csr_indexer`. `build/`
is not kept with a release, so rebuild them from the tag in a fresh clone,
with `build` linked to an empty folder and the release's thread count:

```
git clone REPOSITORY cheraw-eco && cd cheraw-eco
git checkout ad41eab
mkdir -p /scratch/cheraw-eco && ln -s /scratch/cheraw-eco build
make slice-gds top-gds THREADS=8
```

This takes about seven minutes on 8 threads. Save the digests of record
release-1.5 in a file and run `make layout-digests DIGESTS=FILE`, which
prints PASS when every file matches; `make layout-digests` alone prints the
four digests. The builds were shown equal only at `THREADS=8` and with the
tool versions of `tools/README.rst`, KLayout's Python module included.

## Targets and results

Every figure below comes from the release run of commit `0c31289` (`make
signoff SIGNOFF_FLAGS=--record`, with the slice's `--release` run beside it
in its own output folder) unless the run column says otherwise.
`runs/signoff.csv` holds the recorded sign-off figures, and `runs/runs.rst`
the table of runs. Release 1.4's figures are in its record.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice timing, SS 0.63 V 100 C, 5% OCV, extracted | 709.2 ps, hold at SS and FF | setup +26.5 ps at SS; hold +28.9 ps at SS and +12.0 ps at FF, in func and shift | slice sign-off |
| Top timing, same corners, slices by their Liberty | 709.2 ps | setup +6.5 ps at SS (`req_desc[32]`, func); hold +42.1 ps at SS and +12.3 ps at FF (func), +41.9 and +10.8 ps (shift) | top sign-off |
| Flat timing across both levels, each slice's SPEF by path | every path and slice port | func setup +8.1 ps at SS (`req_desc[32]`); hold +29.6 ps (SS) and +8.2 ps (FF) in func, +8.6 ps (FF) in shift; every slice port group inside its budget, the closest `in_*` setup by 7.0 ps, `req_*` setup by 26.1 ps, `out_*` setup by 37.6 ps and `out_*` hold by 18.5 ps | `make check-flat` |
| Insertion through both levels, SS, late derate | matched to 646 ps `clk` and 765 ps `axi_clk`: every sink in the 120 ps below, port means within 60 ps | `clk` sinks 563.2 to 633.0 ps, `axi_clk` sinks 728.4 to 741.2 ps, spare flops included; port means: ingest 604.6, request 600.2, gather 600.8, AXI 731.5 ps; skew 69.8 ps at SS and 54.9 ps at FF over 62,362 sinks; slice register window 46.3 ps against its 60 ps share (63 ps with the late derate) | `make check-clock` |
| Gather throughput, 50%-dense three-row windows | at least 2.85 entries per reader-cycle, on the main figure and on 64-column windows | 3.227 on 128-column windows; 2.929 on 64-column windows at random starts (as release 1.4) | bench `+test=workload`, both sign-offs |
| Request to first entry, no contention | at most 17 cycles | 17 | bench `+test=latency`, both sign-offs |
| Slice outline | 63% starting utilization, at most 31,137 um2 | 167.616 x 185.76 um, 31,136 um2, as release 1.4 | slice sign-off, `make slice-check-floorplan` |
| Static IR drop, slice share | 1.5% per rail | VDD 0.88%, VSS 0.94% | slice sign-off |
| Static IR drop, top share | 1.5% per rail | VDD 0.92%, VSS 1.17% | top sign-off |
| Power, sustained workload, TT | (reported) | slice 108.2 mW; top 462.6 mW with the four slices | both sign-offs |
| Standard-cell power, design (release 1.5 target) | within 1% of release 1.4's 125.75 mW | 126.59 mW, 0.67% over (slice 24.18 mW each, top 29.88 mW; spare cells 0.22 mW) | `make power-breakdown` on both sign-offs |
| Spare cells (release 1.5 target) | every placed cell within 20 um (slice) or 30 um (top) of a group, 1 to 2% of the placed cell area | slice 67 groups, 871 cells, 1.21%, farthest cell 18.6 um; top 64 groups, 832 cells, 1.29%, farthest 28.5 um; FIXED, dont_touch, tied in group, flops on clock leaves and in no chain | `make slice-check-floorplan top-check-floorplan` |
| Revision cells (release 1.5 target) | `ID[7:0]` from eight revision cells, not folded | eight TIEHI and TIELO pairs, FIXED and dont_touch; each bit traced from its cell to `rdata_q[k]` in the synthesized and final netlists | `make check-revision`, `make top-check-floorplan` |
| Repeatability of the routed layouts (release 1.5 target) | identical DEF and GDS from a second build | identical sha256 of both levels' `6_final.def` and `6_final.gds` in a fresh clone of `0c31289` at 8 threads | `make layout-digests`, record release-1.5 |
| Release 1.6 wrap flag, each patch path (release 1.6 target) | at least +10 ps setup at SS and hold at FF, in metal on release 1.5's base | not made: best design -77.2 ps setup before wires, none fits the spares within 30 um (4 OAI22 in reach, 8 needed) | `make eco-budget`, record eco-1.6-study |
| Release 1.6 function, patched copies (release 1.6 target) | the sign-off's function group on the patched RTL and bench | lock, design, bench, coverage and mutants PASS: 3.227, 2.929, 17; lines 99.8%, branches 99.7%; mutants 28 of 30 and 17 of 20 | `make eco-function` on the tree of commit `faacad7`, and CI's trials of `faacad7` (all five checks) and `04a48b5` (without mutants) |
| Release 1.6 unit bench and proof (release 1.6 target) | real wraps, every wrap term shown | PASS: real wraps of the four NONZERO counters (89 s); the flag's proof over all sixteen terms and 16 of 16 covers; 9 of 9 bad designs caught; all sixteen counters wrapped for real once outside CI (76 min) | `make eco-unit-bench eco-wrap-proof eco-unit-bench-selftest` on the tree of commit `faacad7`; the first two also in its CI trial |
| Metal-only ECO flow (release 1.6 target) | unchanged nets identical on every layer, rerouted nets equal to the patch's, M6 and above unchanged | function-neutral trial: 3 of 3 nets rerouted, 54,213 identical, masks V1, M2, V2, M3; frozen 14 of 14; proof equal to the release 1.5 RTL | `make eco-trial eco-trial-equiv`, record eco-1.6-study |
| Coverage, lines and branches | the sign-off's bars | slice 100% and 100%; top 100% and 100% | both sign-offs |
| Mutants caught | the sign-off's bars | slice 30 of 30 and 19 of 20 (control); top 28 of 30 and 17 of 20 | both sign-offs |
| DRC | no rule beyond a stock block's | slice clean, memories as black boxes; top M4.W.3 11,252 and M4.S.2 60 markers, all on memory pins inside the slices (a limit of the sign-off command, see Open) | both sign-offs, `make check-memory-markers` |
| LVS | clean | slice and top clean | both sign-offs |
| SLVT share | at most 32% of cells | slice 14.6%, top 6.7%, design 13.1% | `make check-slvt` |
| Top outline | about 1.1:1 | 457.38 x 415.8 um, 1.100 | top flow |
| Cells as placed | about 304,000 | 271,902 as placed (89.4%), 267,586 without the 4,316 spares (88.0%): slice 54,855 each, top 52,482, with taps, decap and fill left out; 208,647 synthesized | `make cell-count` |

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
| `make ci` | The test command, 29 min 16 s and 23 of 23 steps passed in a clean-clone trial of commit `04a48b5`: sign-off's lock, design, bench, coverage and mutant checks of both levels, the merge bench, release 1.6's unit bench, the flag's proof and the patched design's lock, design, bench and coverage through the ECO configuration, in the background; both flows to routing with the flow gate, the early sign-off of each placed layout, the floorplan and scan target check with the spare cells, the equivalence of each level's final netlist with its RTL; the start's GDS and digest comparison, the ECO flow's function-neutral trial with its comparison, bad input and proof; the scan shift, four-state, SLVT and added-cell checks, and the bad-input tests of the project's own checks |
| `make bench` | The twelve runs of the locked bench on the RTL, in the simulator |
| `make merge-bench`, `make merge-bench-mutants` | The eleven cases of the readers' merge bench, and every case on 26 broken copies of the RTL |
| `make gather-rates` | The workload run at 32 to 128 columns and at three seeds on 64-column windows |
| `make signoff` | Both levels from the RTL to GDS, `signoff run` on each, the hand-off views, then the project's own checks, release 1.6's function group, unit bench, proof, ECO flow trial and patch budget; `SIGNOFF_FLAGS=--record` records the figures |
| `make slice-final top-final`, `make check-flat check-clock`, `make handoff handoff-check`, `make cell-count`, `make added-cells`, `make power-breakdown`, `make pin-order` | The steps of `make signoff` one at a time |
| `make check-revision`, `make slice-check-floorplan top-check-floorplan`, `make layout-digests` | The revision cells in the netlists, the spare cells read from the last database of each level, and the digests of the routed layouts |
| `make eco-sources`, `make eco-function` | The RTL and bench of release 1.6 as patched copies in `build/eco/src`, and the sign-off's function group on them through `signoff/csr_indexer_eco.toml` |
| `make eco-unit-bench`, `make eco-wrap-proof`, `make eco-unit-bench-selftest` | The register block's unit bench (`ECO_WRAP=all` wraps all sixteen counters, about 80 minutes), the flag's proof, and the bench and proof on nine bad designs |
| `make eco-start`, `make eco-nets eco-budget` | The start's digest comparison with release 1.5's, and the study of the flag's patch (fails on its listed miss) |
| `make eco-patch eco-route eco-final eco-gds eco-compare` | The metal-only ECO flow from `eco/connections.tsv` (`ECO_TABLE=FILE` for another table); `make eco-trial eco-trial-equiv` runs it on the function-neutral trial table |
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

- Release 1.6's change is kept as patches in `eco/`, applied to copies by
  `make eco-sources`, so `rtl/`, the bench and the flows still build release
  1.5 and the lock passes. The patched design passes the sign-off's function
  group through its own configuration, the register block's unit bench
  drives real wraps, and a proof shows each of the sixteen wrap terms
  setting the flag.
- The ECO start is rebuilt from this checkout and compared with release
  1.5's digests. The metal-only ECO flow routes only the patch's nets, on M2
  to M5, with every other net held, and its comparison with the start fails
  on any foreign change (function-neutral trial, record eco-1.6-study).
- The study of the flag's patch counted the spares in reach, traced every
  spare flop's clock and budgeted three designs before any wire was drawn.
- Both levels hold spare groups for metal-only fixes, placed after the
  macros and before global placement, FIXED and dont_touch, each tied to its
  own TIEHI and TIELO, and each flop a sink of its nearest clock leaf and in
  no scan chain (design plan, section Release 1.5 spare cells and revision;
  integration notes, section Spare cells and revision). The placed trial of
  each level drew no sign-off entry for the spares or the revision cells
  (record spares-trial-1.5). The floorplan and scan target check holds them
  in CI, read from the database, and fails on a database with a group
  removed.
- `ID[7:0]` comes from eight revision cells at the AXI corner, and
  `make check-revision` traces each bit from its cell in the netlists.
- Both levels are re-implemented from the RTL. Every setup and hold margin
  above +10 ps in release 1.4 stays at +10 ps or more, at each level and in
  flat timing. The margins under +10 ps stay positive and within 2 ps of
  release 1.4's or better: top setup +6.5 ps (+4.2), flat func setup
  +8.1 ps (+9.6), flat hold at FF +8.2 and +8.6 ps (+6.7 and +7.5).
- The clock windows, IR shares, SLVT share and both outlines hold, spare
  flops included. Standard-cell power is 0.67% over release 1.4's, inside
  the 1% allowance.
- The slice gives SIGNOFF PASS and `--release` PASS; the top is open on its
  `tool:` DRC rows alone, restated with this run's counts.
- A second build of the release commit in a fresh clone gave the same DEF
  and GDS at both levels (section Rebuilding the ECO start).
- The bench gives release 1.4's figures, 3.227, 2.929 and 17.
- Releases 1.1 to 1.4 build from their tags.

## Open

- Release 1.6's wrap flag is not made. No patch from release 1.5's spares
  reaches zero slack: each counter's incrementer, not its enable and clear,
  is the latest input of bit 31, the flag must OR sixteen such signals in
  the same cycle, and the groups within 30 um of the counters hold 4 of the
  8 OAI22 that the smallest design needs (best -77.2 ps before wires,
  `eco-budget` in `signoff/pending`). The flag needs new base layers or a
  later base with a denser spare grid at the AXI corner. `ID` reads
  0x4353_5201, and the patch, its routing on the real nets, the ECO's
  sign-off, its scan stitch and its flat timing were not run.
- No mutant of the sign-off's draw fell in the flag's logic, and the top
  bench never wraps a counter, so the flag's logic rests on the unit bench,
  its proof and their nine bad designs, which the sign-off does not run. In
  CI the twelve stall counters' wrap terms rest on the proof.
- The `in_*` port group of the slices keeps 7.0 ps inside its budget in flat
  timing (`u_slice3/in_data[62]`), against the smaller of release 1.4's
  13.6 ps and 15 ps. The spine's last driver there drives a long wire into
  the slice, which the top's own timing reads about 16 ps lighter than flat
  timing. Sizing the spine paths within 20 and then 25 ps of their budgets
  raised it from 3.8 ps, and the slice's six-level tree from a worse start
  (record release-1.5, section Missed or open).
- Standard-cell power stays 4.0% below release 1.3's 131.91 mW, short of
  release 1.4's 10% target (record release-1.4, section Missed or open).
- The top is not signed off. Its DRC rows are M4.W.3 (11,252) and M4.S.2
  (60) markers: the sign-off command takes black boxes only from the top's
  own instances, so the memories inside the slices have no pin shapes at
  the top, and the slice's via enclosures and wire ends on their M4 pins
  stand alone. They were tried again with the current command in the
  release run and stand. These are `tool:` rows in `signoff/pending`, with
  `make check-memory-markers` standing in (all 11,312 markers on memory
  pins). Chip assembly must merge the memories' own layouts into their
  empty cells (integration notes, section Memory layouts).
- The sign-off runs still count their mutant survivors: slice 108 and top
  8, 15, 94 and 105 are proved equivalent outside the sign-off (`make
  mutant-equiv`, `make formal-mutants`; top 8 only with `test_mode` low, as
  the interface specifies it in operation), and top 96, a reader that never
  merges, is caught by the merge bench but not by the locked bench, which
  sums the rate over all readers. The formal proofs are not part of CI
  (record mutant-proofs).
- Thin margins: top setup +6.5 ps at SS on the request inputs, and flat
  hold at FF +8.2 ps on them, whose window between setup and hold rests on
  SLVT padding and a hold ECO.
- The slices' output hold pads at the top rose from 117 to 723 delay cells,
  because the release 1.5 slice view has a wider register window (70 ps at
  the top's pin slew, against 56), whose midpoint the top takes as the
  slices' mean register.
- CI leaves the patched design's mutants to `make signoff`: with them, a
  clean-clone trial of `faacad7` took 33 min 36 s (23 of 23 steps), over
  the 30-minute aim, because the third function group slowed the flows
  beside it. Without them, the trial of `04a48b5` took 29 min 16 s.
- The layouts repeat only at `THREADS=8`; no other count was tried.
- Windows of 48 and 32 columns stay below 2.85 (2.733 and 2.365 in the
  simulator). The free read slot after a row's last read (R16) costs about
  0.13 at 32 columns.
- The top's equivalence proof in CI runs with the checker's pulse and
  crossing guards off, because the top has two clocks (tools/README.rst).
- First-entry latency has no spare cycle: 17 against the limit of 17.
