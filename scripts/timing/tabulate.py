#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

LANES = [f"u_lane{index}" for index in range(8)]
REQUIRED_CROSSINGS = [("top", "clk_qtr", "clk_half")] + [
    (where, "clk_half", "clk_dac_gated") for where in ["top"] + LANES]


def number(text, path):
    if text == "none":
        return text
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}: '{text}' is not a figure") from None


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def flat(directory, modes, corners):
    header = ["mode", "corner", "group", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"]
    rows = []
    missing = []
    for mode in modes:
        for corner in corners:
            path = os.path.join(directory, f"flat_{mode}_{corner}.tsv")
            with open(path) as handle:
                lines = handle.read().splitlines()
            if not lines or lines[0].split("\t")[0] != "group" or len(lines) < 2:
                raise ValueError(f"{path}: no slack table")
            for line in lines[1:]:
                fields = line.split("\t")
                if len(fields) != 7:
                    raise ValueError(f"{path}: line not understood: {line}")
                cells = [mode, corner, fields[0].replace("_", " ")]
                for check, count, worst in (("setup", fields[3], fields[1]), ("hold", fields[6], fields[4])):
                    if number(count, path) not in ("none", 0):
                        missing.append(f"{mode} {corner} {fields[0]}: {count} {check} endpoints fail, worst {worst} ps")
                for index, field in enumerate(fields[1:]):
                    value = number(field, path)
                    if isinstance(value, str):
                        cells.append(value)
                    elif index % 3 == 2:
                        cells.append(f"{value:.0f}")
                    else:
                        cells.append(f"{value:.1f}")
                rows.append(cells)
    return rst_table(header, rows), missing


def top_dac_registers(directory, corner):
    path = os.path.join(directory, f"ratio_crossings_func_{corner}.log")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"top registers on clk_dac_gated: (\d+)$", line.strip())
            if match:
                return int(match.group(1))
    raise ValueError(f"{path}: no count of the top's clk_dac_gated registers")


def crossings(directory, corners):
    found = {}
    notes = []
    for corner in corners:
        path = os.path.join(directory, f"ratio_crossings_{corner}.csv")
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            for line, record in enumerate(reader, 2):
                try:
                    key = (record["instance"], record["launch_clock"], record["capture_clock"], record["corner"])
                    if record["corner"] != corner or record["check"] not in ("setup", "hold"):
                        raise KeyError("corner or check")
                    figures = [record["slack_ps"], record["arrival_difference_ps"]]
                    if figures != ["none", "none"]:
                        figures = [float(figure) for figure in figures]
                    found.setdefault(key, {})[record["check"]] = figures
                except (KeyError, TypeError, ValueError):
                    raise ValueError(f"{path}:{line}: row not understood") from None
    missing = []
    for corner in corners:
        required = list(REQUIRED_CROSSINGS)
        if top_dac_registers(directory, corner) == 0:
            required.remove(("top", "clk_half", "clk_dac_gated"))
            notes.append(f"top: no register on clk_dac_gated at the {corner} corner, so no half-to-dac crossing")
        for where, launch, capture in required:
            checks = found.get((where, launch, capture, corner), {})
            for check in ("setup", "hold"):
                if checks.get(check, ["none"])[0] == "none":
                    missing.append(f"{where}: no {check} path from {launch} to {capture} at the {corner} corner")

    def order(key):
        where = key[0]
        return (where != "top", where, key[1], key[2], corners.index(key[3]))

    header = ["instance", "launch", "capture", "corner", "setup slack", "setup difference", "hold slack", "hold difference"]
    rows = []
    for key in sorted(found, key=order):
        checks = found[key]
        cells = list(key)
        for check in ("setup", "hold"):
            figures = checks.get(check, ["none", "none"])
            cells += [figure if figure == "none" else f"{figure:.1f}" for figure in figures]
        rows.append(cells)
    return header, rows, missing, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", choices=["flat", "crossings"])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    corners = arguments.corners.split()

    missing = []
    if arguments.table == "flat":
        text, missing = flat(arguments.dir, arguments.modes.split(), corners)
    else:
        header, rows, missing, notes = crossings(arguments.dir, corners)
        with open(os.path.splitext(arguments.out)[0] + ".csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)
        text = rst_table(header, rows) + "".join(f"\n{note}\n" for note in notes)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    for line in missing:
        print(f"FAIL  {line}")
    return 1 if missing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as problem:
        print(f"error: {problem}", file=sys.stderr)
        sys.exit(2)
