# Cheraw-CSR

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
takes 32 dense INT8 activations per cycle on each of four ingest lanes, drops
the zeros, stores each channel row in compressed form, and serves windows of
those rows to the sparse-convolution PE array as 16-entry beats. It is built
in ASAP7 at a 1.41 GHz core clock as the top level `csr_indexer` (457.38 x
415.8 um) around four copies of the hardened partition `csr_slice` (167.616 x
185.76 um, 8 value banks and 4 pointer banks each).

![Top level after routing, the four slices as abstracts](runs/csr_indexer/layout.png)

**Status: release 1.7 is the current release. The slice is signed off; the
top is open on its two `tool:` DRC rows alone, and flat timing misses one
request input by a few ps (see Open).** Release 1.7 mends two
release-ordering faults in the slice: a request that named a ring index
freed by the request just before it read the released row, and requests
taken back to back whose releases mixed 0, 1 and 2 freed the wrong number
of rows. The dispatcher now counts the releases still pending ahead of each
request, and the packer takes a request only with a release slot free for
it. Every top port is now timed against the neighbours' registers, clocked
at the PE array's 646 ps (`clk`) and 765 ps (`axi_clk`) at SS, instead of
against the block's own reference register some 25 to 45 ps earlier. To
close the request inputs again the tree stands as late as the 646 ps
insertion allows, the north request register is a capture station whose
entries load from the port alone, and the flow balances each request
register's setup against its hold (record
`runs/records/top-neighbour-port-timing.rst`). Both levels are
re-implemented from the RTL. In release 1.7's release run (commit
`e4005a4`, record `runs/records/release-1.7.rst`) the slice gives SIGNOFF
PASS, and PASS with `--release`. The top gives SIGNOFF OPEN on its DRC
rows M4.W.3 and M4.S.2, which are limits of the sign-off command (rows
marked `tool:` in `signoff/pending`, with `make check-memory-markers`
standing in), and passes every other check. Release 1.5 added spare cells
to both levels and eight revision cells for `ID[7:0]`, and release 1.6 the
counter wrap flag (`STATUS[2]`, revision 0x02).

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
| 1.7 | release-ordering mends in the slice, ports timed against the neighbours' clock, both levels re-implemented | `e4005a4` | `423a637` (v1.7) | release-1.7 |

The sign-off's lock item of an older release compares it with the current
lock, whose bench is release 1.7's (the `store_full` run with freed ring
indices named at once and bursts of releases), so it fails on every release
before 1.7, and release 1.6's bench fails that run, while every other check
runs as it did. Releases 1.0 to 1.6 were not rebuilt for release 1.7.

## The metal-only ECO flow

The metal-only ECO flow (`eco/`, `make eco-start eco-patch eco-route
eco-final eco-gds eco-compare`, `make eco-trial eco-trial-equiv`) starts from
release 1.6's routed databases: `eco/start.digests` holds their digests and
the trial table names release 1.6's nets. Release 1.7 re-implements both
levels, so the flow stays in the tree outside the build and CI, and runs at
commit `e0f9aba` (release 1.6) on that release's databases. Rebuild them
from release 1.6's release run commit in a fresh clone, with `build` linked
to an empty folder and the release's thread count:

```
git clone REPOSITORY cheraw-eco && cd cheraw-eco
git checkout f9d54b6
mkdir -p /scratch/cheraw-eco && ln -s /scratch/cheraw-eco build
make slice-gds top-gds THREADS=8
git checkout e0f9aba
make eco-start
```

This took about eight minutes on 8 threads (repeat build of record
release-1.6). `make eco-start` compares the four files with the digests of
record release-1.6 and stops on any difference. Commit `f9d54b6` builds a
slice GDS wrongly only when the slice GDS is rebuilt as a prerequisite of the
top's; build `slice-gds` first, as above (record release-1.6, section
Development runs). The builds were shown equal only at `THREADS=8` and with
the tool versions of `tools/README.rst`, KLayout's Python module included. A
metal-only change to release 1.7 would first need the flow's start and trial
table moved to release 1.7's databases, whose digests are in record
release-1.7.

## Targets and results

Every figure below comes from the release run of commit `e4005a4` (`make
signoff SIGNOFF_FLAGS=--record`, with the slice's `--release` run beside it
in its own output folder) unless the run column says otherwise.
`runs/signoff.csv` holds the recorded sign-off figures, and `runs/runs.rst`
the table of runs. Release 1.6's figures are in its record.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Release ordering (release 1.7) | a request naming a ring index that an earlier release frees waits for the ring's next pass; bursts of releases free exactly the rows named | the locked bench's `store_full` run, with freed indices named at once and bursts of releases, passes at both levels; the short runs `release_reuse` and `release_burst` failed on the unmended RTL | both sign-offs' bench items |
| Slice timing, SS 0.63 V 100 C, 5% OCV, extracted | 709.2 ps, hold at SS and FF | setup +24.4 ps at SS; hold +30.2 ps at SS and +11.8 ps at FF, in func and shift | slice sign-off |
| Port timing against the neighbours' clock (release 1.7) | every top port counted from the neighbours' registers at 646 ps (`clk`) and 765 ps (`axi_clk`) at SS, 498 and 570 ps at TT, 415 and 461 ps at FF | the neighbours clock 23.7 and 28.7 ps after the top's reference register at SS, 17.6 and 23.5 ps at TT, 11.6 and 18.5 ps at FF; every input's maximum delay and output's minimum delay count it | top sign-off, `func` |
| Top timing, same corners, slices by their Liberty | 709.2 ps, hold at SS and FF | setup +7.1 ps at SS (`req_desc[23]`, func); hold +29.6 ps at SS and +3.0 ps at FF (func), +32.3 and +3.9 ps (shift), both on `req_valid` | top sign-off |
| Flat timing across both levels, each slice's SPEF by path | every path and slice port | **missed**: func setup -2.7 ps at SS (`req_valid` into `u_slice_align.request_taken_q`, 5 ends), shift hold at FF -0.0 ps (`req_valid` into `u_request_register.skid_valid_q`); func hold +30.5 ps (SS) and +0.6 ps (FF); port groups inside their budgets, setup / FF hold: `in_*` 21.5 / 38.2, `out_*` 47.0 / 19.1, `req_*` 67.0 / 49.7, `evt_*` 89.6 / 35.9, `cfg_*` 68.4 / 59.7, `rst_*` 46.6 / 56.2 ps | `make check-flat` (see Open) |
| Insertion through both levels, SS, late derate | at most 646 ps `clk` and 765 ps `axi_clk` at every sink, the 120 ps below, port means within 60 ps | `clk` sinks 581.5 to 642.0 ps, `axi_clk` sinks 732.2 to 747.4 ps, spare flops included; port means: ingest 618.9, request 613.5, gather 611.6, AXI 736.0 ps; skew 60.5 ps at SS and 53.4 ps at FF over 62,680 sinks | `make check-clock` |
| Gather throughput, 50%-dense three-row windows | at least 2.85 entries per reader-cycle, on the main figure and on 64-column windows | 3.227 on 128-column windows; 2.929 on 64-column windows at random starts | bench `+test=workload`, both sign-offs |
| Request to first entry, no contention | at most 17 cycles | 17 | bench `+test=latency`, both sign-offs |
| Slice outline | 63% starting utilization, at most 31,137 um2 | 167.616 x 185.76 um, 31,136 um2 | slice sign-off, `make slice-check-floorplan` |
| Static IR drop, slice share | 1.5% per rail | VDD 1.02%, VSS 1.11% | slice sign-off |
| Static IR drop, top share | 1.5% per rail | VDD 0.92%, VSS 1.17% | top sign-off |
| Power, sustained workload, TT | (reported) | slice 108.2 mW; top 462.7 mW with the four slices | both sign-offs |
| Standard-cell power, design | (reported) | 126.57 mW (slice 24.18 mW each, top 29.85 mW), 0.23% above release 1.6's 126.27 mW and 4.1% below release 1.3's 131.91 mW | `make power-breakdown` on both sign-offs |
| Spare cells | every placed cell within 20 um (slice) or 30 um (top) of a group, 1 to 2% of the placed cell area | slice 67 groups, 871 cells, 1.20%, farthest cell 18.7 um; top 64 groups, 832 cells, 1.27%, farthest 28.1 um; FIXED, dont_touch, tied in group, flops on clock leaves and in no chain | `make slice-check-floorplan top-check-floorplan` |
| Revision cells | `ID[7:0]` from eight revision cells, not folded | revision 0x02: bit 1 on its TIEHI, the others on their TIELO, each bit traced from its cell to `rdata_q[k]` in the synthesized and final netlists | `make check-revision`, `make top-check-floorplan` |
| Repeatability of the routed layouts | identical DEF and GDS from a second build | identical sha256 of both levels' `6_final.def` and `6_final.gds` in a fresh clone of `e4005a4` at 8 threads (record release-1.7) | `make layout-digests` |
| Wrap flag unit bench and proof | real wraps at full width, every term shown to set the flag, bad designs caught | PASS: four real wraps in 66 s; the proof over the terms and the flag, 16 of 16 covers; 13 of 13 bad designs caught | `make flag-unit-bench flag-proof flag-selftest` |
| Coverage, lines and branches | the sign-off's bars | slice 100% and 100% (860 lines, 305 branches); top 100% and 100% (1,116 lines, 423 branches) | both sign-offs |
| Mutants caught | the sign-off's bars | slice 27 of 30 (2 proved equivalent by the sign-off) and 19 of 20 (control); top 28 of 30 and 17 of 20; survivors in record mutant-proofs | both sign-offs |
| DRC | no rule beyond a stock block's | slice clean, memories as black boxes; top M4.W.3 10,875 and M4.S.2 52 markers, all on memory pins inside the slices (a limit of the sign-off command, see Open) | both sign-offs, `make check-memory-markers` |
| LVS | clean | slice and top clean | both sign-offs |
| SLVT share | at most 32% of cells | slice 15.2%, top 9.6%, design 14.1% | `make check-slvt` |
| Top outline | about 1.1:1 | 457.38 x 415.8 um, 1.100 | top flow |
| Cells as placed | about 304,000 | 276,831 as placed (91.1%), 272,515 without the 4,316 spares: slice 55,895 each, top 53,251, with taps, decap and fill left out; 210,501 synthesized | `make cell-count` |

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
| `make ci` | The test command, 39 minutes and 17 of 17 steps passed in a clean-clone trial of commit `e4005a4` run beside the release run: sign-off's lock, design, bench, coverage and mutant checks of both levels, the merge bench, the register block's unit bench with four real wraps and the wrap flag's proof, in the background; the slice's flow to routing and the top's to its final stage, each with the flow gate, the early sign-off of each placed layout, the floorplan and scan target check with the spare cells, the equivalence of each level's final netlist with its RTL; the scan shift, four-state, revision, SLVT and added-cell checks, and the bad-input tests of the project's own checks |
| `make bench` | The twelve runs of the locked bench on the RTL, in the simulator |
| `make merge-bench`, `make merge-bench-mutants` | The eleven cases of the readers' merge bench, and every case on 26 broken copies of the RTL |
| `make gather-rates` | The workload run at 32 to 128 columns and at three seeds on 64-column windows |
| `make signoff` | Both levels from the RTL to GDS, `signoff run` on each, the hand-off views, then the project's own checks, the flag's unit bench, its bad designs and its proof; `SIGNOFF_FLAGS=--record` records the figures |
| `make slice-final top-final`, `make check-flat check-clock`, `make handoff handoff-check`, `make cell-count`, `make added-cells`, `make power-breakdown`, `make pin-order` | The steps of `make signoff` one at a time |
| `make check-revision`, `make slice-check-floorplan top-check-floorplan`, `make layout-digests` | The revision cells in the netlists, the spare cells read from the last database of each level, and the digests of the routed layouts |
| `make flag-unit-bench`, `make flag-proof`, `make flag-selftest`, `make top-flag-image` | The register block's unit bench (`FLAG_WRAP=all` wraps all sixteen counters, about 80 minutes), the wrap flag's proof, the bench and proof on thirteen bad designs, and the picture of the AXI corner with the flag's flops |
| `make eco-start` | The ECO start's digest comparison with `eco/start.digests` (release 1.6; run at commit `e0f9aba`, see The metal-only ECO flow) |
| `make eco-patch eco-route eco-final eco-gds eco-compare` | The metal-only ECO flow from `eco/connections.tsv` (`ECO_TABLE=FILE` for another table, `ECO_RTL_DIR`, `ECO_DESIGN` and `ECO_SYNTH` for an ECO that changes function); `make eco-trial eco-trial-equiv` runs it on the function-neutral trial table; both at commit `e0f9aba` on release 1.6's start |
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

- Release ordering in the slice: a request that names a ring index freed by
  an earlier request's release waits for the ring's next pass, also while
  that release waits in the packer's queue or is applied a row a cycle, and
  bursts of requests whose releases mix 0, 1 and 2 free exactly the rows
  named. The locked bench's `store_full` run covers both at both levels,
  and its pending rows are gone. Latency and the gather figures did not
  change (17, 3.227, 2.929; 2.733 and 2.365 at 48 and 32 columns). The
  interface document states the completeness rule, what counts as free,
  when a released row counts as free and when `req_ready` falls for
  releases.
- The formal harnesses follow the mend, and the slice's new mutant
  survivors are settled by proofs: two equivalent, two shown to change the
  outputs (record mutant-proofs).
- Every top port is timed against the neighbours' registers at 646 ps
  (`clk`) and 765 ps (`axi_clk`) at SS, with the TT and FF figures stated in
  the integration notes, and the top's sign-off passes them: setup +7.1 ps,
  hold +3.0 ps at FF.
- The tree stands as late as the 646 ps insertion allows (latest sink
  642.0 ps), and the clock windows, skew, IR shares, SLVT share, spare reach
  and share and both outlines hold.
- A second build of the release commit in a fresh clone gave the same DEF
  and GDS at both levels.
- The documents were brought in line with the design: the interface's
  port, register, reset and release rules, the integration notes' resets
  and clock, the plan and the clocking document's aims and port paths.
- Earlier releases' items stand closed: the counter wrap flag (release
  1.6), the spare groups and revision cells (release 1.5), with their
  checks in `make signoff` and CI.

## Open

- The top is not signed off. Its DRC rows are M4.W.3 and M4.S.2 markers
  (10,875 and 52): the sign-off command takes black boxes only from the top's
  own instances, so the memories inside the slices have no pin shapes at
  the top, and the slice's via enclosures and wire ends on their M4 pins
  stand alone. They were tried again with the current command in the
  release 1.7 run and stand. These are `tool:` rows in `signoff/pending`,
  with `make check-memory-markers` standing in. Chip assembly must merge
  the memories' own layouts into their empty cells (integration notes,
  section Memory layouts).
- Flat timing misses the request inputs by a few ps: func setup -2.7 ps
  on `req_valid` into `u_slice_align.request_taken_q` (five ends under
  zero) and shift hold -0.0 ps on `req_valid` into
  `u_request_register.skid_valid_q`. Timed against the neighbours' 646 ps,
  these inputs keep only some 10 to 35 ps of setup plus twice their hold,
  because both clocks carry the 5% derate with no common path and the
  insertion limit keeps the block's mean register about 25 ps before the
  neighbours. Flat timing reads the same paths 10 ps below the sign-off's
  setup and counts hold from the mean register of both levels, some 9 ps
  before the top's own. Three attempts missed before the release
  configuration (record top-neighbour-port-timing). The top's sign-off
  passes them at +7.1 and +3.0 ps. The flow gate's own extraction reads
  the top's setup -4.4 ps on the same layout and lists that item in
  `flow/gate_open.txt`.
- The hand-off read-back (`make handoff-check`) missed one of its 16
  items by 0.3 ps: the hand-off views read the top's worst shift setup at
  FF 2.3 ps away from the sign-off's figure (2,101.9 ps against 2,099.6 ps,
  whose path is an output, `u_slice1/scan_out[0]` to `scan_out[8]`), over
  the check's 2 ps. The item has about 2.1 ns of slack. `make signoff`
  stops at that step, so the release run's remaining own checks were run
  with the same command line on the same build (record release-1.7).
- Thin margins at the top: hold at FF +3.0 ps (func) and +3.9 ps (shift) on
  the request inputs, and setup +7.1 ps. Release 1.6's +13.2 and +15.1 ps
  of hold went into the request inputs' window.
- Standard-cell power stays below release 1.3's 131.91 mW by less than
  release 1.4's 10% target (record release-1.7, section Power and cells).
- Mutant survivors: the top's (record mutant-proofs) and the slice's four
  of this release, two of them proved equivalent and two shown to change
  the outputs by the prover, the second of which (a reader that never
  merges) the merge bench catches. The formal proofs are not part of CI.
- The flag's logic rests on the unit bench, its proof and their bad
  designs, which the sign-off does not run; the top bench never wraps a
  counter. In CI the twelve stall counters' wrap terms rest on the proof.
- The layouts repeat only at `THREADS=8`; no other count was tried.
- Windows of 48 and 32 columns stay below 2.85 (2.733 and 2.365 in the
  simulator). The free read slot after a row's last read (R16) costs about
  0.13 at 32 columns.
- The top's equivalence proof in CI runs with the checker's pulse and
  crossing guards off, because the top has two clocks (tools/README.rst).
- First-entry latency has no spare cycle: 17 against the limit of 17.
