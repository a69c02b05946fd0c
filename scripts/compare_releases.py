import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict


class InputError(Exception):
    pass


# PIN GROUPS
# Each level's groups by name prefix: the north groups west to east, then the south groups.
PIN_GROUPS = {
    "eider_ha": [
        ("north", "req_", ("req_",)),
        ("north", "snp_req_/snp_rsp_", ("snp_req_", "snp_rsp_")),
        ("north", "wb_", ("wb_",)),
        ("north", "rsp_", ("rsp_",)),
        ("north", "mcreq_", ("mcreq_",)),
        ("north", "mcrd_", ("mcrd_",)),
        ("north", "mcwd_", ("mcwd_",)),
        ("south", "clock", ("core_clk", "mc_clk")),
        ("south", "reset", ("core_rst_n", "mc_rst_n")),
        ("south", "scan", ("scan_en", "scan_in", "scan_out")),
    ],
    "ha_slice": [
        ("north", "in_req_", ("in_req_",)),
        ("north", "out_snp_", ("out_snp_",)),
        ("north", "in_srsp_", ("in_srsp_",)),
        ("north", "in_wb_", ("in_wb_",)),
        ("north", "out_rsp_", ("out_rsp_",)),
        ("north", "out_mcreq_", ("out_mcreq_",)),
        ("north", "in_mcans_/in_mc_down", ("in_mcans_", "in_mc_down")),
        ("north", "out_wd_", ("out_wd_",)),
        ("south", "clock", ("core_clk",)),
        ("south", "reset", ("core_rst_n",)),
        ("south", "scan", ("scan_en", "scan_in", "scan_out")),
    ],
}
SUPPLY_NETS = ("VDD", "VSS")
SHOWN_POSITIONS = 8
TOLERANCE = 0.0005

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = rf"({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})"
PATTERNS = {
    "area": re.compile(rf"^area (die|core) {RECT}$"),
    "pin": re.compile(r"^pin (\S+) (.+) edge (north|south|east|west|inside) order (\d+|-)$"),
    "macro": re.compile(rf"^macro (\S+) (\S+) ({NUMBER}) ({NUMBER}) (\S+)$"),
    "wire": re.compile(rf"^wire (\S+) (\S+) {RECT} (\S+)$"),
    "via": re.compile(rf"^via (\S+) (\S+) ({NUMBER}) ({NUMBER})$"),
    "viatype": re.compile(r"^viatype (\S+) (.+)$"),
}
SHAPE = re.compile(rf"^(\S+) {RECT}$")


# LISTINGS
def read_listing(path, level):
    if not os.path.isfile(path):
        raise InputError(f"no listing {path}")
    listing = {"areas": {}, "pins": {}, "macros": {}, "wires": [], "vias": defaultdict(int)}
    count = 0
    end = None
    with open(path) as channel:
        lines = channel.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[0].startswith("listing "):
        raise InputError(f"{path}: no listing header")
    name = lines[0].split()[1]
    if name != level:
        raise InputError(f"{path}: lists {name}, not {level}")
    for number, line in enumerate(lines[1:], start=2):
        if end is not None:
            raise InputError(f"{path}:{number}: record after the end line")
        if line.startswith("end "):
            end = line
            continue
        kind = line.split(" ", 1)[0]
        pattern = PATTERNS.get(kind)
        match = pattern.match(line) if pattern else None
        if not match:
            raise InputError(f"{path}:{number}: unparsed line '{line[:80]}'")
        count += 1
        if kind == "area":
            listing["areas"][match[1]] = tuple(float(match[i]) for i in range(2, 6))
        elif kind == "pin":
            shapes = []
            for text in match[2].split(" , "):
                shape = SHAPE.match(text)
                if not shape:
                    raise InputError(f"{path}:{number}: unparsed pin shape '{text}'")
                shapes.append((shape[1],) + tuple(float(shape[i]) for i in range(2, 6)))
            listing["pins"][match[1]] = {"shapes": shapes, "edge": match[3]}
        elif kind == "macro":
            listing["macros"][match[1]] = (match[2], float(match[3]), float(match[4]), match[5])
        elif kind == "wire":
            rect = tuple(float(match[i]) for i in range(3, 7))
            listing["wires"].append((match[1], match[2], match[7]) + rect)
        elif kind == "via":
            listing["vias"][(match[1], match[2])] += 1
    if end is None or not re.fullmatch(r"end \d+", end):
        raise InputError(f"{path} is cut short: no end line")
    if int(end.split()[1]) != count:
        raise InputError(f"{path} is cut short: {count} records, the end line gives {end.split()[1]}")
    for key in ("die", "core"):
        if key not in listing["areas"]:
            raise InputError(f"{path}: no {key} area")
    if not listing["pins"] or not listing["wires"]:
        raise InputError(f"{path}: no pins or no supply wires")
    return listing


# POWER FEED POINTS
# A source is a file, or else a git revision and path (REVISION:PATH).
def read_feed_points(source):
    if os.path.isfile(source):
        with open(source, "rb") as channel:
            text = channel.read()
    elif ":" in source:
        result = subprocess.run(["git", "show", source], capture_output=True)
        if result.returncode:
            raise InputError(f"cannot read {source}: {result.stderr.decode().strip()}")
        text = result.stdout
    else:
        raise InputError(f"no sign-off configuration {source}")
    try:
        power = tomllib.loads(text.decode())["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{source}: no [power] sources ({error})")
    points = {}
    for net in SUPPLY_NETS:
        if net not in power or not power[net]:
            raise InputError(f"{source}: no sources.{net}")
        try:
            points[net] = {(layer, round(x, 3), round(y, 3)) for layer, x, y in power[net]}
        except (TypeError, ValueError):
            raise InputError(f"{source}: sources.{net} holds an entry that is not [layer, x, y]")
    return points


# HELPERS
def um(value):
    return f"{value:.3f}"


def size(rect):
    return f"{rect[2] - rect[0]:.2f} x {rect[3] - rect[1]:.2f}"


def pin_base(key):
    return key.rsplit("#", 1)[0].replace("\\", "")


def pin_centre(pin):
    boxes = pin["shapes"]
    x0 = min(shape[1] for shape in boxes)
    y0 = min(shape[2] for shape in boxes)
    x1 = max(shape[3] for shape in boxes)
    y1 = max(shape[4] for shape in boxes)
    return (x0 + x1) / 2, (y0 + y1) / 2


def pin_form(pin):
    return sorted((shape[0], round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)) for shape in pin["shapes"])


def group_of(level, name):
    for edge, label, prefixes in PIN_GROUPS[level]:
        if any(name.startswith(prefix) for prefix in prefixes):
            return label
    return None


def positions(values):
    shown = ", ".join(values[:SHOWN_POSITIONS])
    if len(values) > SHOWN_POSITIONS:
        shown += f" and {len(values) - SHOWN_POSITIONS} more"
    return shown


# AREAS
def compare_areas(old, new, names):
    lines = []
    changes = 0
    for key in ("die", "core"):
        a = old["areas"][key]
        b = new["areas"][key]
        same = all(abs(p - q) < TOLERANCE for p, q in zip(a, b))
        changes += not same
        note = "same" if same else f"moved, width {b[2] - b[0] - (a[2] - a[0]):+.3f} height {b[3] - b[1] - (a[3] - a[1]):+.3f}"
        width = max(map(len, names)) + 1
        lines.append(f"  {key:5s} {names[0] + ':':{width}s} {' '.join(map(um, a))} ({size(a)})")
        lines.append(f"  {'':5s} {names[1] + ':':{width}s} {' '.join(map(um, b))} ({size(b)})  {note}")
    return lines, changes


# PINS
def compare_pins(level, old, new, names):
    lines = []
    changes = 0
    members = {label: ([], []) for _, label, _ in PIN_GROUPS[level]}
    members["other"] = ([], [])
    for side, listing in enumerate((old, new)):
        for key, pin in listing["pins"].items():
            if pin["edge"] == "inside" and pin_base(key) in SUPPLY_NETS:
                continue
            label = group_of(level, pin_base(key)) or "other"
            members[label][side].append(key)

    count_width = max(4, *map(len, names))
    x_width = max(8, *map(len, names))
    lines.append(f"  {'':28s} {'pins':>{2 * count_width + 1}s} {'first x':>{2 * x_width + 1}s} "
                 f"{'last x':>{2 * x_width + 1}s}")
    lines.append(f"  {'group':22s} {'edge':5s} {names[0]:>{count_width}s} {names[1]:>{count_width}s} "
                 f"{names[0]:>{x_width}s} {names[1]:>{x_width}s} {names[0]:>{x_width}s} {names[1]:>{x_width}s}"
                 f"  largest move along the edge")
    notes = []
    for edge, label, _ in PIN_GROUPS[level] + [("any", "other", ())]:
        keys_a, keys_b = members[label]
        if label == "other" and not keys_a and not keys_b:
            continue
        xs_a = sorted((pin_centre(old["pins"][key])[0], key) for key in keys_a)
        xs_b = sorted((pin_centre(new["pins"][key])[0], key) for key in keys_b)
        first = f"{xs_a[0][0]:{x_width}.3f} {xs_b[0][0]:{x_width}.3f}" if xs_a and xs_b else "-"
        last = f"{xs_a[-1][0]:{x_width}.3f} {xs_b[-1][0]:{x_width}.3f}" if xs_a and xs_b else "-"
        common = sorted(set(keys_a) & set(keys_b))
        moves = []
        for key in common:
            xa, ya = pin_centre(old["pins"][key])
            xb, yb = pin_centre(new["pins"][key])
            along = xb - xa if edge != "any" else max(xb - xa, yb - ya, key=abs)
            moves.append((abs(along), along, key))
        moved = [move for move in moves if move[0] >= TOLERANCE]
        if moved:
            largest = max(moved)
            move_text = f"{largest[1]:+.3f} ({pin_base(largest[2])}), {len(moved)} of {len(common)} moved"
        else:
            move_text = f"none of {len(common)}"
        lines.append(f"  {label:22s} {edge:5s} {len(keys_a):{count_width}d} {len(keys_b):{count_width}d} "
                     f"{first:>{2 * x_width + 1}s} {last:>{2 * x_width + 1}s}  {move_text}")
        changes += bool(moved)

        only_a = sorted(set(keys_a) - set(keys_b))
        only_b = sorted(set(keys_b) - set(keys_a))
        if only_a:
            notes.append(f"    {label}: only in {names[0]}: {positions([pin_base(key) for key in only_a])}")
        if only_b:
            notes.append(f"    {label}: only in {names[1]}: {positions([pin_base(key) for key in only_b])}")
        changes += bool(only_a) + bool(only_b)
        order_a = [key for _, key in xs_a if key in common]
        order_b = [key for _, key in xs_b if key in common]
        if order_a != order_b:
            shifted = sum(p != q for p, q in zip(order_a, order_b))
            notes.append(f"    {label}: order along the edge changed for {shifted} pins")
            changes += 1
        edges = [key for key in common if old["pins"][key]["edge"] != new["pins"][key]["edge"]]
        if edges:
            notes.append(f"    {label}: {len(edges)} pins changed edge, e.g. {pin_base(edges[0])} "
                         f"{old['pins'][edges[0]]['edge']} to {new['pins'][edges[0]]['edge']}")
            changes += 1
        forms = [key for key in common if pin_form(old["pins"][key]) != pin_form(new["pins"][key])]
        if forms:
            notes.append(f"    {label}: {len(forms)} pins changed layer or size, e.g. {pin_base(forms[0])}")
            changes += 1
        if edge in ("north", "south"):
            off = [key for key in keys_a if old["pins"][key]["edge"] != edge] + \
                  [key for key in keys_b if new["pins"][key]["edge"] != edge]
            if off:
                notes.append(f"    {label}: {len(off)} pins not on the {edge} edge, e.g. {pin_base(off[0])}")
    if notes:
        lines.append("  notes:")
        lines.extend(notes)
    else:
        lines.append("  no pin added, removed or reordered, and none changed in edge, layer or size")
    return lines, changes


# MACROS
def compare_macros(old, new, names):
    lines = [f"  {'instance':52s} {'master':20s} {names[0]:>22s} {names[1]:>22s}  move"]
    changes = 0
    for key in sorted(set(old["macros"]) | set(new["macros"])):
        a = old["macros"].get(key)
        b = new["macros"].get(key)
        text_a = f"{a[1]:.3f} {a[2]:.3f} {a[3]}" if a else "-"
        text_b = f"{b[1]:.3f} {b[2]:.3f} {b[3]}" if b else "-"
        if a and b:
            same = abs(a[1] - b[1]) < TOLERANCE and abs(a[2] - b[2]) < TOLERANCE and a[0] == b[0] and a[3] == b[3]
            move = "same" if same else f"dx {b[1] - a[1]:+.3f} dy {b[2] - a[2]:+.3f}"
            if a[0] != b[0]:
                move += f", master {a[0]} to {b[0]}"
            if a[3] != b[3]:
                move += f", orientation {a[3]} to {b[3]}"
        else:
            same = False
            move = f"only in {names[0] if a else names[1]}"
        changes += not same
        master = (a or b)[0]
        lines.append(f"  {key.replace(chr(92), ''):52s} {master:20s} {text_a:>22s} {text_b:>22s}  {move}")
    return lines, changes


# SUPPLY STRAPS
# Straps and rails are matched by net, layer, kind, direction and centre line; any other special
# wire (such as fill) is matched whole.
def strap_table(listing):
    straps = defaultdict(list)
    pieces = defaultdict(int)
    for net, layer, kind, x0, y0, x1, y1 in listing["wires"]:
        if kind in ("STRIPE", "FOLLOWPIN"):
            if y1 - y0 > x1 - x0:
                key = (net, layer, kind, "x", round((x0 + x1) / 2, 3))
                straps[key].append((round(y0, 3), round(y1, 3), round(x1 - x0, 3)))
            else:
                key = (net, layer, kind, "y", round((y0 + y1) / 2, 3))
                straps[key].append((round(x0, 3), round(x1, 3), round(y1 - y0, 3)))
        else:
            pieces[(net, layer, kind, round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3))] += 1
    return straps, pieces


def compare_straps(old, new, names):
    straps_a, pieces_a = strap_table(old)
    straps_b, pieces_b = strap_table(new)
    width = max(5, *map(len, names))
    lines = [f"  {'net':4s} {'layer':5s} {'kind':9s} {names[0]:>{width}s} {names[1]:>{width}s}  added, removed and changed"]
    changes = 0
    groups = sorted({key[:3] for key in straps_a} | {key[:3] for key in straps_b})
    for group in groups:
        keys_a = {key for key in straps_a if key[:3] == group}
        keys_b = {key for key in straps_b if key[:3] == group}
        added = sorted(keys_b - keys_a, key=lambda key: key[4])
        removed = sorted(keys_a - keys_b, key=lambda key: key[4])
        changed = [key for key in keys_a & keys_b if sorted(straps_a[key]) != sorted(straps_b[key])]
        parts = []
        if added:
            parts.append(f"added at {positions([f'{key[3]} {key[4]:.3f}' for key in added])}")
        if removed:
            parts.append(f"removed at {positions([f'{key[3]} {key[4]:.3f}' for key in removed])}")
        if changed:
            parts.append(f"{len(changed)} kept with other extent or segments")
        changes += len(added) + len(removed) + bool(changed)
        text = "; ".join(parts) if parts else "same"
        lines.append(f"  {group[0]:4s} {group[1]:5s} {group[2]:9s} {len(keys_a):{width}d} {len(keys_b):{width}d}  {text}")

    groups = sorted({key[:3] for key in pieces_a} | {key[:3] for key in pieces_b})
    for group in groups:
        count_a = sum(number for key, number in pieces_a.items() if key[:3] == group)
        count_b = sum(number for key, number in pieces_b.items() if key[:3] == group)
        keys = {key for key in pieces_a if key[:3] == group} | {key for key in pieces_b if key[:3] == group}
        differing = sum(abs(pieces_a.get(key, 0) - pieces_b.get(key, 0)) for key in keys)
        changes += bool(differing)
        text = "same" if not differing else f"{differing} pieces differ"
        lines.append(f"  {group[0]:4s} {group[1]:5s} {group[2]:9s} {count_a:{width}d} {count_b:{width}d}  pieces, {text}")

    for net in SUPPLY_NETS:
        count_a = sum(number for key, number in old["vias"].items() if key[0] == net)
        count_b = sum(number for key, number in new["vias"].items() if key[0] == net)
        keys = {key for key in old["vias"] if key[0] == net} | {key for key in new["vias"] if key[0] == net}
        types = [key[1] for key in sorted(keys) if old["vias"].get(key, 0) != new["vias"].get(key, 0)]
        changes += bool(types)
        text = "same count of every via type" if not types else f"count differs in {len(types)} via types"
        lines.append(f"  {net:4s} {'vias':15s} {count_a:{width}d} {count_b:{width}d}  {text}")
    return lines, changes


# FEED POINTS
def on_strap(point, net, listing):
    layer, x, y = point
    return any(wire[0] == net and wire[1] == layer and
               wire[3] - TOLERANCE <= x <= wire[5] + TOLERANCE and wire[4] - TOLERANCE <= y <= wire[6] + TOLERANCE
               for wire in listing["wires"])


def compare_feed_points(old_points, new_points, old, new, names, sources):
    lines = [f"  {names[0]} from {sources[0]}", f"  {names[1]} from {sources[1]}"]
    changes = 0
    for net in SUPPLY_NETS:
        a = old_points[net]
        b = new_points[net]
        added = sorted(b - a)
        removed = sorted(a - b)
        off_a = sorted(point for point in a if not on_strap(point, net, old))
        off_b = sorted(point for point in b if not on_strap(point, net, new))
        changes += bool(added) + bool(removed) + bool(off_a) + bool(off_b)
        xs_a = sorted({point[1] for point in a})
        xs_b = sorted({point[1] for point in b})
        ys_a = sorted({point[2] for point in a})
        ys_b = sorted({point[2] for point in b})
        for name, points, xs, ys in ((names[0], a, xs_a, ys_a), (names[1], b, xs_b, ys_b)):
            lines.append(f"  {net} {name}: {len(points)} points, x at {len(xs)} places from {xs[0]} to {xs[-1]}, "
                         f"y at {len(ys)} from {ys[0]} to {ys[-1]}")
        point_text = lambda points: positions([f"{p[0]} {p[1]} {p[2]}" for p in points])
        lines.append(f"    added: {point_text(added) if added else 'none'}")
        lines.append(f"    removed: {point_text(removed) if removed else 'none'}")
        for name, off in zip(names, (off_a, off_b)):
            if off:
                lines.append(f"    off every {net} strap of {name}'s layout: {point_text(off)}")
    if not changes:
        lines.append(f"  the points are the same and every point lies on a strap of its rail in both layouts")
    return lines, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--names", nargs=2, required=True)
    parser.add_argument("--builds", nargs=2, required=True)
    parser.add_argument("--slice", nargs=2, required=True)
    parser.add_argument("--top", nargs=2, required=True)
    parser.add_argument("--power", nargs=2, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    names = arguments.names
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    try:
        listings = {
            "ha_slice": [read_listing(path, "ha_slice") for path in arguments.slice],
            "eider_ha": [read_listing(path, "eider_ha") for path in arguments.top],
        }
        points = [read_feed_points(source) for source in arguments.power]
    except InputError as error:
        print(f"fault: {error}")
        print(f"RELEASE COMPARISON FAILED: {names[0]} against {names[1]} cannot be compared")
        sys.exit(1)

    report = [f"RELEASE COMPARISON {names[0]} against {names[1]}",
              f"  {names[0]}: {os.path.abspath(arguments.builds[0])}",
              f"  {names[1]}: {os.path.abspath(arguments.builds[1])}"]
    totals = {}
    summary = report[:]
    for level in ("ha_slice", "eider_ha"):
        old, new = listings[level]
        sections = [("DIE AND CORE", compare_areas(old, new, names)),
                    ("PINS BY GROUP (x of pin centres, um)", compare_pins(level, old, new, names)),
                    ("MACRO ORIGINS", compare_macros(old, new, names)),
                    ("SUPPLY STRAPS BY LAYER", compare_straps(old, new, names))]
        if level == "eider_ha":
            sections.append(("POWER FEED POINTS", compare_feed_points(*points, old, new, names, arguments.power)))
        for title, (lines, changes) in sections:
            heading = f"{level} {title}: {changes} differences"
            report.extend(["", heading] + lines)
            summary.append(heading)
            if changes:
                summary.extend(lines)
            totals[f"{level} {title.split(' (')[0].lower()}"] = changes

    verdict = f"RELEASE COMPARISON {names[0]} against {names[1]}: {sum(totals.values())} differences " + \
        f"({', '.join(f'{key} {value}' for key, value in totals.items())})"
    report.extend(["", verdict])
    summary.append(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    print("\n".join(summary))
    print(f"report: {os.path.abspath(arguments.report)}")


if __name__ == "__main__":
    main()
