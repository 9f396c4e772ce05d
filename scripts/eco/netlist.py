"""Flat gate-level Verilog and Liberty pin directions, as the functional ECO reads them."""
import gzip
import re

LIBERTY_PIN = re.compile(r'\b(?:pin|bus)\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{')
LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
LIBERTY_DIRECTION = re.compile(r'\bdirection\s*:\s*"?(input|output|inout)"?')
LIBERTY_FF = re.compile(r'\b(ff|latch)\s*\(')


def read_liberty(paths):
    """Cell name -> (pin directions, sequential or not)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            pin_starts = [(m.end(), m.group(1)) for m in LIBERTY_PIN.finditer(body)]
            for pin_index, (pin_start, pin) in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1][0] if pin_index + 1 < len(pin_starts) else len(body)
                direction = LIBERTY_DIRECTION.search(body, pin_start, pin_end)
                if direction:
                    pins[pin] = direction.group(1)
            cells[name] = (pins, bool(LIBERTY_FF.search(body)))
    return cells


TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+\'[bh][0-9a-fA-FxXzZ]+|[(){};,.\[\]:=]')


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    """One flat module: ports, cells with their pin nets, and assigns as net aliases."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        self.inputs = {}
        self.outputs = {}
        self.cells = {}
        self.assigns = []
        body = text[text.index("module"):text.rindex("endmodule")]
        statements = self._statements(body)
        header = statements[0]
        self.name = header.split()[1].split("(")[0]
        for statement in statements[1:]:
            self._statement(statement)

    @staticmethod
    def _statements(body):
        statements = []
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end + 1])
                index = end + 1
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        return statements

    def _statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = words[1] if len(words) > 1 else ""
            width = None
            match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
                rest = match.group(3)
            names = [net_name(name) for name in self._split_names(rest)]
            if keyword in ("input", "output"):
                target = self.inputs if keyword == "input" else self.outputs
                for name in names:
                    target[name] = width
            return
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            self.assigns.append((net_name(left), net_name(right)))
            return
        cell_type = keyword
        rest = words[1]
        paren = rest.index("(")
        instance = net_name(rest[:paren])
        connections = {}
        for match in re.finditer(r'\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s)|[^()]*?)\s*\)', rest[paren:]):
            pin, value = match.group(1), match.group(2).strip()
            if value.startswith("{"):
                items = [net_name(item) for item in self._split_names(value[1:-1])]
                for bit, item in enumerate(reversed(items)):
                    connections[f"{pin}[{bit}]"] = item
            else:
                connections[pin] = net_name(value) if value else None
        self.cells[instance] = (cell_type, connections)

    @staticmethod
    def _split_names(text):
        names = []
        current = ""
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[index:end + 1]
                index = end + 1
                continue
            if char == ",":
                names.append(current)
                current = ""
            else:
                current += char
            index += 1
        names.append(current)
        return [name for name in names if name.strip()]

    def port_bits(self, ports):
        bits = []
        for name, width in ports.items():
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = 1 if high >= low else -1
                bits.extend(f"{name}[{bit}]" for bit in range(low, high + step, step) if True)
        return bits


def register_key(instance):
    """A register's name without the mapping suffix that synthesis appends ($_SDFFE_PP0P_ and the like)."""
    return instance.split("$")[0]


class Graph:
    """Drivers and loads of a netlist's nets, with assigns resolved."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        alias = {}
        for left, right in netlist.assigns:
            alias[left] = right
        self.alias = alias
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for instance, (cell_type, connections) in netlist.cells.items():
            pins, sequential = library.get(cell_type, ({}, False))
            if not connections:
                continue
            if not pins:
                raise SystemExit(f"no library view for cell {cell_type} of {instance}")
            for pin, net in connections.items():
                if net is None:
                    continue
                net = self.resolve(net)
                direction = pins.get(pin, pins.get(pin.split("[")[0]))
                if direction is None:
                    raise SystemExit(f"pin {pin} of {cell_type} not in its library view")
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            if sequential and "D" in connections:
                self.registers[register_key(instance)] = instance

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net
