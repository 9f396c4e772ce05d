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


def register_group(endpoint):
    name = re.sub(r"^u_lane[0-7]/", "", endpoint)
    name = re.sub(r"/[A-Z]+$", "", name)
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def crossings(directory, corners):
    found = {}
    notes = []
    for corner in corners:
        path = os.path.join(directory, f"ratio_crossings_{corner}.csv")
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            for line, record in enumerate(reader, 2):
                try:
                    key = (record["instance"], record["launch_clock"], record["capture_clock"], record["corner"],
                           record["check"])
                    if record["corner"] != corner or record["check"] not in ("setup", "hold"):
                        raise KeyError("corner or check")
                    figures = [record["slack_ps"], record["launch_arrival_ps"], record["capture_arrival_ps"]]
                    if figures != ["none"] * 3:
                        figures = [float(figure) for figure in figures]
                        figures.append(register_group(record["endpoint"]))
                    found[key] = figures
                except (KeyError, TypeError, ValueError):
                    raise ValueError(f"{path}:{line}: row not understood") from None
    missing = []
    without_dac = []
    for corner in corners:
        required = list(REQUIRED_CROSSINGS)
        if top_dac_registers(directory, corner) == 0:
            required.remove(("top", "clk_half", "clk_dac_gated"))
            without_dac.append(corner)
        for where, launch, capture in required:
            for check in ("setup", "hold"):
                if found.get((where, launch, capture, corner, check), ["none"])[0] == "none":
                    missing.append(f"{where}: no {check} path from {launch} to {capture} at the {corner} corner")

    if without_dac:
        notes.append(f"The top has no register on clk_dac_gated ({' and '.join(without_dac)} corner), "
                     "so it has no half-to-dac crossing of its own.")
    clocks = ["clk_qtr", "clk_half", "clk_dac_gated"]
    absent = []
    for launch in clocks:
        for capture in clocks:
            if launch != capture and not any(key[1:3] == (launch, capture) and figures[0] != "none"
                                             for key, figures in found.items()):
                absent.append(f"{launch} to {capture}")
    if absent:
        notes.append("No path runs in the other directions, at either corner, anywhere in the hierarchy: "
                     + ", ".join(absent) + ".")

    def order(key):
        where = key[0]
        return (where != "top", where, key[1], key[2], corners.index(key[3]), key[4] != "setup")

    header = ["instance", "launch", "capture", "corner", "check", "slack", "endpoint group",
              "launch arrival", "capture arrival", "difference"]
    rows = []
    for key in sorted(found, key=order):
        figures = found[key]
        if figures[0] == "none":
            rows.append(list(key) + ["none"] * 5)
            continue
        slack, launch_arrival, capture_arrival, group = figures
        rows.append(list(key) + [f"{slack:.1f}", group, f"{launch_arrival:.1f}", f"{capture_arrival:.1f}",
                                 f"{launch_arrival - capture_arrival:.1f}"])
    return header, rows, missing, notes


def crossings_document(table, notes, commit, stage):
    title = "Ratio crossings"
    lines = [title, "=" * len(title), "",
             f"This report is generated by ``make ratio-crossings`` from commit ``{commit}``, on the {stage} "
             "netlists and parasitics of both levels, timed flat in functional mode.", "",
             "Each row is the worst path of one crossing between related clocks in one instance, with its "
             "slack, the register group of its endpoint, and the late arrival (ps) of the clock at its launch "
             "and at its capture register, from the clock's source edge. The difference is launch minus capture. "
             "clk_dac_gated is clk_dac behind the divider's always-enabled gate, the clock at every lane's "
             "clk_dac pin.", "",
             table]
    lines += [note + "\n" for note in notes]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", choices=["flat", "crossings"])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", default=None)
    parser.add_argument("--stage", default="final")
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
        if not arguments.commit:
            raise ValueError("the crossings report needs --commit")
        text = crossings_document(rst_table(header, rows), notes, arguments.commit, arguments.stage)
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
