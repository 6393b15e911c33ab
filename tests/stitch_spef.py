#!/usr/bin/env python3
import argparse
import re
import sys

# OpenSTA keeps one parasitic network for each net, read from one side of a
# block boundary, so a net that crosses into a lane loses the wire on the
# other side of the lane pin. This writes every such net once, whole, to be
# read after the top's and the lanes' own SPEF.

UNITS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")
SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}
SECTIONS = ("*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS", "*D_NET", "*R_NET")
JUNCTION_BASE = 1000000

# A flat lane's names may hold a bare divider, which is part of the name
# there but would split the path once it is prefixed with the instance.
DIVIDER = re.compile(r"(?<!\\)/")


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.connections = []  # (kind, pin, direction, rest)
        self.caps = []  # (node, other node or None, value)
        self.resistors = []  # (node, node, value)


class StitchError(Exception):
    pass


def fail(message):
    raise StitchError(message)


def read_spef(path, wanted):
    header = {}
    preamble = []
    names = {}
    nets = {}
    section = None
    net = None

    def resolve(token):
        if token.startswith("*"):
            head, colon, tail = token.partition(":")
            if head in names:
                return names[head] + colon + tail
        return token

    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if section is None and net is None and keyword.startswith("*") and keyword not in SECTIONS:
                preamble.append(line)
            if keyword in UNITS:
                header[keyword] = " ".join(words[1:])
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*R_NET":
                fail(f"{path} has a reduced net, {words[1]}")
            elif keyword == "*D_NET":
                net = Net(resolve(words[1]), float(words[2]))
                section = "net"
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                if net is not None and wanted(net):
                    nets[net.name] = net
                net = None
                section = None
            elif section == "names" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section == "*CONN" and keyword in ("*P", "*I"):
                net.connections.append((keyword, resolve(words[1]), words[2], " ".join(words[3:])))
            elif section == "*CAP":
                if len(words) == 3:
                    net.caps.append((resolve(words[1]), None, float(words[2])))
                else:
                    net.caps.append((resolve(words[1]), resolve(words[2]), float(words[3])))
            elif section == "*RES":
                net.resistors.append((resolve(words[1]), resolve(words[2]), float(words[3])))
    missing = [key for key in UNITS if key not in header]
    if missing:
        fail(f"{path} lacks {' '.join(missing)}")
    return header, preamble, nets


def unit(header, key):
    words = header[key].split()
    if len(words) != 2 or words[1].upper() not in SCALE:
        fail(f"unknown unit {key} {header[key]}")
    return float(words[0]) * SCALE[words[1].upper()]


def inside(instance, name):
    return instance + "/" + DIVIDER.sub(r"\\/", name)


def has_port(net):
    return any(kind == "*P" for kind, _, _, _ in net.connections)


def stitch(top_spef, lane_spef, output_spef, lanes):
    lanes = set(lanes)

    def lane_pin(pin):
        instance, _, port = pin.partition(":")
        return (instance, port) if instance in lanes else None

    def crosses(net):
        return any(kind == "*I" and lane_pin(pin) for kind, pin, _, _ in net.connections)

    top_header, preamble, top_nets = read_spef(top_spef, crosses)
    lane_header, _, lane_nets = read_spef(lane_spef, has_port)
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if top_header[key] != lane_header[key]:
            fail(f"{key} is {top_header[key]} at the top and {lane_header[key]} in the lane")

    # The lane's values go into the top's units.
    capacitance = unit(lane_header, "*C_UNIT") / unit(top_header, "*C_UNIT")
    resistance = unit(lane_header, "*R_UNIT") / unit(top_header, "*R_UNIT")
    for net in lane_nets.values():
        net.total *= capacitance
        net.caps = [(node, other, value * capacitance) for node, other, value in net.caps]
        net.resistors = [(first, second, value * resistance) for first, second, value in net.resistors]
    if not top_nets:
        fail(f"no net of {top_spef} reaches {' '.join(sorted(lanes))}")

    # LANE NETS BY PORT
    port_net = {}
    for net in lane_nets.values():
        for kind, pin, _, _ in net.connections:
            if kind == "*P":
                port_net[pin.replace("\\", "")] = net

    # NETS JOINED AT LANE PINS
    parent = {}

    def find(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    for net in top_nets.values():
        for kind, pin, _, _ in net.connections:
            found = lane_pin(pin) if kind == "*I" else None
            if found is None:
                continue
            instance, port = found
            port = port.replace("\\", "")
            if port in port_net:
                parent[find(("top", net.name))] = find(("lane", instance, port_net[port].name))

    groups = {}
    for key in list(parent):
        groups.setdefault(find(key), []).append(key)

    # OUTPUT
    written = 0
    with open(output_spef, "w") as output:
        output.writelines(preamble)
        output.write("\n")
        for members in groups.values():
            if len(members) > 1:
                write_group(output, members, top_nets, lane_nets, lane_pin)
                written += 1
    return written


def write_group(output, members, top_nets, lane_nets, lane_pin):
    parts = []
    for key in sorted(members):
        if key[0] == "top":
            parts.append((None, top_nets[key[1]]))
        else:
            parts.append((key[1], lane_nets[key[2]]))

    # OpenSTA looks a net's parasitics up by its topmost net, so the whole
    # wire goes under the top's name.
    tops = [net.name for instance, net in parts if instance is None]
    if len(tops) != 1:
        fail(f"top nets {' '.join(tops)} meet inside one lane net")
    name = tops[0]

    # NODES
    junctions = {}

    def junction(instance, port):
        return junctions.setdefault((instance, port), f"{name}:{JUNCTION_BASE + len(junctions)}")

    def rename(instance, node):
        if instance is None:
            found = lane_pin(node)
            return junction(found[0], found[1].replace("\\", "")) if found else node
        if ":" not in node:
            return junction(instance, node.replace("\\", ""))
        return inside(instance, node)

    connections = []
    caps = {}
    resistors = []
    total = 0.0
    for instance, net in parts:
        total += net.total
        local = {net.name} | {pin for _, pin, _, _ in net.connections}
        for kind, pin, direction, rest in net.connections:
            if instance is None and not (kind == "*I" and lane_pin(pin)):
                connections.append(f"{kind} {pin} {direction} {rest}".rstrip())
            elif instance is not None and kind == "*I":
                connections.append(f"*I {inside(instance, pin)} {direction} {rest}".rstrip())
        for node, other, value in net.caps:
            if other is not None and node.partition(":")[0] not in local and node not in local:
                node = other
            node = rename(instance, node)
            caps[node] = caps.get(node, 0.0) + value
        for first, second, value in net.resistors:
            resistors.append((rename(instance, first), rename(instance, second), value))

    output.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    output.write("\n".join(connections) + "\n*CAP\n")
    for index, (node, value) in enumerate(caps.items(), 1):
        output.write(f"{index} {node} {value:.6g}\n")
    output.write("*RES\n")
    for index, (first, second, value) in enumerate(resistors, 1):
        output.write(f"{index} {first} {second} {value:.6g}\n")
    output.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_spef")
    parser.add_argument("lane_spef")
    parser.add_argument("output")
    parser.add_argument("--lanes", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        written = stitch(arguments.top_spef, arguments.lane_spef, arguments.output, arguments.lanes)
    except (StitchError, OSError) as error:
        print(f"FAIL stitch: {error}")
        sys.exit(1)
    print(f"stitched {written} nets across {' '.join(arguments.lanes)}")


if __name__ == "__main__":
    main()
