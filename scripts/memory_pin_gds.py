# Memory pin layouts for the DRC scan

# The signed-off flow leaves the memories' cells empty. These layouts, each
# memory drawn as its LEF pins, serve only the M4 scan of the slice's DRC
# record (make memory-pin-gds).

import os
import re
import sys

import klayout.db as db

lef_file, gds_file = sys.argv[1:3]

# Read the platform's layer map
# Each metal has its drawing layer, its pin layer and its label layer, the
# same three that the routed block's own pins are streamed to.
with open(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt")) as text:
    lyt_text = text.read()
layer_numbers = {name: (int(number), int(datatype)) for name, number, datatype in
                 re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", lyt_text)}
dbu = float(re.search(r"<dbu>([\d.]+)</dbu>", lyt_text).group(1))

# Parse the LEF's pins
# Only the pin ports are drawn. The obstructions cover the whole macro on
# M1 to M4 and stand for the memory's own wiring, which the kit does not give.
with open(lef_file) as text:
    lef = text.read()
macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef, re.M | re.S)
if macro is None:
    sys.exit(f"memory_pin_gds: no MACRO in {lef_file}")
name, body = macro.group(1), macro.group(2)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
if size is None or re.search(r"^\s*ORIGIN\s+(?!0(\.0*)?\s+0(\.0*)?\s*;)", body, re.M):
    sys.exit(f"memory_pin_gds: {name} needs a SIZE and an ORIGIN at 0 0")

pins = []
for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
    for port in re.finditer(r"PORT(.*?)END", pin.group(2), re.S):
        layer = None
        for line in port.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5:
                pins.append((pin.group(1), layer, [float(value) for value in words[1:]]))
            else:
                sys.exit(f"memory_pin_gds: {name} pin {pin.group(1)}: cannot read '{line.strip()}'")
if not pins:
    sys.exit(f"memory_pin_gds: no pin shapes in {name}")

# Draw each pin on its metal, pin and label layers
layout = db.Layout()
layout.dbu = dbu
cell = layout.create_cell(name)
labelled = set()
for pin_name, layer_name, (x1, y1, x2, y2) in pins:
    box = db.DBox(x1, y1, x2, y2)
    for suffix in ("", ".PIN"):
        number, datatype = layer_numbers[layer_name + suffix]
        cell.shapes(layout.layer(number, datatype)).insert(box)
    if pin_name not in labelled:
        number, datatype = layer_numbers[layer_name + ".LABEL"]
        cell.shapes(layout.layer(number, datatype)).insert(db.DText(pin_name, db.DTrans(db.DVector(box.center()))))
        labelled.add(pin_name)

# Mark the outline
number, datatype = layer_numbers["BOUNDARY"]
cell.shapes(layout.layer(number, datatype)).insert(db.DBox(0, 0, float(size.group(1)), float(size.group(2))))

# Write no timestamps, so that the same LEF gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
os.makedirs(os.path.dirname(os.path.abspath(gds_file)), exist_ok=True)
layout.write(gds_file, save_options)
print(f"memory_pin_gds: {name}: {len(pins)} pin shapes of {len(labelled)} pins to {gds_file}")
