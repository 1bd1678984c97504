# =============================================================================
# flat_spef.py
# SPEF copies of both levels for flat timing
# =============================================================================

# The SPEF of each level is copied before the flat session reads it. The
# databases are flat, so a slash inside a cell or net name belongs to the
# name, while the netlists escape it. Every such slash is escaped in the
# copies. A block SPEF read with -path and the top's SPEF also stay separate
# networks, so a net through a partition pin would time with no wire at all.
# Each such net is therefore written into the top's copy as one network of
# both halves. Coupling capacitance is grounded, as OpenSTA does by default.

import re

SECTIONS = ("*NAME_MAP", "*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")
JUNCTION_STEP = 1000000
UNIT_SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def literal(name):
    return re.sub(r"(?<!\\)/", r"\\/", name)


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

class Spef:
    def __init__(self, path):
        if not path.is_file():
            raise Unreadable(f"no SPEF {path}")
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.delimiter = ":"
        self.bar = False

    def expand(self, token):
        if token.startswith("*"):
            key, colon, rest = token.partition(self.delimiter)
            if key not in self.names:
                raise Unreadable(f"{self.path}: {key} is not in the name map")
            token = self.names[key] + colon + rest
        if self.bar and "|" in token:
            raise Unreadable(f"{self.path}: hierarchical name {token}, the netlists are flat")
        return literal(token)

    def unit(self, keyword):
        """Size of the file's capacitance or resistance unit in F or ohm."""
        for line in self.header:
            tokens = line.split()
            if tokens[0] == keyword and len(tokens) == 3 and tokens[2].upper() in UNIT_SCALE:
                return float(tokens[1]) * UNIT_SCALE[tokens[2].upper()]
        raise Unreadable(f"{self.path}: no readable {keyword}")

    def nets(self):
        """Each net as a dict, names expanded and escaped. The header, name
        map and ports are read by the time the first net is given."""
        section = "header"
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("//"):
                    continue
                keyword = tokens[0]
                if section == "header" and keyword not in SECTIONS:
                    self.header.append(line.strip())
                    if keyword == "*DELIMITER":
                        self.delimiter = tokens[1]
                    elif keyword == "*DIVIDER" and tokens[1] == "|":
                        # sign-off writes '|', so that every '/' is part of
                        # a flat name. The copies escape each '/' anyway and
                        # name '/' as their divider; a '|' in a name fails.
                        self.header[-1] = "*DIVIDER /"
                        self.bar = True
                    elif keyword == "*DIVIDER" and tokens[1] != "/":
                        raise Unreadable(f"{self.path}: divider {tokens[1]}, not / or |")
                    continue
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword in ("*POWER_NETS", "*GROUND_NETS"):
                    section = "supply"
                elif keyword == "*D_NET":
                    if len(tokens) != 3:
                        raise Unreadable(f"{self.path}:{number}: bad *D_NET line")
                    net = {"name": self.expand(tokens[1]), "total": float(tokens[2]),
                           "conn": [], "cap": [], "res": []}
                    section = "net"
                elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = keyword[1:].lower()
                elif keyword == "*END":
                    if net is None:
                        raise Unreadable(f"{self.path}:{number}: *END outside a net")
                    yield net
                    net = None
                    section = "between"
                elif section == "names":
                    self.names[keyword] = tokens[1]
                elif section == "ports":
                    self.ports.append([self.expand(keyword)] + tokens[1:])
                elif section == "conn" and keyword in ("*P", "*I"):
                    net["conn"].append([keyword, self.expand(tokens[1])] + tokens[2:])
                elif section == "cap" and len(tokens) == 3:
                    net["cap"].append((self.expand(tokens[1]), tokens[2]))
                elif section == "cap" and len(tokens) == 4:
                    # A coupling capacitor is grounded at this net's own end.
                    ends = [self.expand(token) for token in tokens[1:3]]
                    pins = net.setdefault("pins", {entry[1] for entry in net["conn"]})
                    own = [end for end in ends
                           if end.startswith(net["name"] + self.delimiter) or end in pins]
                    if not own:
                        raise Unreadable(f"{self.path}:{number}: coupling without a node of {net['name']}")
                    net["cap"].append((own[0], tokens[3]))
                elif section == "res" and len(tokens) == 4:
                    net["res"].append((self.expand(tokens[1]), self.expand(tokens[2]), tokens[3]))
                elif section in ("supply", "induc") or (section == "conn" and keyword == "*N"):
                    continue
                else:
                    raise Unreadable(f"{self.path}:{number}: unparsed line '{line.strip()[:60]}'")
        if net is not None:
            raise Unreadable(f"{self.path}: net {net['name']} has no *END")


# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------

def write_head(handle, spef):
    handle.write("\n".join(spef.header) + "\n\n")
    if spef.ports:
        handle.write("*PORTS\n" + "".join(" ".join(port) + "\n" for port in spef.ports) + "\n")


def write_net(handle, name, total, conn, caps, resistors):
    handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    handle.write("".join(" ".join(tokens) + "\n" for tokens in conn))
    handle.write("*CAP\n")
    handle.write("".join(f"{index} {node} {value}\n" for index, (node, value) in enumerate(caps, 1)))
    handle.write("*RES\n")
    handle.write("".join(f"{index} {a} {b} {value}\n"
                         for index, (a, b, value) in enumerate(resistors, 1)))
    handle.write("*END\n\n")


def copy_nets(spef, output):
    """Escaped copy of every net. Returns the nets that reach a port, by port."""
    ports = {}
    shared = set()
    with open(output, "w") as handle:
        for index, net in enumerate(spef.nets()):
            if index == 0:
                write_head(handle, spef)
            names = [plain(tokens[1]) for tokens in net["conn"] if tokens[0] == "*P"]
            if len(names) > 1:
                shared.update(names)
            for port in names:
                ports[port] = net
            write_net(handle, net["name"], net["total"], net["conn"], net["cap"], net["res"])
    return ports, shared


# -----------------------------------------------------------------------------
# Joining
# -----------------------------------------------------------------------------

def join(top, block, instances, top_output, block_output):
    inner, shared = copy_nets(block, block_output)
    joined = 0
    with open(top_output, "w") as handle:
        for index, net in enumerate(top.nets()):
            if index == 0:
                write_head(handle, top)
                # The partition halves are scaled to the top's units.
                cap_scale = block.unit("*C_UNIT") / top.unit("*C_UNIT")
                res_scale = block.unit("*R_UNIT") / top.unit("*R_UNIT")
            name = net["name"]
            junctions = {}
            for tokens in net["conn"]:
                instance, _, port = tokens[1].rpartition(top.delimiter)
                if tokens[0] == "*I" and instance in instances:
                    junctions[tokens[1]] = (instance, plain(port))
            if not junctions:
                write_net(handle, name, net["total"], net["conn"], net["cap"], net["res"])
                continue

            # Top half, with each partition pin turned into a junction node
            nodes = {pin: f"{name}{top.delimiter}{JUNCTION_STEP * index}"
                     for index, pin in enumerate(sorted(junctions), 1)}
            conn = [tokens for tokens in net["conn"] if tokens[1] not in junctions]
            caps = [(nodes.get(node, node), value) for node, value in net["cap"]]
            resistors = [(nodes.get(a, a), nodes.get(b, b), value) for a, b, value in net["res"]]
            total = net["total"]

            # Partition half, renamed into its instance
            for pin, (instance, port) in sorted(junctions.items()):
                if port in shared:
                    raise Unreadable(f"{block.path}: port {port} shares its net with another port")
                if port not in inner:
                    continue
                part = inner[port]
                base = int(nodes[pin].rpartition(top.delimiter)[2]) + 1

                def renamed(node):
                    if plain(node) == port:
                        return nodes[pin]
                    owner, colon, rest = node.rpartition(block.delimiter)
                    if owner == part["name"] and rest.isdigit():
                        return f"{name}{top.delimiter}{base + int(rest)}"
                    if colon:
                        return f"{instance}/{node}"
                    raise Unreadable(f"{block.path}: node {node} of {part['name']} is no pin")

                total += part["total"] * cap_scale
                conn += [["*I", f"{instance}/{tokens[1]}"] + tokens[2:]
                         for tokens in part["conn"] if tokens[0] == "*I"]
                caps += [(renamed(node), f"{float(value) * cap_scale:.6g}") for node, value in part["cap"]]
                resistors += [(renamed(a), renamed(b), f"{float(value) * res_scale:.6g}")
                              for a, b, value in part["res"]]

            write_net(handle, name, total, conn, caps, resistors)
            joined += 1

    return joined
