#!/usr/bin/env python3
# Join block port nets into the top's parasitics

import argparse
import sys

UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
SECTIONS = ("*CONN", "*CAP", "*RES")


def spef_items(path):
    # Yield each header line, then each net as a list of lines
    block = None
    with open(path) as handle:
        for line in handle:
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    yield "net", block
                    block = None
            elif line.startswith("*D_NET"):
                block = [line]
            else:
                yield "header", line
    if block is not None:
        raise ValueError(f"{path}: {block[0].split()[1]} has no *END")


class Header:
    def __init__(self):
        self.lines = []
        self.names = {}
        self.units = {}

    def add(self, line):
        self.lines.append(line)
        fields = line.split()
        if len(fields) == 2 and fields[0][1:].isdigit():
            self.names[fields[0]] = fields[1]
        elif len(fields) == 3 and fields[0] in ("*C_UNIT", "*R_UNIT"):
            self.units[fields[0]] = float(fields[1]) * UNITS[fields[2].upper()]

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        head, colon, tail = token.partition(":")
        if head not in self.names:
            raise ValueError(f"name {head} is not in the name map")
        return self.names[head] + colon + tail


def plain(name):
    return name.replace("\\", "")


def split_net(block, path):
    # The net's sections, with the index taken off each capacitor and resistor
    sections = {name: [] for name in SECTIONS}
    section = None
    for line in block[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in SECTIONS:
            section = fields[0]
        elif fields[0] == "*END":
            break
        elif section == "*CONN":
            sections[section].append(fields)
        elif section in ("*CAP", "*RES"):
            sections[section].append(fields[1:])
        else:
            raise ValueError(f"{path}: unexpected line in {block[0].split()[1]}: {line.strip()}")
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    instances = set(args.instances)

    # Read the block's port nets
    block_header = Header()
    by_port = {}
    port_nets = 0
    for kind, item in spef_items(args.block):
        if kind == "header":
            block_header.add(item)
            continue
        sections = split_net(item, args.block)
        ports = [plain(block_header.resolve(fields[1])) for fields in sections["*CONN"] if fields[0] == "*P"]
        if not ports:
            continue
        port_nets += 1
        net = (float(item[0].split()[2]), sections)
        for port in ports:
            by_port[port] = net
    if len(block_header.units) != 2:
        raise ValueError(f"{args.block}: no *C_UNIT or *R_UNIT")
    print(f"spef_join: {port_nets} port nets for {len(by_port)} ports in {args.block}")

    # Rename the block side of a port net as the top sees it
    # A port node becomes the instance pin, which the top's own net ends on, so the two join there.
    def block_node(token, instance):
        name = block_header.resolve(token)
        if ":" in name:
            return f"{instance}/{name}"
        return f"{instance}:{name}"

    def block_part(net, instance, cap_factor, res_factor):
        total, sections = net
        conns = [" ".join(["*I", block_node(fields[1], instance)] + fields[2:])
                 for fields in sections["*CONN"] if fields[0] == "*I"]
        caps = [" ".join([block_node(token, instance) for token in fields[:-1]] + [f"{float(fields[-1]) * cap_factor:.6g}"])
                for fields in sections["*CAP"]]
        resistors = [" ".join([block_node(token, instance) for token in fields[:2]] + [f"{float(fields[2]) * res_factor:.6g}"])
                     for fields in sections["*RES"]]
        return total * cap_factor, conns, caps, resistors

    # Copy the top, adding the block side to every net that meets an instance pin
    top_header = Header()
    joined_nets = 0
    joined_pins = set()
    with open(args.out, "w") as out:
        for kind, item in spef_items(args.top):
            if kind == "header":
                top_header.add(item)
                out.write(item)
                continue
            sections = split_net(item, args.top)
            # A block net with two ports on this net is added once
            parts = []
            added = set()
            for fields in sections["*CONN"]:
                if fields[0] != "*I":
                    continue
                instance, _, pin = plain(top_header.resolve(fields[1])).rpartition(":")
                if instance not in instances or pin not in by_port:
                    continue
                joined_pins.add((instance, pin))
                if (instance, id(by_port[pin])) in added:
                    continue
                added.add((instance, id(by_port[pin])))
                if len(top_header.units) != 2:
                    raise ValueError(f"{args.top}: no *C_UNIT or *R_UNIT ahead of the nets")
                cap_factor = block_header.units["*C_UNIT"] / top_header.units["*C_UNIT"]
                res_factor = block_header.units["*R_UNIT"] / top_header.units["*R_UNIT"]
                parts.append(block_part(by_port[pin], instance, cap_factor, res_factor))
            if not parts:
                out.write("".join(item))
                continue
            joined_nets += 1
            head = item[0].split()
            total = float(head[2]) + sum(part[0] for part in parts)
            conns = [" ".join(fields) for fields in sections["*CONN"]]
            caps = [" ".join(fields) for fields in sections["*CAP"]]
            resistors = [" ".join(fields) for fields in sections["*RES"]]
            for _, part_conns, part_caps, part_resistors in parts:
                conns += part_conns
                caps += part_caps
                resistors += part_resistors
            out.write(f"{head[0]} {head[1]} {total:.6g}\n*CONN\n")
            out.write("".join(entry + "\n" for entry in conns))
            for name, entries in (("*CAP", caps), ("*RES", resistors)):
                if entries:
                    out.write(f"{name}\n")
                    out.write("".join(f"{number} {entry}\n" for number, entry in enumerate(entries, 1)))
            out.write("*END\n\n")

    # List the block ports that meet no top net
    # Such a pin has no wire at the top, so its block side stays as the block's own parasitics give it.
    expected = {(instance, port) for instance in instances for port in by_port}
    print(f"spef_join: {joined_nets} top nets joined, {len(joined_pins)} of {len(expected)} instance pins")
    for instance, port in sorted(expected - joined_pins):
        print(f"spef_join: {instance}/{port} is on no net of {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
