# ----------------------------------------------------------------------------
# gds_merge.py : final DEF and cell layouts streamed to GDS
# ----------------------------------------------------------------------------

# Run as: klayout -zz -rd design=DEF -rd gds=OUT -rd lyt=LYT -rd lefs="A B"
#         -rd cells="C D" -rd allow_empty=REGEX -r flow/gds_merge.py

import re
import sys

import pya


def fail(message):
    print(f"gds_merge: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Wires, pins and instances from the DEF
# ----------------------------------------------------------------------------

# The layer map of the platform's technology file; LEF paths are given
# whole, since the technology file counts them from its own folder.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in the DEF")
top = tops[0]

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF views
# ----------------------------------------------------------------------------

# Only the LEF's cells are replaced; the vias that the DEF made stay.
lef_cells = set()
for path in lefs.split():
    with open(path) as handle:
        lef_cells.update(re.findall(r"^MACRO (\S+)", handle.read(), re.M))
wanted = {}
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in lef_cells:
        wanted[cell.name] = cell
        cell.clear_shapes()

found = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for name, cell in wanted.items():
        if name in found:
            continue
        source = library.cell(name)
        if source is None:
            continue
        cell.copy_tree(source)
        found.add(name)
    print(f"gds_merge: {path} read")

# Macros whose kit layout is empty stay empty cells, so that the deck sees
# them as black boxes; any other cell without a layout stops the merge.
empty_pattern = re.compile(allow_empty)
missing = sorted(set(wanted) - found)
stopped = [name for name in missing if not empty_pattern.fullmatch(name)]
if stopped:
    fail(f"no layout for {', '.join(stopped)}")
for name in missing:
    print(f"gds_merge: {name} left empty")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds, save)
print(f"gds_merge: {gds} written, {len(found)} cell layouts, {len(missing)} empty")
