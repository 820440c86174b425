# Sign-off report excerpt

import json
import sys

KEEP = ["slack", "clocks", "ir", "power", "drc", "lvs", "coverage", "mutants", "bench", "goals", "levels", "equiv"]

report_path, title = sys.argv[1], sys.argv[2]
report = json.load(open(report_path))

# Print the verdict and the chosen checks with their items
print(f"{title}")
print(f"Written by scripts/signoff_excerpt.py from the run's report.json.")
print()
print(f"Verdict: {report['verdict']}")
for name in KEEP:
    check = report["checks"].get(name)
    if check is None:
        continue
    print()
    print(f"{name}: {check['status']}, {check.get('seconds', 0):.0f} s")
    for item in check.get("items", []):
        print(f"  {item['name']}: {item['status']}: {item['text'][:300]}")
    for note in check.get("notes", []):
        print(f"  note: {note[:300]}")
figures = report.get("figures", {})
print()
print("figures:")
for key in ["setup_slack_ns", "hold_slack_ns", "power_mw", "macro_power_mw", "ir_drop_pct", "synth_cells", "die_area_um2",
            "bench_gather_entries_per_reader_cycle", "bench_first_entry_latency_cycles", "all_levels_cells"]:
    if key in figures:
        value = figures[key]
        print(f"  {key} = {value['value'] if isinstance(value, dict) else value}")
