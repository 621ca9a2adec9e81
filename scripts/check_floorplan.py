#!/usr/bin/env python3
"""Holds the placed design to the floorplan and scan targets."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DUMP_SCRIPT = os.path.join("scripts", "check_floorplan.tcl")

# Targets
UTILIZATION = (0.44, 0.48)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
MACRO_MASTER = "fakeram7_256x32"
MACRO_COUNT = 16
BANK_ORIENT = {0: "MY", 1: "R0", 2: "MY", 3: "R0"}
MIN_CHANNEL_UM = 4.5
SLVT_SHARE = 0.35
ROW_HEIGHT_UM = 0.27
SITE_WIDTH_UM = 0.054
TOP_SIGNAL_LAYER = "M7"
STRAP_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"
SUPPLY_NETS = ("VDD", "VSS")
CORE_CHAINS = 7
CHAINS = 8
RESET_SYNC_FLOPS = 4

EDGES = [
    ("north", [r"disp_.*", r"ret_.*", r"flush_.*", r"clk", r"rst_n"]),
    ("south", [r"iss_.*", r"ld_.*", r"st_.*"]),
    ("west", [r"wake_.*"]),
    ("east", [r"reg_.*", r"reg_clk", r"reg_rst_n", r"scan_.*", r"test_mode"]),
]

RESET_SYNC = re.compile(r"^(core_reset|port_reset)[./]")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1_q(\[\d+\])?($|\$)")
MACRO_NAME = re.compile(r"copy\[?_?(\d)\]?.*bank\[?_?(\d)\]?")

FIELDS = {
    "dbu": 1, "die": 4, "core": 4, "area": 2, "macro": 8, "blockage": 5, "pin": 7,
    "max_routing_layer": 1, "strap": 3, "obstruction": 5, "flop": 4,
    "chain_error": 2, "chain_end": 3, "link": 5, "flavours": 4, "end": 0,
}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def run_dump(odb, mode, kit, workdir):
    """Runs OpenROAD on one database and returns its records by kind."""
    if not os.path.isfile(odb):
        raise Unreadable(f"{odb} does not exist")
    dump = os.path.join(workdir, f"{mode}.txt")
    env = dict(os.environ, CHECK_ODB=os.path.abspath(odb), CHECK_MODE=mode,
               CHECK_DUMP=dump, KIT_DIR=os.path.abspath(kit))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", DUMP_SCRIPT],
                                cwd=ROOT, env=env, capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"openroad on {odb}: {error}")
    if result.returncode != 0 or not os.path.isfile(dump):
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise Unreadable(f"openroad on {odb} exited with {result.returncode}: {' | '.join(tail)}")
    records = defaultdict(list)
    with open(dump) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind, values = fields[0], fields[1:]
            if kind == "tracks":
                records[kind].append(values)
                continue
            if kind not in FIELDS or len(values) != FIELDS[kind]:
                raise Unreadable(f"{dump} line {number} is not understood: {line.strip()}")
            records[kind].append(values)
    if records.get("end") != [[]]:
        raise Unreadable(f"{dump} ends early")
    return records


def read_chain_file(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} does not exist")
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("yes", "no"):
                raise Unreadable(f"{path} line {number} is not understood: {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            if position != len(chains[chain]):
                raise Unreadable(f"{path} line {number}: position {position} out of order")
            chains[chain].append((fields[2], fields[3] == "yes"))
    return chains


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            shown = "; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else "")
            print(f"FAIL {name}: {shown}")
        else:
            self.passed += 1
            print(f"pass {name}" + (f": {detail}" if detail else ""))


def check_area(report, area):
    dbu = int(area["dbu"][0][0])
    x0, y0, x1, y1 = map(int, area["core"][0])
    cells, macros = map(int, area["area"][0])
    core = (x1 - x0) * (y1 - y0)
    utilization = (cells + macros) / core if core > 0 else 0.0
    problems = []
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        problems.append(f"{utilization:.1%} at global placement, target 46% (44% to 48%)")
    report.item("utilization", problems,
                f"{utilization:.1%} ({cells / dbu ** 2:.0f} um2 cells, {macros / dbu ** 2:.0f} um2 macros, "
                f"{core / dbu ** 2:.0f} um2 core)")


def check_flavours(report, placed):
    regular, low, super_low, other = map(int, placed["flavours"][0])
    total = regular + low + super_low + other
    problems = []
    if other:
        problems.append(f"{other} cells of no known flavour")
    if total == 0:
        problems.append("no standard cells")
    elif super_low > SLVT_SHARE * total:
        problems.append(f"SLVT {super_low} of {total} cells ({100.0 * super_low / total:.1f}%), limit {100 * SLVT_SHARE:.0f}%")
    share = 100.0 * super_low / total if total else 0.0
    report.item("SLVT share", problems, f"{super_low} of {total} cells ({share:.1f}%), RVT {regular}, LVT {low}")


def check_outline(report, placed):
    x0, y0, x1, y1 = map(int, placed["core"][0])
    width, height = x1 - x0, y1 - y0
    ratio = width / height if height else 0.0
    problems = []
    if abs(ratio / ASPECT - 1) > ASPECT_TOLERANCE:
        problems.append(f"core is {ratio:.3f}:1 (width over height), target 1.5:1 within 2%")
    report.item("outline", problems, f"core {ratio:.3f}:1, wide side north and south")


def check_macros(report, placed):
    dbu = int(placed["dbu"][0][0])
    core_top = int(placed["core"][0][3])
    macros = []
    problems = []
    for name, master, x0, y0, x1, y1, orient, status in placed.get("macro", []):
        match = MACRO_NAME.search(plain(name))
        if master != MACRO_MASTER or not match:
            problems.append(f"{name} ({master}) is not a predictor bank")
            continue
        macros.append({"name": name, "copy": int(match.group(1)), "bank": int(match.group(2)),
                       "box": tuple(map(int, (x0, y0, x1, y1))), "orient": orient})
    if len(macros) != MACRO_COUNT:
        problems.append(f"{len(macros)} {MACRO_MASTER} macros, expected {MACRO_COUNT}")
    if len({(m["copy"], m["bank"]) for m in macros}) != len(macros):
        problems.append("two macros claim one copy and bank")
    bottoms = {m["box"][1] for m in macros}
    if len(bottoms) > 1:
        problems.append(f"macros stand at {len(bottoms)} heights, not in one row")
    for m in macros:
        gap = core_top - m["box"][3]
        if not 0 <= gap <= ROW_HEIGHT_UM * dbu:
            problems.append(f"{m['name']} top is {gap / dbu:.3f} um below the north core edge")
    report.item("macro row", problems, f"{len(macros)} macros against the north core edge")

    problems = [f"{m['name']} is {m['orient']}, bank {m['bank']} must be {BANK_ORIENT[m['bank']]}"
                for m in macros if BANK_ORIENT.get(m["bank"]) != m["orient"]]
    report.item("macro orientation", problems, "banks 0 and 2 MY, banks 1 and 3 R0")

    ordered = sorted(macros, key=lambda m: m["box"][0])
    problems = []
    keys = [(m["copy"], m["bank"]) for m in ordered]
    if keys != sorted(keys):
        problems.append("west to east the banks run " + " ".join(f"{c}.{b}" for c, b in keys))
    for west, east in zip(ordered, ordered[1:]):
        if west["box"][2] > east["box"][0]:
            problems.append(f"{west['name']} overlaps {east['name']}")
    report.item("macro order", problems, "copies 0 to 3 west to east")

    # Each pair faces a channel: the mirrored bank on the west, pins east, the plain bank on the east, pins west
    blockages = [tuple(map(int, b[:4])) for b in placed.get("blockage", [])]
    problems = []
    channels = 0
    by_key = {(m["copy"], m["bank"]): m for m in macros}
    for copy in range(4):
        for west_bank in (0, 2):
            west, east = by_key.get((copy, west_bank)), by_key.get((copy, west_bank + 1))
            if not west or not east:
                continue
            left, right = west["box"][2], east["box"][0]
            if right - left < MIN_CHANNEL_UM * dbu:
                problems.append(f"channel of copy {copy} banks {west_bank} and {west_bank + 1} "
                                f"is {(right - left) / dbu:.2f} um")
                continue
            # A sliver narrower than a site holds no cell
            site = SITE_WIDTH_UM * dbu
            covered = any(b[0] <= left + site and b[2] >= right - site and b[1] <= west["box"][1]
                          and b[3] >= west["box"][3] for b in blockages)
            if not covered:
                problems.append(f"channel of copy {copy} banks {west_bank} and {west_bank + 1} has no placement blockage")
            channels += 1
    report.item("channel keep-outs", problems, f"{channels} pin channels kept free of cells")


def check_pins(report, placed):
    x0, y0, x1, y1 = map(int, placed["die"][0])
    problems = []
    count = 0
    for name, sig_type, layer, px0, py0, px1, py1 in placed.get("pin", []):
        if sig_type in ("POWER", "GROUND"):
            continue
        count += 1
        wanted = [edge for edge, patterns in EDGES if any(re.fullmatch(p, plain(name)) for p in patterns)]
        px0, py0, px1, py1 = map(int, (px0, py0, px1, py1))
        if layer == "none":
            problems.append(f"{name} has no pin")
            continue
        actual = []
        if py1 == y1:
            actual.append("north")
        if py0 == y0:
            actual.append("south")
        if px0 == x0:
            actual.append("west")
        if px1 == x1:
            actual.append("east")
        if len(wanted) != 1:
            problems.append(f"{name} belongs to no edge")
        elif actual != wanted:
            problems.append(f"{name} is on {' '.join(actual) or 'no edge'}, must be {wanted[0]}")
    report.item("pin edges", problems, f"{count} signal pins")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_layers(report, placed, flow_dir):
    problems = []
    top = placed["max_routing_layer"][0][0]
    if top == "none":
        problems.append("the database holds no maximum routing layer (set_routing_layers -signal)")
    elif top != TOP_SIGNAL_LAYER:
        problems.append(f"maximum signal routing layer is {top}, must be {TOP_SIGNAL_LAYER}")
    for name, sig_type, layer, *_ in placed.get("pin", []):
        number = layer_number(layer)
        if sig_type not in ("POWER", "GROUND") and number is not None and number > layer_number(TOP_SIGNAL_LAYER):
            problems.append(f"signal pin {name} is on {layer}")
    settings = 0
    settings_files = [os.path.join(flow_dir, name) for name in sorted(os.listdir(flow_dir))
                      if name.endswith((".tcl", ".mk"))]
    settings_files += [path for path in [os.path.join(ROOT, "Makefile")] if os.path.isfile(path)]
    for path in settings_files:
        file_name = os.path.relpath(path, ROOT)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#", 1)[0]
                for match in re.finditer(r"set_routing_layers\s.*-signal\s+(?:\S+-)?(M\d+)\b|MAX_ROUTING_LAYER\s*[:?]?=\s*(M\d+)", code):
                    settings += 1
                    layer = match.group(1) or match.group(2)
                    if layer != TOP_SIGNAL_LAYER:
                        problems.append(f"{file_name} line {number} sets the top signal layer to {layer}")
    report.item("signal layers", problems, f"{top} at most, {settings} flow settings agree")

    straps = defaultdict(set)
    for net, layer, count in placed.get("strap", []):
        if int(count) > 0:
            straps[net].add(layer)
    problems = [f"{net} has no straps on {layer}" for net in SUPPLY_NETS for layer in STRAP_LAYERS
                if layer not in straps[net]]
    report.item("supply straps", problems, "VDD and VSS on M8 and M9")

    supply_pins = defaultdict(list)
    for name, sig_type, layer, *_ in placed.get("pin", []):
        if sig_type in ("POWER", "GROUND"):
            supply_pins[name].append(layer)
    problems = []
    for net in SUPPLY_NETS:
        layers = supply_pins.get(net, [])
        if not layers or "none" in layers:
            problems.append(f"{net} has no block pin")
        elif set(layers) != {SUPPLY_PIN_LAYER}:
            problems.append(f"{net} pins are on {' '.join(sorted(set(layers)))}")
    report.item("supply pins", problems, f"VDD and VSS pins on {SUPPLY_PIN_LAYER}")


def check_reservation(report, placed):
    x0, y0, x1, y1 = map(int, placed["die"][0])
    tracks = [int(x) for values in placed.get("tracks", []) if values and values[0] == "M7" for x in values[1:]]
    tracks = [x for x in tracks if x0 <= x <= x1]
    spans = sorted((int(a), int(c)) for layer, a, b, c, d in placed.get("obstruction", [])
                   if layer == "M7" and int(b) <= y0 and int(d) >= y1)
    reserved = 0
    index = 0
    for x in sorted(tracks):
        while index < len(spans) and spans[index][1] < x:
            index += 1
        if any(a <= x <= c for a, c in spans[index:index + 2]):
            reserved += 1
    problems = []
    if not tracks:
        problems.append("the database has no M7 tracks")
    elif 3 * reserved < len(tracks):
        problems.append(f"{reserved} of {len(tracks)} M7 tracks are obstructed over the full height, a third is "
                        f"{math.ceil(len(tracks) / 3)}")
    report.item("M7 reservation", problems, f"{reserved} of {len(tracks)} M7 tracks")


def check_scan(report, placed, chain_file):
    flops = {}
    for name, master, clock, enable in placed.get("flop", []):
        flops[name] = (master, clock, enable)
    reset_stages = [name for name in flops if RESET_SYNC.search(plain(name))]
    problems = []
    if len(reset_stages) != RESET_SYNC_FLOPS:
        problems.append(f"{len(reset_stages)} reset synchroniser flops under core_reset and port_reset, "
                        f"expected {RESET_SYNC_FLOPS}")
    for name, (master, clock, enable) in flops.items():
        if name in reset_stages:
            continue
        if not master.startswith("SDFH"):
            problems.append(f"{name} is {master}")
        elif enable != "scan_en":
            problems.append(f"{name} takes SE from {enable}")
    report.item("scan flops", problems,
                f"{len(flops) - len(reset_stages)} SDFH with SE on scan_en, {len(reset_stages)} reset stages kept")

    chains = defaultdict(list)
    ends = {}
    problems = [f"chain {c}: {message}" for c, message in placed.get("chain_error", [])]
    for chain, position, name, path_parity, inverting in placed.get("link", []):
        chains[int(chain)].append((name, int(path_parity), int(inverting)))
    for chain, position, path_parity in placed.get("chain_end", []):
        ends[int(chain)] = int(path_parity)
    for chain in range(CHAINS):
        if chain not in ends and not any(p.startswith(f"chain {chain}:") for p in problems):
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
    lengths = [len(chains[c]) for c in range(CHAINS)]
    report.item("scan chains", problems, "eight chains from scan_in to scan_out, lengths " +
                " ".join(map(str, lengths)))

    core_lengths = lengths[:CORE_CHAINS]
    problems = []
    if max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"chains 0 to 6 hold {' '.join(map(str, core_lengths))} flops")
    report.item("chain balance", problems, f"{min(core_lengths)} to {max(core_lengths)} flops")

    problems = []
    seen = defaultdict(list)
    for chain in range(CHAINS):
        wanted = "clk" if chain < CORE_CHAINS else "reg_clk"
        for name, _, _ in chains[chain]:
            seen[name].append(chain)
            clock = flops.get(name, ("", "none", ""))[1]
            if clock != wanted:
                problems.append(f"chain {chain} holds {name} on {clock}")
    for name, (master, clock, _) in flops.items():
        if name in reset_stages:
            continue
        if name not in seen:
            problems.append(f"{name} ({clock}) is on no chain")
        elif len(seen[name]) > 1:
            problems.append(f"{name} is on chains {seen[name]}")
    port_flops = sum(1 for name, (_, clock, _) in flops.items() if clock == "reg_clk" and name not in reset_stages)
    report.item("chain domains", problems, f"chains 0 to 6 clk, chain 7 all {port_flops} reg_clk flops")

    first_stages = [name for name in flops if SYNC_FIRST_STAGE.search(plain(name)) and name not in reset_stages]
    problems = []
    if not first_stages:
        problems.append("no synchroniser first stage (stage1_q) found, so the rule cannot be checked")
    for chain in range(CHAINS):
        if chains[chain] and chains[chain][-1][0] in first_stages:
            problems.append(f"chain {chain} ends on {chains[chain][-1][0]}")
    report.item("chain ends", problems, f"{len(first_stages)} synchroniser first stages, none last")

    problems = []
    try:
        described = read_chain_file(chain_file)
    except Unreadable as error:
        described = None
        problems.append(str(error))
    if described is not None:
        for chain in range(CHAINS):
            traced = chains[chain]
            listed = described.get(chain, [])
            if [name for name, _ in listed] != [name for name, _, _ in traced]:
                problems.append(f"chain {chain} in the file differs from the netlist ({len(listed)} against {len(traced)} flops)")
                continue
            following = [p for _, p, _ in traced[1:]] + [ends.get(chain, 0)]
            for (name, inverting), (_, _, own), after in zip(listed, traced, following):
                if inverting != bool(own ^ after):
                    problems.append(f"chain {chain}: {name} is listed {'inverting' if inverting else 'not inverting'}")
        extra = sorted(set(described) - set(range(CHAINS)))
        if extra:
            problems.append(f"the file lists chains {extra}")
    report.item("chain file", problems, f"{chain_file} matches the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default=os.path.join(ROOT, "build", "lopper_lsu"),
                        help="flow output folder with global_place.odb, scan_chains.txt and, after placement repair, placed.odb")
    parser.add_argument("--global-place", help="database at global placement, for utilization")
    parser.add_argument("--placed", help="placed and stitched database")
    parser.add_argument("--chains", help="chain description written by the stitch")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", os.path.join(ROOT, "build", "kit")))
    parser.add_argument("--flow", default=os.path.join(ROOT, "flow"))
    args = parser.parse_args()
    global_place = args.global_place or os.path.join(args.build, "global_place.odb")
    # Without placement repair (as in CI) the stitched global placement is the placed design
    placed_odb = args.placed or os.path.join(args.build, "placed.odb")
    if not args.placed and not os.path.exists(placed_odb):
        placed_odb = global_place
    print(f"placed database: {placed_odb}")
    chain_file = args.chains or os.path.join(args.build, "scan_chains.txt")

    report = Report()
    with tempfile.TemporaryDirectory() as workdir:
        try:
            area = run_dump(global_place, "area", args.kit, workdir)
        except Unreadable as error:
            report.item("utilization", [str(error)])
        else:
            check_area(report, area)
        try:
            placed = run_dump(placed_odb, "placed", args.kit, workdir)
        except Unreadable as error:
            report.item("placed database", [str(error)])
        else:
            check_outline(report, placed)
            check_flavours(report, placed)
            check_macros(report, placed)
            check_pins(report, placed)
            check_layers(report, placed, args.flow)
            check_reservation(report, placed)
            check_scan(report, placed, chain_file)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
