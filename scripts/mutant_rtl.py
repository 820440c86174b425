#!/usr/bin/env python3
# Mutated slice RTL

import argparse
import json
import os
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
        "place": "rtl/write_stager.sv:274",
        "change": "queue slot 3 keeps its wait count where it would be cleared",
        "edits": [(
            "rtl/write_stager.sv",
            "            else\n                queue_wait_q[q] <= 4'd0;",
            "            else if (q != 3)\n                queue_wait_q[q] <= 4'd0;",
        )],
    },
    "eco107": {
        "place": "rtl/output_packer.sv:92",
        "change": "second_found forced low in the branch taken while first_found is low, on the release 1.2 RTL",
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

parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("output")
parser.add_argument("--design", default="designs/csr_slice.json")
parser.add_argument("--memory-models", action="store_true")
parser.add_argument("--root", default=".", help="folder that holds the rtl/ copy to mutate")
arguments = parser.parse_args()

with open(arguments.design) as source:
    files = json.load(source)["files"]

texts = {}
for name in files:
    with open(os.path.join(arguments.root, name)) as source:
        texts[name] = source.read()

# Apply the edits
mutant = MUTANTS[arguments.mutant]
for name, text, replacement in mutant["edits"]:
    found = texts[name].count(text)
    if found != 1:
        sys.exit(f"mutant rtl: {arguments.mutant}: {found} matches in {name} for {text!r}")
    texts[name] = texts[name].replace(text, replacement)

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
