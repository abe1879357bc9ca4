#!/usr/bin/env python3
"""Joins the top's SPEF and a copy of the slice's SPEF at every slice instance into one flat SPEF."""

import argparse
import itertools
import pathlib
import re
import sys

# Header lines that must agree between the levels, or the numbers would be read in the wrong units
SHARED_HEADER = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")

# OpenSTA reads name-map indices and node numbers as 32-bit integers
NUMBER_LIMIT = 2**31 - 1

# Placeholders in the slice's text, filled in for each instance: a name-map index (padded digits follow),
# a port node, and a node of a port net
INDEX_MARK = "*\x00"
PORT_MARK = "\x01"
PORT_NET_NODE = re.compile("\x02(\\d+):(\\d+)\x03")


class StitchError(Exception):
    pass


def header_and_map(path):
    """Header lines, the name map and the highest index of a SPEF, read up to *PORTS."""
    header, names, highest = [], {}, 0
    with open(path) as stream:
        in_map = False
        for line in stream:
            if line.startswith(("*PORTS", "*D_NET")):
                break
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = name.strip()
                highest = max(highest, int(index[1:]))
            elif not in_map and line.strip():
                header.append(line.rstrip("\n"))
    if not header or not header[0].startswith("*SPEF"):
        raise StitchError(f"{path} is not a SPEF file")
    return header, names, highest


def header_value(header, key):
    for line in header:
        fields = line.split(None, 1)
        if fields[0] == key:
            return fields[1].strip() if len(fields) > 1 else ""
    return None


def slice_pins(path, design):
    """Every pin of an instance of design in the top's nets, as (instance, port): (top net, place in its
    *CONN), and the highest node number in those nets."""
    pins, highest = {}, 0
    net, prefix, place = None, None, 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                prefix, place = net + ":", 0
            elif line.startswith("*I ") and line.rstrip().endswith(f"*D {design}"):
                pin = tuple(line.split()[1].rsplit(":", 1))
                if pin in pins:
                    raise StitchError(f"{path}: pin {':'.join(pin)} is in nets {pins[pin][0]} and {net}")
                pins[pin] = (net, place)
                place += 1
            elif place and line[:1].isdigit():
                for token in line.split()[1:-1]:
                    if token.startswith(prefix) and token[len(prefix):].isdigit():
                        highest = max(highest, int(token[len(prefix):]))
    return pins, highest


def net_text(name, total, sections):
    """A D_NET with its capacitors and resistors numbered from 1."""
    lines = [f"*D_NET {name} {total}", "*CONN"] + sections["*CONN"]
    for key in ("*CAP", "*RES"):
        if sections[key]:
            lines.append(key)
            lines += [f"{index} {entry}" for index, entry in enumerate(sections[key], 1)]
    return "\n".join(lines + ["*END", "", ""])


class SliceText:
    """The slice's nets with placeholders for every name, so that each instance's copy is made by string
    replacement. The nets on the slice's ports are kept apart, to be joined into the top's nets."""

    def __init__(self, path, width):
        self.path = path
        self.width = width
        self.ports = {}
        self.port_of_net = {}
        self.port_nets = {}
        self.body = []
        self.names = []
        self.highest_node = 0
        self.find_port_nets()
        self.read()

    def find_port_nets(self):
        net = None
        with open(self.path) as stream:
            for line in stream:
                if line.startswith("*D_NET"):
                    net = line.split()[1]
                elif line.startswith("*P ") and net is not None:
                    self.port_of_net[net[1:]] = line.split()[1]

    def node(self, token, line_number):
        if token.startswith("*"):
            index, colon, rest = token[1:].partition(":")
            if not index.isdigit():
                raise StitchError(f"{self.path} line {line_number}: unreadable node {token}")
            if index in self.port_of_net and rest.isdigit():
                self.highest_node = max(self.highest_node, int(rest))
                return f"\x02{index}:{rest}\x03"
            return INDEX_MARK + index.zfill(self.width) + colon + rest
        if token not in self.ports:
            raise StitchError(f"{self.path} line {line_number}: node {token} is neither in the name map nor a port")
        return PORT_MARK + token

    def read(self):
        section = "header"
        net = None
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                if section in ("header", "map"):
                    if line.startswith("*NAME_MAP"):
                        section = "map"
                    elif line.startswith("*PORTS"):
                        section = "ports"
                    elif section == "map" and line.startswith("*"):
                        index, name = line.split(None, 1)
                        self.names.append((index[1:], name.strip()))
                    continue
                if section == "ports" and not line.startswith("*D_NET"):
                    fields = line.split()
                    if len(fields) == 2 and not line.startswith("*"):
                        self.ports[fields[0]] = fields[1]
                    elif fields:
                        raise StitchError(f"{self.path} line {number}: unexpected line {line.strip()!r}")
                    continue
                tokens = line.split()
                if not tokens:
                    continue
                head = tokens[0]
                if head == "*D_NET":
                    net = {"index": tokens[1][1:], "total": tokens[2], "port": None, "*CONN": [], "*CAP": [], "*RES": []}
                    net["name"] = self.node(tokens[1], number)
                    section = None
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    self.finish(net, number)
                    net = None
                elif net is None:
                    raise StitchError(f"{self.path} line {number}: {head} outside a net")
                elif section == "*CONN" and head == "*P":
                    if net["port"] is not None:
                        raise StitchError(f"{self.path} line {number}: net joins ports {net['port']} and {tokens[1]}")
                    net["port"], net["direction"] = tokens[1], tokens[2]
                elif section == "*CONN" and head == "*I":
                    net["*CONN"].append(" ".join(["*I", self.node(tokens[1], number)] + tokens[2:]))
                elif section in ("*CAP", "*RES") and head.isdigit() and len(tokens) in (3, 4):
                    nodes = [self.node(token, number) for token in tokens[1:-1]]
                    net[section].append(" ".join(nodes + [tokens[-1]]))
                else:
                    raise StitchError(f"{self.path} line {number}: unexpected line {line.strip()!r}")
        if net is not None:
            raise StitchError(f"{self.path}: the last net has no *END")

    def finish(self, net, number):
        if net is None:
            raise StitchError(f"{self.path} line {number}: *END outside a net")
        if net["port"] is not None:
            self.port_nets[net["port"]] = net
        else:
            self.body.append(net_text(net["name"], net["total"], net))


class Placement:
    """Fills in the slice's placeholders for one instance. A node of a port net becomes a node of the top
    net that the port joins, numbered above that net's own nodes, so that OpenSTA counts its coupling
    capacitance with the joined net."""

    def __init__(self, level, pins, instances, node_width):
        self.level = level
        self.pins = pins
        self.instances = instances
        self.node_base = 10**node_width

    def __call__(self, text, instance):
        copy = self.instances[instance]
        text = text.replace(INDEX_MARK, f"*{copy + 1}").replace(PORT_MARK, f"{instance}:")
        if "\x02" not in text:
            return text
        return PORT_NET_NODE.sub(lambda match: self.port_net_node(match, instance, copy), text)

    def port_net_node(self, match, instance, copy):
        index, node = match.groups()
        joined_to = self.pins.get((instance, self.level.port_of_net[index]))
        if joined_to is None:
            return f"*{copy + 1}{index.zfill(self.level.width)}:{node}"
        net, place = joined_to
        return f"{net}:{(place + 1) * self.node_base + int(node)}"


def stitch(top_path, slice_path, output_path):
    top_header, top_names, top_highest = header_and_map(top_path)
    slice_header, _, slice_highest = header_and_map(slice_path)
    for key in SHARED_HEADER:
        if header_value(top_header, key) != header_value(slice_header, key):
            raise StitchError(f"{key} differs: {header_value(top_header, key)} in {top_path}, "
                              f"{header_value(slice_header, key)} in {slice_path}")
    divider = header_value(top_header, "*DIVIDER") or "/"
    design = (header_value(slice_header, "*DESIGN") or "").strip('"')
    if not design:
        raise StitchError(f"{slice_path} has no *DESIGN")

    # Instances of the slice, numbered in the top's index order
    pins, top_highest_node = slice_pins(top_path, design)
    ordered = sorted({instance for instance, _ in pins}, key=lambda index: int(index[1:]))
    if not ordered:
        raise StitchError(f"{top_path} has no pin of an instance of {design}")
    for instance in ordered:
        if instance not in top_names:
            raise StitchError(f"{top_path}: instance index {instance} is not in the name map")
    instances = {instance: copy for copy, instance in enumerate(ordered)}

    # Copy k's indices are (k + 1) * 10^width + the slice's index, clear of the top's
    width = len(str(max(top_highest, slice_highest)))
    if (len(instances) + 1) * 10**width > NUMBER_LIMIT:
        raise StitchError(f"{len(instances)} instances with indices up to {max(top_highest, slice_highest)} "
                          f"overflow the name map")
    level = SliceText(slice_path, width)

    # Every pin that the top connects must have the slice's port net behind it
    missing = [f"{top_names[instance]}:{port} on top net {top_names.get(net, net)}"
               for (instance, port), (net, _) in pins.items() if port not in level.port_nets]
    if missing:
        raise StitchError(f"slice pins without a port net in {slice_path}: {len(missing)}, first {missing[0]}")
    node_width = len(str(max(top_highest_node, level.highest_node)))
    if (max(place for _, place in pins.values()) + 2) * 10**node_width > NUMBER_LIMIT:
        raise StitchError(f"node numbers up to {max(top_highest_node, level.highest_node)} overflow in a joined net")
    place = Placement(level, pins, instances, node_width)

    with open(output_path, "w") as output, open(top_path) as top:
        # Header and name map, the copies' names after the top's
        for line in top:
            if line.startswith(("*PORTS", "*D_NET")):
                break
            output.write(line)
        for instance in ordered:
            copy, prefix = instances[instance], top_names[instance] + divider
            output.writelines(f"*{copy + 1}{index.zfill(width)} {prefix}{name}\n" for index, name in level.names)
        output.write("\n")

        # The top's nets. A net is held until its *CONN ends, then passed on, or held whole and joined
        # with the port net behind each slice pin on it.
        section, buffered, crossing = "ports", [], []
        for line in itertools.chain([line], top):
            if line.startswith("*D_NET"):
                section = "conn"
                buffered, crossing = [line], []
            elif section == "conn" and not line.startswith(("*CAP", "*RES", "*END")):
                buffered.append(line)
                if line.startswith("*I ") and line.rstrip().endswith(f"*D {design}"):
                    crossing.append(tuple(line.split()[1].rsplit(":", 1)))
            elif section == "conn" and not crossing:
                output.writelines(buffered)
                output.write(line)
                section = "pass"
            elif section in ("conn", "hold") and not line.startswith("*END"):
                buffered.append(line)
                section = "hold"
            elif section in ("conn", "hold"):
                buffered.append(line)
                output.write(joined(buffered, crossing, level, place))
                section = "between"
            else:
                output.write(line)

        # The nets inside each copy, and any port net that the top leaves open
        body = "".join(level.body)
        for instance in ordered:
            output.write(place(body, instance))
            for port, net in level.port_nets.items():
                if (instance, port) not in pins:
                    output.write(place(open_port_net(net), instance))

    return {"instances": len(instances), "pins": len(pins),
            "open": len(instances) * len(level.port_nets) - len(pins), "design": design}


def joined(lines, crossing, level, place):
    """One top net with the port net of each slice pin that it reaches."""
    name, total = lines[0].split()[1:3]
    total = float(total)
    sections = {"*CONN": [], "*CAP": [], "*RES": []}
    section = None
    for line in lines[1:-1]:
        if not line.strip():
            continue
        head = line.split(None, 1)[0]
        if head in sections:
            section = head
        elif section == "*CONN":
            sections[section].append(line.rstrip())
        elif section is not None and head.isdigit():
            sections[section].append(line.split(None, 1)[1].rstrip())
        else:
            raise StitchError(f"top net {name}: unexpected line {line.strip()!r}")
    for instance, port in crossing:
        net = level.port_nets[port]
        total += float(net["total"])
        for key in sections:
            sections[key] += [place(entry, instance) for entry in net[key]]
    # The blank line after the top's *END follows
    return net_text(name, f"{total:.6g}", sections)[:-1]


def open_port_net(net):
    """A port net with nothing outside: the port becomes the instance pin, and the net keeps its name."""
    sections = dict(net, **{"*CONN": [f"*I {PORT_MARK}{net['port']} {net['direction']}"] + net["*CONN"]})
    return net_text(net["name"], net["total"], sections)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--slice", required=True, help="the slice's SPEF, placed at every instance of its design")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    for path in (arguments.top, arguments.slice):
        if not pathlib.Path(path).is_file():
            print(f"spef_stitch: no file {path}")
            return 1
    pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    try:
        counts = stitch(arguments.top, arguments.slice, arguments.output)
    except StitchError as error:
        print(f"spef_stitch: {error}")
        pathlib.Path(arguments.output).unlink(missing_ok=True)
        return 1
    print(f"STITCHED instances {counts['instances']} design {counts['design']} pins {counts['pins']} open {counts['open']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
