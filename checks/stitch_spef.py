import argparse
import re
import sys

UNITS = {"C": {"FF": 1e-3, "PF": 1.0, "NF": 1e3}, "R": {"OHM": 1e-3, "KOHM": 1.0}, "T": {"PS": 1e-3, "NS": 1.0}}


class SpefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape_divider(name):
    # The sign-off netlists are flat, so a slash inside a name is part of it.
    return re.sub(r"(?<!\\)/", r"\\/", name)


class Net:
    def __init__(self, name):
        self.name = name
        self.total = 0.0
        self.conn = []
        self.caps = []
        self.res = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.scale = {"C": 1.0, "R": 1.0, "T": 1.0}
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def resolve(self, token):
        if token.startswith("*") and token[1:2].isdigit():
            index, _, rest = token.partition(":")
            if index not in self.names:
                raise SpefError(f"{self.path}: {index} is not in the name map")
            return self.names[index] + (":" + rest if rest else "")
        return token

    @staticmethod
    def on_net(net, node):
        return split_node(node)[0] == net.name or any(node == pin for _, pin, _ in net.conn)

    def read(self):
        try:
            lines = open(self.path).read().splitlines()
        except OSError as error:
            raise SpefError(f"cannot read {self.path}: {error}")
        section = "header"
        net = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or line.startswith("//"):
                continue
            key = words[0]
            try:
                if section == "header":
                    if key in ("*C_UNIT", "*R_UNIT", "*T_UNIT"):
                        self.scale[key[1]] = float(words[1]) * UNITS[key[1]][words[2].upper()]
                    elif key == "*DIVIDER" and words[1] not in "/|":
                        raise SpefError(f"divider {words[1]}")
                    elif key == "*DELIMITER" and words[1] != ":":
                        raise SpefError(f"delimiter {words[1]}")
                    elif key == "*NAME_MAP":
                        section = "names"
                    elif key == "*PORTS":
                        section = "ports"
                    elif key == "*D_NET":
                        section = "net"
                    elif key in ("*L_UNIT", "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                                 "*DESIGN_FLOW", "*BUS_DELIMITER", "*DIVIDER", "*DELIMITER", "*POWER_NETS", "*GROUND_NETS"):
                        pass
                    else:
                        raise SpefError("unknown header line")
                if section == "names":
                    if key == "*NAME_MAP":
                        continue
                    if key.startswith("*") and key[1:].isdigit():
                        self.names[key] = words[1]
                        continue
                    section = "ports" if key == "*PORTS" else "net"
                    if key == "*PORTS":
                        continue
                if section == "ports":
                    if key == "*PORTS":
                        continue
                    if key == "*NAME_MAP":
                        section = "names"
                        continue
                    if not key.startswith("*D_NET"):
                        self.ports.append(" ".join([self.resolve(key)] + words[1:]))
                        continue
                    section = "net"
                if section == "net":
                    if key == "*D_NET":
                        net = Net(self.resolve(words[1]))
                        net.total = float(words[2]) * self.scale["C"]
                        part = None
                    elif key in ("*CONN", "*CAP", "*RES"):
                        part = key
                    elif key == "*END":
                        self.nets.append(net)
                        net = None
                    elif part == "*CONN" and key in ("*P", "*I"):
                        net.conn.append((key, self.resolve(words[1]), words[2]))
                    elif part == "*CAP" and len(words) == 3:
                        net.caps.append((self.resolve(words[1]), float(words[2]) * self.scale["C"]))
                    elif part == "*CAP" and len(words) == 4:
                        # Coupling is taken to ground on this net's side, as the timer does without crosstalk.
                        # The extractor writes either node first, so the one on this net is kept: a node of
                        # this net, or a pin in its *CONN.
                        first, second = self.resolve(words[1]), self.resolve(words[2])
                        node = second if not self.on_net(net, first) and self.on_net(net, second) else first
                        net.caps.append((node, float(words[3]) * self.scale["C"]))
                    elif part == "*RES" and len(words) == 4:
                        net.res.append((self.resolve(words[1]), self.resolve(words[2]), float(words[3]) * self.scale["R"]))
                    else:
                        raise SpefError("unparsed line")
            except (SpefError, ValueError, IndexError, KeyError, AttributeError, TypeError) as error:
                raise SpefError(f"{self.path}:{number}: {error}: {line.strip()}")
        if net is not None or not self.nets:
            raise SpefError(f"{self.path}: no complete *D_NET")


def split_node(token):
    # A node is NET:INDEX, INSTANCE:PIN or a bare port name.
    match = re.match(r"^(.*?[^\\]):([^:]+)$", token)
    return (match.group(1), match.group(2)) if match else (token, None)


def write_net(out, name, conn, caps, res):
    out.write(f"*D_NET {name} {sum(cap for _, cap in caps):.6g}\n*CONN\n")
    for kind, node, direction in conn:
        out.write(f"{kind} {node} {direction}\n")
    out.write("*CAP\n")
    for index, (node, cap) in enumerate(caps, 1):
        out.write(f"{index} {node} {cap:.6g}\n")
    out.write("*RES\n")
    for index, (first, second, ohms) in enumerate(res, 1):
        out.write(f"{index} {first} {second} {ohms:.6g}\n")
    out.write("*END\n\n")


def header(out, design, ports):
    out.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "{design}"\n*DATE "0"\n*VENDOR "redonda"\n*PROGRAM "stitch_spef"\n'
              '*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
              '*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n')
    if ports:
        out.write("*PORTS\n" + "\n".join(ports) + "\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", required=True, help="partition instances, comma separated")
    parser.add_argument("--out-top", required=True)
    parser.add_argument("--out-partition", required=True)
    arguments = parser.parse_args()
    instances = arguments.instances.split(",")

    try:
        top = Spef(arguments.top)
        partition = Spef(arguments.partition)
    except SpefError as error:
        sys.exit(f"FAIL stitch_spef: {error}")

    # PARTITION PORT NETS
    port_nets = {}
    for net in partition.nets:
        ports = [node for kind, node, _ in net.conn if kind == "*P"]
        if len(ports) > 1:
            sys.exit(f"FAIL stitch_spef: partition net {net.name} joins ports {', '.join(ports)}")
        if ports:
            port_nets[unescape(ports[0])] = net

    with open(arguments.out_partition, "w") as out:
        header(out, "eq_branch", [])
        for net in partition.nets:
            if any(kind == "*P" for kind, _, _ in net.conn):
                continue
            name = escape_divider(net.name)

            def local(token):
                owner, rest = split_node(token)
                return f"{name}:{rest}" if owner == net.name else f"{escape_divider(owner)}:{rest}"

            write_net(out, name, [(kind, local(node), way) for kind, node, way in net.conn],
                      [(local(node), cap) for node, cap in net.caps],
                      [(local(a), local(b), ohms) for a, b, ohms in net.res])

    # TOP NETS, BOUNDARY NETS JOINED
    # OpenSTA keeps the parasitics of a net that crosses a partition pin from
    # one file only, which drops the band crossing. Each boundary net is
    # therefore written once, at the top, with the partition's part joined at
    # the pin, and left out of the partition's file.
    joined = 0
    bare = []
    with open(arguments.out_top, "w") as out:
        header(out, "redonda_eq", top.ports)
        for net in top.nets:
            name = escape_divider(net.name)
            conn, caps, res = [], [], []
            joins = {}
            for kind, node, way in net.conn:
                owner, pin = split_node(node)
                if kind == "*I" and owner in instances:
                    joins[node] = f"{name}:{900000000 + len(joins)}"
                    subnet = port_nets.get(unescape(pin))
                    if subnet is None:
                        bare.append(node)
                        continue
                    joined += 1
                    base = 1000000 * len(joins)
                    prefix = f"{owner}/"

                    def inner(token, subnet=subnet, base=base, prefix=prefix, join=joins[node]):
                        sub_owner, rest = split_node(token)
                        if rest is None:
                            return join
                        if sub_owner == subnet.name:
                            return f"{name}:{base + int(rest)}"
                        return f"{prefix}{escape_divider(sub_owner)}:{rest}"

                    conn += [(kind_, inner(node_), way_) for kind_, node_, way_ in subnet.conn if kind_ == "*I"]
                    caps += [(inner(node_), cap) for node_, cap in subnet.caps]
                    res += [(inner(a), inner(b), ohms) for a, b, ohms in subnet.res]
                else:
                    conn.append((kind, node if kind == "*P" else escape_divider(owner) + ":" + pin, way))

            def outer(token):
                if token in joins:
                    return joins[token]
                owner, rest = split_node(token)
                if rest is None:
                    return token
                return f"{name}:{rest}" if owner == net.name else f"{escape_divider(owner)}:{rest}"

            caps = [(outer(node), cap) for node, cap in net.caps] + caps
            res = [(outer(a), outer(b), ohms) for a, b, ohms in net.res] + res
            write_net(out, name, conn, caps, res)

    print(f"stitch_spef: {len(top.nets)} top nets, {len(partition.nets)} partition nets, "
          f"{len(port_nets)} partition port nets, {joined} boundary connections joined, "
          f"{len(bare)} partition pins with no partition net")
    for node in bare[:10]:
        print(f"  no partition net behind {node}")


main()
