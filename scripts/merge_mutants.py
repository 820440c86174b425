#!/usr/bin/env python3
# Broken copies of the reader merge

import argparse
import glob
import os
import re
import shutil
import sys

READER = "rtl/row_reader.sv"
PACKER = "rtl/output_packer.sv"
STATION = "rtl/pipe_station.sv"

# Each mutant is a list of (file, text, replacement), and every text must
# match exactly once in the RTL as written.
MUTANTS = {
    "no_r15": (
        "merges while the queue is empty too (no R15 rule)",
        [(READER, "merge_mode = head_valid_q || store_count_q != '0;", "merge_mode = 1'b1;")],
    ),
    "no_merge": (
        "never merges, every word queued at once as in release 1.2",
        [(READER, "merge_mode = head_valid_q || store_count_q != '0;", "merge_mode = 1'b0;")],
    ),
    "no_merge_one_reader": (
        "reader 3 of slice 3 alone never merges, as the top sign-off's mutant 96 (row_reader.sv:334)",
        [
            (READER, "module row_reader\n    import csr_pkg::*;\n(",
             "module row_reader\n    import csr_pkg::*;\n#(\n    parameter bit MUTANT = 1'b0\n)\n("),
            (READER, "merge_mode = head_valid_q || store_count_q != '0;",
             "merge_mode = MUTANT ? 1'b0 : (head_valid_q || store_count_q != '0);"),
            ("rtl/csr_slice.sv", "module csr_slice\n    import csr_pkg::*;\n(",
             "module csr_slice\n    import csr_pkg::*;\n#(\n    parameter int MUTANT_READER = -1\n)\n("),
            ("rtl/csr_slice.sv", "        row_reader u_reader (",
             "        row_reader #(.MUTANT(r == MUTANT_READER)) u_reader ("),
            ("rtl/csr_indexer.sv", "    csr_slice u_slice3 (", "    csr_slice #(.MUTANT_READER(3)) u_slice3 ("),
        ],
    ),
    "merge_head_only": (
        "merge judged on the head register alone, not on the whole queue count",
        [(READER, "merge_mode = head_valid_q || store_count_q != '0;", "merge_mode = head_valid_q;")],
    ),
    "remainder_dropped": (
        "the remainder owed by a last read is never queued",
        [(READER,
          "idle_push = !t2_valid_q && (merge_flush_q || (merge_count_q != 3'd0 && !merge_mode));",
          "idle_push = !t2_valid_q && merge_count_q != 3'd0 && !merge_mode && !merge_flush_q;")],
    ),
    "remainder_no_end": (
        "the remainder head carries no row end",
        [(READER,
          "push_end = merge_flush_q || (t2_valid_q && t2_row_end_q && total <= 5'd8);",
          "push_end = t2_valid_q && t2_row_end_q && total <= 5'd8;")],
    ),
    "full_head_ends_row": (
        "the full head of a last read owing two heads carries the row end too",
        [(READER,
          "push_end = merge_flush_q || (t2_valid_q && t2_row_end_q && total <= 5'd8);",
          "push_end = merge_flush_q || (t2_valid_q && t2_row_end_q);")],
    ),
    "exact_eight_split": (
        "a last read that brings the partial head to exactly eight owes a second, empty head",
        [(READER,
          "merge_flush_q <= t2_valid_q && t2_row_end_q && total > 5'd8;",
          "merge_flush_q <= t2_valid_q && t2_row_end_q && total >= 5'd8;"),
         (READER,
          "push_end = merge_flush_q || (t2_valid_q && t2_row_end_q && total <= 5'd8);",
          "push_end = merge_flush_q || (t2_valid_q && t2_row_end_q && total < 5'd8);")],
    ),
    "eight_held": (
        "a partial head that reaches exactly eight is held, not queued",
        [(READER, "total_full = total >= 5'd8;", "total_full = total > 5'd8;")],
    ),
    "remainder_count": (
        "the remainder head counts one entry too many",
        [(READER,
          "push_count = total_full ? 4'd8 : total[3:0];",
          "push_count = total_full ? 4'd8 : total[3:0] + {3'd0, merge_flush_q};")],
    ),
    "remainder_window_row": (
        "the remainder head is tagged with the next window row",
        [(READER,
          "push_entry = {push_end, t2_seq_q, t2_window_row_q, push_count, push_entries};",
          "push_entry = {push_end, t2_seq_q, t2_window_row_q + {1'b0, merge_flush_q}, push_count, push_entries};")],
    ),
    "rotate_reversed": (
        "the kept run is rotated the wrong way behind the partial head",
        [(READER,
          "rotated[s+1][i] = rotate[s] ? rotated[s][(i + WORD_ENTRIES - (1 << s)) % WORD_ENTRIES] : rotated[s][i];",
          "rotated[s+1][i] = rotate[s] ? rotated[s][(i + (1 << s)) % WORD_ENTRIES] : rotated[s][i];")],
    ),
    "partial_not_alone": (
        "a partial head waits for the next word instead of leaving an empty queue",
        [(READER,
          "idle_push = !t2_valid_q && (merge_flush_q || (merge_count_q != 3'd0 && !merge_mode));",
          "idle_push = !t2_valid_q && merge_flush_q;")],
    ),
    "no_issue_hold": (
        "the slot after a row's last read issues a read (no issue hold)",
        [(READER,
          "issue_hold_q <= issue_read && last_word && walk_started_q;",
          "issue_hold_q <= 1'b0;")],
    ),
    "credit_not_kept": (
        "the read that opens a partial head returns its credit",
        [(READER,
          "credits_used = {1'b0, push} + {1'b0, merge_count_next != 3'd0};",
          "credits_used = {1'b0, push} + {1'b0, merge_count_next != 3'd0 && merge_count_q != 3'd0};")],
    ),
    "reset_keeps_partial": (
        "reset leaves the partial head's count as it was",
        [(READER,
          "            merge_count_q <= 3'd0;\n            merge_flush_q <= 1'b0;\n        end else begin",
          "            merge_flush_q <= 1'b0;\n        end else begin")],
    ),
    "last_read_two_credits": (
        "a row's last read waits for a second credit (the other R16 form, no remainder into the last place)",
        [(READER,
          "request_active = walk_valid_q && credit_ok_q && !issue_hold_q;",
          "request_active = walk_valid_q && credit_ok_q && !issue_hold_q\n"
          "                         && !(last_word && walk_started_q && credit_q < 4'd2);")],
    ),
    "skip_with_entries": (
        "a row-end head that carries entries leaves with the head in front of it",
        [(READER,
          "&& behind[QUEUE_BITS-1] && behind[WORD_ENTRIES*RENTRY_BITS +: 4] == 4'd0;",
          "&& behind[QUEUE_BITS-1];")],
    ),
    "last_read_late": (
        "the slot before a row's last read is held too, so the last read comes a cycle late",
        [(READER,
          "issue_hold_q <= issue_read && last_word && walk_started_q;",
          "issue_hold_q <= issue_read && walk_started_q\n"
          "                            && (last_word || walk_index_q + 5'd1 == walk_end_q || walk_index_q + 5'd1 == walk_count_last_q);")],
    ),
    "pop_invalid_head": (
        "the packer takes heads whose valid bit is low",
        [(PACKER,
          "eligible[r] = current_valid && head_valid[r] && head_seq[r] == current_seq_q;",
          "eligible[r] = current_valid && head_seq[r] == current_seq_q;")],
    ),
    "port_not_held": (
        "the gather port register loads a new beat while out_ready is low",
        [(PACKER, "port_load = !port_valid_q || out_ready;", "port_load = 1'b1;")],
    ),
    "station_not_held": (
        "a spine station reloads its output register while the output waits",
        [(STATION,
          "assign load_data = out_free & (skid_valid_q | take_in);",
          "assign load_data = skid_valid_q | take_in;")],
    ),
    "empty_beats": (
        "the packer sends a beat for every cycle that takes a head",
        [(PACKER,
          "beat_emit = pack_load && first_found && (request_end || beat_count != 5'd0);",
          "beat_emit = pack_load && first_found;")],
    ),
    "slots_above_count": (
        "the packer fills the first head's unused slots with its window row",
        [(PACKER,
          "entry_a[i] = (4'(i) < count_a) ? {head_window_row[first_reader], head_entries[first_reader][RENTRY_BITS*i +: RENTRY_BITS]} : '0;",
          "entry_a[i] = (4'(i) < count_a) ? {head_window_row[first_reader], head_entries[first_reader][RENTRY_BITS*i +: RENTRY_BITS]}"
          " : {head_window_row[first_reader], 15'd0};")],
    ),
    "count_overflow": (
        "a beat of 16 entries reports COUNT 17",
        [(PACKER,
          "beat[OUT_COUNT_LSB +: 5] = beat_count;",
          "beat[OUT_COUNT_LSB +: 5] = (beat_count == 5'd16) ? 5'd17 : beat_count;")],
    ),
    "tag_on_last": (
        "the last beat of a request carries another TAG",
        [(PACKER,
          "beat[OUT_TAG_LSB +: 2] = current_tag;",
          "beat[OUT_TAG_LSB +: 2] = current_tag ^ {1'b0, request_end};")],
    ),
}

# Checks that a broken copy should be seen to trip, reader checks first
CHECKS = [
    "queue_range", "push_into_full", "credit_balance", "one_push_per_cycle", "issue_hold", "partial_below_eight",
    "merge_rule_push", "merge_rule_partial", "merge_rule_head", "merge_decision", "queue_size", "next_end_empty",
    "pop_without_head", "reset_clears_partial",
    "entry_order", "extra_entry", "missing_entries", "wrow", "tag", "count", "zero_slots", "empty_beat", "never_last",
    "latency", "last_edge", "merged_heads", "cover_one_free_place", "cover_two_heads", "cover_same_cycle",
    "cover_bank_stall", "cover_reset_partial", "no_request", "held_beat", "unknown", "watchdog",
]


def make_copy(name, output):
    change, edits = MUTANTS[name]
    texts = {}
    for path in sorted(glob.glob("rtl/*.sv")):
        with open(path) as source:
            texts[path] = source.read()
    for path, text, replacement in edits:
        found = texts[path].count(text)
        if found != 1:
            sys.exit(f"merge mutants: {name}: {found} matches in {path} for {text!r}")
        texts[path] = texts[path].replace(text, replacement)
    shutil.rmtree(os.path.join(output, "rtl"), ignore_errors=True)
    os.makedirs(os.path.join(output, "rtl"))
    for path, text in texts.items():
        with open(os.path.join(output, path), "w") as target:
            target.write(text)
    print(f"merge mutants: {name}: {change}")


def checks_fired(log):
    fired = set()
    with open(log, errors="replace") as source:
        for line in source:
            match = re.search(r"CHECK FAIL (\w+)", line) or re.match(r"BENCH FAIL \S+ (\w+) edge", line)
            if match:
                fired.add(match.group(1))
    return fired


def run_result(folder, case):
    status = os.path.join(folder, case.replace(":", "_") + ".status")
    log = os.path.join(folder, case.replace(":", "_") + ".log")
    if not os.path.exists(status) or not os.path.exists(log):
        return None, set()
    with open(status) as source:
        return source.read().strip() == "pass", checks_fired(log)


def table(work, cases, names):
    reference = {case: run_result(os.path.join(work, "as_written"), case) for case in cases}
    if any(result is None for result, _ in reference.values()):
        sys.exit("merge mutants: FAIL a run of the RTL as written left no result")
    passing = [case for case in cases if reference[case][0]]
    reference_checks = set().union(*(fired for _, fired in reference.values()))
    print(f"merge mutants: {len(passing)} of {len(cases)} cases pass on the RTL as written; "
          f"a copy is killed by a case among them")
    if not passing:
        sys.exit("merge mutants: FAIL no case passes on the RTL as written")

    survivors = []
    missing = []
    seen = {check: [] for check in CHECKS}
    print(f"{'mutant':<22} {'verdict':<8} {'cases failed':<40} checks that failed")
    for name in names:
        folder = os.path.join(work, name)
        failed = []
        fired = set()
        for case in cases:
            result, checks = run_result(folder, case)
            if result is None:
                missing.append(f"{name} {case}")
                continue
            fired |= checks
            if case in passing and not result:
                failed.append(case)
        new_checks = sorted(fired - reference_checks) if failed else []
        for check in new_checks:
            seen.setdefault(check, []).append(name)
        verdict = "killed" if failed else "SURVIVED"
        if not failed:
            survivors.append(name)
        shown = " ".join(failed) if len(" ".join(failed)) <= 40 else f"{len(failed)} of {len(passing)}"
        print(f"{name:<22} {verdict:<8} {shown:<40} {' '.join(new_checks)}")

    print()
    print("checks and the copies that tripped them")
    for check in CHECKS + sorted(set(seen) - set(CHECKS)):
        copies = seen.get(check, [])
        if copies:
            shown = " ".join(copies)
        elif check in reference_checks:
            shown = "fails on the RTL as written"
        else:
            shown = "never seen to fail"
        print(f"  {check:<22} {shown}")
    if missing:
        sys.exit(f"merge mutants: FAIL runs left no result: {', '.join(missing)}")
    if survivors:
        sys.exit(f"merge mutants: FAIL {len(survivors)} copies survived: {' '.join(survivors)}")
    print(f"merge mutants: every one of {len(names)} broken copies is killed")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
commands.add_parser("list")
make = commands.add_parser("make")
make.add_argument("mutant", choices=sorted(MUTANTS))
make.add_argument("output")
report = commands.add_parser("table")
report.add_argument("work")
report.add_argument("--cases", required=True)
arguments = parser.parse_args()

if arguments.command == "list":
    print("\n".join(MUTANTS))
elif arguments.command == "make":
    make_copy(arguments.mutant, arguments.output)
else:
    table(arguments.work, arguments.cases.split(), list(MUTANTS))
