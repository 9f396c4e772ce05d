#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from check_pin_table import TableError, compare, def_pins, manufacturing_grid, read_table

ROOT = Path(__file__).resolve().parent.parent

# floorplan and scan targets of the specification
TARGETS = {
    "ttd_lane": {
        "utilization": 0.58,
        "utilization_tolerance": 0.03,
        "aspect": 2.0,
        "aspect_tolerance": 0.02,
        "top_layer": "M5",
        "top_supply_layer": "M5",
        "scan_chains": 4,
        "north": ["dac_*"],
        "east": [],
        "west": [],
        "south_west_half": [],
        "south_east_half": [],
        "centred_edges": ["south", "north"],
    },
    "ttd_top": {
        "aspect": 1.0 / 3.0,
        "aspect_tolerance": 0.10,
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "scan_chains": 16,
        "lanes": 8,
        "channel_um": 10.0,
        "north": ["dac_*", "clk_dac"],
        "west": ["beam_*", "clk_thru", "thru_in*"],
        "east": ["thru_out*", "thru_clk_out"],
        "south_west_half": ["clk_obs", "obs_*"],
        "south_east_half": ["hclk", "ahb_*"],
        "centred_edges": [],
    },
}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
ALLOWED_ORIENTATIONS = {"R0", "MY"}
DEFAULT_INPUTS = {
    "ttd_lane": ["build/ttd_lane/gpl/ttd_lane.def", "build/ttd_lane/place/ttd_lane.def"],
    "ttd_top": ["build/ttd_top/place/ttd_top.def"],
}
CHECKS = ["settings", "outline", "utilization", "keepouts", "pin_sides", "orientation", "scan", "layers", "pin_table"]


class Failure(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Failure(f"layer {name} is not a metal layer")
    return int(match.group(1))


def unescape(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


# lef

def read_lef(paths, masters):
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": "", "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


def platform_dir():
    return Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))


def platform_lefs(with_lane):
    platform = platform_dir()
    lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [platform / "lef/fakeregfile_64x64.lef", platform / "lef/fakeram_256x64.lef"]
    if with_lane:
        lefs.append(ROOT / "build/ttd_lane/abstract/ttd_lane.lef")
    missing = [str(lef) for lef in lefs if not lef.exists()]
    if missing or len(lefs) < 5:
        raise Failure(f"LEF views missing: {', '.join(missing) or 'no cell LEF under ' + str(platform)}")
    return lefs


# def

def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    text = Path(path).read_text()
    design = {"path": str(path), "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "routed_layers": set(), "rows": [], "die": None, "dbu": None}
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\b.*?^END \1", text, re.M | re.S):
        sections[match.group(1)] = match.group(0)
    header = re.split(r"^(?:COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|VIAS|TRACKS|GCELLGRID)\b", text, flags=re.M)[0]

    for words in statements(header):
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            design["rows"].append(words)
    if design["dbu"] is None or design["die"] is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")

    for words in statements(sections.get("COMPONENTS", "").split("\n", 1)[-1]):
        if words[0] != "-":
            continue
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        place = None
        if status and status != "UNPLACED":
            at = words.index(status)
            place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        design["components"][unescape(words[1])] = {"master": words[2], "status": status, "place": place}

    for words in statements(sections.get("PINS", "").split("\n", 1)[-1]):
        if words[0] != "-":
            continue
        pin = {"net": None, "layers": [], "place": None, "use": "SIGNAL", "direction": None}
        at = 2
        while at < len(words):
            word = words[at]
            if word == "NET":
                pin["net"] = unescape(words[at + 1])
            elif word == "USE":
                pin["use"] = words[at + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[at + 1]
            elif word == "LAYER":
                pin["layers"].append((words[at + 1], int(words[at + 3]), int(words[at + 4]), int(words[at + 7]), int(words[at + 8])))
            elif word in ("PLACED", "FIXED", "COVER") and pin["place"] is None:
                pin["place"] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            at += 1
        design["pins"][unescape(words[1])] = pin

    for words in statements(sections.get("SPECIALNETS", "").split("\n", 1)[-1]):
        for at, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and re.fullmatch(r"M\d+", words[at + 1]):
                design["special_layers"].add(words[at + 1])

    for words in statements(sections.get("NETS", "").split("\n", 1)[-1]):
        if words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][unescape(words[1])] = [(unescape(inst), pin) for inst, pin in connections if not re.fullmatch(r"-?\d+|\*", pin)]
        for at, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and re.fullmatch(r"M\d+", words[at + 1]):
                design["routed_layers"].add(words[at + 1])
    design["has"] = set(sections)
    return design


def microns(design, value):
    return value / design["dbu"]


def box_of(design, name, masters):
    component = design["components"][name]
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise Failure(f"{design['path']}: no LEF size for {component['master']}")
    x, y, orientation = component["place"]
    width, height = master["size"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0, y0 = microns(design, x), microns(design, y)
    return (x0, y0, x0 + width, y0 + height)


def is_block(masters, master_name):
    master = masters.get(master_name)
    return master is not None and master["class"].startswith("BLOCK")


def is_physical(master_name):
    return master_name.startswith(("TAPCELL", "FILLER", "DECAP"))


# settings

def flow_settings(level):
    script = ROOT / "flow" / level / "config.tcl"
    if not script.exists():
        raise Failure(f"{script} is missing")
    dump = ('set before [info vars]\n'
            f'source {{{script}}}\n'
            'foreach name [info vars] {\n'
            '  if {$name in $before || [array exists $name]} continue\n'
            '  puts "$name\\t[set $name]"\n'
            '}\n')
    result = subprocess.run(["tclsh"], input=dump, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"{script} does not read in tclsh: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise Failure(f"the flow sets no {name}")
    return settings[name]


def check_settings(level, settings, target, report):
    for name in ("signal_layers", "clock_layers"):
        top = max(layer_number(layer) for layer in setting(settings, name).split("-"))
        report(top <= layer_number(target["top_layer"]), f"{name} {settings[name]} stays at or below {target['top_layer']}")
    if "pin_layer" in settings:
        report(layer_number(settings["pin_layer"]) <= layer_number(target["top_layer"]), f"pin_layer {settings['pin_layer']} stays at or below {target['top_layer']}")
    chains = int(setting(settings, "scan_chain_count"))
    report(chains == target["scan_chains"], f"scan_chain_count {chains}, the specification asks {target['scan_chains']}")
    orientations = set(setting(settings, "allowed_macro_orientations").split())
    report(orientations <= ALLOWED_ORIENTATIONS, f"allowed macro orientations {sorted(orientations)} within R0 and MY")
    if level == "ttd_lane":
        utilization = float(setting(settings, "core_utilization"))
        report(abs(utilization - target["utilization"]) < 1e-9, f"core_utilization {utilization}, the specification asks {target['utilization']}")
        aspect = float(setting(settings, "die_aspect"))
        report(abs(aspect - target["aspect"]) < 1e-9, f"die_aspect {aspect}, the specification asks {target['aspect']}")
    else:
        channel = float(setting(settings, "lane_channel"))
        report(channel <= target["channel_um"], f"lane_channel {channel} um, at most {target['channel_um']} um")
        aspect = 1.0 / float(setting(settings, "die_aspect"))
        report(abs(aspect - target["aspect"]) <= target["aspect_tolerance"] * target["aspect"],
               f"die_aspect {settings['die_aspect']}, about 3:1")


# placed design

def check_outline(design, target, report):
    x0, y0, x1, y1 = design["die"]
    ratio = (y1 - y0) / (x1 - x0)
    report(abs(ratio - target["aspect"]) <= target["aspect_tolerance"] * target["aspect"],
           f"die {microns(design, x1 - x0):.2f} x {microns(design, y1 - y0):.2f} um, height over width {ratio:.3f} (target {target['aspect']:.3f})")


def check_utilization(design, masters, target, report):
    core = 0.0
    for words in design["rows"]:
        site = masters.get(words[2])
        count_x, count_y = int(words[7]), int(words[9])
        width, height = site["size"] if site else (0.054, 0.270)
        core += count_x * count_y * width * height
    if core <= 0:
        raise Failure(f"{design['path']}: no rows")
    cells = 0.0
    for component in design["components"].values():
        if is_block(masters, component["master"]) or is_physical(component["master"]):
            continue
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Failure(f"{design['path']}: no LEF size for {component['master']}")
        cells += master["size"][0] * master["size"][1]
    utilization = cells / core
    report(abs(utilization - target["utilization"]) <= target["utilization_tolerance"],
           f"utilization {100 * utilization:.1f}% of {core:.0f} um2 of rows (target {100 * target['utilization']:.0f}% +- {100 * target['utilization_tolerance']:.0f})")


def check_keepouts(design, masters, settings, target, report):
    x0, y0, x1, y1 = (microns(design, value) for value in design["die"])
    blocks = {name: box_of(design, name, masters) for name, component in design["components"].items()
              if is_block(masters, component["master"])}
    lanes = sorted((box for name, box in blocks.items() if design["components"][name]["master"] == "ttd_lane"))
    report(len(lanes) == target["lanes"], f"{len(lanes)} lanes placed, the specification has {target['lanes']}")
    if not lanes:
        return
    strip = float(setting(settings, "north_strip")) + float(setting(settings, "core_margin"))
    report(all(abs(box[3] - (y1 - strip)) < 0.001 for box in lanes),
           f"every lane stands {strip:.2f} um under the north edge, below the strip of the DAC ports' buffers")
    widest = max((right[0] - left[2] for left, right in zip(lanes, lanes[1:])), default=0.0)
    report(widest <= target["channel_um"], f"widest channel between lanes {widest:.3f} um, at most {target['channel_um']} um")

    halo = float(setting(settings, "sram_halo"))
    channels = [(left[2], min(left[1], right[1]), right[0], y1 - strip) for left, right in zip(lanes, lanes[1:])]
    intruders = []
    for name, component in design["components"].items():
        if component["place"] is None or is_block(masters, component["master"]) or is_physical(component["master"]):
            continue
        box = box_of(design, name, masters)
        for block_name, block in blocks.items():
            margin = 0.0 if design["components"][block_name]["master"] == "ttd_lane" else halo
            if box[0] < block[2] + margin and block[0] - margin < box[2] and box[1] < block[3] and block[1] < box[3]:
                intruders.append(f"{name} in the keep-out of {block_name}")
        for channel in channels:
            if box[0] < channel[2] and channel[0] < box[2] and box[1] < channel[3] and channel[1] < box[3]:
                intruders.append(f"{name} in a channel between lanes")
    report(not intruders, f"{len(intruders)} cells in keep-outs or channels" + (f": {', '.join(intruders[:5])}" if intruders else ""))


def pin_edges(design, pin):
    if pin["place"] is None or not pin["layers"]:
        return set()
    x, y, _ = pin["place"]
    x0, y0, x1, y1 = design["die"]
    edges = set()
    for _, left, bottom, right, top in pin["layers"]:
        if x + left <= x0:
            edges.add("west")
        if x + right >= x1:
            edges.add("east")
        if y + bottom <= y0:
            edges.add("south")
        if y + top >= y1:
            edges.add("north")
    return edges


def check_pin_sides(design, target, report):
    x0, _, x1, _ = design["die"]
    centre = (x0 + x1) / 2.0
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edges = pin_edges(design, pin)
        for edge in ("north", "east", "west"):
            if matches(name, target[edge]):
                expected = edge
                break
        else:
            expected = "south"
        if edges != {expected}:
            wrong.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'}, not {expected}")
            continue
        x = pin["place"][0]
        if matches(name, target["south_west_half"]) and x >= centre:
            wrong.append(f"{name} not in the west half of the south edge")
        if matches(name, target["south_east_half"]) and x <= centre:
            wrong.append(f"{name} not in the east half of the south edge")
        if expected in target["centred_edges"] and abs(x - centre) > 0.3 * (x1 - x0):
            wrong.append(f"{name} not near the middle of the {expected} edge")
    report(not wrong, f"{len(wrong)} pins on the wrong side" + (f": {'; '.join(wrong[:8])}" if wrong else ""))


def check_orientation(design, masters, report):
    wrong = []
    count = 0
    for name, component in sorted(design["components"].items()):
        if not is_block(masters, component["master"]) and not component["master"].startswith(("fake", "ttd_")):
            continue
        count += 1
        orientation = ORIENTATIONS.get(component["place"][2], component["place"][2]) if component["place"] else "unplaced"
        if orientation not in ALLOWED_ORIENTATIONS:
            wrong.append(f"{name} ({component['master']}) at {orientation}")
    report(not wrong, f"{count} macros, {len(wrong)} not at R0 or MY" + (f": {', '.join(wrong)}" if wrong else ""))


def check_scan(design, masters, target, report):
    if "NETS" not in design["has"]:
        raise Failure(f"{design['path']}: no NETS section to trace the chains")
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers.setdefault(net, []).append(("PIN", pin))
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = masters.get(design["components"].get(inst, {}).get("master"))
            direction = master["pins"].get(pin) if master else None
            if direction == "OUTPUT":
                drivers.setdefault(net, []).append((inst, pin))
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def master_of(inst):
        return design["components"][inst]["master"]

    def is_scan_flop(inst):
        return re.match(r"SDF[HL]x", master_of(inst)) is not None

    def output_net(inst):
        master = masters[master_of(inst)]
        for pin, direction in master["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    def next_elements(net):
        found = []
        waiting = [net]
        seen = set()
        while waiting:
            current = waiting.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                master = master_of(inst)
                if is_scan_flop(inst) and pin == "SI":
                    found.append(("flop", inst))
                elif master == "ttd_lane" and pin.startswith("scan_in"):
                    found.append(("lane", (inst, pin)))
                elif re.match(r"(BUF|INV|HB)", master):
                    waiting.append(output_net(inst))
        return found

    flops = {name for name, component in design["components"].items() if re.match(r"SDF[HL]x", component["master"])}
    chained = set()
    problems = []
    lengths = []
    for index in range(target["scan_chains"]):
        head = f"scan_in[{index}]"
        if head not in design["pins"]:
            problems.append(f"no port {head}")
            continue
        net = design["pins"][head]["net"]
        length = 0
        while True:
            found = next_elements(net)
            if len(found) != 1:
                problems.append(f"chain {index} forks or stops after {length} flops ({len(found)} successors)")
                break
            kind, element = found[0]
            if kind == "port":
                if element != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {element}")
                break
            if kind == "lane":
                inst, pin = element
                net = net_of.get((inst, pin.replace("scan_in", "scan_out")))
                continue
            if element in chained:
                problems.append(f"chain {index} runs into {element} a second time")
                break
            chained.add(element)
            length += 1
            net = output_net(element)
        lengths.append(length)
    unchained = flops - chained
    report(not problems, f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops (the specification has {target['scan_chains']})"
           + (f": {'; '.join(problems[:6])}" if problems else ""))
    report(not unchained, f"{len(unchained)} of {len(flops)} scan flops on no chain" + (f": {', '.join(sorted(unchained)[:5])}" if unchained else ""))


def check_layers(design, target, report):
    limit = layer_number(target["top_layer"])
    high = sorted({layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND") for layer, *_ in pin["layers"]
                   if layer_number(layer) > limit})
    report(not high, f"signal pins at or below {target['top_layer']}" + (f", found {', '.join(high)}" if high else ""))
    routed = sorted(layer for layer in design["routed_layers"] if layer_number(layer) > limit)
    report(not routed, f"signal wires at or below {target['top_layer']}" + (f", found {', '.join(routed)}" if routed else ""))
    supply_limit = layer_number(target["top_supply_layer"])
    supply = sorted(layer for layer in design["special_layers"] if layer_number(layer) > supply_limit)
    report(bool(design["special_layers"]) and not supply,
           f"supply wires on {', '.join(sorted(design['special_layers'], key=layer_number)) or 'no layer'}, at most {target['top_supply_layer']}")


# pin table

def check_pin_table(level, path, report):
    table_path = ROOT / "flow" / level / "pin_table.csv"
    tech_lef = os.environ.get("TECH_LEF") or platform_dir() / "lef/asap7_tech_1x_201209.lef"
    try:
        table_die, rows = read_table(table_path)
        grid = manufacturing_grid(tech_lef)
        die, pins = def_pins(path)
    except TableError as error:
        raise Failure(str(error))
    misses = compare(table_die, rows, die, pins, grid)
    report(not misses, f"{len(rows)} ports against {table_path.relative_to(ROOT)} (edge, layer, position to the {grid} um grid), "
           f"{len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
    for miss in misses:
        print(f"      {miss}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TARGETS), action="append")
    parser.add_argument("--def", dest="defs", action="append", help="placed DEF of the one --level given")
    parser.add_argument("--only", help="comma-separated subset of " + ",".join(CHECKS))
    arguments = parser.parse_args()

    levels = arguments.level or sorted(TARGETS)
    if arguments.defs and len(levels) != 1:
        parser.error("--def needs exactly one --level")
    selected = arguments.only.split(",") if arguments.only else CHECKS
    unknown = set(selected) - set(CHECKS)
    if unknown:
        parser.error(f"unknown checks {', '.join(sorted(unknown))}")

    failed = 0
    passed = 0

    def report(ok, text, where=""):
        nonlocal failed, passed
        print(f"{'PASS' if ok else 'FAIL'}  {where}{text}")
        if ok:
            passed += 1
        else:
            failed += 1

    for level in levels:
        target = TARGETS[level]
        paths = arguments.defs or [str(ROOT / path) for path in DEFAULT_INPUTS[level]]
        try:
            masters = {}
            read_lef(platform_lefs(level == "ttd_top" and "keepouts" in selected), masters)
            settings = flow_settings(level) if "settings" in selected or "keepouts" in selected else {}
            if "settings" in selected:
                check_settings(level, settings, target, lambda ok, text: report(ok, text, f"{level} settings: "))
        except Failure as error:
            report(False, str(error), f"{level}: ")
            continue
        if not set(selected) - {"settings"}:
            continue
        for path in paths:
            where = f"{level} {Path(path).parent.name}/{Path(path).name}: "
            try:
                if not Path(path).exists():
                    raise Failure("no such file")
                design = read_def(path)
                if design["components"] and any(c["place"] is None for c in design["components"].values()):
                    raise Failure("unplaced instances")
                check = lambda ok, text: report(ok, text, where)
                if "outline" in selected:
                    check_outline(design, target, check)
                if "utilization" in selected and level == "ttd_lane" and "/gpl/" in str(path):
                    check_utilization(design, masters, target, check)
                if "keepouts" in selected and level == "ttd_top":
                    check_keepouts(design, masters, settings, target, check)
                if "pin_sides" in selected:
                    check_pin_sides(design, target, check)
                if "orientation" in selected:
                    check_orientation(design, masters, check)
                if "scan" in selected:
                    check_scan(design, masters, target, check)
                if "layers" in selected:
                    check_layers(design, target, check)
                if "pin_table" in selected:
                    check_pin_table(level, path, check)
            except Failure as error:
                report(False, str(error), where)
            except (ValueError, IndexError, KeyError) as error:
                report(False, f"could not read: {error!r}", where)

    skipped = [check for check in CHECKS if check not in selected]
    if skipped:
        print(f"not run: {', '.join(skipped)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
