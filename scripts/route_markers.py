#!/usr/bin/env python3
"""Detailed-route markers classed by what they touch, as a count table and a map."""
import argparse
import collections
import math
import re
import sys

CLASSES = ["power", "macro", "port", "M7 reservation", "cell pin access", "other signal"]
COLOURS = {
    "power": 0xd02020,
    "macro": 0x2060d0,
    "port": 0xe08000,
    "M7 reservation": 0xb000b0,
    "cell pin access": 0x20a040,
    "other signal": 0x303030,
}
LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Distances in database units (nm)
POWER_REACH = 100
MACRO_PIN_REACH = 1000
PORT_REACH = 2000
SITE = 54
TILE = 10000


class InputError(Exception):
    pass


def parse_report(path):
    type_line = re.compile(r"violation type: (.+)$")
    source_line = re.compile(r"\s+srcs:((?:\s+\w+:\S+)*)\s*$")
    box_line = re.compile(r"\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\s*$")
    markers = []
    expect = "type"
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if expect == "type":
                match = type_line.match(line)
                if match:
                    marker = {"type": match.group(1).strip()}
                    expect = "sources"
                    continue
            elif expect == "sources":
                match = source_line.match(line)
                if match:
                    marker["sources"] = match.group(1).split()
                    expect = "box"
                    continue
            else:
                match = box_line.match(line)
                if match:
                    corners = [round(float(value) * 1000) for value in match.group(1, 2, 3, 4)]
                    if corners[0] > corners[2] or corners[1] > corners[3]:
                        raise InputError(f"{path}:{number}: inverted box")
                    marker["box"] = tuple(corners)
                    marker["layer"] = match.group(5)
                    markers.append(marker)
                    expect = "type"
                    continue
            raise InputError(f"{path}:{number}: unparsed line (expected {expect}): {line!r}")
    if expect != "type":
        raise InputError(f"{path}: ends inside a marker")
    if not markers:
        raise InputError(f"{path}: no markers")
    return markers


def parse_dump(path):
    dump = {
        "cells": [], "macros": [], "macro_pins": [], "ports": [], "blockages": [],
        "obstructions": [], "power": [], "markers": [], "hits": collections.defaultdict(list),
        "pins": collections.defaultdict(list), "terms": collections.defaultdict(list), "masters": {},
    }
    fields_wanted = {
        "dbu": 2, "die": 5, "core": 5, "cell": 7, "macro": 6, "macro_pin": 8, "port": 7,
        "blockage": 5, "obstruction": 6, "power": 8, "marker": 7, "hit": 3, "term": 5, "pin": 9, "end": 2,
    }
    ended = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields or fields[0] not in fields_wanted or len(fields) != fields_wanted[fields[0]] or ended is not None:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()!r}")
            try:
                kind = fields[0]
                if kind == "dbu":
                    if int(fields[1]) != 1000:
                        raise InputError(f"{path}:{number}: expected 1000 units a micron")
                elif kind in ("die", "core"):
                    dump[kind] = tuple(map(int, fields[1:5]))
                elif kind == "cell":
                    dump["cells"].append((fields[1], fields[2], tuple(map(int, fields[3:7]))))
                    dump["masters"][fields[1]] = fields[2]
                elif kind == "macro":
                    dump["macros"].append((fields[1], tuple(map(int, fields[2:6]))))
                elif kind == "macro_pin":
                    dump["macro_pins"].append((fields[3], tuple(map(int, fields[4:8]))))
                elif kind == "port":
                    dump["ports"].append((fields[2], tuple(map(int, fields[3:7]))))
                elif kind == "blockage":
                    dump["blockages"].append(tuple(map(int, fields[1:5])))
                elif kind == "obstruction":
                    dump["obstructions"].append((fields[1], tuple(map(int, fields[2:6]))))
                elif kind == "power":
                    dump["power"].append((fields[1], fields[2], fields[3], tuple(map(int, fields[4:8]))))
                elif kind == "marker":
                    if int(fields[1]) != len(dump["markers"]):
                        raise InputError(f"{path}:{number}: marker out of order")
                    dump["markers"].append((fields[2], tuple(map(int, fields[3:7]))))
                elif kind == "hit":
                    dump["hits"][int(fields[1])].append(fields[2])
                elif kind == "term":
                    dump["terms"][int(fields[1])].append((fields[2], fields[4]))
                elif kind == "pin":
                    dump["pins"][int(fields[1])].append((fields[2], fields[3], fields[4], tuple(map(int, fields[5:9]))))
                else:
                    ended = int(fields[1])
            except ValueError:
                raise InputError(f"{path}:{number}: bad number: {line.rstrip()!r}")
    if ended is None:
        raise InputError(f"{path}: no end line, so the dump is cut short")
    if ended != len(dump["markers"]):
        raise InputError(f"{path}: end line counts {ended} markers, found {len(dump['markers'])}")
    for needed in ("die", "core"):
        if needed not in dump:
            raise InputError(f"{path}: no {needed} line")
    for needed in ("cells", "macros", "macro_pins", "ports", "blockages", "obstructions", "power"):
        if not dump[needed]:
            raise InputError(f"{path}: no {needed}")
    return dump


def distance(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


class Grid:
    """Boxes binned on a square grid, for reach queries."""

    def __init__(self, boxes, size=2000):
        self.size = size
        self.bins = collections.defaultdict(list)
        for box in boxes:
            for key in self._keys(box, 0):
                self.bins[key].append(box)

    def _keys(self, box, reach):
        size = self.size
        for x in range((box[0] - reach) // size, (box[2] + reach) // size + 1):
            for y in range((box[1] - reach) // size, (box[3] + reach) // size + 1):
                yield x, y

    def near(self, box, reach):
        return any(distance(box, other) <= reach
                   for key in self._keys(box, reach) for other in self.bins.get(key, ()))


def classify(markers, dump):
    power = collections.defaultdict(list)
    for _, kind, layer, box in dump["power"]:
        if kind != "rail":
            power[layer].append(box)
    power = {layer: Grid(boxes) for layer, boxes in power.items()}
    channels = Grid(dump["blockages"], 10000)
    macro_pins = Grid([box for _, box in dump["macro_pins"]])
    ports = Grid([box for _, box in dump["ports"]], 5000)
    reserved = Grid([box for layer, box in dump["obstructions"] if layer == "M7"])

    for index, marker in enumerate(markers):
        box, layer = marker["box"], marker["layer"]
        nets = {source.split(":", 1)[1] for source in marker["sources"] if source.startswith("net:")}
        cell_source = any(source.startswith("inst:") for source in marker["sources"])
        marker["detail"] = ""
        if nets & {"VDD", "VSS"}:
            marker["class"], marker["detail"] = "power", "supply net"
        elif layer in power and power[layer].near(box, POWER_REACH):
            marker["class"], marker["detail"] = "power", "near strap or stack"
        elif channels.near(box, 0) or macro_pins.near(box, MACRO_PIN_REACH):
            marker["class"] = "macro"
        elif ports.near(box, PORT_REACH):
            marker["class"] = "port"
        # Only M7 and the cuts landing on it can touch the reservation
        elif layer in ("V6", "M7", "V7") and reserved.near(box, 0):
            marker["class"] = "M7 reservation"
        elif layer in ("M1", "V1", "M2", "V2") or cell_source or dump["pins"].get(index):
            marker["class"] = "cell pin access"
        else:
            marker["class"] = "other signal"


def places(markers):
    """Markers of one rule, layer and source set whose boxes touch count as one place. The
    router reports many end-of-line gaps three times, as the gap and as its two long edges."""
    groups = collections.defaultdict(list)
    for marker in markers:
        groups[(marker["type"], marker["layer"], tuple(sorted(marker["sources"])))].append(marker)
    for key, group in groups.items():
        parent = list(range(len(group)))

        def root(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for first in range(len(group)):
            for second in range(first + 1, len(group)):
                if distance(group[first]["box"], group[second]["box"]) == 0:
                    parent[root(first)] = root(second)
        for item, marker in enumerate(group):
            marker["place"] = (key, root(item))


def owners(markers, dump):
    """For markers between two signal nets: do both nets reach pins of one nearby cell?"""
    for index, marker in enumerate(markers):
        nets = {source.split(":", 1)[1] for source in marker["sources"] if source.startswith("net:")}
        nets -= {"VDD", "VSS"}
        if len(nets) != 2:
            marker["owner"] = None
            continue
        cells = collections.defaultdict(set)
        for inst, net in dump["terms"].get(index, ()):
            if net in nets:
                cells[inst].add(net)
        marker["owner_master"] = None
        shared = [inst for inst, found in sorted(cells.items()) if len(found) == 2]
        if shared:
            marker["owner"] = "one cell"
            marker["owner_master"] = dump["masters"].get(shared[0])
        elif len(set().union(*cells.values())) == 2:
            marker["owner"] = "two cells"
        elif cells:
            marker["owner"] = "one net"
        else:
            marker["owner"] = "neither"


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def subtract(intervals, cuts):
    result = []
    for low, high in intervals:
        pieces = [[low, high]]
        for cut_low, cut_high in cuts:
            pieces = [part for piece in pieces for part in
                      ([piece[0], min(piece[1], cut_low)], [max(piece[0], cut_high), piece[1]])
                      if part[1] > part[0]]
        result.extend(pieces)
    return result


def length(intervals):
    return sum(high - low for low, high in intervals)


def row_bands(cells):
    """Row length by where a point sits: near an abutting side edge, near an edge with a gap,
    inside a cell, or away from every cell."""
    rows = collections.defaultdict(list)
    for _, _, box in cells:
        rows[(box[1], box[3])].append(box)
    bands = {}
    for key, boxes in rows.items():
        boxes.sort()
        abutting, gapped = [], []
        for left, right in zip(boxes, boxes[1:]):
            (abutting if left[2] == right[0] else gapped).extend([left[2], right[0]])
        gapped.extend([boxes[0][0], boxes[-1][2]])
        near_abutting = merge([[x - SITE, x + SITE] for x in abutting])
        near_gapped = subtract(merge([[x - SITE, x + SITE] for x in gapped]), near_abutting)
        inside = subtract(subtract(merge([[box[0], box[2]] for box in boxes]), near_abutting), near_gapped)
        bands[key] = {"abutting": near_abutting, "gap": near_gapped, "inside": inside}
    return bands


def abutment(markers, dump):
    bands = row_bands(dump["cells"])
    row_keys = sorted(bands)
    counts = collections.Counter()
    for marker in markers:
        if marker["class"] != "cell pin access":
            continue
        box = marker["box"]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        found = set()
        for key in row_keys:
            if key[0] <= y <= key[1]:
                for place, intervals in bands[key].items():
                    if any(low <= x <= high for low, high in intervals):
                        found.add(place)
        place = next((place for place in ("abutting", "gap", "inside") if place in found), "no cell")
        marker["abutment"] = place
        counts[place] += 1
    totals = collections.Counter()
    for band in bands.values():
        for place in ("abutting", "gap", "inside"):
            totals[place] += length(band[place])
    return counts, totals


def regions(markers, dump):
    """Tiles named by the unit that owns most of the named cells in them."""
    band_bottom = min(box[1] for box in dump["blockages"])
    core = dump["core"]
    units = {"load_queue": "load queue", "issue_queue": "issue queue", "predictor": "predictor logic",
             "regs": "register port", "reg_port": "register port"}
    votes = collections.defaultdict(collections.Counter)
    for name, _, box in dump["cells"]:
        unit = units.get(name.replace("\\", "").split(".")[0])
        if unit:
            votes[((box[0] + box[2]) // 2 // TILE, (box[1] + box[3]) // 2 // TILE)][unit] += 1
    tiles = {}
    for x in range(core[0] // TILE, (core[2] - 1) // TILE + 1):
        for y in range(core[1] // TILE, (core[3] - 1) // TILE + 1):
            tile = (max(x * TILE, core[0]), max(y * TILE, core[1]),
                    min((x + 1) * TILE, core[2]), min((y + 1) * TILE, core[3]))
            if tile[3] > band_bottom:
                tiles[(x, y, "band")] = ("macro row band", (tile[0], max(tile[1], band_bottom), tile[2], tile[3]))
                tile = (tile[0], tile[1], tile[2], min(tile[3], band_bottom))
            if tile[3] > tile[1]:
                name = votes[(x, y)].most_common(1)[0][0] if votes[(x, y)] else "no named cells"
                tiles[(x, y, "rows")] = (name, tile)
    area = collections.Counter()
    for name, tile in tiles.values():
        area[name] += (tile[2] - tile[0]) * (tile[3] - tile[1]) / 1e6
    count = collections.Counter()
    for marker in markers:
        box = marker["box"]
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        part = "band" if y >= band_bottom else "rows"
        name = tiles[(min(max(x, core[0]), core[2] - 1) // TILE, min(max(y, core[1]), core[3] - 1) // TILE, part)][0]
        marker["region"] = name
        count[name] += 1
    return count, area


def table(markers, dump, abut_counts, abut_totals, region_counts, region_area, report_path, dump_path):
    lines = [f"Markers of {report_path}, classed by what they touch ({len(markers)} markers)",
             f"Written by scripts/route_markers.py with the geometry of {dump_path}", ""]
    by_class = collections.Counter(marker["class"] for marker in markers)
    lines.append(f"{'Class':18s} {'Markers':>8s} {'Share':>7s}")
    for name in CLASSES:
        lines.append(f"{name:18s} {by_class[name]:8d} {100 * by_class[name] / len(markers):6.1f}%")
    lines.append(f"{'total':18s} {len(markers):8d}")
    lines.append(f"{len({marker['place'] for marker in markers})} places, counting the touching markers "
                 "of one rule, layer and source set once")
    detail = collections.Counter(marker["detail"] for marker in markers if marker["class"] == "power")
    lines.append(f"power: {detail['supply net']} name VDD or VSS as a source, "
                 f"{detail['near strap or stack']} only lie within 0.1 um of a strap or stack")
    lines.append("")

    used = [layer for layer in LAYERS if any(marker["layer"] == layer for marker in markers)]
    used += sorted({marker["layer"] for marker in markers} - set(used))
    lines.append("Layer split by class")
    lines.append(f"{'Class':18s}" + "".join(f"{layer:>6s}" for layer in used))
    for name in CLASSES:
        split = collections.Counter(marker["layer"] for marker in markers if marker["class"] == name)
        lines.append(f"{name:18s}" + "".join(f"{split[layer]:6d}" for layer in used))
    lines.append("")

    lines.append("Markers and places by rule type and layer")
    lines.append(f"{'Rule type':24s} {'Layer':5s} {'Markers':>8s} {'Places':>7s}")
    for rule in sorted({marker["type"] for marker in markers}):
        for layer in used:
            group = [marker for marker in markers if marker["type"] == rule and marker["layer"] == layer]
            if group:
                lines.append(f"{rule:24s} {layer:5s} {len(group):8d} {len({marker['place'] for marker in group}):7d}")
    lines.append("")

    lines.append("Markers between two signal nets, by the cells within one site whose pins carry the nets "
                 "(rule and layer with 20 or more)")
    owner_names = {"one cell": "both on one cell", "two cells": "on two cells", "one net": "one net only",
                   "neither": "neither"}
    lines.append(f"{'Rule type':24s} {'Layer':5s}" + "".join(f"{name:>18s}" for name in owner_names.values()))
    for rule in sorted({marker["type"] for marker in markers}):
        for layer in used:
            split = collections.Counter(marker["owner"] for marker in markers
                                        if marker["type"] == rule and marker["layer"] == layer and marker["owner"])
            if sum(split.values()) >= 20:
                lines.append(f"{rule:24s} {layer:5s}" + "".join(f"{split[name]:18d}" for name in owner_names))
    lines.append("")

    lines.append("Markers between two nets of one cell, by the cell's master (20 or more), against its placed count")
    lines.append(f"{'Master':34s} {'Markers':>8s} {'Cells':>7s} {'Per cell':>9s}")
    placed = collections.Counter(cell[1] for cell in dump["cells"])
    shared = collections.Counter(marker["owner_master"] for marker in markers if marker.get("owner_master"))
    for master, count in shared.most_common():
        if count >= 20:
            lines.append(f"{master:34s} {count:8d} {placed[master]:7d} {count / placed[master]:9.2f}")
    lines.append("")

    lines.append("Rule type by layer and class")
    short = ["power", "macro", "port", "M7", "pin", "other"]
    lines.append(f"{'Rule type':24s} {'Layer':5s}" + "".join(f"{name:>7s}" for name in short) + f"{'total':>7s}")
    combos = collections.Counter((marker["type"], marker["layer"], marker["class"]) for marker in markers)
    for rule in sorted({marker["type"] for marker in markers}):
        for layer in used:
            row = [combos[(rule, layer, name)] for name in CLASSES]
            if sum(row):
                lines.append(f"{rule:24s} {layer:5s}" + "".join(f"{value:7d}" for value in row) + f"{sum(row):7d}")
    lines.append("")

    pin_total = sum(abut_counts.values())
    row_total = sum(abut_totals.values())
    lines.append("Cell pin access markers by where their centre sits in the row, against the share of the "
                 "row length that cells and the one-site bands beside them cover")
    lines.append(f"{'Place':34s} {'Markers':>8s} {'Share':>7s} {'Cell rows':>10s} {'Per mm':>8s}")
    names = {"abutting": "side edge with an abutting cell", "gap": "side edge with a gap",
             "inside": "inside a cell, off its side edges", "no cell": "no cell in the row"}
    for place in ("abutting", "gap", "inside", "no cell"):
        share = 100 * abut_counts[place] / pin_total if pin_total else 0.0
        if abut_totals.get(place):
            rate = abut_counts[place] / (abut_totals[place] / 1e6)
            lines.append(f"{names[place]:34s} {abut_counts[place]:8d} {share:6.1f}% {100 * abut_totals[place] / row_total:9.1f}% {rate:8.1f}")
        else:
            lines.append(f"{names[place]:34s} {abut_counts[place]:8d} {share:6.1f}%")
    lines.append("")

    lines.append("Marker density by region (10 um tiles named by the unit owning most of their named cells)")
    lines.append(f"{'Region':18s} {'Markers':>8s} {'Area um2':>9s} {'Per 1000 um2':>13s}")
    for name in sorted(region_area, key=lambda name: -region_counts[name] / region_area[name]):
        lines.append(f"{name:18s} {region_counts[name]:8d} {region_area[name]:9.0f} {1000 * region_counts[name] / region_area[name]:13.1f}")
    return "\n".join(lines) + "\n"


def picture(markers, dump, path, width):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("markers")
    die = db.Box(*dump["die"])
    legend_height = 9000

    # Drawing order, with the rare classes on top
    drawn = ["channel", "strap", "macro", "frame"]
    drawn += ["class " + name for name in ("other signal", "cell pin access", "power", "macro", "port", "M7 reservation")]
    drawn += ["text"]
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(drawn)}

    outline = db.Region(die) - db.Region(die).sized(-300)
    top.shapes(layers["frame"]).insert(outline)
    for box in dump["blockages"]:
        top.shapes(layers["channel"]).insert(db.Box(*box))
    for _, kind, layer, box in dump["power"]:
        if kind == "strap" and layer == "M5":
            top.shapes(layers["strap"]).insert(db.Box(*box))
    for _, box in dump["macros"]:
        top.shapes(layers["macro"]).insert(db.Region(db.Box(*box)) - db.Region(db.Box(*box)).sized(-250))

    dot = 450
    for marker in markers:
        box = marker["box"]
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        top.shapes(layers["class " + marker["class"]]).insert(db.Box(x - dot, y - dot, x + dot, y + dot))

    # Legend under the die
    generator = db.TextGenerator.default_generator()
    counts = collections.Counter(marker["class"] for marker in markers)
    x = die.left + 1000
    y = die.bottom - legend_height + 2000
    for name in CLASSES:
        top.shapes(layers["class " + name]).insert(db.Box(x, y, x + 2000, y + 2000))
        text = generator.text(f"{name} {counts[name]}", layout.dbu, 3.0).moved(x + 2800, y)
        top.shapes(layers["text"]).insert(text)
        x += 2800 + text.bbox().width() + 3500

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    styles = {"frame": (0x000000, 0x000000), "channel": (0xeeeeee, 0xeeeeee), "strap": (0xc8d8f0, 0xc8d8f0),
              "macro": (0xb0b0b0, 0xb0b0b0), "text": (0x000000, 0x000000)}
    styles.update({"class " + name: (COLOURS[name], COLOURS[name]) for name in CLASSES})
    for name in drawn:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        node.fill_color, node.frame_color = styles[name]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = db.DBox(die.left * 0.001 - 1, (die.bottom - legend_height) * 0.001, die.right * 0.001 + 1, die.top * 0.001 + 1)
    height = int(width * area.height() / area.width())
    view.zoom_box(area)
    view.save_image_with_options(path, width, height, 0, 1, 0, area, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the detailed router's marker report")
    parser.add_argument("dump", help="the geometry from scripts/route_markers_dump.tcl on the routed database")
    parser.add_argument("--table", help="count table to write (default: print it)")
    parser.add_argument("--png", help="map to write (needs the klayout module)")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    try:
        markers = parse_report(args.report)
        dump = parse_dump(args.dump)
    except (OSError, InputError) as error:
        sys.exit(f"route_markers: {error}")
    if len(dump["markers"]) != len(markers):
        sys.exit(f"route_markers: the dump has {len(dump['markers'])} markers, the report {len(markers)}")
    for index, (marker, (layer, box)) in enumerate(zip(markers, dump["markers"])):
        if marker["layer"] != layer or marker["box"] != box:
            sys.exit(f"route_markers: marker {index} differs between the report and the dump, so the dump is stale")

    classify(markers, dump)
    places(markers)
    owners(markers, dump)
    abut_counts, abut_totals = abutment(markers, dump)
    region_counts, region_area = regions(markers, dump)
    text = table(markers, dump, abut_counts, abut_totals, region_counts, region_area, args.report, args.dump)
    if args.table:
        with open(args.table, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    if args.png:
        picture(markers, dump, args.png, args.width)
    print(f"route_markers: {len(markers)} markers classed")


if __name__ == "__main__":
    main()
