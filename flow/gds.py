# GDS merge

import os
import re
import subprocess
import sys

import pya

flow_dir = os.path.dirname(os.path.abspath(__file__))


def kit_settings():
    """Read the platform, LEF files and SRAM masters from the flow settings."""
    script = (
        f"source {flow_dir}/settings.tcl\n"
        "puts $platform\n"
        "puts [concat [list $tech_lef] $cell_lefs]\n"
        "puts $sram_masters\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    platform, lefs, masters = result.stdout.splitlines()[:3]
    return platform, lefs.split(), masters.split()


platform, lefs, sram_masters = kit_settings()

# Take each cell library's layout from the file named like its LEF
cell_gds = []
for lef in lefs[1:]:
    gds = re.sub(r"_1x_", "_", os.path.basename(lef)).replace(".lef", ".gds")
    cell_gds.append(os.path.join(platform, "gds", gds))
sram_lefs = [os.path.join(platform, "lef", f"{master}.lef") for master in sram_masters]

# Read the DEF with the platform's layer map and absolute LEF paths
# The technology file names its LEF relative to the DEF's folder, which would drop the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs + sram_lefs
options.lefdef_config.read_lef_with_def = False
print(f"gds: reading {def_file} with {len(lefs) + len(sram_lefs)} LEF files")
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: the DEF holds no cell {top}")

# Empty the cells that the LEF gave, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
for gds in cell_gds:
    print(f"gds: merging {gds}")
    layout.read(gds)

# Copy the design's tree alone, which drops the library's unused cells
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# Check that every cell has a layout, the SRAMs aside
# The kit's SRAMs come as LEF and Liberty only, so their cells stay empty and are black boxes.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if cell.name in sram_masters:
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
for cell in merged.top_cells():
    if cell.name != top:
        print(f"gds: ERROR {cell.name} is a second top cell")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, no GDS written")

merged.write(gds_file)
print(f"gds: wrote {gds_file}, {merged.cells()} cells")
