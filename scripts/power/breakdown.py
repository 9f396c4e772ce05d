#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock network", "registers", "hold buffers", "other combinational", "SRAM macros",
          "SRAM macros, added figure", "lanes", "physical cells"]
SRAM_MASTERS = {"fakeregfile_64x64", "fakeram_256x64"}
LANE_MASTER = "ttd_lane"
HOLD_BUFFER = re.compile(r"^HB\d+xp67_ASAP7_75t_")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_CHAIN = re.compile(r"^(half_delay|divider_delay|half_top_delay|qtr_delay|test_delay_u_mux_[a-z]+|"
                         r"trunk_clk_[a-z]+|test_clk_divider_branch)(_root|_\d+)*_*$")

# forwarded clocks are generated at ports and stand for the clock they forward
FORWARDED = [(re.compile(r"^dac_clk_out$"), "clk_dac"), (re.compile(r"^dac_clk_out_\d+$"), "clk_dac_gated"),
             (re.compile(r"^beam_clk_qtr$"), "clk_qtr"), (re.compile(r"^thru_clk_out$"), "clk_thru")]

# the lane's clk_dac pin takes the top's clk_dac_gated
LANE_TO_TOP = {"clk_dac": "clk_dac_gated"}

Entry = collections.namedtuple("Entry", "name master group domain location cells power")


class Failure(Exception):
    pass


def clock_name(name):
    for pattern, master in FORWARDED:
        if pattern.match(name):
            return master
    return name


def near(value, reference):
    return abs(value - reference) <= 0.001 * abs(reference)


# sign-off's per-instance power (W) and its report
def read_run(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise Failure(f"{path}: header {header}, expected {POWER_COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(POWER_COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power figure is not a number: {line.strip()}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise Failure(f"{path}:{number}: negative or undefined power: {line.strip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if not rows:
        raise Failure(f"{path}: no instances")

    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise Failure(f"{path}: no passed power check")
    figures = {}
    for name in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]:
        if name not in report.get("figures", {}):
            raise Failure(f"{path}: no figure {name}")
        figures[name] = report["figures"][name]
    workload = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    if not workload:
        raise Failure(f"{path}: the power check has no item 'total'")
    return {"folder": folder, "rows": rows, "figures": figures, "notes": check.get("notes", []),
            "workload": workload[0], "inputs": report.get("inputs", {})}


# instances, pins, nets and clocks written by domains.tcl
def read_pins(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    design = {"inputs": {}, "masters": {}, "pins": collections.defaultdict(list), "loads": collections.defaultdict(list),
              "port_loads": collections.defaultdict(list), "captures": collections.defaultdict(set)}
    sizes = {"input": 3, "inst": 3, "pin": 7, "port": 4, "capture": 4, "end": 4}
    counts = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if sizes.get(fields[0]) != len(fields) or "end" in counts:
                raise Failure(f"{path}:{number}: line not understood: {line.strip()[:120]}")
            counts[fields[0]] += 1
            values = fields[1:]
            if fields[0] == "end":
                if values != [str(counts[name]) for name in ["inst", "pin", "capture"]]:
                    raise Failure(f"{path}: the last line counts {values}, the file holds {counts}")
            elif fields[0] == "input":
                design["inputs"][values[0]] = values[1]
            elif fields[0] == "inst":
                design["masters"][values[0].replace("\\", "")] = values[1]
            elif fields[0] == "pin":
                inst, pin, direction, net, clocks, flags = values
                inst = inst.replace("\\", "")
                clocks = {clock_name(clock) for clock in clocks.split(",") if clock}
                design["pins"][inst].append((pin, direction, net, clocks, flags))
                if direction == "input":
                    design["loads"][net].append((inst, pin))
            elif fields[0] == "port":
                if values[1] == "output":
                    design["port_loads"][values[2]].append(values[0])
            else:
                owner, pin, clock = values
                key = ("port", pin) if owner == "port" else (owner.replace("\\", ""), pin)
                design["captures"][key].add(clock_name(clock))
    if counts["input"] != 2 or counts["end"] != 1 or not design["masters"]:
        raise Failure(f"{path}: no whole design in it")
    return design


def module_of(name):
    if re.match(r"^u_lane\d+$", name):
        return "lane inputs"
    parts = name.split(".")[:-1][:2]
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts)) if parts else "top level"


# endpoints in several modules fall back to the modules' first level
def place_of(modules):
    if len(modules) > 1:
        modules = {module.split(".")[0] for module in modules}
    if len(modules) > 2:
        return "several modules"
    return "+".join(sorted(modules)) or "no load"


def classify(master, pins):
    outputs = [pin for pin in pins if pin[1] != "input"]
    if master in SRAM_MASTERS:
        return "SRAM macros"
    if master == LANE_MASTER:
        return "lanes"
    if PHYSICAL.match(master) and not pins:
        return "physical cells"
    if master.startswith("ICG"):
        return "clock network"
    if any("r" in pin[4] for pin in pins):
        return "registers"
    if any(pin[3] or "c" in pin[4] for pin in outputs):
        return "clock network"
    if HOLD_BUFFER.match(master):
        return "hold buffers"
    return "other combinational"


# Registers take the clocks at their clock pins, clock cells the clocks on their outputs and macros
# the clocks at their inputs. A combinational cell takes every domain of the endpoints in its fanout
# cone (register and macro inputs, clock gate enables, output ports), and its location is the set
# of modules that hold those endpoints.
def assign_domains(design, groups):
    own = {}
    for inst, group in groups.items():
        pins = design["pins"][inst]
        if group == "registers":
            own[inst] = set().union(*[pin[3] for pin in pins if "r" in pin[4]])
        elif group in ("SRAM macros", "lanes"):
            own[inst] = set().union(*[pin[3] for pin in pins if pin[1] == "input"])
        else:
            own[inst] = set().union(*[pin[3] for pin in pins if pin[1] != "input"])

    def endpoint(inst, pin):
        if (inst, pin) in design["captures"]:
            return design["captures"][(inst, pin)]
        return set() if groups[inst] == "lanes" else own[inst]

    logic = {"hold buffers", "other combinational"}
    outputs = {inst: [pin[2] for pin in design["pins"][inst] if pin[1] != "input"]
               for inst, group in groups.items() if group in logic}
    cone = {}
    for start in outputs:
        stack = [(start, False)]
        active = set()
        while stack:
            inst, expanded = stack.pop()
            if not expanded:
                if inst in cone:
                    continue
                if inst in active:
                    raise Failure(f"combinational loop through {inst}")
                active.add(inst)
                stack.append((inst, True))
                stack += [(load, False) for net in outputs[inst] for load, _ in design["loads"][net]
                          if groups[load] in logic and load not in cone]
                continue
            domains = set()
            modules = set()
            for net in outputs[inst]:
                for load, pin in design["loads"][net]:
                    if groups[load] in logic:
                        domains |= cone[load][0]
                        modules |= cone[load][1]
                    else:
                        domains |= endpoint(load, pin)
                        modules.add(module_of(load))
                for port in design["port_loads"][net]:
                    domains |= design["captures"].get(("port", port), set())
                    modules.add("ports")
            cone[inst] = (frozenset(domains), frozenset(modules))
            active.discard(inst)

    found = {}
    for inst in groups:
        if inst in cone:
            found[inst] = ("+".join(sorted(cone[inst][0])) or "none", place_of(cone[inst][1]))
        else:
            found[inst] = ("+".join(sorted(own[inst])) or "none", module_of(inst))
    return found


# one level: every instance in a group and a domain, and sign-off's own additions
def level_breakdown(name, run, design, config):
    rows = {inst.replace("\\", ""): row for inst, row in run["rows"].items()}
    missing = sorted(set(design["masters"]) - set(rows))
    extra = sorted(set(rows) - set(design["masters"]))
    if missing or extra:
        raise Failure(f"{name}: the layout and the power run list different instances ({len(missing)} only in "
                      f"the layout, e.g. {missing[:3]}; {len(extra)} only in the run, e.g. {extra[:3]})")
    for path, digest in design["inputs"].items():
        if run["inputs"].get(path) != digest:
            raise Failure(f"{name}: {path} read by the domain script is not the one that the power run read")

    groups = {}
    for inst, master in design["masters"].items():
        if rows[inst][0] != master:
            raise Failure(f"{name}: {inst} is {rows[inst][0]} in the power run, {master} in the layout")
        groups[inst] = classify(master, design["pins"][inst])
    domains = assign_domains(design, groups)
    entries = [Entry(inst, rows[inst][0], groups[inst], *domains[inst], 1, rows[inst][1]) for inst in sorted(rows)]

    # sign-off adds each SRAM's fixed figure to what its Liberty gives
    for master, value in sorted(config.get("power", {}).get("macro_mw", {}).items()):
        found = [entry for entry in entries if entry.master == master]
        if master in SRAM_MASTERS and found:
            domain = "+".join(sorted({entry.domain for entry in found}))
            entries.append(Entry("", master, "SRAM macros, added figure", domain, "", len(found),
                                 [None, None, None, len(found) * value]))
    return {"name": name, "run": run, "entries": entries}


# The top counts each lane with the lane run's total only where it finds a passed lane run on the
# same GDS. Otherwise a lane counts with what its timing view states, and its report says so.
def lane_entry(top, lane):
    count = sum(entry.master == LANE_MASTER for entry in top["entries"])
    stated = None
    liberty_only = False
    for note in top["run"]["notes"]:
        match = re.search(r"each " + LANE_MASTER + r" counts with the ([\d.]+) mW of its own run", note)
        if match:
            stated = match.group(1)
        match = re.search(r"the power of (.*) is only what Liberty", note)
        if match and LANE_MASTER in re.split(r",\s*", match.group(1)):
            liberty_only = True
    if not count or (stated is None) == (not liberty_only):
        raise Failure(f"{top['name']}: no {LANE_MASTER} instance, or its report does not say how the lanes count")
    figures = lane["run"]["figures"]
    if stated is not None:
        digits = len(stated.partition(".")[2])
        if abs(float(stated) - figures["power_mw"]) > 0.5 * 10 ** -digits + 1e-9:
            raise Failure(f"{top['name']}: the top run counts each lane with {stated} mW, the lane run "
                          f"{lane['run']['folder']} gives {figures['power_mw']:.4f} mW")
    power = [count * figures[name] for name in ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]]
    return count, Entry("", LANE_MASTER, "lanes", "lanes", "", count, power), stated is not None


def total_of(entries):
    return sum(entry.power[3] for entry in entries)


# the total first, then the instances' internal, switching and leakage sums
def check(level, entries, reference=None):
    figures = level["run"]["figures"]
    reference = figures["power_mw"] if reference is None else reference
    total = total_of(entries)
    if not near(total, reference):
        raise Failure(f"{level['name']}: groups add up to {total:.4f} mW, sign-off's total is {reference:.4f} mW "
                      f"({100 * (total - reference) / reference:+.3f}%, at most 0.1% allowed)")
    instances = [entry for entry in level["entries"] if entry.name]
    for index, figure in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        value = sum(entry.power[index] for entry in instances)
        if not near(value, figures[figure]):
            raise Failure(f"{level['name']}: instances add up to {value:.4f} mW, the report's {figure} is {figures[figure]:.4f}")
    return total


def scaled(entries, count, domains):
    def rename(domain):
        return "+".join(sorted(domains.get(part, part) for part in domain.split("+")))
    return [entry._replace(domain=rename(entry.domain), location=f"lanes: {entry.location}", cells=entry.cells * count,
                           power=[value * count for value in entry.power]) for entry in entries]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def section(title, text, header, rows):
    return [title, "-" * len(title), ""] + ([text, ""] if text else []) + [rst_table(header, rows)]


def mw(value):
    return "" if value is None else f"{value:.3f}"


def sum_by(entries, key):
    table = {}
    for entry in entries:
        row = table.setdefault(key(entry), {"cells": 0, "power": [0.0, 0.0, 0.0, 0.0]})
        row["cells"] += entry.cells
        for index, value in enumerate(entry.power):
            row["power"][index] += value or 0.0
    return sorted(table.items(), key=lambda item: -item[1]["power"][3])


def tables(title, lines, entries, total):
    def share(value):
        return f"{100 * value / total:.1f}%"

    def per_cell(row):
        return f"{1e3 * row['power'][3] / row['cells']:.2f}"

    text = [title, "=" * len(title), "", "Written by scripts/power/breakdown.py.", ""] + lines + [""]
    groups = dict(sum_by(entries, lambda entry: entry.group))
    rows = [[group, groups[group]["cells"], *map(mw, groups[group]["power"]), share(groups[group]["power"][3])]
            for group in GROUPS if group in groups]
    sums = [sum(row["power"][index] for row in groups.values()) for index in range(4)]
    rows.append(["total", sum(row["cells"] for row in groups.values()), *map(mw, sums), "100.0%"])
    note = "The SRAMs' added figure has no split and counts in the total only. " if "SRAM macros" in groups else ""
    text += section("Groups", f"Power in mW. {note}Leakage is {sums[2]:.3f} mW, {share(sums[2])} of the total.",
                    ["group", "cells", "internal", "switching", "leakage", "total", "share"], rows)

    kinds = {"clock network": "clock", "registers": "registers", "hold buffers": "logic", "other combinational": "logic",
             "SRAM macros": "macros", "SRAM macros, added figure": "macros", "lanes": "macros"}
    columns = ["clock", "registers", "logic", "macros"]
    domains = collections.defaultdict(lambda: collections.Counter())
    for entry in entries:
        if entry.group != "physical cells":
            row = domains["several" if "+" in entry.domain else entry.domain]
            row["cells"] += entry.cells
            row["flops"] += entry.cells if entry.group == "registers" else 0
            row[kinds[entry.group]] += entry.power[3]
            row["total"] += entry.power[3]
    rows = [[domain, row["cells"], row["flops"], *[mw(row[name]) for name in columns], mw(row["total"]), share(row["total"])]
            for domain, row in sorted(domains.items(), key=lambda item: -item[1]["total"])]
    text += section("Clock domains", "Power in mW, without the physical cells. Logic holds the hold buffers and the "
                    "other combinational cells, each in the domain of the endpoints in its fanout. A cell whose fanout "
                    "reaches several domains counts under several, and one that reaches no clocked endpoint under none.",
                    ["domain", "cells", "flops", *columns, "total", "share"], rows)

    logic = [entry for entry in entries if entry.group not in ("physical cells", "SRAM macros, added figure", "lanes")]
    groups_of = collections.defaultdict(set)
    for entry in logic:
        groups_of[entry.master].add(entry.group)
    rows = [[master, ", ".join(sorted(groups_of[master])), row["cells"], mw(row["power"][3]), share(row["power"][3]),
             per_cell(row)] for master, row in sum_by(logic, lambda entry: entry.master)[:15]]
    text += section("Largest cell masters", "", ["master", "group", "cells", "total mW", "share", "uW per cell"], rows)

    registers = [entry for entry in entries if entry.group == "registers"]
    rows = [[master, row["cells"], *map(mw, row["power"]), per_cell(row)]
            for master, row in sum_by(registers, lambda entry: entry.master)]
    text += section("Registers by master", "",
                    ["master", "cells", "internal", "switching", "leakage", "total", "uW per cell"], rows)

    clock = [entry for entry in entries if entry.group == "clock network"]
    rows = [[domain, row["cells"], *map(mw, row["power"])] for domain, row in sum_by(clock, lambda entry: entry.domain)]
    text += section("Clock network by clock", "", ["clock", "cells", "internal", "switching", "leakage", "total"], rows)
    rows = [[master, row["cells"], *map(mw, row["power"]), per_cell(row)]
            for master, row in sum_by(clock, lambda entry: entry.master)]
    text += section("Clock network by master", "",
                    ["master", "cells", "internal", "switching", "leakage", "total", "uW per cell"], rows)
    chains = [entry for entry in clock if CLOCK_CHAIN.match(entry.name)]
    if chains:
        rows = [[*key, row["cells"], mw(row["power"][3]), per_cell(row)] for key, row in
                sum_by(chains, lambda entry: (CLOCK_CHAIN.match(entry.name).group(1), entry.master, entry.domain))]
        text += section("Delay chains and trunks", "Cells that the clock scripts insert by name, besides the tree builder's.",
                        ["cells named", "master", "clock", "cells", "total mW", "uW per cell"], rows)

    hold = [entry for entry in entries if entry.group == "hold buffers"]
    if hold:
        sizes = sorted({entry.master.split("_")[0] for entry in hold})
        rows = []
        for location, row in sum_by(hold, lambda entry: entry.location):
            found = [entry for entry in hold if entry.location == location]
            named = sum(entry.cells for entry in found if re.match(r"^hold\d+$", entry.name))
            rows.append([location, row["cells"], named,
                         *[sum(entry.cells for entry in found if entry.master.startswith(size + "_")) for size in sizes],
                         mw(row["power"][3]), share(row["power"][3])])
        text += section("Hold buffers by location", "A buffer stands in the modules that hold the endpoints of its "
                        "fanout. Named hold counts those that hold repair inserted (hold<N>). The others were placed by "
                        "the port and slew repairs, mostly as input buffers.",
                        ["location", "buffers", "named hold", *sizes, "total mW", "share"], rows)
    return "\n".join(text)


def write(path, text):
    with open(path + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    for level in ["lane", "top"]:
        parser.add_argument(f"--{level}-run", required=True)
        parser.add_argument(f"--{level}-pins", required=True)
        parser.add_argument(f"--{level}-config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        levels = {}
        for name, run, pins, config in [("ttd_lane", args.lane_run, args.lane_pins, args.lane_config),
                                        ("ttd_top", args.top_run, args.top_pins, args.top_config)]:
            if not os.path.isfile(config):
                raise Failure(f"{config} not found")
            with open(config, "rb") as handle:
                settings = tomllib.load(handle)
            levels[name] = level_breakdown(name, read_run(run), read_pins(pins), settings)
        lane = levels["ttd_lane"]
        top = levels["ttd_top"]
        lane_total = check(lane, lane["entries"])
        count, lanes, counted = lane_entry(top, lane)
        top_entries = [entry for entry in top["entries"] if entry.group != "lanes"]
        lane_views = total_of([entry for entry in top["entries"] if entry.group == "lanes"])
        top_total = check(top, top_entries + [lanes] if counted else top["entries"])
        macros = sum(entry.power[3] for entry in top_entries if entry.group.startswith("SRAM"))
        in_total = lanes.power[3] if counted else lane_views
        if not near(macros + in_total, top["run"]["figures"]["macro_power_mw"]):
            raise Failure(f"ttd_top: SRAMs ({macros:.3f} mW) and lanes ({in_total:.3f} mW) do not make "
                          f"the report's macro power of {top['run']['figures']['macro_power_mw']:.3f} mW")

        # without the lanes in sign-off's top total, the two runs' totals are added
        combined = top_entries + scaled(lane["entries"], count, LANE_TO_TOP)
        reference = top["run"]["figures"]["power_mw"] + (0.0 if counted else lanes.power[3] - lane_views)
        combined_total = check(top, combined, reference)
    except (Failure, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 1

    def source(level):
        return f"Sign-off's power run {level['run']['folder']}: {level['run']['workload']}."

    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "ttd_lane.rst"), tables("Power of ttd_lane", [source(lane)], lane["entries"], lane_total))
    if counted:
        lane_note = f"Each of the {count} lanes counts with the lane run's total, as in sign-off's top total."
        top_table = top_entries + [lanes]
    else:
        lane_note = (f"Sign-off's top run counts the {count} lanes with what their timing view states "
                     f"({lane_views:.3f} mW), since it found no passed lane run on this GDS. The lanes are left out here.")
        top_table = top["entries"]
    write(os.path.join(args.out, "ttd_top.rst"), tables("Power of ttd_top", [source(top), lane_note], top_table, top_total))
    lane_note = f"The {count} lanes count with the lane run's groups. Their clk_dac is the top's clk_dac_gated."
    if not counted:
        lane_note += f" The total is the sum of the two runs' totals, {reference:.3f} mW."
    write(os.path.join(args.out, "combined.rst"), tables(
        "Power of ttd_top with its lanes", [source(top), source(lane), lane_note], combined, combined_total))
    for name, level in levels.items():
        lines = ["instance\tcell\tgroup\tdomain\tlocation\ttotal_w"]
        lines += [f"{entry.name}\t{entry.master}\t{entry.group}\t{entry.domain}\t{entry.location}\t{entry.power[3] * 1e-3:.6e}"
                  for entry in level["entries"] if entry.name]
        write(os.path.join(args.out, f"{name}_instances.tsv"), "\n".join(lines) + "\n")

    for name, total in [("ttd_lane", lane_total), ("ttd_top", top_total)]:
        figure = levels[name]["run"]["figures"]["power_mw"]
        print(f"PASS  {name}: groups add up to {total:.3f} mW, sign-off gives {figure:.3f} mW "
              f"({100 * (total - figure) / figure:+.4f}%)")
    print(f"PASS  ttd_top with its lanes: groups add up to {combined_total:.3f} mW, sign-off's figures give "
          f"{reference:.3f} mW{'' if counted else ' (top and lane runs added)'}; tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
