"""The synthesized delta of a functional ECO, as data for the layout's ECO script: its gates, where
each gate input comes from in the start layout, and the register inputs that its outputs drive."""
import argparse
import re
import sys

from netlist import Graph, Netlist, read_liberty, register_key


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(part) for part in item) + "}" for item in items) + "}"


def read_ports(path):
    """Port bit -> (kind, register, pin), from the table of the delta's ports."""
    ports = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) == 4:
                port, kind, register, pin = fields
                ports[port] = (kind, register, pin)
            elif len(fields) == 5:
                port, kind, register, pin, bits = fields
                for bit in range(int(bits)):
                    ports[port.replace("*", str(bit))] = (kind, register.replace("*", str(bit)), pin)
            else:
                sys.exit(f"{path}: cannot read '{line}'")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("delta", help="netlist of the synthesized delta")
    parser.add_argument("--ports", required=True, help="table of the delta's ports")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis, for added registers")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    delta = Graph(Netlist(arguments.delta), library)
    patched = Graph(Netlist(arguments.patched), library)
    ports = read_ports(arguments.ports)

    bits = delta.netlist.port_bits(delta.netlist.inputs) + delta.netlist.port_bits(delta.netlist.outputs)
    missing = sorted(set(bits) - set(ports))
    unused = sorted(set(ports) - set(bits))
    if missing or unused:
        sys.exit(f"delta ports without a row: {missing}; rows without a port: {unused}")

    names = {}
    cells = []
    for instance, (cell_type, connections) in delta.netlist.cells.items():
        if not connections:
            continue
        names[instance] = f"eco1_cell_{len(cells)}"
        cells.append((names[instance], cell_type))

    def source_of(net):
        net = delta.resolve(net)
        if "'b" in net:
            sys.exit(f"constant {net} in the delta: the patch has no tie cells")
        if net in delta.driver:
            instance, pin = delta.driver[net]
            return ("cell", names[instance], pin)
        if net not in ports:
            sys.exit(f"delta net {net} has no driver and no port row")
        kind, register, pin = ports[net]
        if kind == "output":
            return ("register", register, pin)
        if kind == "old":
            return ("old", register)
        sys.exit(f"delta net {net} is an output port read back")

    connections = []
    for instance, (cell_type, pins_of) in delta.netlist.cells.items():
        if not pins_of:
            continue
        pins, sequential = library[cell_type]
        for pin, net in sorted(pins_of.items()):
            if net is not None and pins.get(pin) != "output":
                connections.append((names[instance], pin) + source_of(net))

    inputs = []
    for bit in delta.netlist.port_bits(delta.netlist.outputs):
        kind, register, pin = ports[bit]
        if kind != "new":
            sys.exit(f"output {bit} has row kind {kind}")
        if register not in patched.registers:
            sys.exit(f"register {register} is not in the patched synthesis")
        instance = patched.registers[register]
        inputs.append((instance, patched.netlist.cells[instance][0], pin) + source_of(bit))

    with open(arguments.out, "w") as handle:
        handle.write(f"# written by scripts/eco/delta_patch.py from {arguments.delta}\n")
        handle.write(f"set eco_cells {tcl_list(cells)}\n")
        handle.write(f"set eco_connections {tcl_list(connections)}\n")
        handle.write(f"set eco_register_inputs {tcl_list(inputs)}\n")
    print(f"{len(inputs)} register inputs, {len(cells)} gates, {len(connections)} gate inputs")


if __name__ == "__main__":
    main()
