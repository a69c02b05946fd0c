import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay


class PictureError(Exception):
    pass


# PIN GROUPS
# North groups in the stop's order, west to east, then the south groups.
NORTH_GROUPS = [
    ("request", ("req_",), 0xc0392b),
    ("snoop", ("snp_req_", "snp_rsp_"), 0x8e44ad),
    ("writeback data", ("wb_",), 0xd35400),
    ("response data", ("rsp_",), 0x1e8449),
    ("MC request", ("mcreq_",), 0x7f6000),
    ("read data", ("mcrd_",), 0x1f4e9c),
    ("write data", ("mcwd_",), 0x117a8b),
]
SOUTH_GROUPS = [
    ("clock", ("core_clk", "mc_clk"), 0x000000),
    ("reset", ("core_rst_n", "mc_rst_n"), 0xc0392b),
    ("scan", ("scan_en", "scan_in", "scan_out"), 0x5d6d7e),
]

# UNITS
# Instance names of the top's units as the RTL gives them, with the legend entry and colour of
# each. Units that share an entry are coloured alike.
UNITS = [
    (("u_request_input",), "ha_request_input", 0xe6194b),
    (("u_config",), "ha_config", 0x9a6324),
    (("u_snoop_merge",), "ha_snoop_merge", 0x911eb4),
    (("u_snoop_response_steer",), "ha_snoop_response_steer", 0xf032e6),
    (("u_writeback_steer",), "ha_writeback_steer", 0xf58231),
    (("u_response_mux",), "ha_response_mux", 0x3cb44b),
    (("u_mc_request_arbiter",), "ha_mc_request_arbiter", 0xffe119),
    (("u_mc_request_sender",), "ha_mc_request_sender", 0x808000),
    (("u_read_data_receiver",), "ha_read_data_receiver", 0x4363d8),
    (("u_read_data_buffer",), "ha_read_data_buffer", 0xdcbeff),
    (("u_answer_steer",), "ha_answer_steer", 0x42d4f4),
    (("u_write_data_intake",), "ha_write_data_intake", 0x469990),
    (("u_write_data_buffer",), "ha_write_data_buffer", 0x000075),
    (("u_write_data_sender",), "ha_write_data_sender", 0xaaffc3),
    (("u_request_crossing", "u_record_crossing"), "ha_crossing_fifo", 0x000000),
    (("u_core_link", "u_mc_link", "u_core_reset_sync", "u_mc_reset_sync"),
     "ha_reset_sync, ha_core_link, ha_mc_link", 0xfabed4),
]
CROSSINGS = [("u_request_crossing", "request crossing"), ("u_record_crossing", "record crossing")]
UNTRACED_COLOR = 0xd5d5d5

SLICE_MASTER = "ha_slice"
SLICE_COUNT = 4
REGISTER_FILES = [
    ("fakeregfile_128x64", "u_read_data_buffer", "read-data buffer", 4),
    ("fakeregfile_64x64", "u_write_data_buffer", "write-data buffer", 4),
]

PHYSICAL_CLASSES = ("WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL")

# Nets wider than this (resets, enables, scan enable) say nothing about where a cell belongs.
TRACE_FANOUT_LIMIT = 32


# LEF AND DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    sizes[macro] = {"size": None, "class": ""}
                elif macro and words[0] == "CLASS":
                    sizes[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def def_statements(path, sections):
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) >= 2 and words[1].isdigit():
                    section = words[0]
                elif words[0] == "DIEAREA":
                    yield "DIEAREA", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def read_def(path, sizes):
    design = {"die": None, "components": {}, "pins": {}, "nets": []}
    for section, words in def_statements(path, ("COMPONENTS", "PINS", "NETS")):
        if section == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])

        elif section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            else:
                raise PictureError(f"component {name} is not placed")
            design["components"][name] = (master, x, y, orient)

        elif section == "PINS":
            name = unescape(words[1])
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    index = words.index(keyword)
                    design["pins"][name] = (int(words[index + 2]), int(words[index + 3]))

        elif section == "NETS":
            end = words.index("+") if "+" in words else len(words) - 1
            is_clock = "USE" in words and words[words.index("USE") + 1] == "CLOCK"
            members = []
            position = 2
            while position + 3 <= end and words[position] == "(":
                owner = words[position + 1]
                if owner != "PIN":
                    members.append(unescape(owner))
                position += 4
            design["nets"].append((unescape(words[1]), is_clock, members))

    if design["die"] is None:
        raise PictureError(f"{path} has no DIEAREA")
    unknown = {master for master, _, _, _ in design["components"].values() if master not in sizes}
    if unknown:
        raise PictureError(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    return design


def component_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = 1000.0
    return db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)


# UNIT TRACING
# Only flops and macros keep their unit's prefix through synthesis. Every other cell takes the
# unit that most of its neighbours have, spreading out from those cells one step a round.
def trace_units(design, sizes):
    prefix_unit = {}
    for index, (prefixes, _, _) in enumerate(UNITS):
        for prefix in prefixes:
            prefix_unit[prefix] = index

    logic = set()
    unit_of = {}
    for name, (master, _, _, _) in design["components"].items():
        if sizes[master]["class"].split()[-1] in PHYSICAL_CLASSES:
            continue
        if master == SLICE_MASTER:
            continue
        logic.add(name)
        prefix = name.split(".", 1)[0]
        if prefix in prefix_unit:
            unit_of[name] = prefix_unit[prefix]

    named = dict(unit_of)
    neighbours = collections.defaultdict(list)
    for _, is_clock, members in design["nets"]:
        cells = [member for member in members if member in logic]
        if is_clock or len(cells) < 2 or len(cells) > TRACE_FANOUT_LIMIT:
            continue
        weight = 1.0 / (len(cells) - 1)
        for cell in cells:
            for other in cells:
                if other != cell:
                    neighbours[cell].append((other, weight))

    frontier = {other for cell in unit_of for other, _ in neighbours[cell] if other not in unit_of}
    while frontier:
        found = {}
        for cell in frontier:
            votes = collections.Counter()
            for other, weight in neighbours[cell]:
                if other in unit_of:
                    votes[unit_of[other]] += weight
            if votes:
                found[cell] = max(sorted(votes), key=lambda unit: votes[unit])
        unit_of.update(found)
        frontier = {other for cell in found for other, _ in neighbours[cell] if other not in unit_of}

    return logic, unit_of, named


# CHECKS
def in_group(name, prefixes):
    base = name.split("[", 1)[0]
    return any(base.startswith(prefix) if prefix.endswith("_") else base == prefix for prefix in prefixes)


def find_objects(design):
    components = design["components"]
    slices = sorted(name for name, value in components.items() if value[0] == SLICE_MASTER)
    if len(slices) != SLICE_COUNT:
        raise PictureError(f"found {len(slices)} instances of {SLICE_MASTER}, expected {SLICE_COUNT}")

    register_files = {}
    for master, unit, _, count in REGISTER_FILES:
        found = sorted(name for name, value in components.items() if value[0] == master)
        if len(found) != count or any(not name.startswith(unit + ".") for name in found):
            raise PictureError(f"found {len(found)} {master} ({', '.join(found) or 'none'}), "
                               f"expected {count} in {unit}")
        register_files[master] = found

    die_top = design["die"][3]
    pin_groups = {}
    for edge, groups in (("north", NORTH_GROUPS), ("south", SOUTH_GROUPS)):
        for label, prefixes, _ in groups:
            pins = [(name, position) for name, position in design["pins"].items() if in_group(name, prefixes)]
            if not pins:
                raise PictureError(f"pin group {label} ({', '.join(prefixes)}) has no pins")
            wrong = [name for name, (_, y) in pins if (y > die_top / 2) != (edge == "north")]
            if wrong:
                raise PictureError(f"pin group {label} is not on the {edge} edge: {', '.join(wrong[:4])}")
            pin_groups[label] = sorted(pins, key=lambda pin: pin[1][0])

    return slices, register_files, pin_groups


def check_units(logic, named):
    known = [prefix for prefixes, _, _ in UNITS for prefix in prefixes]
    found = {name.split(".", 1)[0] for name in named}
    missing = [prefix for prefix in known if prefix not in found]
    if missing:
        raise PictureError(f"no cell carries the prefix of {', '.join(missing)}")
    unknown = sorted({name.split(".", 1)[0] for name in logic if "." in name} - set(known))
    if unknown:
        raise PictureError(f"the cells of {', '.join(unknown)} belong to no unit of the legend")


# DRAWING
class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, layer, string, x, y, size, halign=1, valign=1):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = size
        text.font = 2
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, path, window, width):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("cell-box-visible", "false"), ("apply-text-trans", "true")):
            view.set_config(key, value)
        cellview = view.show_layout(self.layout, False)
        view.max_hier()

        # The layers are drawn in the order given, so a later one covers an earlier one.
        for index, fill, frame in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
            node.fill_color = fill
            node.frame_color = fill if frame is None else frame
            node.dither_pattern = 0
            node.width = 1
            view.insert_layer(view.end_layers(), node)

        height = round(width * window.height() / window.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, window, False)


def text_width(string, size):
    return 0.85 * size * len(string)


# Boxed labels, each moved off its anchor until it clears the boxes already taken.
class Labels:
    def __init__(self, canvas, backing_layer, text_layer, bounds):
        self.canvas = canvas
        self.backing_layer = backing_layer
        self.text_layer = text_layer
        self.bounds = bounds
        self.taken = []

    def place(self, lines, x, y, size, leader_layer=None):
        width = max(text_width(line, size) for line in lines) + 2
        pitch = 1.5 * size
        height = len(lines) * pitch + 1
        step = size + 2
        for distance in range(0, 12):
            for dx, dy in ((0, -1), (0, 1), (-1, 0), (1, 0)):
                box = db.DBox(x + dx * distance * step - width / 2, y + dy * distance * step - height / 2,
                              x + dx * distance * step + width / 2, y + dy * distance * step + height / 2)
                if self.bounds.contains(box.p1) and self.bounds.contains(box.p2) \
                        and not any(box.overlaps(other) for other in self.taken):
                    self.taken.append(box.enlarged(db.DVector(0.5, 0.5)))
                    if distance and leader_layer is not None:
                        self.leader(leader_layer, x, y, box)
                    self.canvas.box(self.backing_layer, box)
                    for index, line in enumerate(lines):
                        line_y = box.top - 0.5 - pitch / 2 - index * pitch
                        self.canvas.text(self.text_layer, line, box.center().x, line_y, size)
                    return box
        raise PictureError(f"no room for the label {lines[0]}")

    def leader(self, layer, x, y, box):
        target = db.DPoint(min(max(x, box.left), box.right), min(max(y, box.bottom), box.top))
        self.canvas.box(layer, db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))
        self.canvas.box(layer, db.DBox(min(x, target.x) - 0.2, y - 0.2, max(x, target.x) + 0.2, y + 0.2))
        self.canvas.box(layer, db.DBox(target.x - 0.2, min(y, target.y) - 0.2, target.x + 0.2, max(y, target.y) + 0.2))


def draw(design, sizes, slices, register_files, pin_groups, logic, unit_of, stage, path, width):
    canvas = Canvas()
    components = design["components"]
    die = db.DBox(*(value / 1000.0 for value in design["die"]))
    label_size = 5.0
    small_size = 3.8
    mark = 2.5

    # layers, bottom of the stack first
    die_layer = canvas.layer(0xffffff, 0x000000)
    slice_layer = canvas.layer(0xe4e7eb, 0x5d6d7e)
    untraced_layer = canvas.layer(UNTRACED_COLOR)
    unit_layers = [canvas.layer(color) for _, _, color in UNITS]
    macro_layer = canvas.layer(0x34495e, 0x17202a)
    north_layers = [canvas.layer(color) for _, _, color in NORTH_GROUPS]
    south_layers = [canvas.layer(color) for _, _, color in SOUTH_GROUPS]
    backing_layer = canvas.layer(0xffffff, 0x404040)
    text_layer = canvas.layer(0x000000)
    macro_text_layer = canvas.layer(0xffffff)

    canvas.box(die_layer, die)

    # cells by unit
    for name in logic:
        if sizes[components[name][0]]["class"] == "BLOCK":
            continue
        layer = unit_layers[unit_of[name]] if name in unit_of else untraced_layer
        canvas.box(layer, component_box(design, sizes, name))

    # slices
    for name in slices:
        box = component_box(design, sizes, name)
        canvas.box(slice_layer, box)
        canvas.text(text_layer, name, box.center().x, box.center().y + 5.5, 7.5)
        canvas.text(text_layer, f"hardened {SLICE_MASTER}", box.center().x, box.center().y - 5, label_size)

    # register files
    labels = Labels(canvas, backing_layer, text_layer, die)
    for master, _, label, _ in REGISTER_FILES:
        boxes = [component_box(design, sizes, name) for name in register_files[master]]
        group = boxes[0]
        for index, box in enumerate(boxes):
            canvas.box(macro_layer, box)
            canvas.text(macro_text_layer, str(index), box.center().x, box.center().y, label_size)
            labels.taken.append(box)
            group += box
        labels.place([label, f"{len(boxes)} x {master}"], group.center().x, group.bottom - 2 - small_size,
                     small_size)

    # crossings, labelled where their flops lie
    for prefix, label in CROSSINGS:
        xs = sorted(components[name][1] / 1000.0 for name in logic if name.startswith(prefix + "."))
        ys = sorted(components[name][2] / 1000.0 for name in logic if name.startswith(prefix + "."))
        labels.place([label], xs[len(xs) // 2], ys[len(ys) // 2], small_size, leader_layer=text_layer)

    # north pins: a mark on the edge for every pin, the group's name above
    row_ends = []
    for (label, prefixes, _), layer in zip(NORTH_GROUPS, north_layers):
        xs = [position[0] / 1000.0 for _, position in pin_groups[label]]
        for x in xs:
            canvas.box(layer, db.DBox(x - 0.1, die.top, x + 0.1, die.top + mark))
        detail = ", ".join(prefixes) + f" ({len(xs)})"
        span = max(text_width(label, label_size), text_width(detail, small_size))
        center = (min(xs) + max(xs)) / 2
        row = next((row for row, end in enumerate(row_ends) if end < center - span / 2 - 6), len(row_ends))
        if row == len(row_ends):
            row_ends.append(0)
        row_ends[row] = center + span / 2
        base = die.top + mark + 1.5 + row * (label_size + small_size + 3)
        if row:
            canvas.box(layer, db.DBox(center - 0.2, die.top + mark, center + 0.2, base))
        canvas.text(text_layer, detail, center, base, small_size, valign=2)
        canvas.text(text_layer, label, center, base + small_size + 1, label_size, valign=2)
    north_top = die.top + mark + 1.5 + len(row_ends) * (label_size + small_size + 3)

    # south pins: single pins labelled in clusters, buses by name
    clusters = []
    buses = []
    for (label, _, _), layer in zip(SOUTH_GROUPS, south_layers):
        for name, position in pin_groups[label]:
            x = position[0] / 1000.0
            canvas.box(layer, db.DBox(x - 0.3, die.bottom - mark, x + 0.3, die.bottom))
            if "[" in name:
                bus = name.split("[", 1)[0]
                if bus not in buses:
                    buses.append(bus)
            else:
                clusters.append((x, name))
    clusters.sort()
    groups = []
    for x, name in clusters:
        if groups and x - groups[-1][-1][0] < 10:
            groups[-1].append((x, name))
        else:
            groups.append([(x, name)])
    label_y = die.bottom - mark - 1
    for group in groups:
        center = (group[0][0] + group[-1][0]) / 2
        canvas.text(text_layer, ", ".join(name for _, name in group), center, label_y, small_size, valign=0)
    bus_pins = sum(1 for label, _, _ in SOUTH_GROUPS for name, _ in pin_groups[label] if "[" in name)
    canvas.text(text_layer, f"{', '.join(buses)} ({bus_pins} pins, grey marks)", die.left + 2, label_y,
                small_size, halign=0, valign=0)

    # legend
    entries = [(layer, string) for layer, (_, string, _) in zip(unit_layers, UNITS)]
    entries.append((untraced_layer, "not traced to a unit"))
    entries.append((macro_layer, "register file"))
    entries.append((slice_layer, "slice"))
    for columns in (4, 3, 2):
        rows = (len(entries) + columns - 1) // columns
        widths = [max(text_width(string, small_size) for _, string in entries[column * rows:(column + 1) * rows])
                  + small_size + 1.5 for column in range(columns)]
        gap = (die.width() - sum(widths)) / (columns - 1)
        if gap > 6:
            break
    top = label_y - small_size - 5
    for index, (layer, string) in enumerate(entries):
        column, row = index // rows, index % rows
        x = die.left + sum(widths[:column]) + column * gap
        y = top - row * (small_size + 2.4)
        canvas.box(layer, db.DBox(x, y - small_size, x + small_size, y))
        canvas.text(text_layer, string, x + small_size + 1.5, y - small_size / 2, small_size, halign=0)
    bottom = top - rows * (small_size + 2.4) - 1
    canvas.text(text_layer, f"eider_ha, {stage}, die {die.width():.2f} x {die.height():.2f} um",
                die.left, bottom, small_size, halign=0, valign=0)
    bottom -= small_size + 4

    window = db.DBox(die.left - 4, bottom, die.right + 4, north_top + 2)
    canvas.save(path, window, width)


def main():
    parser = argparse.ArgumentParser(description="Draw the top's floorplan from a placed or final DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--stage", required=True, help="stage named in the picture, e.g. placement")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_path, sizes)
        slices, register_files, pin_groups = find_objects(design)
        logic, unit_of, named = trace_units(design, sizes)
        check_units(logic, named)
        draw(design, sizes, slices, register_files, pin_groups, logic, unit_of, arguments.stage,
             arguments.png, arguments.width)
    except (PictureError, OSError) as error:
        print(f"floorplan picture: {error}", file=sys.stderr)
        return 1

    cells = [name for name in logic if sizes[design["components"][name][0]]["class"] != "BLOCK"]
    by_name = sum(1 for name in cells if name in named)
    traced = sum(1 for name in cells if name in unit_of) - by_name
    macros = sum(len(names) for names in register_files.values())
    print(f"{len(slices)} slices, {macros} register files, {len(pin_groups)} pin groups")
    print(f"{len(cells)} cells: {by_name} by name, {traced} traced to a unit, {len(cells) - by_name - traced} not traced")
    print(f"wrote {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
