# GDS of gateway_ldpc: the final DEF with the kit's cell layouts merged in

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="gateway_ldpc")
# The kit's SRAM abstracts have no layout. Their cells stay empty in the GDS,
# and sign-off draws them as black boxes from their LEF pins.
parser.add_argument("--allow-empty", default=r"^fake(ram|regfile)")
args = parser.parse_args()

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macro_masters = ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x256"]

# Reader settings
# The platform's technology file gives the layer map, with pins on datatype
# 251 and their labels on 2. Its LEF paths are relative to the flow's folder,
# so the LEF files are named here in full.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")] + \
    [os.path.join(kit, "lef", f"{master}.lef") for master in macro_masters]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Cell layouts
# The DEF reader draws each master from its LEF. Those shapes are cleared and
# the kit's own layouts are read over them by name. Vias stay as the reader
# made them.
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or re.match(r"^via\d|_via", cell.name, re.I):
        continue
    if cell.parent_cells() == 0:
        continue
    masters.add(cell.name)
    cell.clear()

for vt in ("L", "SL"):
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

empty = []
missing = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        if re.search(args.allow_empty, name):
            empty.append(name)
        else:
            missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} masters: {' '.join(missing[:10])}")

# Only the design's tree goes out, without the libraries' other cells.
kept = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in kept:
        layout.delete_cell(cell.cell_index())

layout.write(args.out)
print(f"gds: {args.out} with {len(masters)} masters, empty: {' '.join(empty) or 'none'}")
