#!/usr/bin/env python3
import argparse
import re
import sys

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# master name of every component in the DEF
def components(path):
    masters = []
    expected = None
    inside = False
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                break
            pending = f"{pending} {text}".strip()
            if not pending.endswith(";"):
                continue
            match = re.match(r"^-\s+(\S+)\s+(\S+)(\s|;)", pending)
            if not match:
                raise ValueError(f"{path}:{number}: component not understood: {pending[:120]}")
            masters.append(match.group(2))
            pending = ""
    if expected is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if inside or pending:
        raise ValueError(f"{path}: COMPONENTS section does not end")
    if len(masters) != expected:
        raise ValueError(f"{path}: {len(masters)} components read, the section declares {expected}")
    return masters


# logic cells and physical-only cells, each with its SLVT part; macros apart, and blocks
# that are levels of their own counted through their own DEF
def count(masters, levels):
    figures = {"logic": 0, "logic_sl": 0, "physical": 0, "physical_sl": 0, "macros": 0}
    for master in masters:
        match = STANDARD_CELL.match(master)
        if not match and "_ASAP7_75t_" in master:
            raise ValueError(f"threshold flavour of {master} not known")
        if not match:
            if master not in levels:
                figures["macros"] += 1
            continue
        kind = "physical" if PHYSICAL_ONLY.match(master) else "logic"
        figures[kind] += 1
        if match.group(1) == "SL":
            figures[kind + "_sl"] += 1
    return figures


def share(part, whole):
    if whole == 0:
        raise ValueError("no standard cells counted")
    return 100.0 * part / whole


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "DEF", "INSTANCES"))
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    rows = []
    total = {"logic": 0, "logic_sl": 0, "physical": 0, "physical_sl": 0, "macros": 0}
    levels = [name for name, _, _ in arguments.level]
    for name, path, instances in arguments.level:
        figures = count(components(path), levels)
        rows.append((name, figures))
        for key in total:
            total[key] += int(instances) * figures[key]
    hierarchy = " + ".join(f"{instances} x {name}" for name, _, instances in arguments.level)
    rows.append((f"hierarchy ({hierarchy})", total))

    failed = False
    print(f"{'level':<40} {'cells':>8} {'SLVT':>7} {'share':>7} {'with fill/tap':>14} {'share':>7} {'macros':>7}")
    for name, figures in rows:
        cells = figures["logic"]
        cells_sl = figures["logic_sl"]
        every = cells + figures["physical"]
        every_sl = cells_sl + figures["physical_sl"]
        without = share(cells_sl, cells)
        with_physical = share(every_sl, every)
        print(f"{name:<40} {cells:>8} {cells_sl:>7} {without:>6.1f}% {every:>14} {with_physical:>6.1f}% {figures['macros']:>7}")
    print()
    for name, figures in rows:
        for label, part, whole in (
            ("logic cells", figures["logic_sl"], figures["logic"]),
            ("with fill and tap cells", figures["logic_sl"] + figures["physical_sl"],
             figures["logic"] + figures["physical"]),
        ):
            value = share(part, whole)
            verdict = "PASS" if value <= arguments.limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict}  {name}, {label}: SLVT {value:.1f}% of {whole}, limit {arguments.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as problem:
        print(f"error: {problem}", file=sys.stderr)
        sys.exit(2)
