# Cheraw-CSR

Cheraw-CSR is the sparse-activation compressed-row indexer of one NPU core. It
takes 32 dense INT8 activations per cycle on each of four ingest lanes, drops
the zeros, stores each channel row in compressed form, and serves windows of
those rows to the sparse-convolution PE array as 16-entry beats. It is built
in ASAP7 at a 1.41 GHz core clock as the top level `csr_indexer` (457.38 x
415.8 um) around four copies of the hardened partition `csr_slice` (164.16 x
185.76 um, 8 value banks and 4 pointer banks each).

![Slice layout](runs/csr_slice/layout.png)

**Status: not signed off.** The partition `csr_slice` gives SIGNOFF PASS on
its own. The top level is routed and its timing checks pass, but it has no
passing whole sign-off run yet, so the design is not signed off. Open items
are listed in `signoff/pending` and at the end of this page.

## Targets and results

Each figure names the run that made it. The runs are recorded in `runs/`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Slice timing, SS 0.63 V 100 C, 5% OCV, extracted | 709.2 ps, hold at SS and FF | setup +20.8 ps, hold +10.8 ps | slice sign-off run 4, PASS |
| Top timing, same corners, slices by their Liberty | 709.2 ps | setup +10.5 ps at SS, hold +3.6 ps at FF | top sign-off run 2 (slack passes) |
| Flat timing across both levels | every path and slice port | paths: setup +2.3 ps, hold +8.5 ps; slice ports over their first budgets, budgets re-derived | `make check-flat`, record slice-port-budgets |
| Insertion through both levels | 646 ps `clk`, 765 ps `axi_clk` | 545.0 ps, 517.5 ps | `make check-clock` |
| Skew through both levels | 120 ps | 48.5 ps over 60,253 sinks | `make check-clock` |
| Top tree, slice tree | 270 ps, 315 ps | 273.9 to 278.4 ps derated (283.5 allowed), 266.7 ps | `make check-clock` |
| Gather throughput | at least 2.85 entries per reader-cycle | 3.13 | bench `+test=workload` in sign-off |
| Request to first entry, no contention | at most 17 cycles | 16 | bench `+test=latency` in sign-off |
| Static IR drop, slice share | 1.5% per rail | VDD 0.86%, VSS 0.94% | slice sign-off run 4 |
| Static IR drop, top share | 1.5% per rail | check passed | top sign-off run 2 |
| SLVT share | at most 32% of cells | slice 13.4%, top 2.9%, design 11.9% | `make check-slvt` |
| Slice starting utilization | 63% | 63% (66% routed) | slice flow |
| Top outline | about 1.1:1 | 1.100 | top flow |
| Channels between slices | at most 12 um | 12.0 um | top flow |
| Cells | about 304,000 | synthesized: about 192,000 (slice 39,987 each, top 32,223); the top holds 51,737 after layout, mostly added hold buffers | synthesis and top flow, record slice-synthesis-readers |

The SRAM views have one typical timing and power model, so SRAM timing, power
and IR figures are estimates.

## Using the repository

You need the machine's standard open tools (OpenROAD, Verilator, KLayout and
its Python module, Tcl), the ASAP7 platform under `$FLOW_HOME`, the
`signoff` command (required: it is the project's sign-off), and the team's
four in-house tools for synthesis, layout, simulation and equivalence.
`tools/README.rst` names them, gives their versions and says which of them
runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command, about 25 minutes: sign-off's lock, design, bench and mutant checks at both levels, both flows to routing with the flow gate, the early sign-off of each placed layout, the floorplan and scan target check, the scan shift, four-state and SLVT checks, and the bad-input tests of the project's own checks |
| `make slice-final slice-gds slice-equiv` | The slice from RTL to GDS, and its equivalence with the RTL |
| `make slice-abstract top-final top-gds` | The slice's LEF and SS, TT and FF Liberty, then the top to GDS |
| `make check-flat check-clock` | Flat timing and clock insertion across both levels |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each, then the project's own checks |

Make `build/` a link to a folder outside the checkout before a long run. A
stage is redone when the content of its inputs changes, not its date.

## Documents

- `doc/plan.rst` is the specification: units, store and pointer formats,
  latency, floorplan and clocking, with their sizes and margins derived.
- `doc/interface.rst` gives what is seen at the ports and registers.
- `doc/design_review.rst` lists the review findings R1 to R10 and what covers
  each.
- `doc/integration.rst` holds the notes for chip integration.

## Open items

- The top level's whole sign-off (run 2) passes every check but drc, levels
  and record. DRC shows M4 spacing and width markers inside the two mirrored
  slices only, whose M4 lands off the top's track grid. The levels check
  needs the slice signed off again on its GDS as now written. The rows are in
  `signoff/pending`.
- Flat timing was run before the slice port budgets were re-derived; it has
  not been repeated on the slice and top closed to the new budgets.
- RTL freeze is not declared.
- The design synthesizes to about 192,000 cells, not the planned 304,000, with
  `READERS` at its maximum of 4. No logic was added to reach a size.
- Narrow windows (64 columns at random starts) are estimated at 2.75 entries
  per reader-cycle, below the goal of 2.85, because a reader queues one entry
  group per word read (Cheraw-CSR latency and throughput). The measured
  workload uses 128-column windows.
- Spine and port registers are clocked at about 500 to 525 ps, not near the
  646 ps of the PE array's tree that the plan aimed the port registers at.
  Chip integration must allow for the difference (Cheraw-CSR integration
  notes).
