"""Compare the port arcs of a block's timing model with flat timing of the same ports."""
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)

CHECK_KINDS = ("setup", "hold", "recovery", "removal")
DELAY_KINDS = ("delay_max", "delay_min")
UNCOMPARED_TYPES = ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def statements(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return
            position += 1
            follow = tokens[position] if position < len(tokens) else ";"
            if follow == ":":
                position += 1
                values = []
                while tokens[position] != ";":
                    values.append(word(tokens[position]))
                    position += 1
                position += 1
                group.attributes[name] = " ".join(values)
            elif follow == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(word(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    statements(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ValueError(f"{path}: statement '{name} {follow}' not understood")

    root = Group("file", [])
    statements(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    """Linear interpolation on one axis, extrapolated past its ends as a timer does."""
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    fraction = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def lookup(table, templates, query):
    template = templates.get(table.args[0]) if table.args else None
    variables = []
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}") if template else None
        axis = table.complex.get(f"index_{index}") or (template.complex.get(f"index_{index}") if template else None)
        if variable is None:
            break
        if axis is None:
            raise ValueError(f"table {table.kind} has no index_{index}")
        variables.append(variable)
        axes.append(numbers(axis[0][0]))
    rows = [numbers(row) for row in table.complex["values"][0]]
    for variable in variables:
        if variable not in query:
            raise ValueError(f"table {table.kind} is indexed by {variable}, which the comparison does not set")
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        return interpolate(axes[0], rows[0], query[variables[0]])
    column = [interpolate(axes[1], row, query[variables[1]]) for row in rows]
    return interpolate(axes[0], column, query[variables[0]])


def clock_ports(path):
    """{clock: port} from a written SDC, a generated clock through its master."""
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    defined = {}
    masters = {}
    sources = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("create_clock", "create_generated_clock"):
            continue
        name = re.search(r"-name\s+(\S+)", line).group(1)
        defined[name] = re.findall(r"\[get_(?:ports|pins)\s+\{([^}]*)\}\]", line)[-1]
        if words[0] == "create_generated_clock":
            master = re.search(r"-master_clock\s+\[get_clocks\s+\{([^}]*)\}\]", line)
            masters[name] = master.group(1) if master else None
            sources[name] = re.search(r"-source\s+\[get_(?:ports|pins)\s+\{([^}]*)\}\]", line).group(1)

    def port_of(name, seen=()):
        if name in seen:
            raise ValueError(f"{path}: clock {name} is its own master")
        if name not in masters:
            return defined[name]
        master = masters[name]
        if master is None:
            found = [clock for clock, target in defined.items() if target == sources[name] and clock != name]
            if len(found) != 1:
                raise ValueError(f"{path}: the source {sources[name]} of {name} defines {len(found)} clocks")
            master = found[0]
        return port_of(master, seen + (name,))

    return {name: port_of(name) for name in defined}


def read_flat(path):
    header = []
    rows = []
    unchecked = []
    with open(path) as table:
        columns = None
        for line in table:
            line = line.rstrip("\n")
            if line.startswith("# "):
                header.append(line[2:])
                continue
            fields = line.split("\t")
            if columns is None:
                columns = fields
                continue
            row = dict(zip(columns, fields))
            if len(fields) != len(columns):
                raise ValueError(f"{path}: line not understood: {line}")
            if row["kind"] == "unchecked":
                unchecked.append(row)
            elif row["kind"] in CHECK_KINDS + DELAY_KINDS:
                row["value_ps"] = float(row["value_ps"])
                rows.append(row)
            else:
                raise ValueError(f"{path}: kind {row['kind']} not known")
    return header, rows, unchecked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the block's timing model (Liberty)")
    parser.add_argument("--flat", required=True, help="port timing from the flat design (table)")
    parser.add_argument("--sdc", required=True, help="constraints written by the timer, for the clocks' ports")
    parser.add_argument("--relative", type=float, default=0.01)
    parser.add_argument("--absolute", type=float, default=0.5, help="ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = parse_liberty(args.model)
    if library.attributes.get("time_unit") != "1ps":
        sys.exit(f"model_check: time unit {library.attributes.get('time_unit')}, expected 1ps")
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or [value.strip() for value in load_unit[0]] != ["1", "fF"]:
        sys.exit(f"model_check: capacitive load unit {load_unit}, expected 1 fF")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        sys.exit(f"model_check: {len(cells)} cells in {args.model}")
    pins = {}
    for group in cells[0].groups:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.args[0]] = pin

    # the model's arcs, where a timing group with an sdf_cond holds the early delays and one without it the late
    arcs = {}
    uncompared = 0
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin")
            kind_name = timing.attributes.get("timing_type", "combinational")
            if kind_name in UNCOMPARED_TYPES:
                uncompared += 1
                continue
            match = re.fullmatch(r"(setup|hold|recovery|removal)_(rising|falling)", kind_name)
            if match:
                kind = match.group(1)
                edge = "rise" if match.group(2) == "rising" else "fall"
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind_name in ("rising_edge", "falling_edge", "combinational"):
                kind = "delay_min" if "sdf_cond" in timing.attributes else "delay_max"
                edge = "fall" if kind_name == "falling_edge" else "rise"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                sys.exit(f"model_check: {name} has an arc of type {kind_name}, which this check does not read")
            for transition, table_name in tables.items():
                found = timing.find(table_name)
                if not found:
                    continue
                # a combinational clock arc passes the clock's own edge
                arc_edge = transition if kind_name == "combinational" else edge
                key = (kind, name, related, arc_edge, transition)
                if key in arcs:
                    sys.exit(f"model_check: two arcs for {key}")
                arcs[key] = (found[0], pin)

    header, rows, unchecked = read_flat(args.flat)
    ports = clock_ports(args.sdc)

    # the flat figure of each arc, the worst over the clocks of one port
    flat = {}
    for row in rows:
        if row["clock"] not in ports:
            sys.exit(f"model_check: clock {row['clock']} at {row['port']} is not in {args.sdc}")
        key = (row["kind"], row["port"], ports[row["clock"]], row["clock_edge"], row["transition"])
        value = row["value_ps"]
        pick = min if row["kind"] == "delay_min" else max
        if key not in flat or pick(value, flat[key][0]) != flat[key][0]:
            flat[key] = (value, row["clock"], row["detail"])

    lines = []
    failures = 0
    worst = {}
    for key in sorted(set(arcs) | set(flat)):
        kind, port, clock_port, edge, transition = key
        label = f"{kind:9} {port:18} {clock_port:9} {edge}/{transition}"
        if key not in arcs:
            failures += 1
            lines.append(f"FAIL  {label}  flat {flat[key][0]:.2f} ps from {flat[key][1]}, no arc in the model")
            continue
        if key not in flat:
            failures += 1
            lines.append(f"FAIL  {label}  model arc with no flat path")
            continue
        table, pin = arcs[key]
        value, clock, detail = flat[key]
        if kind in CHECK_KINDS:
            query = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        else:
            load = float(detail.split()[1]) + float(pin.attributes.get("capacitance", 0))
            query = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
        model = lookup(table, templates, query)
        difference = model - value
        limit = max(args.relative * abs(value), args.absolute)
        verdict = "PASS" if abs(difference) <= limit else "FAIL"
        if verdict == "FAIL":
            failures += 1
        if kind not in worst or abs(difference) / limit > worst[kind][0]:
            worst[kind] = (abs(difference) / limit, label, difference, limit)
        lines.append(f"{verdict}  {label}  model {model:9.2f}  flat {value:9.2f}  difference {difference:+7.2f} "
                     f"(limit {limit:.2f})  {clock}, {detail}")
    for row in unchecked:
        failures += 1
        lines.append(f"FAIL  {row['port']}: {row['detail']}, compared with no arc")

    if not lines:
        failures = 1
        lines.append("FAIL  no arc compared")
    passed = len(lines) - failures
    summary = f"{passed} passed, {failures} failed"
    notes = [f"model {args.model}", f"flat {args.flat}"] + header + [
        f"limit {args.relative:.0%} of the flat figure or {args.absolute} ps, whichever is larger",
        "checks at zero data and clock slew, delays at zero clock slew and the port's load plus the model pin's own",
        f"{uncompared} arcs of pulse width, period and clock tree path not compared", ""]
    largest = [f"largest difference, {kind}: {label} {difference:+.2f} ps (limit {limit:.2f})"
               for kind, (_, label, difference, limit) in sorted(worst.items())]
    with open(args.report, "w") as report:
        report.write("\n".join(notes + largest + [""] + lines + ["", summary]) + "\n")
    for line in largest + [line for line in lines if line.startswith("FAIL")][:20]:
        print(line)
    print(summary)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
