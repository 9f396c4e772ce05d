#!/usr/bin/env python3
"""Copy a netlist for the simulator, with every cell mapped to a model that the kit ships."""

import argparse
import re
import sys

CELL = re.compile(r"^(\s*)([A-Za-z]\w*)(_ASAP7_75t_)(L|SL|R)(\s+\S)", re.M)
SDF_CELL = re.compile(r'(\(CELLTYPE "[A-Za-z]\w*_ASAP7_75t_)(L|SL)(")')
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def modules_in(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+\\?([A-Za-z_][\w$]*)", handle.read(), flags=re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True, help="files whose modules are cell models")
    parser.add_argument("--others", nargs="*", default=[], help="files of further modules the netlist may use")
    parser.add_argument("--sdf", nargs=2, action="append", default=[], metavar=("SDF", "COPY"),
                        help="a delay file of the netlist, copied with the same cell names")
    args = parser.parse_args()

    models = modules_in(args.models)
    others = modules_in(args.others)
    with open(args.netlist) as handle:
        text = handle.read()

    # the kit ships models of the regular threshold only; the low and super-low cells share their function
    text = CELL.sub(lambda m: m.group(1) + m.group(2) + m.group(3) + "R" + m.group(5), text)

    defined = modules_in([args.netlist])
    missing = set()
    for statement in re.findall(r"^\s*\\?([A-Za-z_][\w$]*)\s+\\?\S+\s*\(", text, flags=re.M):
        if statement in KEYWORDS or statement in defined:
            continue
        if statement not in models and statement not in others:
            missing.add(statement)
    if missing:
        print(f"no model for: {' '.join(sorted(missing))}")
        return 1

    with open(args.output, "w") as handle:
        handle.write(text)

    # the delays stay those of the cells that were placed
    for source, copy in args.sdf:
        with open(source) as handle:
            delays = handle.read()
        with open(copy, "w") as handle:
            handle.write(SDF_CELL.sub(lambda m: m.group(1) + "R" + m.group(3), delays))
    return 0


if __name__ == "__main__":
    sys.exit(main())
