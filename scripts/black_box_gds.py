# ----------------------------------------------------------------------
# black_box_gds.py  Block GDS with the SRAM macros as black boxes
# ----------------------------------------------------------------------

import re
import pya

# Variables from the command line (-rd): gds, def_file, out, macro_lefs, listing

BOUNDARY = pya.LayerInfo(100, 0)


def read_macros(paths):
    """Name and size in um of each macro of the given LEF files."""
    macros = {}
    for path in paths.split():
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    macros[name] = (float(words[1]), float(words[3]))
    if not macros:
        raise RuntimeError("no macro in %s" % paths)
    return macros


def read_die(path):
    """Die polygon of a DEF in um."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            if line.startswith("DIEAREA") and units:
                points = [pya.DPoint(int(x) / units, int(y) / units)
                          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    return pya.DPolygon(pya.DBox(points[0], points[1]))
                return pya.DPolygon(points)
    raise RuntimeError("%s: no DIEAREA after UNITS" % path)


macros = read_macros(macro_lefs)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# ----------------------------------------------------------------------
# Black boxes
# ----------------------------------------------------------------------

# Each macro keeps its name, so that the top's merge fills it, and holds
# only its outline on the boundary layer. Whatever a merge had put in
# is taken out.
boundary = layout.layer(BOUNDARY)
counts = {}
for name, (width, height) in sorted(macros.items()):
    cell = layout.cell(name)
    if cell is None:
        continue
    cell.prune_subcells()
    cell.clear()
    cell.shapes(boundary).insert(pya.DBox(0, 0, width, height))
    counts[name] = sum(1 for instance in top.each_inst() if instance.cell.name == name)

if not counts:
    raise RuntimeError("no macro of %s is placed in %s" % (" ".join(sorted(macros)), top.name))

# ----------------------------------------------------------------------
# Nothing outside the outline
# ----------------------------------------------------------------------

# The DEF's placement blockage over the notch comes through as a marker
# box on a layer of no meaning in the kit. Shapes of the top cell that
# lie wholly outside the outline are taken out, and any other shape that
# reaches outside stops the script.
outline = pya.Region(read_die(def_file).to_itype(layout.dbu))
outside = pya.Region(top.bbox()) - outline
removed = []
for index in layout.layer_indexes():
    doomed = []
    for shape in top.shapes(index).each():
        piece = pya.Region(shape.polygon) if shape.polygon else pya.Region()
        if not piece.is_empty() and (piece & outline).is_empty():
            doomed.append(shape)
    for shape in doomed:
        removed.append("%s %s" % (layout.get_info(index), shape.dbbox()))
        top.shapes(index).erase(shape)

spill = []
for index in layout.layer_indexes():
    near = pya.Region(top.begin_shapes_rec_touching(index, outside.bbox()))
    if not (near & outside).is_empty():
        spill.append(str(layout.get_info(index)))
if spill:
    raise RuntimeError("shapes outside the outline on layers %s" % ", ".join(spill))

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

# Without timestamps, two builds give the same bytes.
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out, options)

with open(listing, "w") as handle:
    for name in sorted(counts):
        width, height = macros[name]
        handle.write("%s %d %s %s\n" % (name, counts[name], width, height))
for line in removed:
    print("removed outside the outline: %s" % line)
print("wrote %s with black boxes %s" % (out, ", ".join("%s x %d" % item for item in sorted(counts.items()))))
