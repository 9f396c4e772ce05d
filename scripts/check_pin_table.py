#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "south", "east", "west")

# a DEF orientation as a map of one corner of a pin shape
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"no pin table {path}")
    die = None
    header = False
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            match = re.match(r"# die (\d+\.?\d*) x (\d+\.?\d*) um", line)
            if match:
                die = (float(match.group(1)), float(match.group(2)))
            continue
        if not header:
            if line != "port,edge,layer,x,y":
                raise TableError(f"{where}: expected the header port,edge,layer,x,y, read '{line}'")
            header = True
            continue
        fields = line.split(",")
        if len(fields) != 5 or fields[1] not in EDGES or not re.fullmatch(r"M\d+", fields[2]):
            raise TableError(f"{where}: unread row '{line}'")
        port, edge, layer = fields[:3]
        try:
            x, y = float(fields[3]), float(fields[4])
        except ValueError:
            raise TableError(f"{where}: unread row '{line}'")
        if port in rows:
            raise TableError(f"{where}: {port} has a second row")
        rows[port] = (edge, layer, x, y)
    if die is None:
        raise TableError(f"{path}: no die size in the comment lines")
    if not rows:
        raise TableError(f"{path}: no rows")
    return die, rows


def manufacturing_grid(tech_lef):
    path = Path(tech_lef)
    if not path.is_file():
        raise TableError(f"no technology LEF {path}")
    match = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", path.read_text(), re.M)
    if not match or float(match.group(1)) <= 0:
        raise TableError(f"{path}: no MANUFACTURINGGRID")
    return float(match.group(1))


# def: die box and every pin's shapes, in um

def def_pins(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"no DEF {path}")
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    diearea = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not diearea or not section:
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    numbers = [int(word) for word in re.findall(r"-?\d+", diearea.group(1))]
    if len(numbers) < 4 or len(numbers) % 2:
        raise TableError(f"{path}: unread DIEAREA {diearea.group(1).strip()}")
    xs, ys = numbers[0::2], numbers[1::2]
    die = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)

    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise TableError(f"{path}: unread PINS statement '{' '.join(words[:8])}'")
        name = words[1].replace("\\", "")
        pin = {"use": "SIGNAL", "shapes": [], "unread": []}
        ports = []
        at = 2
        while at < len(words):
            word = words[at]
            if word == "+":
                at += 1
            elif word in ("NET", "DIRECTION", "USE"):
                if word == "USE":
                    pin["use"] = words[at + 1]
                at += 2
            elif word == "SPECIAL":
                at += 1
            elif word == "PORT":
                ports.append({"rects": [], "place": None})
                at += 1
            elif word == "LAYER":
                if not ports:
                    ports.append({"rects": [], "place": None})
                corners = words[at + 2:at + 10]
                if len(corners) < 8 or corners[0] != "(" or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
                    pin["unread"].append(" ".join(words[at:at + 10]))
                    at += 2
                    continue
                x0, y0, x1, y1 = int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])
                ports[-1]["rects"].append((words[at + 1], x0, y0, x1, y1))
                at += 10
            elif word in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"rects": [], "place": None})
                if words[at + 1] != "(" or words[at + 4] != ")" or words[at + 5] not in ORIENTATIONS:
                    pin["unread"].append(" ".join(words[at:at + 6]))
                else:
                    ports[-1]["place"] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                at += 6
            else:
                pin["unread"].append(" ".join(words[at:at + 3]))
                at += 1
        for port in ports:
            if port["place"] is None:
                pin["unread"].append("a port without a position")
                continue
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in port["rects"]:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                pin["shapes"].append((layer, (x + min(ax, bx)) / dbu, (y + min(ay, by)) / dbu,
                                      (x + max(ax, bx)) / dbu, (y + max(ay, by)) / dbu))
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise TableError(f"{path}: PINS announces {section.group(1)} pins, {len(pins)} read")
    return die, pins


# lef: the one macro's size and pins, in um from the macro's origin

def lef_pins(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"no LEF {path}")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        where = f"{path}:{number}"
        if key == "MACRO":
            if macro is not None:
                raise TableError(f"{where}: a second macro")
            macro = words[1]
        elif macro is None:
            continue
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise TableError(f"{where}: the macro's origin is not the die's lower-left corner")
        elif key == "PIN":
            pin = {"use": "SIGNAL", "shapes": [], "unread": []}
            pins[words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "END":
            if pin is not None and len(words) > 1 and pins.get(words[1]) is pin:
                pin = None
            elif in_obs and len(words) == 1:
                in_obs = False
        elif pin is None or in_obs:
            continue
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
            except ValueError:
                pin["unread"].append(f"line {number}: {line.strip()}")
                continue
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif key in ("POLYGON", "VIA"):
            pin["unread"].append(f"line {number}: {line.strip()}")
    if macro is None or size is None:
        raise TableError(f"{path}: no macro with a size")
    return (0.0, 0.0) + size, pins


# comparison

def edge_position(edge, shape):
    _, left, bottom, right, top = shape
    if edge in ("north", "south"):
        return "x", (left + right) / 2.0
    return "y", (bottom + top) / 2.0


def compare(table_die, rows, die, pins, grid):
    # A shape of odd width in grid steps has its middle half a step off the grid, so half a step passes.
    def same(a, b):
        return abs(a - b) <= grid / 2.0 + 1e-9

    misses = []
    width, height = die[2] - die[0], die[3] - die[1]
    if not (same(width, table_die[0]) and same(height, table_die[1])):
        misses.append(f"die {width:.3f} x {height:.3f} um, table {table_die[0]:.3f} x {table_die[1]:.3f} um")

    for port, (edge, layer, x, y) in rows.items():
        on_edge = {"north": same(y, table_die[1]), "south": same(y, 0.0),
                   "east": same(x, table_die[0]), "west": same(x, 0.0)}[edge]
        if not on_edge:
            misses.append(f"{port} has a table row off its {edge} edge ({x:.3f}, {y:.3f})")
            continue
        pin = pins.get(port)
        if pin is None:
            misses.append(f"{port} missing, table {edge} on {layer}")
            continue
        if pin["unread"]:
            misses.append(f"{port} has words that this check does not read: {pin['unread'][0]}")
            continue
        if len(pin["shapes"]) != 1:
            misses.append(f"{port} has {len(pin['shapes'])} shapes, the table gives one")
            continue

        # the shape from the die's lower-left corner
        shape_layer, left, bottom, right, top = pin["shapes"][0]
        shape = (shape_layer, left - die[0], bottom - die[1], right - die[0], top - die[1])
        edges = [name for name, touches in (("north", shape[4] >= height - grid / 2.0), ("south", shape[2] <= grid / 2.0),
                                            ("east", shape[3] >= width - grid / 2.0), ("west", shape[1] <= grid / 2.0))
                 if touches]
        differences = []
        if edges != [edge]:
            placed = " at %s %.3f" % edge_position(edges[0], shape) if len(edges) == 1 else ""
            differences.append(f"on {'/'.join(edges) or 'no edge'}{placed}, table {edge}")
        if shape_layer != layer:
            differences.append(f"on {shape_layer}, table {layer}")
        if edges == [edge]:
            axis, middle = edge_position(edge, shape)
            expected = x if axis == "x" else y
            if not same(middle, expected):
                differences.append(f"at {axis} {middle:.3f}, table {expected:.3f}")
        if differences:
            misses.append(f"{port} {'; '.join(differences)}")

    for port in sorted(pins):
        if port not in rows and pins[port]["use"] not in ("POWER", "GROUND"):
            misses.append(f"{port} is a signal pin with no row in the table")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--lef", dest="lefs", action="append", default=[])
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if not arguments.defs and not arguments.lefs:
        parser.error("give at least one --def or --lef")

    lines = []
    failed = 0
    try:
        table_die, rows = read_table(arguments.table)
        grid = manufacturing_grid(arguments.tech_lef)
        lines += [f"table {arguments.table}: {len(rows)} ports, die {table_die[0]:.3f} x {table_die[1]:.3f} um",
                  f"manufacturing grid {grid} um, from {arguments.tech_lef}", ""]
    except TableError as error:
        lines.append(f"FAIL  {error}")
        failed += 1
        rows = None

    sources = [("DEF", path, def_pins) for path in arguments.defs] + [("LEF", path, lef_pins) for path in arguments.lefs]
    if rows is None:
        sources = []
    for kind, path, reader in sources:
        try:
            die, pins = reader(path)
            misses = compare(table_die, rows, die, pins, grid)
        except (TableError, ValueError, IndexError) as error:
            lines.append(f"FAIL  {kind} {path}: could not read: {error}")
            failed += 1
            continue
        if misses:
            lines.append(f"FAIL  {kind} {path}: {len(misses)} {'miss' if len(misses) == 1 else 'misses'} against the table")
            lines += [f"      {miss}" for miss in misses]
            failed += 1
        else:
            lines.append(f"PASS  {kind} {path}: all {len(rows)} ports on their table edge, layer and position, no other signal pin")

    passed = sum(line.startswith("PASS") for line in lines)
    summary = f"{passed} passed, {failed} failed"
    Path(arguments.report).write_text("\n".join(lines + ["", summary]) + "\n")
    for line in lines:
        if line.startswith(("PASS", "FAIL", " ")):
            print(line)
    print(summary)
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
