import os
import re
import sys

import pya

DESIGN = "crake_mer"
build = build_dir  # noqa: F821, set by klayout -rd
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
macros = [f"RM_IHPSG13_1P_{size}_c2_bm_bist" for size in ("1024x64", "1024x32", "256x32")]

# LAYOUT FROM THE DEF
# LEF paths are given absolute: the technology file's own are taken relative
# to the DEF's folder, and a miss there drops every signal via with a warning.
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
config.lef_files += [os.path.join(sram, "lef", f"{name}.lef") for name in macros]
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top_index = layout.cell(DESIGN).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL AND MACRO LAYOUTS
gds_files = [os.path.join(platform, "gds", name) for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
gds_files += [os.path.join(sram, "gds", f"{name}.gds") for name in macros]
for path in gds_files:
    layout.read(path)

chip = pya.Layout()
chip.dbu = layout.dbu
top = chip.create_cell(DESIGN)
top.copy_tree(layout.cell(DESIGN))
layout = None

# The SRAM views hold empty placeholder cells of the bit-cell kit.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_")
missing = [cell.name for cell in chip.each_cell() if cell.is_empty() and not placeholder.match(cell.name)]
if missing:
    print(f"ERROR cells without layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# SEAL RING
# The kit's seal ring cell spans the die less its edge box on every side. Its
# shapes go straight into the top cell, so that no cell stands above the design.
die = top.bbox()
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
edge = float(re.sub("[a-zA-Z]+", "", dict((p.name, p.default) for p in declaration.get_parameters())["edgeBox"]))
side = die.width() * chip.dbu - 2 * edge
variant = chip.add_pcell_variant(library, declaration.id(), {"w": f"{side}u", "l": f"{die.height() * chip.dbu - 2 * edge}u"})
ring = top.insert(pya.CellInstArray(variant, pya.Trans(die.left, die.bottom)))
ring.flatten()
chip.cleanup([top.cell_index()])


# FILL
# The kit's density rules ask for 35% of Activ, Metal1 and Metal2 over the
# die and 25% of every metal in each 800 um window. Standard-cell rows are
# mostly filler cells, whose only Metal1 is the supply rails, and routed
# areas leave narrow gaps, so each metal is filled in passes, each 0.42 um
# from every drawn shape and from the fill before it: on Metal1 rectangles of
# 5 x 2 um on the rows' own grid (they sit between the rails); then squares of
# 4 um at a 5 um pitch (5.5 um on Metal5, whose straps cross the macros), so
# that open ground stays under the kit's 75% in any window; then squares of
# 1.6 um for the gaps between wires. Shapes stay 1 to 5 um wide, the kit's
# fill widths. Activ tiles are 4.6 x 3.4 um.
def layer(number, datatype=0):
    return chip.layer(number, datatype)


def microns(value):
    return int(round(value / chip.dbu))


def is_block(name):
    return name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad"))


def is_pad(name):
    return is_block(name) and not name.startswith("RM_IHPSG13")


# Macros and pads are kept clear by their outlines, everything else by its
# drawn shapes, which saves flattening the SRAM arrays. The SRAMs draw nothing
# on Metal5 and above, so those layers are filled over them too.
block_cells = [cell.cell_index() for cell in chip.each_cell() if is_block(cell.name)]


def drawn(number, datatype=0):
    iterator = top.begin_shapes_rec(layer(number, datatype))
    iterator.unselect_cells(block_cells)
    return pya.Region(iterator)


def outlines(names):
    region = pya.Region()
    for instance in top.each_inst():
        if names(instance.cell.name):
            region.insert(instance.bbox())
    return region.merged()


# Each shape must lie inside the free region; neighbours stand a pitch apart.
def fill(region, number, box, pitch_x, pitch_y, origin, name):
    cell = chip.create_cell(name)
    cell.shapes(layer(number, 22)).insert(box)
    top.fill_region(region, cell.cell_index(), box.to_itype(chip.dbu), pya.Vector(microns(pitch_x), 0),
                    pya.Vector(0, microns(pitch_y)), origin, None, pya.Vector(), None, pya.Box())
    shapes = pya.Region(top.begin_shapes_rec(layer(number, 22)))
    print(f"FILL {name} {region.area() * chip.dbu ** 2 / 1e6:.3f} mm2 of free area, "
          f"layer fill now {shapes.area() * chip.dbu ** 2 / 1e6:.3f} mm2")
    return shapes


seal = pya.Region(top.shapes(layer(39, 0))).merged()
inside = pya.Region(seal.holes().bbox()).sized(-microns(5.0))
blocks = outlines(is_block).sized(microns(3.0))
pads = outlines(is_pad).sized(microns(3.0))
cells = outlines(lambda name: not name.startswith("VIA_"))

# The rows start at the core's corner, which the DEF gives as the first row.
row_origin = None
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_") and not is_block(instance.cell.name):
        box = instance.bbox()
        if row_origin is None or (box.bottom, box.left) < (row_origin.y, row_origin.x):
            row_origin = pya.Point(box.left, box.bottom)
row_height = 3.78
rail_clear = 0.22 + 0.42

for level, number in ((1, 8), (2, 10), (3, 30), (4, 50), (5, 67)):
    keep_out = (drawn(number, 0) + drawn(number, 2)).sized(microns(0.42)) + (pads if level == 5 else blocks)
    free = inside - keep_out
    if level == 1:
        origin = pya.Point(row_origin.x, row_origin.y + microns(rail_clear + 0.25))
        done = fill(free, number, pya.DBox(0, 0, 5.0, 2.0), 5.6, row_height, origin, f"crake_mer_fill_metal{level}_rows")
        free -= done.sized(microns(0.42))
    size, pitch = (4.0, 5.5) if level == 5 else (4.0, 5.0)
    done = fill(free, number, pya.DBox(0, 0, size, size), pitch, pitch, pya.Point(0, 0), f"crake_mer_fill_metal{level}")
    free -= done.sized(microns(0.42))
    fill(free, number, pya.DBox(0, 0, 1.6, 1.6), 2.2, 2.2, pya.Point(0, 0), f"crake_mer_fill_metal{level}_small")

# TopMetal1 and TopMetal2: 5 x 10 um, 3 um from the supply mesh and pads.
for name, number in (("topmetal1", 126), ("topmetal2", 134)):
    keep_out = (drawn(number, 0) + drawn(number, 2)).sized(microns(3.0)) + blocks
    fill(inside - keep_out, number, pya.DBox(0, 0, 5.0, 10.0), 8.05, 13.05, pya.Point(0, 0), f"crake_mer_fill_{name}")

# Activ and GatPoly: tiles of Activ with a GatPoly bar above each, never over
# a cell and 2 um from every outline, since the cells' wells reach their edges.
device_free = inside - cells.sized(microns(2.0))
for number in (1, 5, 6, 31):
    device_free -= pya.Region(top.shapes(layer(number, 0))).sized(microns(1.1))
cell = chip.create_cell("crake_mer_fill_activ")
cell.shapes(layer(1, 22)).insert(pya.DBox(0, 0, 4.6, 3.4))
cell.shapes(layer(5, 22)).insert(pya.DBox(0, 4.5, 4.6, 5.9))
top.fill_region(device_free, cell.cell_index(), pya.DBox(0, 0, 4.6, 5.9).to_itype(chip.dbu), pya.Vector(microns(6.2), 0),
                pya.Vector(0, microns(7.0)), pya.Point(0, 0), None, pya.Vector(), None, pya.Box())
print(f"FILL crake_mer_fill_activ {device_free.area() * chip.dbu ** 2 / 1e6:.3f} mm2 of free area, "
      f"{pya.Region(top.begin_shapes_rec(layer(1, 22))).area() * chip.dbu ** 2 / 1e6:.3f} mm2 of Activ fill")

# STREAM
save = pya.SaveLayoutOptions()
save.write_context_info = False
chip.write(os.path.join(build, "final.gds"), save)
print(f"GDS {os.path.join(build, 'final.gds')} top {top.name} {die.width() * chip.dbu:.2f} x {die.height() * chip.dbu:.2f} um")
