#!/usr/bin/env python3
import argparse
import os
import sys

UNIT_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DELIMITER", "*BUS_DELIMITER")


class SpefError(Exception):
    pass


def split_node(token):
    position = None
    index = 0
    while index < len(token):
        if token[index] == "\\":
            index += 2
            continue
        if token[index] == ":":
            position = index
        index += 1
    if position is None:
        return token, None
    return token[:position], token[position + 1:]


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.lines = []
        self.conn = []
        self.caps = []
        self.resistors = []


class Spef:
    # Every line is checked. A D_NET for which keep() is true is held, any other is passed to
    # write_block() as it was read.

    def __init__(self, path, keep, write_block):
        self.path = path
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = []
        self.port_lines = []
        self.nets = {}
        self.kept = []
        self.parse(keep, write_block)
        self.divider = self.settings.get("*DIVIDER")
        if self.divider is None or len(self.divider) != 1:
            raise SpefError(f"{path}: no single-character *DIVIDER")
        if self.settings.get("*DELIMITER") != ":":
            raise SpefError(f"{path}: *DELIMITER must be ':'")

    def fail(self, number, text, line):
        raise SpefError(f"{self.path}:{number}: {text}: {line.rstrip()}")

    def name(self, token):
        if token.startswith("*"):
            if token not in self.names:
                raise SpefError(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token

    def parse(self, keep, write_block):
        section = "header"
        net = None
        block = []
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if section == "header" or section == "name_map" or section == "ports":
                    if not fields:
                        if section == "header":
                            self.header.append(line)
                        continue
                    key = fields[0]
                    if key == "*NAME_MAP" and len(fields) == 1:
                        section = "name_map"
                    elif key == "*PORTS" and len(fields) == 1:
                        section = "ports"
                    elif key == "*D_NET":
                        section = "net"
                    elif section == "header" and key.startswith("*") and len(fields) >= 2:
                        self.header.append(line)
                        self.settings[key] = " ".join(fields[1:])
                    elif section == "name_map" and key.startswith("*") and len(fields) == 2:
                        self.names[key] = fields[1]
                    elif section == "ports" and len(fields) >= 2 and not key.startswith("*") \
                            and fields[1] in ("I", "O", "B"):
                        self.ports.append(key)
                        self.port_lines.append(line)
                    else:
                        self.fail(number, "unexpected line", line)
                    if section != "net":
                        continue

                if section == "net":
                    if not fields:
                        continue
                    if fields[0] != "*D_NET" or len(fields) != 3 or not is_number(fields[2]):
                        self.fail(number, "expected *D_NET NAME TOTAL", line)
                    net = Net(self.name(fields[1]), float(fields[2]))
                    if net.name in self.nets:
                        self.fail(number, f"second D_NET for {net.name}", line)
                    self.nets[net.name] = None
                    block = [line]
                    section = "d_net"
                    continue

                block.append(line)
                key = fields[0] if fields else ""
                if key in ("*CONN", "*CAP", "*RES") and len(fields) == 1:
                    section = key
                elif key == "*END" and len(fields) == 1:
                    if keep(self, net):
                        net.lines = block
                        self.nets[net.name] = net
                        self.kept.append(net)
                    else:
                        write_block(block)
                    block = []
                    section = "net"
                elif section == "*CONN" and key in ("*P", "*I") and len(fields) >= 3:
                    if fields[2] not in ("I", "O", "B"):
                        self.fail(number, "bad direction", line)
                    net.conn.append((key, fields[1], " ".join(fields[2:])))
                elif section == "*CAP" and len(fields) in (3, 4) and fields[0].isdigit() \
                        and is_number(fields[-1]):
                    net.caps.append((fields[1], fields[2] if len(fields) == 4 else None,
                                     float(fields[-1])))
                elif section == "*RES" and len(fields) == 4 and fields[0].isdigit() \
                        and is_number(fields[3]):
                    net.resistors.append((fields[1], fields[2], float(fields[3])))
                else:
                    self.fail(number, f"unexpected line in {section}", line)
        if section not in ("net", "ports"):
            raise SpefError(f"{self.path}: ends inside {section}")
        if not self.nets:
            raise SpefError(f"{self.path}: no D_NET")


def convert_name(name, source_divider, target_divider):
    result = []
    index = 0
    while index < len(name):
        char = name[index]
        if char == "\\" and index + 1 < len(name):
            following = name[index + 1]
            if following == source_divider and following != target_divider:
                result.append(following)
            else:
                result.append(name[index:index + 2])
            index += 2
            continue
        if char == source_divider:
            result.append(target_divider)
        elif char == target_divider:
            result.append("\\" + char)
        else:
            result.append(char)
        index += 1
    return "".join(result)


def file_name(instance):
    return "".join(char if char.isalnum() or char == "_" else "_" for char in instance)


def plain(name):
    return name.replace("\\", "")


class Joiner:
    def __init__(self, top, partition, instances):
        self.top = top
        self.partition = partition
        self.instances = instances
        self.divider = top.divider
        self.port_nets = {}
        for net in partition.kept:
            ports = [node for kind, node, _ in net.conn if kind == "*P"]
            if len(ports) != 1:
                raise SpefError(f"{partition.path}: net {net.name} reaches {len(ports)} ports, "
                                "which cannot be joined to one top net")
            self.port_nets[partition.name(ports[0])] = net

    def partition_name(self, instance, name):
        converted = convert_name(name, self.partition.divider, self.divider)
        return f"{instance}{self.divider}{converted}"

    # NODE KEYS
    # The top's instance pin (u_bank1:head_w_tag[18]) and the partition's port (head_w_tag[18]
    # under u_bank1) are one node, the junction of the two pieces.
    def top_key(self, token):
        name, suffix = split_node(token)
        name = self.top.name(name)
        if suffix is not None and plain(name) in self.instances:
            return ("junction", plain(name), suffix)
        return ("top", name, suffix)

    def partition_key(self, instance, token):
        name, suffix = split_node(token)
        name = self.partition.name(name)
        if suffix is None:
            if name not in self.partition_ports:
                raise SpefError(f"{self.partition.path}: node {name} is not a port")
            return ("junction", instance, name)
        return ("bank", instance, name, suffix)

    def key(self, source, token):
        if source == "top":
            return self.top_key(token)
        return self.partition_key(source, token)

    def is_subnode(self, key):
        if key[0] == "top":
            return key[2] is not None and key[2].isdigit() and key[1] in self.top.nets
        if key[0] == "bank":
            return key[3].isdigit() and key[2] in self.partition.nets
        return False

    def own_keys(self, source, net):
        keys = [self.key(source, token) for _, token, _ in net.conn]
        for first, second, _ in net.caps:
            if second is None:
                keys.append(self.key(source, first))
                continue
            for token in (first, second):
                key = self.key(source, token)
                if self.is_subnode(key) and key[-2] == net.name:
                    keys.append(key)
        for first, second, _ in net.resistors:
            keys.append(self.key(source, first))
            keys.append(self.key(source, second))
        return keys

    def build(self):
        self.partition_ports = {name for name in self.partition.ports}
        for port in self.port_nets:
            if port not in self.partition_ports:
                raise SpefError(f"{self.partition.path}: {port} is on a *P but not in *PORTS")
        # A port in *PORTS without a D_NET has no wire inside the partition. Its junction
        # stays a dead end of the top net, and the timer's annotation check catches a load there.
        self.unwired = set()
        pieces = []
        owner = {}
        missing = []
        for net in self.top.kept:
            members = [("top", net)]
            for kind, token, _ in net.conn:
                key = self.top_key(token)
                if key[0] != "junction":
                    continue
                instance, port = key[1], key[2]
                if port not in self.port_nets:
                    if port not in self.partition_ports:
                        missing.append(f"{net.name} at {instance}:{port}")
                    else:
                        self.unwired.add(port)
                    continue
                if (instance, port) in owner:
                    raise SpefError(f"{instance}:{port} is on top nets {owner[(instance, port)]} "
                                    f"and {net.name}")
                owner[(instance, port)] = net.name
                members.append((instance, self.port_nets[port]))
            pieces.append((net.name, members))
        if missing:
            raise SpefError(f"{len(missing)} partition pins on top nets are neither a port nor "
                            f"a D_NET of {self.partition.path}, first {missing[0]}")

        # A port net that meets no top net in a copy goes unchanged to that copy's own file. The
        # timer drops such a D_NET silently when it is named from the top, by its full path.
        self.alone = {instance: [] for instance in self.instances}
        for instance in self.instances:
            for port, net in self.port_nets.items():
                if (instance, port) not in owner:
                    self.alone[instance].append(net)

        # NODE NAMES
        # Every node but a leaf pin or top port becomes a subnode of the joined net, so that the
        # timer never has to relate a partition net to the top net it hangs from.
        self.renamed = {}
        self.component = {}
        for name, members in pieces:
            count = 0
            for source, net in members:
                for key in self.own_keys(source, net):
                    if key in self.component:
                        if self.component[key] != name:
                            raise SpefError(f"node {self.spelled(key)} is on {self.component[key]} "
                                            f"and {name}")
                        continue
                    self.component[key] = name
                    if key[0] == "junction" or self.is_subnode(key):
                        count += 1
                        self.renamed[key] = f"{name}:{count}"
        self.pieces = pieces
        return len(self.top.kept), sum(len(nets) for nets in self.alone.values())

    def spelled(self, key):
        if key in self.renamed:
            return self.renamed[key]
        if key[0] == "junction":
            return f"{key[1]}:{key[2]}"
        if key[0] == "top":
            return key[1] if key[2] is None else f"{key[1]}:{key[2]}"
        return f"{self.partition_name(key[1], key[2])}:{key[3]}"

    def node(self, source, token, net_name, local):
        key = self.key(source, token)
        if local and self.component.get(key) != net_name:
            raise SpefError(f"node {token} of {net_name} is not one of its own nodes")
        return self.spelled(key)

    def write(self, path):
        with open(path, "w") as file:
            file.writelines(self.top.header)
            file.write("\n")
            for name, members in self.pieces:
                total = sum(net.total for _, net in members)
                conn = []
                ground = {}
                coupling = []
                resistors = []
                for source, net in members:
                    for kind, token, rest in net.conn:
                        key = self.key(source, token)
                        if key[0] == "junction":
                            continue
                        conn.append(f"{kind} {self.spelled(key)} {rest}")
                    for first, second, value in net.caps:
                        if second is None:
                            node = self.node(source, first, name, True)
                            ground[node] = ground.get(node, 0.0) + value
                        else:
                            ends = [self.key(source, token) for token in (first, second)]
                            if name not in [self.component.get(key) for key in ends]:
                                raise SpefError(f"coupling {first} {second} of {net.name} "
                                                "touches none of its nodes")
                            coupling.append((self.spelled(ends[0]), self.spelled(ends[1]), value))
                    for first, second, value in net.resistors:
                        resistors.append((self.node(source, first, name, True),
                                          self.node(source, second, name, True), value))
                file.write(f"*D_NET {name} {total:.9g}\n*CONN\n")
                for line in conn:
                    file.write(line + "\n")
                file.write("*CAP\n")
                index = 0
                for node, value in ground.items():
                    index += 1
                    file.write(f"{index} {node} {value:.9g}\n")
                for first, second, value in coupling:
                    index += 1
                    file.write(f"{index} {first} {second} {value:.9g}\n")
                file.write("*RES\n")
                for index, (first, second, value) in enumerate(resistors, 1):
                    file.write(f"{index} {first} {second} {value:.9g}\n")
                file.write("*END\n\n")


def write_alone(partition, nets, path):
    def resolve(field):
        if len(field) > 1 and field[0] == "*" and field[1].isdigit():
            name, suffix = split_node(field)
            name = partition.name(name)
            return name if suffix is None else f"{name}:{suffix}"
        return field

    with open(path, "w") as file:
        file.writelines(partition.header)
        file.write("\n")
        for net in nets:
            for line in net.lines:
                file.write(" ".join(resolve(field) for field in line.split()) + "\n")
            file.write("\n")


def copy_header(spef, file):
    file.writelines(spef.header)
    file.write("\n*NAME_MAP\n")
    for index, name in spef.names.items():
        file.write(f"{index} {name}\n")
    file.write("\n*PORTS\n")


def main():
    parser = argparse.ArgumentParser(
        description="Join the nets that cross partition pins into single D_NETs for flat timing.")
    parser.add_argument("--top", required=True, help="SPEF of the top level")
    parser.add_argument("--partition", required=True, help="SPEF of the partition")
    parser.add_argument("--instance", action="append", required=True,
                        help="instance of the partition in the top, once per copy")
    parser.add_argument("--out", required=True,
                        help="folder for the SPEF files that flat timing reads")
    arguments = parser.parse_args()
    instances = [plain(name) for name in arguments.instance]
    os.makedirs(arguments.out, exist_ok=True)

    # A failed run must leave no SPEF behind that a later session could read.
    names = ["cpe.spef", "cpe_bank.spef", "edges.spef", "cpe.spef.nets", "cpe_bank.spef.nets"]
    names += [f"cpe_bank.{file_name(instance)}.spef" for instance in instances]
    outputs = [os.path.join(arguments.out, name) for name in names]
    for path in outputs:
        if os.path.exists(path):
            os.remove(path)
    try:
        write_files(arguments, instances)
    except BaseException:
        for path in outputs:
            if os.path.exists(path):
                os.remove(path)
        raise


def write_files(arguments, instances):
    # PARTITION WITHOUT ITS PORT NETS
    partition_path = os.path.join(arguments.out, "cpe_bank.spef")
    partition_body = partition_path + ".nets"
    with open(partition_body, "w") as body:
        partition = Spef(arguments.partition,
                         lambda spef, net: any(kind == "*P" for kind, _, _ in net.conn),
                         body.writelines)

    # TOP WITHOUT THE NETS ON PARTITION PINS
    def on_partition(spef, net):
        for kind, token, _ in net.conn:
            name, suffix = split_node(token)
            if kind == "*I" and suffix is not None and plain(spef.name(name)) in instances:
                return True
        return False

    top_path = os.path.join(arguments.out, "cpe.spef")
    top_body = top_path + ".nets"
    with open(top_body, "w") as body:
        top = Spef(arguments.top, on_partition, body.writelines)

    for key in UNIT_KEYS:
        if top.settings.get(key) != partition.settings.get(key):
            raise SpefError(f"{key} differs: top {top.settings.get(key)}, "
                            f"partition {partition.settings.get(key)}")
    found = {plain(top.name(split_node(token)[0])) for net in top.kept
             for kind, token, _ in net.conn if kind == "*I" and split_node(token)[1] is not None}
    absent = [name for name in instances if name not in found]
    if absent:
        raise SpefError(f"no top net reaches instance {absent[0]}")

    joiner = Joiner(top, partition, instances)
    joined, alone = joiner.build()
    joiner.write(os.path.join(arguments.out, "edges.spef"))
    for instance, nets in joiner.alone.items():
        if nets:
            write_alone(partition, nets,
                        os.path.join(arguments.out, f"cpe_bank.{file_name(instance)}.spef"))

    # REMAINING NETS
    for spef, path, body_path in ((partition, partition_path, partition_body),
                                  (top, top_path, top_body)):
        with open(path, "w") as file:
            copy_header(spef, file)
            file.writelines(spef.port_lines)
            file.write("\n")
            with open(body_path) as body:
                while True:
                    chunk = body.read(1 << 24)
                    if not chunk:
                        break
                    file.write(chunk)
        os.remove(body_path)

    if joiner.unwired:
        print(f"flat_spef: ports without wire in the partition: {' '.join(sorted(joiner.unwired))}")
    print(f"flat_spef: {joined} top nets joined with {sum(len(m) - 1 for _, m in joiner.pieces)} "
          f"partition pieces, {alone} partition port nets on no top net, "
          f"{len(partition.nets) - len(partition.kept)} partition and "
          f"{len(top.nets) - len(top.kept)} top nets unchanged")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, KeyError, ValueError) as error:
        print(f"flat_spef: ERROR {error}", file=sys.stderr)
        sys.exit(1)
