#!/usr/bin/env python3
# Parasitics of the flat nets that cross partition pins, joined from the top's and the partitions' SPEF
import argparse
import sys


def fail(message):
    sys.exit(f"flat_spef: {message}")


class Spef:
    def __init__(self, path, wanted):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []
        section = "header"
        block = None
        with open(path) as stream:
            for line in stream:
                if block is not None:
                    block.append(line)
                    if line.startswith("*END"):
                        net = Net(block)
                        if wanted(self, net):
                            self.nets.append(net)
                        block = None
                    continue
                if line.startswith("*D_NET"):
                    block = [line]
                    section = "nets"
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif section == "header":
                    self.header.append(line)
                elif section == "names" and line.startswith("*"):
                    index, name = line.split(None, 1)
                    self.names[index] = name.strip()
        if block is not None:
            fail(f"{path} ends inside a D_NET")
        self.units = [line.split() for line in self.header
                      if line.split()[:1] in (["*T_UNIT"], ["*C_UNIT"], ["*R_UNIT"], ["*DIVIDER"], ["*DELIMITER"],
                                               ["*BUS_DELIMITER"])]

    def name(self, token):
        index, colon, rest = token.partition(":")
        return self.names.get(index, index) + colon + rest


class Net:
    def __init__(self, lines):
        self.id, self.total = lines[0].split()[1:3]
        self.connections = []
        self.caps = []
        self.resistors = []
        section = None
        for line in lines[1:-1]:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif section == "*CONN":
                self.connections.append(words)
            elif section == "*CAP":
                self.caps.append(words[1:])
            elif section == "*RES":
                self.resistors.append(words[1:])
        self.ports = [words[1] for words in self.connections if words[0] == "*P"]
        self.pins = [words[1] for words in self.connections if words[0] == "*I"]

    def own_nodes(self):
        nodes = set(self.ports) | set(self.pins)
        for first, second, value in self.resistors:
            nodes.update((first, second))
        return nodes

    def is_own(self, node, nodes):
        return node in nodes or node.startswith(self.id + ":")


def joined_net(top, net, parts, stats):
    name = top.name(net.id)
    own = net.own_nodes()
    numbers = [int(node.split(":")[1]) for node in own | {cap[0] for cap in net.caps}
               if node.startswith(net.id + ":") and node.split(":")[1].isdigit()]
    next_number = max(numbers, default=0) + 1
    connections = []
    caps = {}
    resistors = []

    # Top part
    # A pin of a partition instance becomes an internal node of the top's net, where the
    # partition's part of the net is joined.
    joins = {}
    expected = float(net.total)
    for words in net.connections:
        instance, _, port = top.name(words[1]).rpartition(":")
        if words[0] == "*I" and instance in parts:
            joins[words[1]] = f"{name}:{next_number}"
            next_number += 1
            partition, level_nets = parts[instance]
            stats["pins"] += 1
            if port in level_nets:
                stats["parts"] += 1
                expected += float(level_nets[port].total)
                join_partition(instance, partition, level_nets[port], joins[words[1]],
                               connections, caps, resistors, stats)
            else:
                stats["empty"].append(f"{instance}/{port}")
        else:
            connections.append([top.name(words[1]) if index == 1 else word for index, word in enumerate(words)])
    add_part(net, own, lambda node: joins.get(node) or top.name(node), caps, resistors, stats)

    # A net with no pin left is not written, since read_spef stops on an empty *CONN section.
    # The flat run then reports its driver without parasitics.
    if not connections:
        stats["pinless"].append(name)
        return []

    # The joined capacitance must add up to the parts' own totals.
    total = sum(caps.values())
    if abs(total - expected) > 1e-3 * expected + 1e-9:
        fail(f"{name} holds {total:.6g} pF against {expected:.6g} pF in its parts")
    lines = [f"*D_NET {name} {total:.6g}\n", "*CONN\n"]
    lines += [" ".join(words) + "\n" for words in connections]
    lines.append("*CAP\n")
    lines += [f"{index} {node} {value:.6g}\n" for index, (node, value) in enumerate(caps.items(), 1)]
    lines.append("*RES\n")
    lines += [f"{index} {first} {second} {value}\n" for index, (first, second, value) in enumerate(resistors, 1)]
    lines.append("*END\n\n")
    return lines


def join_partition(instance, partition, net, join, connections, caps, resistors, stats):
    if len(net.ports) != 1:
        fail(f"{partition.path}: net {partition.name(net.id)} has {len(net.ports)} ports")

    def rename(node):
        if node == net.ports[0]:
            return join
        return f"{instance}/{partition.name(node)}"

    for words in net.connections:
        if words[0] == "*I":
            connections.append([rename(words[1]) if index == 1 else word for index, word in enumerate(words)])
    add_part(net, net.own_nodes(), rename, caps, resistors, stats)


def add_part(net, own, rename, caps, resistors, stats):
    # Coupling
    # read_spef keeps a coupling capacitor only on a node named under the D_NET's own net, so
    # the partitions' nodes would lose theirs. Every coupling capacitor is grounded here at its
    # own node instead, as read_spef does by default (factor 1).
    for words in net.caps:
        if len(words) == 2:
            node = rename(words[0])
            caps[node] = caps.get(node, 0.0) + float(words[1])
            continue
        first, second, value = words
        for node in (first, second):
            if net.is_own(node, own):
                node = rename(node)
                caps[node] = caps.get(node, 0.0) + float(value)
                stats["coupling"] += 1
    for first, second, value in net.resistors:
        resistors.append((rename(first), rename(second), value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = dict(item.split("=", 1) for item in args.partition)
    partitions = {}
    for path in sorted(set(instances.values())):
        spef = Spef(path, lambda spef, net: bool(net.ports))
        nets = {}
        for net in spef.nets:
            for port in net.ports:
                nets[spef.name(port)] = net
        partitions[path] = (spef, nets)
    parts = {instance: partitions[path] for instance, path in instances.items()}

    top = Spef(args.top, lambda spef, net: any(spef.name(pin).rpartition(":")[0] in parts for pin in net.pins))
    for spef, _ in partitions.values():
        if spef.units != top.units:
            fail(f"{spef.path} has other units or delimiters than {top.path}")

    stats = {"nets": 0, "pins": 0, "parts": 0, "coupling": 0, "empty": [], "pinless": []}
    with open(args.out, "w") as out:
        out.writelines(top.header)
        for net in top.nets:
            stats["nets"] += 1
            out.writelines(joined_net(top, net, parts, stats))
    print(f"{stats['nets']} nets joined at {stats['pins']} partition pins, {stats['parts']} with a partition part, "
          f"{stats['coupling']} coupling capacitors grounded")
    if stats["empty"]:
        print(f"{len(stats['empty'])} partition pins without a net inside: {' '.join(stats['empty'][:10])}")
    if stats["pinless"]:
        print(f"{len(stats['pinless'])} nets without a pin left, not written: {' '.join(stats['pinless'][:10])}")


if __name__ == "__main__":
    main()
