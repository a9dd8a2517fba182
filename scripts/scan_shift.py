#!/usr/bin/env python3
"""Scan shift check of a level: chain trace through the netlists, bench and summary table."""

import argparse
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_")
REPEATER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_")
PORT_BIT = re.compile(r"^\w+\[(?P<index>\d+)\]$")


class CheckError(Exception):
    pass


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value))
    return result


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return bits_of(port, self.widths.get(port))


class Cell:
    """Pin directions of a cell or macro model, read from its ANSI header."""

    def __init__(self, name, pins):
        self.name = name
        self.directions = {pin: direction for pin, direction, _ in pins}
        self.widths = {pin: width for pin, _, width in pins}

    def port_bits(self, port):
        return bits_of(port, self.widths.get(port))


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise CheckError(f"{self.path}: ends early")
        item = self.items[self.index]
        self.index += 1
        if expected is not None and item[1] != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {item[1]!r}")
        return item

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise CheckError(f"{self.path}: unexpected {value!r} in a connection of {module.name}")
        self.take()
        if self.peek()[1] != "[":
            return bits_of(value, module.widths.get(value))
        self.take("[")
        msb = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            return bits_of(value, (msb, lsb))
        self.take("]")
        return [f"{value}[{msb}]"]


def constant_bits(text):
    if "'" not in text:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(
            digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
            for digit in digits
        )
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{bit}" for bit in bits]


def read_netlist(path):
    text = Path(path).read_text()
    reader = Reader(tokens(text, path), path)
    modules = {}
    while reader.peek()[0] is not None:
        if reader.take()[1] != "module":
            continue
        module = Module(reader.take()[1], path)
        if reader.peek()[1] == "(":
            reader.take("(")
            while True:
                kind, value = reader.take()
                if value == ")":
                    break
                if kind == "name":
                    module.ports.append(value)
        reader.take(";")
        read_module_body(reader, module)
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def read_module_body(reader, module):
    while True:
        kind, value = reader.take()
        if value == "endmodule":
            return
        if value in ("input", "output", "inout", "wire"):
            width = reader.range()
            while True:
                name = reader.take()[1]
                if width is not None:
                    module.widths[name] = width
                if value != "wire":
                    module.directions[name] = value
                if reader.take()[1] == ";":
                    break
        elif value == "assign":
            while True:
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                if len(left) != len(right):
                    raise CheckError(f"{module.source}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
                if reader.take()[1] == ";":
                    break
        elif kind == "name":
            cell = value
            if reader.peek()[1] == "#":
                raise CheckError(f"{module.source}: parameters on {cell} are not read")
            instance = reader.take()[1]
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()[1]
                reader.take("(")
                pins[pin] = [] if reader.peek()[1] == ")" else reader.expression(module)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append((cell, instance, pins))
        else:
            raise CheckError(f"{module.source}: unexpected {value!r} in module {module.name}")


def read_models(path):
    """Cell and macro pin directions from the ANSI headers of a model file."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.DOTALL)
    cells = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(\((.*?)\))?\s*;", text, re.DOTALL):
        pins = []
        direction = None
        for item in (match.group(3) or "").split(","):
            words = item.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                direction = words[0]
                words = words[1:]
            width = None
            range_match = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", " ".join(words))
            if range_match:
                width = int(range_match.group(1)), int(range_match.group(2))
            names = [word for word in re.sub(r"\[.*?\]", " ", " ".join(words)).split()
                     if word not in ("reg", "wire", "logic")]
            if direction is None or len(names) != 1:
                raise CheckError(f"{path}: cannot read the ports of {match.group(1)}")
            pins.append((names[0], direction, width))
        cells[match.group(1)] = Cell(match.group(1), pins)
    if not cells:
        raise CheckError(f"{path}: no module")
    return cells


class Connectivity:
    """Bit-level nets of one module, with assigns merged."""

    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.pins = {}
        for port in module.ports:
            if port not in module.directions:
                raise CheckError(f"{module.source}: port {port} of {module.name} has no direction")
            if module.directions[port] != "input":
                for bit in module.port_bits(port):
                    self.loads.setdefault(self.find(bit), []).append(("port", bit))
        for cell, instance, pins in module.instances:
            if cell not in library:
                raise CheckError(f"{module.source}: no model or netlist for {cell} ({instance})")
            master = library[cell]
            for pin, bits in pins.items():
                if pin not in master.directions:
                    raise CheckError(f"{module.source}: {cell} has no pin {pin} ({instance})")
                pin_bits = master.port_bits(pin)
                for pin_bit, bit in zip(reversed(pin_bits), reversed(bits)):
                    net = self.find(bit)
                    self.pins[(instance, pin_bit)] = net
                    if master.directions[pin] == "input":
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        self.cells = {instance: cell for cell, instance, _ in module.instances}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, left, right):
        left_root, right_root = self.find(left), self.find(right)
        if left_root != right_root:
            if right_root.startswith("'"):
                left_root, right_root = right_root, left_root
            self.parent[right_root] = left_root


class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.views = {}
        self.segments = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = Connectivity(self.modules[name], self.library)
        return self.views[name]

    def trace(self, module_name, start):
        """Follows one chain from an input port bit to an output port bit of a module."""
        key = (module_name, start)
        if key in self.segments:
            return self.segments[key]
        view = self.view(module_name)
        net = view.find(start)
        stages = []
        own = []
        parts = []
        path = []
        inverted = 0
        visited = set()
        where = f"{module_name} {start}"
        while True:
            ends = self.next_stops(view, net)
            if not ends:
                raise CheckError(f"{where}: the chain stops after {len(stages)} flops, "
                                 f"at net {net}, which reaches no scan input")
            if len(ends) > 1:
                names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in ends)
                raise CheckError(f"{where}: the chain forks after {len(stages)} flops, "
                                 f"at net {net}, into {names}")
            instance, pin, parity = ends[0]
            inverted ^= parity
            if instance == "port":
                break
            if instance in visited:
                raise CheckError(f"{where}: the chain passes {instance} twice")
            visited.add(instance)
            cell = view.cells[instance]
            if SCAN_FLOP.match(cell):
                stages.append(instance)
                own.append(instance)
                inverted ^= 1
                net = view.pins.get((instance, "QN"))
                if path and path[-1][0] == module_name:
                    path[-1][1] += 1
                else:
                    path.append([module_name, 1])
            elif LATCH.match(cell):
                net = view.pins.get((instance, "Q"))
                path.append([f"latch {instance}", None])
            else:
                inner = self.trace(cell, pin)
                stages += [f"{instance}.{flop}" for flop in inner["stages"]]
                parts.append((instance, cell, pin, len(inner["stages"])))
                path.append([instance, len(inner["stages"])])
                inverted ^= inner["inverted"]
                net = view.pins.get((instance, inner["end"]))
            if net is None:
                raise CheckError(f"{where}: the output of {instance} is open "
                                 f"after {len(stages)} flops")
        segment = {"stages": stages, "own": own, "parts": parts, "path": path,
                   "inverted": inverted, "end": pin}
        self.segments[key] = segment
        return segment

    def next_stops(self, view, net):
        """Scan inputs, lockup latches, partition scan inputs and output ports that a net
        reaches through buffers and inverters, with the parity of the inverters passed."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in view.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        stops.append((instance, pin, parity))
                    continue
                cell = view.cells[instance]
                if REPEATER.match(cell) or INVERTER.match(cell):
                    output = view.pins.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, parity ^ bool(INVERTER.match(cell))))
                elif (SCAN_FLOP.match(cell) and pin == "SI") or (LATCH.match(cell) and pin == "D"):
                    stops.append((instance, pin, parity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    stops.append((instance, pin, parity))
        return sorted(stops)


def read_order(path):
    """The stitcher's order: instance names by chain."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["chain", "position", "instance"]:
        raise CheckError(f"{path}: no chain, position, instance header")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        order = chains.setdefault(chain, [])
        if position != len(order):
            raise CheckError(f"{path}:{number}: position {position} of chain {chain} out of order")
        order.append(fields[2].replace("\\", ""))
    return chains


def compare_order(module, chain, traced, written, path):
    for position, (ours, theirs) in enumerate(zip(traced, written)):
        if ours != theirs:
            raise CheckError(f"{module} chain {chain}: position {position} is {ours} in the "
                             f"netlist but {theirs} in {path}")
    if len(traced) != len(written):
        raise CheckError(f"{module} chain {chain}: {len(traced)} flops in the netlist, "
                         f"{len(written)} in {path}")


def trace_level(level, netlists, model_files, orders):
    library = {}
    for path in model_files:
        library.update(read_models(path))
    modules = {}
    for path in netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError(f"{path}: module {name} is also defined in {modules[name].source}")
            modules[name] = module
    library.update(modules)
    if level not in modules:
        raise CheckError(f"no module {level} in {', '.join(netlists)}")
    top = modules[level]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise CheckError(f"{level} has no scan_in or scan_out port")

    tracer = Tracer(modules, library)
    chains = []
    for start in reversed(top.port_bits("scan_in")):
        chain = int(PORT_BIT.match(start).group("index"))
        segment = tracer.trace(level, start)
        if segment["end"] != f"scan_out[{chain}]":
            raise CheckError(f"{level} chain {chain}: {start} comes out at {segment['end']}")
        chains.append((chain, segment))

    # Each module's own flops, every one on exactly one chain and in the stitcher's order
    for (module_name, start), segment in tracer.segments.items():
        chain = int(PORT_BIT.match(start).group("index"))
        if module_name in orders:
            written = read_order(orders[module_name])
            if chain not in written:
                raise CheckError(f"{orders[module_name]}: no chain {chain}")
            compare_order(module_name, chain, segment["own"], written[chain], orders[module_name])
    for module_name in {name for name, _ in tracer.segments}:
        view = tracer.view(module_name)
        # Spare flops are placed after stitching and stay off the chains
        flops = {instance for instance, cell in view.cells.items()
                 if SCAN_FLOP.match(cell) and not instance.startswith("spare_g")}
        chained = [flop for (name, _), segment in tracer.segments.items() if name == module_name
                   for flop in segment["own"]]
        missing = sorted(flops - set(chained))
        if missing or len(chained) != len(flops):
            raise CheckError(f"{module_name}: {len(missing)} of {len(flops)} scan flops are on "
                             f"no chain, for example {missing[:3]}")
        if module_name not in orders:
            raise CheckError(f"no stitcher order given for {module_name}")
    # Every chain of every partition instance joins exactly one of the level's chains
    entered = [(instance, pin) for _, segment in chains for instance, _, pin, _ in segment["parts"]]
    for cell, instance, _ in top.instances:
        if cell in modules:
            for pin in modules[cell].port_bits("scan_in"):
                if entered.count((instance, pin)) != 1:
                    raise CheckError(f"{level}: {instance}/{pin} is on {entered.count((instance, pin))} "
                                     f"of the level's chains")
    for name in modules:
        if name != level and not any(cell == name for cell, _, _ in top.instances):
            raise CheckError(f"{name} is defined but not instantiated in {level}")
    return top, sorted(chains)


def bench(level, top, chains, margin, seed, pclk_lead, module=None):
    lengths = [len(segment["stages"]) for _, segment in chains]
    cycles = max(lengths) + margin
    generator = random.Random(seed)
    patterns = [generator.getrandbits(cycles) for _ in chains]
    count = len(chains)
    clocks = [port for port in ("clk", "pclk") if port in top.ports]
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1"}

    connections = []
    for port in top.ports:
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in held:
            connections.append(f".{port}({held[port]})")
        elif top.directions[port] == "input":
            connections.append(f".{port}('x)")
        else:
            connections.append(f".{port}()")

    lines = [
        f"// Generated by scripts/scan_shift.py for {level}",
        "module scan_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int CHAINS = {count};",
        f"  localparam int WINDOW = {margin};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "  localparam bit INVERTED [CHAINS] = '{"
        + ", ".join(f"1'b{segment['inverted']}" for _, segment in chains) + "};",
        "  localparam bit [CYCLES-1:0] PATTERN [CHAINS] = '{",
        ",\n".join(f"    {cycles}'h{pattern:0{(cycles + 3) // 4}x}" for pattern in patterns),
        "  };",
        "",
    ]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += [
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        "  logic [CYCLES-1:0] seen [CHAINS];",
        "  int measured [CHAINS];",
        "  bit flipped [CHAINS];",
        "  int failures = 0;",
        "",
        f"  {module or level} dut (",
        ",\n".join(f"    {connection}" for connection in connections),
        "  );",
        "",
        "  function automatic bit follows(int chain, int length, bit inverted);",
        "    for (int cycle = length; cycle < CYCLES; cycle++) begin",
        "      if (seen[chain][cycle] !== (PATTERN[chain][cycle - length] ^ inverted)) return 1'b0;",
        "    end",
        "    return 1'b1;",
        "  endfunction",
        "",
        "  function automatic int unknown(int chain);",
        "    int count = 0;",
        "    for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++) begin",
        "      if ($isunknown(seen[chain][cycle])) count++;",
        "    end",
        "    return count;",
        "  endfunction",
        "",
        "  function automatic string polarity(bit inverted);",
        "    return inverted ? \"inverting\" : \"not inverting\";",
        "  endfunction",
        "",
        "  function automatic string outcome(int chain);",
        "    string difference = \"\";",
        "    if (measured[chain] < 0) return \"none\";",
        "    if (measured[chain] < LENGTH[chain]) difference = $sformatf(\" (%0d short)\", LENGTH[chain] - measured[chain]);",
        "    if (measured[chain] > LENGTH[chain]) difference = $sformatf(\" (%0d long)\", measured[chain] - LENGTH[chain]);",
        "    return $sformatf(\"%0d stages%s, %s\", measured[chain], difference, polarity(flipped[chain]));",
        "  endfunction",
        "",
        "  // Each 10 ns cycle drives scan_in at 1 ns and reads scan_out at 2 ns, before either",
        "  // clock rises, so a pattern bit comes out LENGTH cycles after it went in",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
    ]
    events = [(1, "drive"), (2, "sample"), (5, "clk = 1'b1;"), (10, "clk = 1'b0;")]
    if "pclk" in clocks:
        events += [(5 - pclk_lead, "pclk = 1'b1;"), (10 - pclk_lead, "pclk = 1'b0;")]
    now = 0
    for time, event in sorted(events, key=lambda item: (item[0], item[1] != "drive")):
        if time > now:
            lines.append(f"      #{time - now};")
            now = time
        if event == "drive":
            lines.append("      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = PATTERN[chain][cycle];")
        elif event == "sample":
            lines.append("      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];")
        else:
            lines.append(f"      {event}")
    lines += [
        "    end",
        "",
        "    // The measured length is the first lag at which the remaining samples follow the pattern",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      measured[chain] = -1;",
        "      flipped[chain] = 1'b0;",
        "      for (int length = 0; length <= CYCLES - WINDOW / 2 && measured[chain] < 0; length++) begin",
        "        for (int inverted = 0; inverted < 2 && measured[chain] < 0; inverted++) begin",
        "          if (follows(chain, length, inverted[0])) begin",
        "            measured[chain] = length;",
        "            flipped[chain] = inverted[0];",
        "          end",
        "        end",
        "      end",
        "      if (measured[chain] != LENGTH[chain] || flipped[chain] != INVERTED[chain]) begin",
        "        $error(\"SCAN FAIL %s chain %0d: expected %0d stages, %s, measured %s, %0d of the last %0d samples unknown\",",
        f"               \"{level}\", chain, LENGTH[chain], polarity(INVERTED[chain]),",
        "               outcome(chain),",
        "               unknown(chain), WINDOW);",
        "        failures++;",
        "      end",
        "    end",
        "    if (failures == 0) begin",
        f"      $display(\"SCAN PASS {level}"
        + "".join(f" chain{chain}=%0d" for chain, _ in chains) + "\","
        + ",".join(f" measured[{index}]" for index in range(count)) + ");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def report(level, netlists, orders, chains, clocks):
    lines = [f"# Generated by scripts/scan_shift.py for {level}"]
    lines.append(f"clocks\t{clocks}")
    lines += [f"netlist\t{path}" for path in netlists]
    lines += [f"order\t{module}\t{path}" for module, path in sorted(orders.items())]
    lines.append("chain\tflops\tinverting\tsegments")
    for chain, segment in chains:
        parts = [label if count is None else f"{label} {count}" for label, count in segment["path"]]
        lines.append(f"{chain}\t{len(segment['stages'])}\t{segment['inverted']}\t{', '.join(parts)}")
    return "\n".join(lines) + "\n"


def summary(directories, output):
    rows = []
    inputs = []
    for directory in directories:
        directory = Path(directory)
        trace = (directory / "chains.txt").read_text().splitlines()
        log = (directory / "shift.log").read_text().splitlines()
        seconds = (directory / "time.txt").read_text().split()
        level = trace[0].split()[-1]
        passed = [line for line in log if line.startswith(f"SCAN PASS {level} ")]
        if not passed or log[-1] != passed[-1]:
            raise CheckError(f"{directory / 'shift.log'}: no closing SCAN PASS line for {level}")
        if len(seconds) != 2 or seconds[1] != "ms" or not seconds[0].isdigit():
            raise CheckError(f"{directory / 'time.txt'}: cannot read the run time")
        measured = dict(item.split("=") for item in passed[-1].split()[3:])
        netlists = [line.split("\t")[1] for line in trace if line.startswith("netlist\t")]
        orders = [line.split("\t")[2] for line in trace if line.startswith("order\t")]
        clocks = [line.split("\t")[1] for line in trace if line.startswith("clocks\t")]
        if len(clocks) != 1:
            raise CheckError(f"{directory / 'chains.txt'}: no clocks line")
        inputs.append((level, netlists, orders, f"{int(seconds[0]) / 1000:.1f} s, {clocks[0]}"))
        header = trace.index("chain\tflops\tinverting\tsegments")
        for line in trace[header + 1:]:
            chain, flops, inverted, segments = line.split("\t")
            length = measured.get(f"chain{chain}")
            if length is None:
                raise CheckError(f"{directory / 'shift.log'}: no length for chain {chain}")
            result = "pass" if length == flops else "FAIL"
            polarity = "inverting" if inverted == "1" else "not inverting"
            rows.append((level, chain, flops, length, polarity, result, segments))

    headings = ("level", "chain", "flops", "measured", "polarity", "result")
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
    lines = [
        "Generated by scripts/scan_shift.py summary",
        "",
        "Scan shift of every chain on the gate-level netlists, four-state, in 10 ns cycles with",
        "scan_en and test_mode high and the resets released. Flops is the length traced through",
        "the netlists, measured the lag at which the shifted pattern came out.",
        "",
    ]
    for row in [headings, tuple("-" * width for width in widths)] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += ["", "Chains in shift order:", ""]
    lines += [f"  {level} chain {chain}: {segments}" for level, chain, *_, segments in rows]
    lines += ["", "Inputs, simulation time (compile and run) and clocks of each level:", ""]
    for level, netlists, orders, seconds in inputs:
        lines.append(f"  {level}, {seconds}")
        lines.append(f"    netlists: {' '.join(netlists)}")
        lines.append(f"    chain orders: {' '.join(orders)}")
    lines += ["", "Not covered: capture cycles, shift timing with delays, and other skews of pclk."]
    Path(output).write_text("\n".join(lines) + "\n")
    if any(row[5] != "pass" for row in rows):
        raise CheckError(f"{output}: a chain failed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="trace the chains and write the bench")
    generate.add_argument("--level", required=True)
    generate.add_argument("--module", help="the level's module, when the level is a layout of another "
                          "level's module under its own name")
    generate.add_argument("--netlist", action="append", required=True,
                          help="the level's netlist and those of its partitions")
    generate.add_argument("--models", action="append", required=True,
                          help="cell and macro models, for their pin directions")
    generate.add_argument("--order", action="append", default=[], metavar="MODULE=TSV",
                          help="the stitcher's chain order of a module")
    generate.add_argument("--margin", type=int, default=64)
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--pclk-lead", type=int, default=2,
                          help="ns by which pclk rises before clk, which tests the lockup latches")
    generate.add_argument("--out", required=True, help="folder for the bench and chains.txt")
    collect = commands.add_parser("summary", help="table of the levels' results")
    collect.add_argument("--out", required=True)
    collect.add_argument("directories", nargs="+")
    arguments = parser.parse_args()

    try:
        if arguments.command == "summary":
            summary(arguments.directories, arguments.out)
            return 0
        orders = dict(item.split("=", 1) for item in arguments.order)
        top, chains = trace_level(arguments.module or arguments.level, arguments.netlist, arguments.models,
                                  orders)
        if arguments.margin < 32:
            raise CheckError("a margin under 32 cycles cannot tell the lengths apart")
        if not 0 <= arguments.pclk_lead <= 2:
            raise CheckError("pclk can lead clk by 0 to 2 ns, so that it rises after the sample")
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "scan_tb.sv").write_text(bench(arguments.level, top, chains, arguments.margin,
                                              arguments.seed, arguments.pclk_lead, arguments.module))
        clocks = f"pclk {arguments.pclk_lead} ns ahead of clk" if "pclk" in top.ports else "clk"
        (out / "chains.txt").write_text(report(arguments.level, arguments.netlist, orders, chains,
                                               clocks))
        for chain, segment in chains:
            print(f"{arguments.level} chain {chain}: {len(segment['stages'])} flops, "
                  f"{'inverting' if segment['inverted'] else 'not inverting'}")
    except (CheckError, OSError) as error:
        print(f"SCAN FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
