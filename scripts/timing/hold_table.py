#!/usr/bin/env python3
import argparse
import csv
import os
import sys

COLUMNS = ["buffer", "via", "slack", "launch", "capture", "endpoint", "group", "endpoints", "groups"]
LARGE = 200


def read_mode(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise ValueError(f"{path}: header {reader.fieldnames}, expected {COLUMNS}")
        found = {}
        for line, row in enumerate(reader, start=2):
            if None in row or None in row.values():
                raise ValueError(f"{path}, line {line}: {len(COLUMNS)} fields expected")
            if row["slack"] != "none":
                row["slack"] = float(row["slack"])
            found[row["buffer"]] = row
    if not found:
        raise ValueError(f"{path}: no hold buffers")
    return found


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def tabulate(directory, level, modes, corner):
    timed = {mode: read_mode(os.path.join(directory, f"hold_{level}_{mode}_{corner}.tsv")) for mode in modes}
    buffers = sorted(timed[modes[0]])
    for mode in modes[1:]:
        if sorted(timed[mode]) != buffers:
            raise ValueError(f"{level}: the {modes[0]} and {mode} sessions list different hold buffers")

    # each buffer goes to the mode whose worst hold path through it has the least slack
    rows = {}
    unclassified = []
    spread = 0
    for buffer in buffers:
        candidates = [(timed[mode][buffer]["slack"], index, mode) for index, mode in enumerate(modes)
                      if timed[mode][buffer]["slack"] != "none"]
        if not candidates:
            unclassified.append(buffer)
            continue
        slack, _, mode = min(candidates)
        path = timed[mode][buffer]
        if "," in path["groups"]:
            spread += 1
        row = rows.setdefault((mode, path["launch"], path["capture"], path["group"]),
                              {"buffers": 0, "endpoints": set(), "slacks": [], "others": []})
        row["buffers"] += 1
        row["endpoints"].add(path["endpoint"])
        row["slacks"].append(slack)
        row["others"] += [other for other, _, name in candidates if name != mode]

    header = ["buffers", "mode", "launch", "capture", "endpoint group", "endpoints", "slack min", "slack max",
              "other mode min", "note"]
    table = []
    for key, row in sorted(rows.items(), key=lambda item: (-item[1]["buffers"], item[0])):
        other = f"{min(row['others']):.1f}" if row["others"] else "none"
        table.append([row["buffers"], *key, len(row["endpoints"]), f"{min(row['slacks']):.1f}",
                      f"{max(row['slacks']):.1f}", other, f"over {LARGE}" if row["buffers"] > LARGE else ""])

    with_path = {mode: sum(timed[mode][buffer]["slack"] != "none" for buffer in buffers) for mode in modes}
    needed = {mode: sum(row[0] for row in table if row[1] == mode) for mode in modes}
    summary = [f"{level}: {len(buffers)} hold buffers at the {corner} corner, {len(table)} rows, "
               f"{sum(row[0] > LARGE for row in table)} of them over {LARGE} buffers"]
    for mode in modes:
        summary.append(f"  {mode}: {with_path[mode]} buffers on a hold path, {needed[mode]} need it most")
    summary.append(f"  {spread} buffers reach endpoints in more than one group (classified by the worst path)")
    summary.append(f"  {len(unclassified)} unclassified (no hold path in any mode)"
                   + (f", e.g. {' '.join(unclassified[:8])}" if unclassified else ""))
    return header, table, summary, len(unclassified)


def main():
    parser = argparse.ArgumentParser(description="hold buffers by mode, clocks and endpoint group")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", default="fast")
    arguments = parser.parse_args()

    failed = False
    report = []
    for level in arguments.level:
        try:
            header, table, summary, unclassified = tabulate(arguments.dir, level, arguments.modes, arguments.corner)
        except (OSError, ValueError) as error:
            report.append(f"FAIL  {level}: {error}")
            failed = True
            continue
        with open(os.path.join(arguments.dir, f"hold_{level}.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(table)
        with open(os.path.join(arguments.dir, f"hold_{level}.rst"), "w") as handle:
            handle.write(rst_table(header, table))
        report += summary
        report.append("")
        report.append(rst_table(header, table))
        if unclassified:
            report.append(f"FAIL  {level}: {unclassified} hold buffers unclassified")
            failed = True

    text = "\n".join(report).rstrip() + "\n"
    with open(os.path.join(arguments.dir, "hold_buffers.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
