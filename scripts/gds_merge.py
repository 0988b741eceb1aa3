import fnmatch
import os
import re

import pya

allowed_empty = globals().get("allow_empty", "").split()

# placed and routed design, read with the platform's layer map
# The LEF files are given with their full paths, because the reader takes them relative to the DEF's folder and
# would replace a block that it cannot find with an empty outline.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)

with open(def_file) as source:
    for line in source:
        match = re.match(r"\s*DESIGN\s+(\S+)", line)
        if match:
            design = match.group(1)
            break
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds merge: no cell {design} in {def_file}")

# cells and blocks, emptied of their abstract so that only their own layout is written
masters = set()
for lef in lefs.split():
    with open(lef) as source:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", source.read(), re.MULTILINE))
with open(def_file) as source:
    text = source.read()
components = text[text.find("COMPONENTS"):text.find("END COMPONENTS")]
unknown = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.MULTILINE)) - masters
if unknown:
    raise RuntimeError(f"gds merge: no LEF macro for {' '.join(sorted(unknown))}")
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

# their layouts, each replacing any earlier copy of a cell of the same name
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, gds_options)

# every used master needs a layout, unless it may stay empty
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in masters and cell.is_empty():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            missing.append(cell.name)
if missing:
    raise RuntimeError(f"gds merge: no layout for {' '.join(sorted(missing))}")

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.select_cell(top.cell_index())
layout.write(out, save_options)
print(f"gds merge: {design} written to {out}")
