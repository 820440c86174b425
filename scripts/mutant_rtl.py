#!/usr/bin/env python3
# Mutated slice RTL

import argparse
import json
import os
import re
import sys

# Each mutant is a list of (file, text, replacement), and every text must
# match exactly once. A mutant inside one reader takes a parameter that only
# that reader's instance sets, so the other readers stay as written.
READER_PARAMETER = (
    "rtl/row_reader.sv",
    "module row_reader\n    import csr_pkg::*;\n(",
    "module row_reader\n    import csr_pkg::*;\n#(\n    parameter bit MUTANT = 1'b0\n)\n(",
)


def reader_instance(reader):
    return (
        "rtl/csr_slice.sv",
        "        row_reader u_reader (",
        f"        row_reader #(.MUTANT(r == {reader})) u_reader (",
    )


# The value SRAM ignores the address while its chip enable is low and the
# data while no write is enabled, so its pins are compared only where they act.
VALUE_BANK_PINS = [
    ("        .addr_in (addr_in),", "        .addr_in (ce_in ? addr_in : 8'd0),"),
    ("        .we_in   (we_in),", "        .we_in   (ce_in && we_in),"),
    ("        .wd_in   (wd_in),", "        .wd_in   ((ce_in && we_in) ? wd_in : 128'd0),"),
]
POINTER_MODEL = "models/fakeram7_64x28.sv"

MUTANTS = {
    "frozen": {
        "place": "none",
        "change": "the slice as written",
        "edits": [],
    },
    "top8": {
        "place": "rtl/bank_crossbar.sv:68",
        "change": "pointer_write[0] stuck at 1 in the chip enable of pointer bank 0",
        "edits": [(
            "rtl/bank_crossbar.sv",
            "pointer_ce[2*p+h] = !test_mode && (pointer_write[p] || pointer_read[p]);",
            "pointer_ce[2*p+h] = !test_mode && ((p == 0 && h == 0) || pointer_write[p] || pointer_read[p]);",
        )],
    },
    "top15": {
        "place": "rtl/clock_gate.sv:9",
        "change": "clock inverted at the gate of queue slot 5 of reader 2",
        "edits": [
            READER_PARAMETER,
            reader_instance(2),
            (
                "rtl/row_reader.sv",
                "        clock_gate u_gate_store (\n            .clk      (clk),",
                "        clock_gate u_gate_store (\n            .clk      ((MUTANT && k == 5) ? !clk : clk),",
            ),
        ],
    },
    "top95": {
        "place": "rtl/write_stager.sv:148",
        "change": "span_mask[1][25] stuck at 1 where it is not rotated by two words",
        "edits": [(
            "rtl/write_stager.sv",
            "                    span_mask[s+1][i] = span_mask[s][i];",
            "                    span_mask[s+1][i] = (s == 1 && i == 25) ? 1'b1 : span_mask[s][i];",
        )],
    },
    "top103": {
        "place": "rtl/row_reader.sv:113",
        "change": "wait_valid_q stuck at 0 in 'wait_valid_q && row_load' of reader 0",
        "edits": [
            READER_PARAMETER,
            reader_instance(0),
            (
                "rtl/row_reader.sv",
                "wait_valid_q <= wait_valid_q && row_load;",
                "wait_valid_q <= (MUTANT ? 1'b0 : wait_valid_q) && row_load;",
            ),
        ],
    },
    "slice0": {
        "place": "rtl/write_stager.sv:275",
        "change": "queue slot 3 keeps its wait count where it would be cleared",
        "edits": [(
            "rtl/write_stager.sv",
            "            else\n                queue_wait_q[q] <= 4'd0;",
            "            else if (q != 3)\n                queue_wait_q[q] <= 4'd0;",
        )],
    },
    "slice1": {
        "place": "rtl/row_dispatcher.sv:279",
        "change": "bit 4 of slot_release stuck at 0 where a request becomes the candidate from a waiting slot",
        "edits": [(
            "rtl/row_dispatcher.sv",
            "            entering_release = slot_release;",
            "            entering_release = slot_release & 8'hef;",
        )],
    },
    "slice13": {
        "place": "rtl/row_reader.sv:340",
        "change": "merge_mode inverted in the idle push of reader 2",
        "edits": [
            READER_PARAMETER,
            reader_instance(2),
            (
                "rtl/row_reader.sv",
                "(merge_count_q != 3'd0 && !merge_mode)",
                "(merge_count_q != 3'd0 && (MUTANT ? merge_mode : !merge_mode))",
            ),
        ],
    },
    "slice108": {
        "place": "rtl/output_packer.sv:92",
        "change": "second_found forced low in the branch taken while first_found is low",
        "edits": [
            (
                "rtl/output_packer.sv",
                "                    if (!first_found) begin\n                        first_found = 1'b1;",
                "                    if (!first_found) begin\n                        second_found = 1'b0;\n"
                "                        first_found = 1'b1;",
            ),
        ],
    },
}

# Faults that the formal checks must find, one for each invariant proof and
# one for each mutant proof. They are never sign-off mutants.
CONTROLS = {
    "control_compactor": ("rtl/ingest_compactor.sv", "fill_entry_q <= b_last_q ? 3'd0 : fill_sum[2:0];",
                          "fill_entry_q <= fill_sum[2:0];", "a row end leaves the fill inside a word"),
    "control_stager": ("rtl/write_stager.sv", "write_count = (avail_words > 4'd4) ? 3'd4 : avail_words[2:0];",
                       "write_count = (avail_words > 4'd3) ? 3'd3 : avail_words[2:0];", "three bank writes a cycle"),
    "control_packer": ("rtl/output_packer.sv", "eligible[r] = current_valid && head_valid[r] && head_seq[r] == current_seq_q;",
                       "eligible[r] = current_valid && head_seq[r] == current_seq_q;", "heads picked without their valid"),
    "control_reader": ("rtl/row_reader.sv", "credit_q <= 4'(QUEUE_CREDITS);", "credit_q <= 4'(QUEUE_CREDITS + 1);",
                       "one credit too many after reset"),
    "control_dispatcher": ("rtl/row_dispatcher.sv", "read0 = candidate_valid && !pointer_write[pair0] && reader0_free;",
                           "read0 = candidate_valid && reader0_free;", "a pair read while it is written"),
    "control_dispatch": ("rtl/row_dispatcher.sv", "reader0_free = ({1'b0, held_q[turn_q]} + {2'd0, row_load[turn_q]}) < 3'd2;",
                         "reader0_free = ({1'b0, held_q[turn_q]} + {2'd0, row_load[turn_q]}) < 3'd3;",
                         "a third row sent to a reader"),
    "control_top8": ("rtl/bank_crossbar.sv", "pointer_ce[2*p+h] = !test_mode && (pointer_write[p] || pointer_read[p]);",
                     "pointer_ce[2*p+h] = !test_mode && !(p == 0 && h == 0) && (pointer_write[p] || pointer_read[p]);",
                     "pointer bank 0 never enabled"),
    "control_top15": ("rtl/row_reader.sv", "    clock_gate u_gate_word (\n        .clk      (clk),",
                      "    clock_gate u_gate_word (\n        .clk      (!clk),", "read word register on the inverted clock"),
    "control_top95": ("rtl/write_stager.sv", "                    span_mask[s+1][i] = span_mask[s][i];",
                      "                    span_mask[s+1][i] = (s == 1 && i == 25) ? 1'b0 : span_mask[s][i];",
                      "span_mask[1][25] stuck at 0 where it is not rotated by two words"),
    "control_slice0": ("rtl/write_stager.sv", "                queue_wait_q[q] <= pending_next;",
                       "                queue_wait_q[q] <= pending_next + ((q == 3) ? 4'd1 : 4'd0);",
                       "a row queued in slot 3 waits for one word more"),
    "control_top103": ("rtl/row_reader.sv", "            else if (row_load && walk_valid_q)\n                wait_valid_q <= 1'b1;",
                       "            else if (row_load && walk_valid_q)\n                wait_valid_q <= 1'b0;",
                       "a row sent to a walking reader is dropped"),
    "control_slice108": ("rtl/output_packer.sv",
                         "                    if (!first_found) begin\n                        first_found = 1'b1;",
                         "                    if (!first_found) begin\n                        second_found = 1'b1;\n"
                         "                        first_found = 1'b1;",
                         "second_found forced high in the branch taken while first_found is low"),
}

for name, (path, text, replacement, change) in CONTROLS.items():
    MUTANTS[name] = {"place": "control", "change": change, "edits": [(path, text, replacement)]}

parser = argparse.ArgumentParser()
parser.add_argument("mutant", help="a name from the table, 'place' to pick the table entry at --place, or 'edit' for --edit")
parser.add_argument("output")
parser.add_argument("--design", default="designs/csr_slice.json")
parser.add_argument("--memory-models", action="store_true")
parser.add_argument("--root", default=".", help="folder that holds the rtl/ copy to mutate")
parser.add_argument("--place", help="FILE:LINE of a mutant in the table")
parser.add_argument("--edit", nargs=3, metavar=("FILE:LINE", "TEXT", "REPLACEMENT"),
                    help="a mutant given by its line and its text change, the text found once on that line")
parser.add_argument("--suffix", default="", help="append this to every module and package name of the copy")
parser.add_argument("--name-only", action="store_true", help="print the table name of the mutant and stop")
arguments = parser.parse_args()

# Pick the mutant by name, by place or by an edit at a line
if arguments.mutant == "place":
    found = [name for name, entry in MUTANTS.items() if entry["place"] == arguments.place]
    if len(found) != 1:
        sys.exit(f"mutant rtl: {len(found)} mutants in the table at {arguments.place}")
    arguments.mutant = found[0]
elif arguments.mutant == "edit":
    place, text, replacement = arguments.edit
    name, line = place.rsplit(":", 1)
    with open(os.path.join(arguments.root, name)) as source:
        lines = source.read().split("\n")
    if lines[int(line) - 1].count(text) != 1:
        sys.exit(f"mutant rtl: {text!r} is not found once on {place}")
    lines[int(line) - 1] = lines[int(line) - 1].replace(text, replacement)
    MUTANTS["edit"] = {
        "place": place,
        "change": f"{text!r} replaced by {replacement!r}",
        "edits": [(name, None, None)],
        "lines": (name, lines),
    }
elif arguments.mutant not in MUTANTS:
    sys.exit(f"mutant rtl: no mutant {arguments.mutant}, choose from {', '.join(sorted(MUTANTS))}")

if arguments.name_only:
    print(arguments.mutant)
    sys.exit(0)

with open(arguments.design) as source:
    files = json.load(source)["files"]

texts = {}
for name in files:
    with open(os.path.join(arguments.root, name)) as source:
        texts[name] = source.read()

# Apply the edits
mutant = MUTANTS[arguments.mutant]
if "lines" in mutant:
    name, lines = mutant["lines"]
    texts[name] = "\n".join(lines)
else:
    for name, text, replacement in mutant["edits"]:
        found = texts[name].count(text)
        if found != 1:
            sys.exit(f"mutant rtl: {arguments.mutant}: {found} matches in {name} for {text!r}")
        texts[name] = texts[name].replace(text, replacement)

# Rename the copy's modules and packages, so that it can sit beside the original
if arguments.suffix:
    defined = set()
    for name in files:
        defined.update(re.findall(r"^\s*(?:module|package)\s+(\w+)", texts[name], re.MULTILINE))
    pattern = re.compile(r"\b(" + "|".join(sorted(defined)) + r")\b")
    for name in files:
        texts[name] = pattern.sub(lambda match: match.group(1) + arguments.suffix, texts[name])

# Mask the value bank pins that the SRAM ignores, and model the pointer SRAM
if arguments.memory_models:
    name = "rtl/value_bank.sv"
    for text, replacement in VALUE_BANK_PINS:
        if texts[name].count(text) != 1:
            sys.exit(f"mutant rtl: no single match in {name} for {text!r}")
        texts[name] = texts[name].replace(text, replacement)
    files.insert(1, POINTER_MODEL)
    with open(POINTER_MODEL) as source:
        texts[POINTER_MODEL] = source.read()

# Write the copy and its file list
os.makedirs(arguments.output, exist_ok=True)
written = []
for name in files:
    target = os.path.join(arguments.output, os.path.basename(name))
    with open(target, "w") as output:
        output.write(texts[name])
    written.append(target)

with open(os.path.join(arguments.output, "files.f"), "w") as output:
    output.write("\n".join(written) + "\n")

edited = sorted({name for name, _, _ in mutant["edits"]})
if arguments.memory_models:
    edited.append("rtl/value_bank.sv (masked pins)")
print(f"mutant rtl: {arguments.mutant} ({mutant['place']}): {mutant['change']}")
print(f"mutant rtl: edited {', '.join(edited) or 'nothing'}, wrote {len(written)} files to {arguments.output}")
