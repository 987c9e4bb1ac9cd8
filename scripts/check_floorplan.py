#!/usr/bin/env python3
# ==============================================================
# check_floorplan.py
# Placed layout and flow settings against the floorplan plan
# ==============================================================
"""Holds a placed DEF and the level's flow settings to the floorplan.

Usage: check_floorplan.py LEVEL DEF [--chains FILE] [--lef-dir DIR]

LEVEL is lane or aggregator. Every rule prints PASS or FAIL with its
figures, and the script exits 1 if any rule fails or can't be judged.
"""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# --------------------------------------------------------------
# Targets
# --------------------------------------------------------------
# The lane core is sized for 53% of its routed cells and macros. A
# placed lane has no clock tree, hold buffers or route repair yet, which
# added 1.6 points in lane_r11, so it may read up to two points lower.
UTILIZATION = {"lane": (0.52, 0.54), "aggregator": (0.0, 0.85)}
PLACED_ALLOWANCE = {"lane": 0.02, "aggregator": 0.0}
TOP_LAYER = {"lane": "M6", "aggregator": "M7"}
MAX_CHANNEL_UM = 10.0
KEEP_OUT_UM = 1.9
CHAIN_SPREAD = 0.05
CHAINS = {"lane": 4, "aggregator": 8}
BUMP_PITCH_UM = 50.0
BUMP_FIRST_UM = 25.0
PAD_UM = 16.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        self.failed += not passed


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------
def read_config(level):
    """The plain assignments of a level's config.mk."""
    settings = {}
    for line in (ROOT / "flow" / level / "config.mk").read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*[:?+]?=\s*(.*)$", line)
        if found:
            settings[found[1]] = found[2].strip()
    return settings


def read_lef_macros(paths):
    """{macro: (width, height, pin_xs)} with the x of every signal pin shape."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            xs = []
            for pin_body in re.findall(r"^\s*PIN\s+\S+\s*$(.*?)^\s*END\s+\S+\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for x0, _, x1, _ in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    xs.append((float(x0) + float(x1)) / 2)
            macros[name] = (float(size[1]), float(size[2]), xs)
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            components.append((found[1].replace("\\", ""), found[2], int(found[4]) / units, int(found[5]) / units, found[6]))
    pins = []
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for entry in section.split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            if name and layer and place and not (use and use[1] in ("POWER", "GROUND")):
                pins.append((name[1].replace("\\", ""), layer[1], int(place[1]) / units, int(place[2]) / units))
    routed = False
    if "\nNETS" in text:
        routed = "+ ROUTED" in text[text.index("\nNETS"):text.index("END NETS")]
    return die, components, pins, routed


# --------------------------------------------------------------
# Geometry
# --------------------------------------------------------------
def footprint(macro, x, y, orient, sizes):
    width, height, _ = sizes[macro]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_side(macro, orient, sizes):
    """West or east: the edge that holds the macro's signal pins."""
    width, _, xs = sizes[macro]
    if not xs:
        return None
    mean = sum(xs) / len(xs)
    west = mean < width / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return max(dx, dy)


# --------------------------------------------------------------
# Rules
# --------------------------------------------------------------
def check_common(level, settings, die, components, pins, sizes, routed, report):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    report.rule("routing_layers", settings.get("MAX_ROUTING_LAYER") == TOP_LAYER[level],
                f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, plan {TOP_LAYER[level]}")
    above = [name for name, layer, _, _ in pins if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER[level])]
    report.rule("pin_layers", not above, f"{len(pins)} pins, {len(above)} above {TOP_LAYER[level]}")

    macros = [c for c in components if c[1] in sizes and c[1] != "TAPCELL"]
    cells = [c for c in components if c[1] not in sizes]
    cell_sizes = read_lef_macros([FLOW_HOME / "platforms/asap7/lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")])
    cell_area = sum(cell_sizes[c[1]][0] * cell_sizes[c[1]][1] for c in cells
                    if c[1] in cell_sizes and not c[1].startswith(("TAPCELL", "FILLER", "DECAP")))
    macro_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in macros)
    low, high = UTILIZATION[level]
    stage = "routed" if routed else "placed"
    if not routed:
        low -= PLACED_ALLOWANCE[level]
    utilization = (cell_area + macro_area) / core_area
    report.rule("utilization", low <= utilization <= high,
                f"{100 * utilization:.1f}% of the core, {stage}, plan {100 * low:.0f} to {100 * high:.0f}%")

    boxes = [footprint(c[1], c[2], c[3], c[4], sizes) for c in macros]
    outside = [c[0] for c, box in zip(macros, boxes)
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    report.rule("macros_in_core", not outside, f"{len(macros)} macros, outside the core: {outside or 'none'}")

    # Standard cells keep clear of every macro by the row halo.
    close = 0
    for cell in cells:
        if cell[1] not in cell_sizes:
            continue
        width, height, _ = cell_sizes[cell[1]]
        box = (cell[2], cell[3], cell[2] + width, cell[3] + height)
        close += any(gap(box, macro_box) < KEEP_OUT_UM for macro_box in boxes)
    report.rule("keep_outs", close == 0, f"{close} cells within {KEEP_OUT_UM} um of a macro")
    return core, macros, boxes


def check_lane(settings, die, components, pins, sizes, routed, report):
    core, macros, boxes = check_common("lane", settings, die, components, pins, sizes, routed, report)
    centre = (core[0] + core[2]) / 2

    north = [p for p in pins if abs(p[3] - die[3]) < 0.1]
    report.rule("pin_sides", len(north) == len(pins) and pins, f"{len(north)} of {len(pins)} pins on the north edge")

    store = [(c, b) for c, b in zip(macros, boxes) if c[1] == "fakeram_256x64"]
    facing, flush = 0, 0
    for macro, box in store:
        west_column = (box[0] + box[2]) / 2 < centre
        side = pin_side(macro[1], macro[4], sizes)
        facing += side == ("east" if west_column else "west")
        flush += abs(box[0] - core[0]) < 0.06 if west_column else abs(box[2] - core[2]) < 0.06
    report.rule("store_orientation", len(store) == 4 and facing == 4, f"{facing} of {len(store)} key-store macros face the centre")
    report.rule("store_columns", len(store) == 4 and flush == 4, f"{flush} of {len(store)} key-store macros flush with the west or east core edge")

    runs = [(c, b) for c, b in zip(macros, boxes) if c[1] == "fakeram7_64x28"]
    placed = len(runs) == 1 and abs(runs[0][1][1] - core[1]) < 0.06 and abs((runs[0][1][0] + runs[0][1][2]) / 2 - centre) < 1.0
    report.rule("run_table", placed, "run table at the centre of the south edge" if placed else f"run table at {[b for _, b in runs]}")


def check_top(settings, die, components, pins, sizes, routed, report):
    core, macros, boxes = check_common("aggregator", settings, die, components, pins, sizes, routed, report)

    lanes = sorted([(c, b) for c, b in zip(macros, boxes) if c[1] == "lane"], key=lambda item: item[1][0])
    names = [c[0] for c, _ in lanes]
    report.rule("lane_order", names == sorted(names) and len(lanes) == 4, f"west to east: {names}")
    upright = sum(c[4] == "N" for c, _ in lanes)
    report.rule("lane_orientation", upright == 4, f"{upright} of {len(lanes)} lanes with their ports north")
    channels = [lanes[i + 1][1][0] - lanes[i][1][2] for i in range(len(lanes) - 1)]
    report.rule("channels", channels and max(channels) <= MAX_CHANNEL_UM and min(channels) >= 0,
                f"{', '.join(f'{c:.2f}' for c in channels)} um, at most {MAX_CHANNEL_UM}")
    band_ly = max(b[3] for _, b in lanes) if lanes else die[3]
    band = [c[0] for c, b in zip(macros, boxes) if c[1] != "lane" and b[1] < band_ly]
    report.rule("band_macros", not band and len(macros) == 9, f"{len(macros) - len(lanes)} memories, below the band: {band or 'none'}")

    def side(pin):
        name, _, x, y = pin
        if abs(y - die[3]) < 0.1:
            return "north"
        if abs(x - die[2]) < 0.1:
            return "east"
        if abs(x - die[0]) < 0.1:
            return "west"
        return "south"

    wrong = []
    for pin in pins:
        name = pin[0]
        if name.startswith("s_rows_") or name in ("clk", "rst_n"):
            wanted = "north"
        elif name.startswith("m_results_"):
            wanted = "east"
        else:
            wanted = "west"
        if side(pin) != wanted or (wanted != "north" and pin[3] < band_ly):
            wrong.append(name)
    report.rule("pin_sides", not wrong and pins, f"{len(pins)} pins, misplaced: {wrong[:6] or 'none'}")
    rows = [p[2] for p in pins if p[0].startswith("s_rows_")]
    middle = (die[0] + die[2]) / 2
    centred = rows and abs((min(rows) + max(rows)) / 2 - middle) < 0.1 * (die[2] - die[0])
    report.rule("row_pins_centre", bool(centred), f"rows span {min(rows, default=0):.1f} to {max(rows, default=0):.1f} um, die centre {middle:.1f}")


def check_bumps(def_path, die, report):
    """Every listed feed point sits on an M9 strap of its net under a pad
    of the 50 um checkerboard, and every bump has at least two."""
    config = tomllib.loads((ROOT / "signoff" / "aggregator.toml").read_text())
    sources = config.get("power", {}).get("sources", {})
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in section.split("\n    - ")[1:]:
        for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if x0 == x1:
                straps.setdefault(block.split()[0], []).append((int(x0) / units, int(y0) / units, int(y1) / units))

    columns = int((die[2] - die[0] - 2 * BUMP_FIRST_UM) // BUMP_PITCH_UM) + 1
    rows = int((die[3] - die[1] - 2 * BUMP_FIRST_UM) // BUMP_PITCH_UM) + 1
    fed = {(i, j): 0 for i in range(columns) for j in range(rows)}
    stray = []
    for net in ("VDD", "VSS"):
        for layer, x, y in sources.get(net, []):
            i = round((x - BUMP_FIRST_UM) / BUMP_PITCH_UM)
            j = round((y - BUMP_FIRST_UM) / BUMP_PITCH_UM)
            bump_x, bump_y = BUMP_FIRST_UM + i * BUMP_PITCH_UM, BUMP_FIRST_UM + j * BUMP_PITCH_UM
            on_strap = any(abs(sx - x) < 0.81 and low <= y <= high for sx, low, high in straps.get(net, []))
            own = ("VDD" if (i + j) % 2 == 0 else "VSS") == net
            if layer != "M9" or not on_strap or not own or (i, j) not in fed or \
                    abs(x - bump_x) > PAD_UM / 2 or abs(y - bump_y) > PAD_UM / 2:
                stray.append(f"{net} ({x}, {y})")
            else:
                fed[(i, j)] += 1
    thin = [bump for bump, count in fed.items() if count < 2]
    report.rule("bump_sources", not stray and not thin and fed,
                f"{sum(fed.values())} points on {len(fed)} bumps; off the array or its straps: {stray[:3] or 'none'}; "
                f"bumps with under two points: {thin[:3] or 'none'}")


def chain_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain = int(line.split()[0])
        lengths[chain] = lengths.get(chain, 0) + 1
    return lengths


def check_chains(level, path, block_path, report):
    """Chain lengths in flops; at the top a block chain counts its own."""
    lengths = {}
    blocks = chain_lengths(block_path) if block_path else {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        chain = int(words[0])
        step = 1
        if words[-1] == "block":
            index = int(re.search(r"\[(\d+)\]", words[2])[1])
            if index not in blocks:
                raise ValueError(f"chain {chain} passes block chain {index}, which --block-chains does not give")
            step = blocks[index]
        lengths[chain] = lengths.get(chain, 0) + step
    longest = max(lengths.values(), default=0)
    shortest = min(lengths.values(), default=0)
    balanced = len(lengths) == CHAINS[level] and longest and shortest >= (1 - CHAIN_SPREAD) * longest
    report.rule("chains", balanced, f"{len(lengths)} chains of {shortest} to {longest} stages, plan {CHAINS[level]} within 5%")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=["lane", "aggregator"])
    parser.add_argument("def_file")
    parser.add_argument("--chains")
    parser.add_argument("--block-chains", help="the lane's chain file, for the top's channels")
    parser.add_argument("--lef-dir", default=str(FLOW_HOME / "platforms/asap7/lef"))
    parser.add_argument("--lane-lef", default=str(ROOT / "build/lane/lane.lef"))
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_config(args.level)
        lefs = [Path(args.lef_dir) / f"{name}.lef" for name in ("fakeram_256x64", "fakeram7_64x28", "fakeregfile_64x64")]
        if args.level == "aggregator":
            lefs.append(Path(args.lane_lef))
        sizes = read_lef_macros(lefs)
        sizes["TAPCELL"] = (0, 0, [])
        die, components, pins, routed = read_def(args.def_file)
        if args.level == "lane":
            check_lane(settings, die, components, pins, sizes, routed, report)
        else:
            check_top(settings, die, components, pins, sizes, routed, report)
            check_bumps(args.def_file, die, report)
        if args.chains:
            check_chains(args.level, args.chains, args.block_chains, report)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        report.rule("inputs", False, f"could not be read: {error}")

    print(f"{report.failed} rules failed" if report.failed else "every rule passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
