# Placement picture: cells coloured by the unit that holds them
#
# klayout -zz -r flow/common/picture.py -rd def_file=3_place.def -rd lefs="a.lef b.lef"
#   -rd out=place.png [-rd width=1600] [-rd since=start.def]

import re

import pya

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
           0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a]
OTHER = 0xc8c8c8
# Macros in greys, so that a hardened block never takes a unit's colour
MACRO_COLOURS = [0x9a9a9a, 0x5a5a5a, 0xb8b8b8]
# Cells that the layout given as since lacks, such as an ECO's, in black
ADDED = "added cells"
ADDED_COLOUR = 0x000000


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    cells = re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                       components)
    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for block in section.group(1).split("\n- ")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if place:
                pins.append((block.split()[0], int(place.group(1)), int(place.group(2))))
    nets = []
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if section:
        for block in section.group(1).split(";"):
            nets.append([inst for inst in re.findall(r"\( (\S+) \S+ \)", block) if inst != "PIN"])
    return units, die, cells, pins, nets


def unit_of(name):
    # Hierarchical netlists join levels with '/', flat ones with '.'
    if name.startswith(("clkbuf", "clkload", "clkinv")):
        return None
    unit = re.match(r"([^/.]+)[/.]", name.replace("\\", ""))
    return unit.group(1) if unit else None


def units_by_connection(cells, nets):
    """A flat netlist keeps unit names on registers only: every other cell
    takes the unit that most of its small nets reach, spreading outward from
    the registers. Clock, reset and other wide nets are left out."""
    units = {name: unit_of(name) for name, *_ in cells if unit_of(name)}
    small = [members for members in nets if 1 < len(members) <= 16]
    changed = True
    while changed:
        changed = False
        found = {}
        for members in small:
            known = [units[member] for member in members if member in units]
            if not known:
                continue
            unit = max(sorted(set(known)), key=known.count)
            for member in members:
                if member not in units:
                    found.setdefault(member, []).append(unit)
        for member, candidates in found.items():
            units[member] = max(sorted(set(candidates)), key=candidates.count)
            changed = True
    return units


def group_of(name, master, units):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if "_ASAP7_75t_" not in master:
        return master
    if name.startswith(("clkbuf", "clkload", "clkinv")) or name.startswith(("tx_clk_input", "rx_clk_input")):
        return "clock tree"
    if name in units:
        return units[name]
    if master.startswith(("SDFH", "DFF", "DLL")):
        return "lane registers"
    return "other logic and buffers"


def main():
    sizes = macro_sizes(lefs.split())
    units, die, cells, pins, nets = read_def(def_path)
    cell_units = units_by_connection(cells, nets)
    known = {name for name, *_ in read_def(since_path)[2]} if since_path else None

    layout = pya.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")

    groups = {}
    macros = set()
    for name, master, x, y, orient in cells:
        group = group_of(name, master, cell_units)
        if group is not None and known is not None and name not in known:
            group = ADDED
        if "_ASAP7_75t_" not in master:
            macros.add(group)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        groups.setdefault(group, []).append(box)

    names = sorted((key for key in groups if key is not None),
                   key=lambda key: -len(groups[key]))
    # Legend to the right of the die, largest group first
    view = pya.LayoutView()
    step = (die[3] - die[1]) // max(12, len(names) + 1)
    key_x = die[2] + step
    for index, group in enumerate([None] + names):
        layer = layout.layer(index + 1, 0)
        shapes = top.shapes(layer)
        for box in groups.get(group, []):
            shapes.insert(box)
        if group is not None:
            key_y = die[3] - index * step
            shapes.insert(pya.Box(key_x, key_y - step // 2, key_x + step // 2, key_y))
            text = pya.Text(f"{group} ({len(groups[group])})", key_x + step, key_y - step // 2)
            shapes.insert(text)

    # Texts have no extent, so an undrawn box makes room for them in the fit
    top.shapes(layout.layer(102, 0)).insert(pya.Box(die[0], die[1], key_x + 10 * step, die[3]))

    outline = layout.layer(100, 0)
    top.shapes(outline).insert(pya.Box(*die))
    pin_layer = layout.layer(101, 0)
    half = units // 2
    for name, x, y in pins:
        top.shapes(pin_layer).insert(pya.Box(x - half, y - half, x + half, y + half))

    view.show_layout(layout, False)
    view.clear_layers()
    units_only = [group for group in names if group not in macros and group != ADDED]
    macro_names = [group for group in names if group in macros]
    for index, group in enumerate([None] + names):
        node = pya.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        if group is None:
            colour = OTHER
        elif group == ADDED:
            colour = ADDED_COLOUR
        elif group in macros:
            colour = MACRO_COLOURS[macro_names.index(group) % len(MACRO_COLOURS)]
        else:
            colour = COLOURS[units_only.index(group) % len(COLOURS)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, colour in (("100/0", 0x000000), ("101/0", 0x000000)):
        node = pya.LayerPropertiesNode()
        node.source = source
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)

    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "3")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    pixels = int(width_px)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    view.save_image(out, pixels, max(200, int(pixels * die_height / (die_width * 1.35))))


def_path = def_file
width_px = globals().get("width", "1600")
since_path = globals().get("since")
main()
