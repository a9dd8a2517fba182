"""Join the top's SPEF and the partitions' SPEFs at the partition pins.

A partition's SPEF ends each port net at the port, and the top's SPEF ends the
same net at the partition pin. The timer reads them as two separate networks,
so the driver on one side never sees the wire and pins on the other. We write
one extra SPEF that holds every net crossing a partition pin as a single
network under the top's net name, which is where the timer keeps a net that
spans levels, and read it last so that it replaces both halves.
"""

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "UF": 1e9,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.conns = []        # (kind, token, direction)
        self.caps = []         # (node, other or None, value)
        self.res = []          # (node, node, value)


class Spef:
    """The parts of one SPEF file that the join needs, names resolved."""

    def __init__(self, path, keep):
        self.path = path
        self.divider = "/"
        self.delimiter = ":"
        self.cap_scale = None
        self.res_scale = None
        self.names = {}
        self.nets = {}
        self._read(keep)

    def resolve(self, token):
        if token.startswith("*") and token in self.names:
            return self.names[token]
        return token

    def split(self, token):
        """Splits a node or pin token into (owner, suffix), or (token, None)."""
        at = token.rfind(self.delimiter)
        if at <= 0:
            return self.resolve(token), None
        return self.resolve(token[:at]), token[at + 1:]

    def _read(self, keep):
        section = None
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                head = words[0]
                try:
                    if head == "*DIVIDER":
                        self.divider = words[1]
                    elif head == "*DELIMITER":
                        self.delimiter = words[1]
                    elif head == "*C_UNIT":
                        self.cap_scale = float(words[1]) * UNITS[words[2].upper()]
                    elif head == "*R_UNIT":
                        self.res_scale = float(words[1]) * UNITS[words[2].upper()]
                    elif head == "*NAME_MAP":
                        section = "names"
                    elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                        section = None
                    elif head == "*D_NET":
                        net = Net(self.resolve(words[1]))
                        section = None
                    elif head == "*R_NET":
                        raise SpefError("reduced nets (*R_NET) are not supported")
                    elif head == "*CONN":
                        section = "conn"
                    elif head == "*CAP":
                        section = "cap"
                    elif head == "*RES":
                        section = "res"
                    elif head == "*END":
                        if net is not None and keep(self, net):
                            self.nets[net.name] = net
                        net = None
                        section = None
                    elif section == "names" and head.startswith("*"):
                        self.names[head] = words[1]
                    elif section == "conn" and head in ("*P", "*I"):
                        net.conns.append((head, words[1], words[2]))
                    elif section == "cap" and net is not None:
                        if len(words) == 3:
                            net.caps.append((words[1], None, float(words[2])))
                        else:
                            net.caps.append((words[1], words[2], float(words[3])))
                    elif section == "res" and net is not None:
                        net.res.append((words[1], words[2], float(words[3])))
                except (IndexError, KeyError, ValueError) as error:
                    raise SpefError(f"{self.path}:{number}: cannot read '{line.strip()}' ({error})")
        if self.cap_scale is None or self.res_scale is None:
            raise SpefError(f"{self.path}: no *C_UNIT or *R_UNIT")


class Segment:
    """One net of one level; path is the instance of a partition, or empty at the top."""

    def __init__(self, spef, net, path):
        self.spef = spef
        self.net = net
        self.path = path
        self.conn_keys = {spef.split(token) for _, token, _ in net.conns}

    def flat(self, name):
        return f"{self.path}{self.spef.divider}{name}" if self.path else name

    def owns(self, token):
        owner, suffix = self.spef.split(token)
        return owner == self.net.name and suffix is not None or (owner, suffix) in self.conn_keys


def join(top_path, partitions, out_path):
    """Writes the joined boundary nets. partitions maps each instance to its SPEF.

    Returns the number of nets written, the partition pins with no net inside,
    and a list of problems, which is empty when every net has exactly one driver.
    """
    instances = set(partitions)

    def top_keep(spef, net):
        return any(kind == "*I" and spef.split(token)[0] in instances
                   for kind, token, _ in net.conns)

    def port_keep(spef, net):
        return any(kind == "*P" for kind, _, _ in net.conns)

    top = Spef(top_path, top_keep)
    inner = {path: Spef(path, port_keep) for path in sorted(set(partitions.values()))}

    # Port nets of each partition instance
    ports = {}
    for instance, path in partitions.items():
        spef = inner[path]
        for net in spef.nets.values():
            for kind, token, _ in net.conns:
                if kind == "*P":
                    ports[(instance, spef.resolve(token))] = Segment(spef, net, instance)

    problems = []
    unread = []
    written = 0
    with open(out_path, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "boundary"\n*DATE ""\n*VENDOR ""\n'
                  '*PROGRAM "scripts/flat_spef.py"\n*VERSION "1"\n')
        out.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        out.write(f"*DIVIDER {top.divider}\n*DELIMITER :\n*BUS_DELIMITER []\n")
        out.write("*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
        for net in top.nets.values():
            segments = [Segment(top, net, "")]
            for kind, token, _ in net.conns:
                owner, pin = top.split(token)
                if kind != "*I" or owner not in instances:
                    continue
                # A port that nothing reads inside has no net there, and its
                # top half then ends in an open node.
                if (owner, pin) in ports:
                    segments.append(ports[(owner, pin)])
                else:
                    unread.append(f"{owner}/{pin}")
            text, problem = _joined_net(segments, instances)
            if problem:
                problems.append(problem)
            else:
                out.write(text)
                written += 1
    return written, unread, problems


def _joined_net(segments, instances):
    top = segments[0]

    # Leaf pins and top ports; the partition pins become inner nodes
    conns = []
    drivers = []
    for segment in segments:
        spef = segment.spef
        for kind, token, direction in segment.net.conns:
            owner, pin = spef.split(token)
            if kind == "*P" and segment.path:
                continue
            if kind == "*I" and not segment.path and owner in instances:
                continue
            name = owner if kind == "*P" else f"{segment.flat(owner)}:{pin}"
            conns.append((kind, name, direction))
            if (kind, direction) in (("*I", "O"), ("*P", "I")):
                drivers.append(segment)
    if len(drivers) != 1:
        return "", f"{top.net.name}: {len(drivers)} drivers across the partition pins"
    name = top.net.name

    nodes = {}

    def node(segment, token):
        owner, suffix = segment.spef.split(token)
        if suffix is None and not segment.path:
            return owner
        if suffix is None:
            key = ("pin", segment.path, owner)
        elif owner == segment.net.name:
            key = ("inner", id(segment), suffix)
        elif not segment.path and owner in instances:
            key = ("pin", owner, suffix)
        else:
            return f"{segment.flat(owner)}:{suffix}"
        if key not in nodes:
            nodes[key] = f"{name}:{len(nodes) + 1}"
        return nodes[key]

    caps = {}
    resistors = []
    for segment in segments:
        for first, second, value in segment.net.caps:
            # Coupling goes to ground on our own node, as the timer does by default
            here = first
            if second is not None and not segment.owns(first):
                here = second
            if not segment.owns(here):
                return "", f"{segment.flat(segment.net.name)}: capacitor on {first} {second or ''} belongs to another net"
            key = node(segment, here)
            caps[key] = caps.get(key, 0.0) + value * segment.spef.cap_scale
        for first, second, value in segment.net.res:
            resistors.append((node(segment, first), node(segment, second), value * segment.spef.res_scale))

    lines = [f"*D_NET {name} {sum(caps.values()):.6g}", "*CONN"]
    lines += [f"{kind} {pin} {direction}" for kind, pin, direction in conns]
    lines.append("*CAP")
    lines += [f"{index} {key} {value:.6g}" for index, (key, value) in enumerate(caps.items(), 1)]
    lines.append("*RES")
    lines += [f"{index} {a} {b} {value:.6g}" for index, (a, b, value) in enumerate(resistors, 1)]
    lines.append("*END\n\n")
    return "\n".join(lines), None
