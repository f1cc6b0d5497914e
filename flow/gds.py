import re

import pya

# INPUTS
# KLayout passes setup, layout and output with -rd. The kit's files are read
# from the technology set-up, whose lists are Tcl.
setup_text = open(setup).read()


# KLayout ends with exit code 0 after sys.exit with a message, so faults are
# raised as errors instead.
def setup_value(name):
    found = re.search(r"^set %s (?:\{([^}]*)\}|(\S+))" % name, setup_text, re.MULTILINE)
    if not found:
        raise RuntimeError("gds: the set-up has no %s" % name)
    if found.group(1) is not None:
        return found.group(1).split()
    return found.group(2)


platform_dir = setup_value("platform_dir")
lef_files = [setup_value("tech_lef")] + setup_value("cell_lefs") + [setup_value("sram_lef")]
gds_files = setup_value("cell_gds")

# The kit has no layout for the SRAM, so its cell stays empty as a black box.
black_boxes = ["fakeregfile_128x64"]

# LAYOUT FROM DEF
# The kit's technology gives the layer map. Its LEF paths are relative to
# the DEF's folder, so they are replaced by the set-up's, or the vias of the
# routing would be lost with a warning only.
technology = pya.Technology()
technology.load(platform_dir + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

main = pya.Layout()
main.read(layout, options)
top = main.top_cell()

# CELL LAYOUTS
# Each LEF macro that the DEF places takes its layout from the kit's GDS, in
# place of the abstract that the DEF reader drew. The vias of the routing
# are cells too, and stay as they were read.
macros = set()
for file in lef_files:
    macros.update(re.findall(r"^MACRO\s+(\S+)", open(file).read(), re.MULTILINE))

placed = set()
for instance in top.each_inst():
    if instance.cell.name in macros:
        placed.add(instance.cell.name)

filled = set()
for file in gds_files:
    library = pya.Layout()
    library.read(file)
    for cell in library.each_cell():
        if cell.name in placed and cell.name not in filled:
            target = main.cell(cell.name)
            target.clear()
            target.ghost_cell = False
            target.copy_tree(cell)
            filled.add(cell.name)

for name in black_boxes:
    if name in placed:
        main.cell(name).clear()
        main.cell(name).ghost_cell = False
        filled.add(name)

missing = sorted(placed - filled)
if missing:
    raise RuntimeError("gds: no layout for %d cells, first %s" % (len(missing), missing[0]))

# OUTPUT
main.write(output)
print("gds: wrote %s, %d cells from the kit, %s as a black box" % (output, len(filled) - len(black_boxes), ", ".join(black_boxes)))
