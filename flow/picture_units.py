# Picture of the placed block with the standard cells coloured by unit
#
# Run as: klayout -zz -r flow/picture_units.py -rd def_file=D -rd lefs="LEF..."
#   -rd picture=PNG -rd width=PIXELS
import collections
import re

import pya

# Units in data-flow order, each with its instance-name prefixes and colour
UNITS = [
    ("ingress FIFO", ["u_fifo", "u_fab_reset"], "#8c564b"),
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

OTHER_COLOUR = "#d9d9d9"
MACRO_COLOUR = "#f4f4f4"
INK = "#000000"

# Pins that carry no data between units. Scan stitching joins flops by
# location, and clocks and scan_en reach everything.
SKIPPED_PINS = {"SI", "SE", "CLK"}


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

    nets = []
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for entry in section.split(";")[1:]:
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        members = sorted({name.replace("\\", "") for name, pin in pins
                          if name != "PIN" and pin not in SKIPPED_PINS})
        if len(members) > 1:
            nets.append(members)
    return scale, die, components, nets


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
                return index
    return None


def assign_units(components, nets):
    unit = {}
    for name in sorted(components):
        index = unit_of(name)
        if index is not None:
            unit[name] = index

    nets_of = collections.defaultdict(list)
    for net, members in enumerate(nets):
        for name in members:
            nets_of[name].append(net)

    # Cells without a unit prefix take the unit of their nearest named
    # neighbours, one ring of nets at a time. A net votes with weight
    # 1 / (pins - 1), so that wide nets such as resets decide little.
    frontier = sorted(unit)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        touched = sorted({net for name in frontier for net in nets_of[name]})
        newly = set(frontier)
        for net in touched:
            members = nets[net]
            weight = 1.0 / (len(members) - 1)
            tally = collections.Counter(unit[name] for name in members if name in newly)
            for other in members:
                if other not in unit:
                    for index, count in tally.items():
                        votes[other][index] += count * weight
        for name, counts in votes.items():
            unit[name] = max(counts, key=lambda index: (counts[index], -index))
        frontier = sorted(votes)
    return unit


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
    scale, die, components, nets = read_def(def_file)
    unit = assign_units(components, nets)

    layout = pya.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    styles = []

    def layer(fill, frame, solid=True, line=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, solid, line))
        return top.shapes(index)

    other = layer(OTHER_COLOUR, OTHER_COLOUR)
    unit_shapes = [layer(colour, colour) for _, _, colour in UNITS]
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
        if cell.startswith("fakeram"):
            macros.append((name, box))
        elif name in unit:
            unit_shapes[unit[name]].insert(box)
            counts[unit[name]] += 1
        else:
            other.insert(box)
            counts[None] += 1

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
    if counts[None]:
        entries.append(("scan buffers (no unit)", other))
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
    print(f"Picture: {counts[None]:6d} cells in no unit")
    print(f"Picture: {len(macros)} macros, {image_width} x {image_height} px, {picture}")


main()
