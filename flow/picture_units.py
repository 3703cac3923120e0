# Picture of the placed block with the standard cells coloured by unit
#
# Run as: klayout -zz -r flow/picture_units.py -rd def_file=D -rd netlist=V
#   -rd lefs="LEF..." -rd picture=PNG -rd width=PIXELS -rd spare_prefix=PREFIX
import collections
import re

import pya

# Units in data-flow order, each with its instance-name prefixes and colour
UNITS = [
    ("ingress FIFO", ["u_fifo", "u_fab_reset", "u_fab_reset_core"], "#8c564b"),
    ("parser and frame store", ["u_parser", "u_frames"], "#e377c2"),
    ("pose latch and strip control", ["u_pose", "u_ctrl", "u_core_reset"], "#9467bd"),
    ("transform", ["u_geometry.u_transform"], "#1f77b4"),
    ("setup and binning", ["u_geometry.u_setup", "u_geometry.u_tables", "u_geometry.u_edges"], "#17becf"),
    ("rasterizer", ["u_back.u_rasterizer", "u_back.u_samples"], "#2ca02c"),
    ("compositor", ["u_back.u_compositor"], "#d62728"),
    ("strip ring and scanout", ["u_back.u_packer", "u_back.u_ring", "u_back.u_scanout", "u_back.u_skid"], "#ff7f0e"),
]

# Macros by the role of their wrapper
ROLES = [
    ("u_frames.g_bank[", ".u_vtx.", "vertices"),
    ("u_frames.g_bank[", ".u_attr.", "attributes"),
    ("u_geometry.u_edges.", "", "edge coefficients"),
    ("u_back.u_ring.", "", "strip ring"),
]

# Cells without a unit prefix
BETWEEN_UNITS = ("glue between units", "#7f7f7f")
LAYOUT_ADDED = ("layout additions", "#d9d9d9")

# Spare cells, drawn larger than they are so that each cluster shows
SPARES = ("spare cells", "#000000")
SPARE_MARGIN_UM = 1.5

MACRO_COLOUR = "#f4f4f4"
INK = "#000000"


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files.split():
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for entry in section.split(";")[1:]:
        if not entry.strip() or "SOURCE DIST" in entry:
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            raise RuntimeError(f"picture: component not placed: {entry.split()[1]}")
        name, cell, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (cell, int(x), int(y), orient)
    return scale, die, components


def read_instances(path):
    # Escaped names end at the first blank, so the space before "(" is
    # not part of the name
    instances = set()
    with open(path) as verilog:
        for line in verilog:
            match = re.match(r"  (\S+) +(\S+) +\($", line)
            if match:
                instances.add(match.group(2).lstrip("\\"))
    if not instances:
        raise RuntimeError(f"picture: no instance in netlist {path}")
    return instances


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
                return index
    return None


def placed_box(x, y, orient, size, scale):
    width, height = round(size[0] * scale), round(size[1] * scale)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)


def text_region(label, height, scale, vertical):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(label, 1.0 / scale, height / generator.dheight())
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    return region


def place_text(shapes, label, centre, height, scale, vertical=False):
    region = text_region(label, height, scale, vertical)
    box = region.bbox()
    region.move(centre.x - box.center().x, centre.y - box.center().y)
    shapes.insert(region)


def fitting_height(label, box, scale, vertical):
    # Text height that leaves a tenth of the box free on every side
    region = text_region(label, 1.0, scale, vertical)
    room_x = box.width() * 0.8 / region.bbox().width()
    room_y = box.height() * 0.8 / region.bbox().height()
    return min(room_x, room_y)


def main():
    sizes = read_sizes(lefs)
    scale, die, components = read_def(def_file)
    instances = read_instances(netlist)
    if not instances & set(components):
        raise RuntimeError(f"picture: no placed cell of {def_file} is named in {netlist}")

    layout = pya.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    styles = []

    def layer(fill, frame, solid=True, line=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, solid, line))
        return top.shapes(index)

    unit_shapes = [layer(colour, colour) for _, _, colour in UNITS]
    between_shapes = layer(BETWEEN_UNITS[1], BETWEEN_UNITS[1])
    added_shapes = layer(LAYOUT_ADDED[1], LAYOUT_ADDED[1])
    spare_shapes = layer(SPARES[1], SPARES[1])
    macro_shapes = layer(MACRO_COLOUR, INK, line=2)
    die_shapes = layer(None, INK, solid=False)
    ink = layer(INK, INK)

    # Die and cells
    die_box = pya.Box(*die)
    die_shapes.insert(die_box)
    counts = collections.Counter()
    macros = []
    for name, (cell, x, y, orient) in sorted(components.items()):
        if cell not in sizes:
            raise RuntimeError(f"picture: no LEF size for {cell}")
        box = placed_box(x, y, orient, sizes[cell], scale)
        unit = unit_of(name)
        if cell.startswith("fakeram"):
            macros.append((name, box))
        elif name.startswith(spare_prefix):
            margin = round(SPARE_MARGIN_UM * scale)
            spare_shapes.insert(box.enlarged(margin, margin))
            counts[SPARES[0]] += 1
        elif unit is not None:
            unit_shapes[unit].insert(box)
            counts[unit] += 1
        elif name in instances:
            between_shapes.insert(box)
            counts[BETWEEN_UNITS[0]] += 1
        else:
            added_shapes.insert(box)
            counts[LAYOUT_ADDED[0]] += 1

    # Macros, labelled by role in one text size
    labels = []
    for name, box in macros:
        role = next((role for prefix, part, role in ROLES if name.startswith(prefix) and part in name), None)
        if role is None:
            raise RuntimeError(f"picture: no role for macro {name}")
        macro_shapes.insert(box)
        labels.append((role, box, box.height() > box.width()))
    height = min(fitting_height(role, box, scale, vertical) for role, box, vertical in labels)
    height = min(height, 5.0)
    for role, box, vertical in labels:
        place_text(ink, role, box.center(), height, scale, vertical)

    # Legend under the die, two columns in data-flow order
    entries = [(name, unit_shapes[index]) for index, (name, _, _) in enumerate(UNITS)]
    entries.append((BETWEEN_UNITS[0], between_shapes))
    entries.append((LAYOUT_ADDED[0], added_shapes))
    entries.append((SPARES[0], spare_shapes))
    rows = (len(entries) + 1) // 2
    swatch = round(6.0 * scale)
    pitch = round(9.0 * scale)
    column = die_box.width() // 2
    top_edge = die_box.bottom - round(8.0 * scale)
    for position, (name, shapes) in enumerate(entries):
        left = die_box.left + (position // rows) * column
        bottom = top_edge - (position % rows + 1) * pitch
        shapes.insert(pya.Box(left, bottom, left + swatch, bottom + swatch))
        label = text_region(name, 5.0, scale, False)
        label.move(left + swatch + round(3.0 * scale) - label.bbox().left,
                   bottom + swatch // 2 - label.bbox().center().y)
        ink.insert(label)

    # Drawing
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for index, fill, frame, solid, line in styles:
        properties = pya.LayerPropertiesNode()
        properties.source_layer_index = index
        properties.source_cellview = 0
        properties.dither_pattern = 0 if solid else 1
        properties.fill_color = int((fill or "#ffffff")[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = round(4.0 * scale)
    extent = top.bbox().enlarged(margin, margin)
    target = pya.DBox(extent.left / scale, extent.bottom / scale, extent.right / scale, extent.top / scale)
    image_width = int(width)
    image_height = round(image_width * target.height() / target.width())
    view.save_image_with_options(picture, image_width, image_height, 0, 1, 0, target, False)

    for index, (name, _, _) in enumerate(UNITS):
        print(f"Picture: {counts[index]:6d} cells in {name}")
    for name, _ in (BETWEEN_UNITS, LAYOUT_ADDED, SPARES):
        print(f"Picture: {counts[name]:6d} cells in {name}")
    print(f"Picture: {len(macros)} macros, {image_width} x {image_height} px, {picture}")


main()
