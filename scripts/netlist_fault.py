#!/usr/bin/env python3
"""Copy of a netlist with one pin of one instance tied to 0 or 1, inverted, or moved to the net of another pin."""

import argparse
import re
import sys


def instance_pattern(instance, pin):
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance)
    name = re.escape(instance) if plain else re.escape("\\" + instance)
    return re.compile(r"(\b[A-Za-z]\w*\s+" + name + r"\s*\([^;]*?\." + pin + r"\()\s*([^()]*?)\s*(\))", re.S)


def pin_net(text, instance, pin):
    match = instance_pattern(instance, pin).search(text)
    if not match:
        raise KeyError(f"{instance}.{pin} not found")
    return match.group(2)


def replace_pin(text, instance, pin, expression):
    new_text, count = instance_pattern(instance, pin).subn(
        lambda match: match.group(1) + expression + match.group(3), text, count=1)
    if count != 1:
        raise KeyError(f"{instance}.{pin} not found")
    return new_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--tie", choices=["0", "1"])
    source.add_argument("--net-of", metavar="INSTANCE.PIN", help="the net on another instance's pin")
    source.add_argument("--invert", metavar="CELL", help="the inverse of its own net, through an added CELL with pins A and Y")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        old = pin_net(text, args.instance, args.pin)
        if args.tie is not None:
            expression = f"1'b{args.tie}"
        elif args.invert is not None:
            expression = "netlist_fault_inverted"
        else:
            other, other_pin = args.net_of.rsplit(".", 1)
            expression = pin_net(text, other, other_pin)
        text = replace_pin(text, args.instance, args.pin, expression)
        if args.invert is not None:
            # the inverter goes in just ahead of the instance, in the same module
            start = instance_pattern(args.instance, args.pin).search(text).start()
            inverter = f"wire {expression};\n {args.invert} netlist_fault_inverter (.A({old}), .Y({expression}));\n "
            text = text[:start] + inverter + text[start:]
    except KeyError as error:
        print(f"netlist fault: {error} in {args.netlist}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{args.instance}.{args.pin}: {old} replaced by {expression}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
