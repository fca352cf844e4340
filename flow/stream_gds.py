# GDS merge
#
# Run as: klayout -zz -r flow/stream_gds.py -rd def=IN.def -rd gds=OUT.gds -rd tech=TECH.lyt
#         -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..." -rd empty="fakeram*"

import fnmatch
import sys

import pya

def_path = globals()["def"]
gds_path = globals()["gds"]
lef_paths = lefs.split()
cell_paths = cells.split()
empty_patterns = globals().get("empty", "").split()

# Read the routed DEF with the platform's layer map
# The LEF paths are given in full, since those in the technology file count from the DEF's folder
# and a wrong one drops every via with no more than a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: read {def_path}, top cell {top.name}, {layout.cells()} cells")

# Put each cell's own layout in place of its abstract
library_cells = {}
for path in cell_paths:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        library_cells.setdefault(cell.name, (library, cell.cell_index()))
    print(f"gds: read {path}")

# Find the macros that the LEFs define, since the DEF reader also makes cells for vias
macro_names = set()
for path in lef_paths:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro_names.add(words[1])

# Leave each macro without a layout as an empty cell
# The DEF reader draws such a macro's LEF pins into its cell. The deck then reads them as metal,
# and the SRAM's abstract puts some signal pins 24 nm from a supply pin on the same M4 track,
# under the 40 nm end-to-end rule. An empty cell is a black box to sign-off, which draws its pins
# itself and still checks the router's wires against them.
replaced = 0
kept = []
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name not in macro_names:
        continue
    if cell.name in library_cells:
        library, index = library_cells[cell.name]
        cell.clear()
        cell.copy_tree(library.cell(index))
        replaced += 1
    elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_patterns):
        cell.clear()
        kept.append(cell.name)
    else:
        missing.append(cell.name)
print(f"gds: {replaced} cells from the libraries, {len(kept)} left empty ({' '.join(sorted(kept))})")
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Drop subcells that only the libraries brought in and nothing places
layout.cleanup()

# Write without the library and structure dates
# KLayout stamps the write time into the GDS header by default, so that every rebuild changes the
# file's checksum even where the layout does not. The dates are written as zero instead.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_path, save_options)
print(f"gds: wrote {gds_path}")
