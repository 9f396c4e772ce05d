#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist from their scan inputs to their scan outputs."""

import argparse
import re
import sys

import netlist_fault

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.wire_ranges = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(statement):
    return TOKEN.findall(statement)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def expand(module, toks):
    """Bits of a connection expression, most significant first; constants come back as '0' or '1'."""
    bits = []
    position = 0

    def one(position):
        token = toks[position]
        if token == "{":
            inner = []
            position += 1
            while toks[position] != "}":
                if toks[position] == ",":
                    position += 1
                    continue
                part, position = one(position)
                inner.extend(part)
            return inner, position + 1
        constant = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            width = int(constant.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
            value = int(constant.group(3).replace("_", ""), base)
            return [str((value >> bit) & 1) for bit in reversed(range(width))], position + 1
        if re.fullmatch(r"\d+", token):
            value = int(token)
            return [str((value >> bit) & 1) for bit in reversed(range(32))], position + 1
        name = identifier(token)
        position += 1
        if position < len(toks) and toks[position] == "[":
            high = int(toks[position + 1])
            if toks[position + 2] == ":":
                low = int(toks[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        declared = module.ranges.get(name) or module.wire_ranges.get(name)
        if declared:
            high, low = declared
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        return [name], position

    while position < len(toks):
        if toks[position] == ",":
            position += 1
            continue
        part, position = one(position)
        bits.extend(part)
    return bits


def port_bits(module, port):
    declared = module.ranges.get(port)
    if not declared:
        return [port]
    high, low = declared
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            statements = body.split(";")
            header = tokens_of(statements[0])
            module = Module(identifier(header[0]))
            module.ports = [identifier(t) for t in header[1:] if t not in "(),"]
            for statement in statements[1:]:
                toks = tokens_of(statement)
                if not toks:
                    continue
                keyword = toks[0]
                if keyword in ("input", "output", "inout", "wire"):
                    rest = toks[1:]
                    declared = None
                    if rest and rest[0] == "[":
                        declared = (int(rest[1]), int(rest[3]))
                        rest = rest[5:]
                    for name in (identifier(t) for t in rest if t != ","):
                        if keyword == "wire":
                            if declared:
                                module.wire_ranges[name] = declared
                        else:
                            module.direction[name] = keyword
                            if declared:
                                module.ranges[name] = declared
                elif keyword == "assign":
                    equal = toks.index("=")
                    left = expand(module, toks[1:equal])
                    right = expand(module, toks[equal + 1:])
                    for target, source in zip(left, right):
                        module.aliases.setdefault(source, []).append(target)
                elif len(toks) > 2 and toks[2] == "(":
                    cell = identifier(keyword)
                    name = identifier(toks[1])
                    pins = {}
                    position = 3
                    while position < len(toks):
                        if toks[position] == ".":
                            pin = identifier(toks[position + 1])
                            depth = 0
                            start = position + 3
                            end = start
                            while True:
                                if toks[end] == "(":
                                    depth += 1
                                elif toks[end] == ")":
                                    if depth == 0:
                                        break
                                    depth -= 1
                                end += 1
                            pins[pin] = toks[start:end]
                            position = end + 1
                        else:
                            position += 1
                    module.instances[name] = (cell, pins)
            modules[module.name] = module
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, toks in pins.items():
                bits = expand(module, toks)
                if child:
                    pin_names = port_bits(child, pin)
                    if len(pin_names) != len(bits):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, port has {len(pin_names)}")
                else:
                    pin_names = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in reversed(range(len(bits)))]
                for pin_name, net in zip(pin_names, bits):
                    output = (child.direction.get(pin) == "output") if child else pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
                    if output:
                        module.drivers[net] = (name, pin_name)
                    else:
                        module.loads.setdefault(net, []).append((name, pin_name))
        module.pins = {name: {} for name in module.instances}
        for net, loads in module.loads.items():
            for instance, pin in loads:
                module.pins[instance][pin] = net
        for net, (instance, pin) in module.drivers.items():
            module.pins[instance][pin] = net
    return modules


class Segment:
    def __init__(self, scope, count, inversions, flops, crossings):
        self.scope = scope
        self.count = count
        self.inversions = inversions
        self.flops = flops
        self.crossings = crossings


def trace(modules, module, start, limit=200000, memo=None):
    """Follow a scan path from an input port bit (or net) of a module to one of its output port bits."""
    if memo is None:
        memo = {}
    key = (module.name, start)
    if key in memo:
        return memo[key]
    outputs = set(port_bits(module, "scan_out"))
    net = start
    flops = []
    inversions = 0
    crossings = []
    while len(flops) < limit:
        steps = next_steps(modules, module, net, outputs)
        if len(steps) != 1:
            names = ", ".join(f"{kind} {what}" for kind, what, _, _ in steps) or "nothing"
            raise NetlistError(f"{module.name}: scan path from {start} after {len(flops)} flops, net {net} reaches {names}")
        kind, what, inverted, following = steps[0]
        inversions += inverted
        if kind == "port":
            result = (what, Segment(module.name, len(flops), inversions, flops, crossings))
            memo[key] = result
            return result
        if kind == "flop":
            flops.append(what)
            inversions += 1
            net = following
        elif kind == "block":
            instance, pin = what
            child = modules[module.instances[instance][0]]
            out_pin, inner = trace(modules, child, pin, limit, memo)
            flops.extend(f"{instance}/{flop}" for flop in inner.flops)
            inversions += inner.inversions
            crossings.append((instance, pin, out_pin, inner.count))
            net = module.pins[instance].get(out_pin)
            if net is None:
                raise NetlistError(f"{module.name}: {instance}.{out_pin} is not connected")
    raise NetlistError(f"{module.name}: scan path from {start} longer than {limit} flops")


def next_steps(modules, module, net, outputs, depth=0):
    """Chain elements that a net reaches directly or through buffers and inverters."""
    steps = []
    if net in outputs:
        steps.append(("port", net, 0, None))
    for alias in module.aliases.get(net, []):
        steps.extend(next_steps(modules, module, alias, outputs, depth))
    for instance, pin in module.loads.get(net, []):
        cell = module.instances[instance][0]
        if cell in modules:
            if pin.startswith("scan_in"):
                steps.append(("block", (instance, pin), 0, None))
        elif SCAN_CELL.match(cell) and pin == "SI":
            steps.append(("flop", instance, 0, module.pins[instance].get("QN")))
        elif depth < 400 and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pin == "A":
            inverted = 1 if INVERTER_CELL.match(cell) else 0
            output = module.pins[instance].get("Y")
            if output is not None:
                for kind, what, more, following in next_steps(modules, module, output, outputs, depth + 1):
                    steps.append((kind, what, more + inverted, following))
    return steps


def log_counts(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) from (\S+) to (\S+), (\d+) flops", line)
            if match:
                counts[int(match.group(1))] = (match.group(2), match.group(3), int(match.group(4)))
    return counts


def chains_of(modules, top):
    module = modules[top]
    heads = port_bits(module, "scan_in")
    chains = []
    memo = {}
    for index, head in enumerate(heads[::-1]):
        tail, segment = trace(modules, module, head, memo=memo)
        chains.append((index, head, tail, segment))

    # every scan flop of every level sits on exactly one chain
    faults = []
    traced = {}
    for (name, start), (tail, segment) in memo.items():
        traced.setdefault(name, []).extend(flop for flop in segment.flops if "/" not in flop)
    for name, flops in sorted(traced.items()):
        scan_flops = {instance for instance, (cell, pins) in modules[name].instances.items() if SCAN_CELL.match(cell)}
        left = sorted(scan_flops - set(flops))
        if left:
            faults.append(f"{len(left)} scan flops of {name} on no chain, such as {', '.join(left[:3])}")
        if len(flops) != len(set(flops)):
            faults.append(f"a scan flop of {name} sits on two chains")
    return chains, faults


def write_broken(path, out_path, instance, pin):
    """Copy of a netlist with one pin of one instance tied to 0."""
    with open(path) as handle:
        text = handle.read()
    try:
        text = netlist_fault.replace_pin(text, instance, pin, "1'b0")
    except KeyError as error:
        raise NetlistError(f"{error} in {path}")
    with open(out_path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--log", help="layout log whose 'scan: chain' lines give the count of the top's own flops")
    parser.add_argument("--block-log", action="append", default=[], metavar="MODULE=LOG",
                        help="the same for a block instantiated in the top")
    parser.add_argument("--plusargs", help="file for the bench's expected lengths and polarities")
    parser.add_argument("--report", help="file for the chain table")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="with --broken, tie the SI pin of the middle flop of this chain to 0")
    parser.add_argument("--broken", metavar="FILE", help="copy of the first netlist with the break")
    args = parser.parse_args()

    try:
        modules = parse(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"module {args.top} not found")
        chains, faults = chains_of(modules, args.top)
    except (NetlistError, KeyError, IndexError, ValueError) as error:
        print(f"scan chains: {error}")
        return 1

    lines = []
    for index, head, tail, segment in chains:
        own = segment.count - sum(crossing[3] for crossing in segment.crossings)
        parity = segment.inversions % 2
        blocks = " ".join(f"{instance}:{pin}->{out_pin}={count}" for instance, pin, out_pin, count in segment.crossings)
        lines.append(f"chain {index} {head} -> {tail}: {segment.count} flops ({own} own{', ' + blocks if blocks else ''}), "
                     f"{segment.inversions} inversions, {'inverting' if parity else 'non-inverting'}")
        if tail != f"scan_out[{index}]":
            faults.append(f"chain {index} from {head} ends at {tail}")
        synchronizers = [flop for flop in segment.flops if re.search(r"stage[12]\$", flop)]
        if synchronizers:
            faults.append(f"chain {index} holds synchronizer stages: {', '.join(synchronizers[:4])}")
    if args.log:
        counts = log_counts(args.log)
        if len(counts) != len(chains):
            faults.append(f"{args.log} lists {len(counts)} chains, the netlist has {len(chains)}")
        for index, head, tail, segment in chains:
            own = segment.count - sum(crossing[3] for crossing in segment.crossings)
            if index in counts and counts[index][2] != own:
                faults.append(f"chain {index}: {own} own flops in the netlist, {counts[index][2]} in {args.log}")
    for entry in args.block_log:
        name, path = entry.split("=", 1)
        counts = log_counts(path)
        for index, head, tail, segment in chains:
            for instance, pin, out_pin, count in segment.crossings:
                if modules[args.top].instances[instance][0] != name:
                    continue
                chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                if chain not in counts or counts[chain][2] != count:
                    faults.append(f"{instance} chain {chain}: {count} flops in the netlist, "
                                  f"{counts.get(chain, (0, 0, 'none'))[2]} in {path}")

    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n")
            for index, head, tail, segment in chains:
                handle.write(f"+length{index}={segment.count}\n+inverting{index}={segment.inversions % 2}\n")
    if args.broken is not None:
        segment = chains[args.break_chain][3]
        own = [position for position, flop in enumerate(segment.flops) if "/" not in flop]
        if not own:
            print(f"scan chains: chain {args.break_chain} has no flop of {args.top}'s own to break")
            return 1
        position = own[len(own) // 2]
        victim = segment.flops[position]
        try:
            write_broken(args.netlists[0], args.broken, victim, "SI")
        except NetlistError as error:
            print(f"scan chains: {error}")
            return 1
        print(f"broken copy: SI of {victim}, flop {position} of chain {args.break_chain}, tied to 0")
    for fault in faults:
        print(f"scan chains: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
