#!/usr/bin/env python3
"""Functional patch for a routed database: the fan-in cones of the changed registers, taken from the new netlist.

Usage: eco_patch.py --netlist NEW.v --old-netlist OLD.v --registers LIST --lef LEF... --output PATCH.tcl

LIST holds one register name pattern a line (* is the only wildcard, # starts a comment). Each register of the
new netlist that matches is rebuilt: a new one is created, an existing one gets its D pin's new cone. A cone
stops at a register, a macro or a clock gate output, or a port, which the database already has under the same
name. Gate and net names inside a cone are new.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\S")


def wildcard(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def read_directions(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs.setdefault(macro, set()).add(pin)
    return outputs


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def read_netlist(path):
    """Cells as {name: (master, {pin: net})}, the module's ports as {name: direction}"""
    with open(path) as handle:
        text = re.sub(r"\(\*.*?\*\)", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    cells = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output", "inout"):
            for port in re.findall(r"([A-Za-z_][A-Za-z0-9_]*)\s*$", statement):
                ports[port] = head
            width = re.match(r"\w+\s*\[(\d+):(\d+)\]\s*(\S+)", statement)
            if width:
                high, low, name = int(width.group(1)), int(width.group(2)), width.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = head
            continue
        if head in ("wire", "reg"):
            continue
        if head == "assign":
            sys.exit(f"eco_patch: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_patch: cannot read the statement {statement[:80]!r}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", connections):
            net = clean(net)
            if not net:
                continue
            if re.match(r"\d+'[bh]", net):
                sys.exit(f"eco_patch: constant {net} on {name}/{pin}; the netlist should have tie cells")
            pins[pin] = net
        cells[name] = (master, pins)
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--old-netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    cells, ports = read_netlist(args.netlist)
    old_cells, _ = read_netlist(args.old_netlist)

    with open(args.registers) as handle:
        patterns = [line.split("#")[0].strip() for line in handle]
    patterns = [pattern for pattern in patterns if pattern]

    # Drivers of every net
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"eco_patch: no LEF gives the outputs of {master}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in driver:
                    sys.exit(f"eco_patch: {net} has two drivers")
                driver[net] = (name, pin)

    registers = []
    for pattern in patterns:
        matched = sorted(name for name, (master, _) in cells.items()
                         if SEQUENTIAL.match(master) and wildcard(pattern).fullmatch(name))
        if not matched:
            sys.exit(f"eco_patch: the pattern {pattern} matches no register of {args.netlist}")
        registers.extend(name for name in matched if name not in registers)

    # Fan-in cones back to registers, macros, clock gates and ports
    cone = []
    anchors = {}
    seen = set()
    pending = [cells[register][1]["D"] for register in registers]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            if ports.get(net) != "input":
                sys.exit(f"eco_patch: {net} has no driver and is no input port")
            anchors[net] = ("port", net, "")
            continue
        name, pin = driver[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            if name in registers and name not in old_cells:
                continue
            if name not in old_cells:
                sys.exit(f"eco_patch: the cone reaches {name}, which the old netlist lacks and the list does not name")
            anchors[net] = ("cell", name, pin)
            continue
        cone.append(name)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                pending.append(input_net)

    # The registers' outputs that the cones read are internal nets too
    internal = set()
    for name in cone:
        internal.update(cells[name][1].values())
    for register in registers:
        internal.update(net for pin, net in cells[register][1].items() if pin in outputs[cells[register][0]])
    internal -= set(anchors)

    def quote(text):
        return "{" + text + "}"

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {args.netlist}; do not edit\n")
        out.write("set eco_registers {\n")
        for register in registers:
            master, pins = cells[register]
            kind = "existing" if register in old_cells else "new"
            connections = " ".join(f"{pin} {quote(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{quote(register)} {master} {kind} {{{connections}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(cone):
            master, pins = cells[name]
            connections = " ".join(f"{pin} {quote(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{quote(name)} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_anchors {\n")
        for net, (kind, name, pin) in sorted(anchors.items()):
            out.write(f"    {{{quote(net)} {kind} {quote(name)} {pin or '{}'}}}\n")
        out.write("}\nset eco_internal_nets {\n")
        for net in sorted(internal):
            out.write(f"    {quote(net)}\n")
        out.write("}\n")

    new = sum(1 for register in registers if register not in old_cells)
    print(f"eco_patch: {len(registers)} registers ({new} new), {len(cone)} cone cells, "
          f"{len(anchors)} anchors, {len(internal)} internal nets")


if __name__ == "__main__":
    main()
