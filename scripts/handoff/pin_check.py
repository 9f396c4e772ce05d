"""Compare the pins of a block's abstract (LEF) with the pin labels and pin shapes of its GDS."""
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


def read_lef(path):
    """Macro name, size and {pin: {layer: [rect in um]}} of the one macro in an abstract."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    unparsed = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    sys.exit(f"pin_check: {path} holds more than one macro")
                macro = words[1]
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = defaultdict(list)
            elif key == "OBS":
                in_obs = True
            elif key == "END":
                if pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif in_obs and len(words) == 1:
                    in_obs = False
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin is not None and not in_obs:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pins[pin][layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key in ("POLYGON", "VIA", "MASK") and pin is not None and not in_obs:
                unparsed.append(f"{path}:{number}: {line.strip()}")
    if unparsed:
        sys.exit("pin_check: pin geometry that this check does not read:\n" + "\n".join(unparsed[:10]))
    if macro is None or size is None:
        sys.exit(f"pin_check: no macro with a size in {path}")
    return macro, size, pins


def read_layer_map(path):
    """{(LEF layer, purpose): (GDS layer, datatype)} from the technology's DEF layer map."""
    with open(path) as tech:
        text = tech.read()
    mapping = {}
    for block in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", block):
            base, _, purpose = name.partition(".")
            mapping[(base, purpose or "DRAWING")] = (int(layer), int(datatype))
    if not mapping:
        sys.exit(f"pin_check: no layer map in {path}")
    return mapping


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    macro, size, pins = read_lef(args.lef)
    if not pins:
        sys.exit(f"pin_check: no pins in {args.lef}")
    layer_map = read_layer_map(args.tech)

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro:
        sys.exit(f"pin_check: the GDS's top cells are {[cell.name for cell in tops]}, the abstract's macro is {macro}")
    top = tops[0]
    dbu = layout.dbu

    def to_dbu(rect):
        return tuple(int(round(value / dbu)) for value in rect)

    # labels and pin shapes of the top cell alone, by LEF layer
    labels = defaultdict(list)
    shapes = defaultdict(set)
    for (name, purpose), (number, datatype) in layer_map.items():
        if purpose not in ("LABEL", "PIN"):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if purpose == "LABEL" and shape.is_text():
                labels[shape.text.string].append((name, shape.text.trans.disp.x, shape.text.trans.disp.y))
            elif purpose == "PIN" and (shape.is_box() or shape.is_polygon()):
                box = shape.bbox()
                if not (shape.is_box() or shape.polygon.is_box()):
                    sys.exit(f"pin_check: a pin shape on {name} at {box} is no rectangle")
                shapes[name].add((box.left, box.bottom, box.right, box.top))

    lines = []
    failures = 0
    for pin in sorted(pins):
        problems = []
        rects = {layer: [to_dbu(rect) for rect in found] for layer, found in pins[pin].items()}
        if not rects:
            problems.append("no shape in the abstract")
        for layer, found in rects.items():
            if (layer, "PIN") not in layer_map or (layer, "LABEL") not in layer_map:
                problems.append(f"layer {layer} has no pin or label layer in the map")
                continue
            missing = [rect for rect in found if rect not in shapes[layer]]
            if missing:
                problems.append(f"{len(missing)} of {len(found)} rectangles on {layer} have no pin shape in the GDS, "
                                f"first {tuple(round(value * dbu, 4) for value in missing[0])}")
        placed = labels.get(pin, [])
        if not placed:
            problems.append("no label in the GDS")
        for layer, x, y in placed:
            inside = [rect for rect in rects.get(layer, []) if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if not inside:
                problems.append(f"label on {layer} at ({x * dbu:.4f}, {y * dbu:.4f}) is outside the abstract's "
                                f"pin on {layer}" if layer in rects else
                                f"label on {layer}, where the abstract has no shape of this pin")
        where = ", ".join(f"{layer} {len(found)} rect" for layer, found in sorted(rects.items()))
        if problems:
            failures += 1
            lines.append(f"FAIL  {pin}: {'; '.join(problems)}")
        else:
            lines.append(f"PASS  {pin}: {where}, {len(placed)} label")

    # nothing in the GDS that the abstract leaves out
    extra_labels = sorted(set(labels) - set(pins))
    for name in extra_labels:
        failures += 1
        lines.append(f"FAIL  {name}: label in the GDS, no pin in the abstract")
    known = {layer: {to_dbu(rect) for pin in pins.values() for rect in pin.get(layer, [])} for layer in shapes}
    for layer in sorted(shapes):
        extra = sorted(shapes[layer] - known[layer])
        if extra:
            failures += 1
            lines.append(f"FAIL  {layer}: {len(extra)} pin shapes in the GDS match no pin rectangle of the abstract, "
                         f"first {tuple(round(value * dbu, 4) for value in extra[0])}")

    # the outline
    die_layer = layer_map.get(("DIEAREA", "DRAWING"))
    index = layout.find_layer(*die_layer) if die_layer else None
    outline = top.bbox_per_layer(index) if index is not None else None
    expected = db.Box(0, 0, int(round(size[0] / dbu)), int(round(size[1] / dbu)))
    if outline is None or outline.empty():
        failures += 1
        lines.append("FAIL  outline: no die area in the GDS")
    elif outline != expected:
        failures += 1
        lines.append(f"FAIL  outline: GDS die area {outline}, abstract size {size[0]} x {size[1]} um")
    else:
        lines.append(f"PASS  outline: {size[0]} x {size[1]} um")

    passed = len(lines) - failures
    header = [f"abstract {args.lef}, macro {macro}", f"layout {args.gds}, top cell {top.name}",
              f"{len(pins)} pins in the abstract, {len(labels)} label names in the GDS", ""]
    summary = f"{passed} passed, {failures} failed"
    with open(args.report, "w") as report:
        report.write("\n".join(header + lines + ["", summary]) + "\n")
    for line in [line for line in lines if line.startswith("FAIL")][:20]:
        print(line)
    print(f"{macro}: {summary}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
