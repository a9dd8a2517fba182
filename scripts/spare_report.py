#!/usr/bin/env python3
"""Spare cell groups of one level's layout against the placement's group list and the recipe."""

import argparse
import collections
import os
import re
import sys

SPARE_PREFIX = "spare_g"
SPARE_NAME = re.compile(r"(spare_g\d+)_(.+)_(\d+)$")
MASTER_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")
HIGH_PIN = "SETN"  # the one spare input tied high, so that the flop's reset holds it
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
                "GROUPS", "STYLES", "COMPONENTMASKSHIFT", "EXTENSION"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "PROPERTY",
                     "MASKSHIFT", "GENERATE", "FOREIGN", "UNPLACED"} | PLACEMENTS
SWAPPED = {"E", "W", "FE", "FW"}
CONNECTION = re.compile(r"\s*\.\s*(\\\S+\s|\w+)\s*\(\s*(\\\S+\s|[^()\s][^()]*?|)\s*\)\s*(,|$)")  # .PIN(net)
PLAN_HEADER = ["group", "x_um", "y_um", "cells"]
PLACED_HEADER = ["instance", "master", "x_um", "y_um"]
PATCH_HEADER = ["instance", "pin", "net", "function"]
LISTED = 20  # failure lines of one kind printed before the rest are only counted
MOVE_TOLERANCE = 0.0005  # um, half a database unit


class Unreadable(Exception):
    pass


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def plain(name):
    """A name as a plain string: DEF and Verilog escapes taken out."""
    return name.replace("\\", "")


# LEF: class, size and signal pins of every macro

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"missing LEF {path}")
        macro = pin = None
        block = None  # OBS, or PORT inside a pin: skipped up to its END
        properties = False  # PROPERTYDEFINITIONS, whose lines may start with MACRO
        found = False
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.replace(";", " ").split()
                if not words or words[0].startswith("#"):
                    continue
                if properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        properties = True
                    elif words[0] == "MACRO":
                        macro = {"class": None, "size": None, "pins": {}}
                        name = words[1]
                    elif words[0] in ("LAYER", "SITE"):
                        found = True
                    continue
                if block:
                    if words == ["END"]:
                        block = None
                elif pin is not None:
                    if words == ["END", pin]:
                        pin = None
                    elif words[0] == "PORT":
                        block = "PORT"
                    elif words[0] == "DIRECTION":
                        macro["pins"][pin]["direction"] = words[1]
                    elif words[0] == "USE":
                        macro["pins"][pin]["use"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "OBS":
                    block = "OBS"
                elif words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words == ["END", name]:
                    if macro["class"] is None or macro["size"] is None:
                        raise Unreadable(f"{path}:{number}: macro {name} lacks CLASS or SIZE")
                    if name in masters:
                        raise Unreadable(f"{path}: macro {name} is defined a second time")
                    masters[name] = macro
                    macro = None
                    found = True
        if macro is not None:
            raise Unreadable(f"{path} ends inside macro {name}")
        if not found:
            raise Unreadable(f"{path} defines no macro, site or layer")
    return masters


def kind_of(master, entry):
    """macro, fill (fill, decap, tap, end cap), logic or other (tie cells and the like)."""
    lef_class = entry["class"]
    if lef_class.startswith("BLOCK"):
        return "macro"
    if (lef_class in ("CORE SPACER", "CORE WELLTAP") or lef_class.startswith("ENDCAP")
            or master.startswith(("DECAP", "FILLER", "TAPCELL"))):
        return "fill"
    if lef_class == "CORE":
        return "logic"
    return "other"


def signal_pins(entry):
    return {pin: info["direction"] for pin, info in entry["pins"].items()
            if info["use"] not in ("POWER", "GROUND")}


# DEF: units, die, components and the connections of every net

def parse_component(statement, path):
    groups = [group.split() for group in " ".join(statement.split()).rstrip(" ;").split(" + ")]
    head = groups[0]
    if len(head) != 3 or head[0] != "-":
        raise Unreadable(f"{path}: unparsed component '{statement.strip()[:80]}'")
    component = {"master": head[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    for group in groups[1:]:
        if group[0] in PLACEMENTS:
            if len(group) != 6 or group[1] != "(" or group[4] != ")":
                raise Unreadable(f"{path}: unparsed placement of component {head[1]}")
            component.update(status=group[0], x=int(group[2]), y=int(group[3]), orient=group[5])
        elif group[0] not in COMPONENT_OPTIONS:
            raise Unreadable(f"{path}: unknown option + {group[0]} of component {head[1]}")
    return head[1], component


def parse_connections(tokens, path):
    """( inst pin ) pairs of a net's statement up to its first '+' or its ';'."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{path}: unparsed net '{' '.join(tokens)[:80]}'")
    pairs = []
    index = 2
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise Unreadable(f"{path}: unparsed connection of net {tokens[1]} at "
                             f"'{' '.join(tokens[index:index + 4])}'")
        pairs.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return tokens[1], pairs


def read_def(path, nets=True):
    if not os.path.isfile(path):
        raise Unreadable(f"missing DEF {path}")
    layout = {"design": None, "dbu": None, "die": None, "components": {}, "nets": {}}
    declared = {}
    section = None
    statement = []
    collecting = False  # inside a net, before its first '+'
    ended = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in DEF_SECTIONS:
                    section = words[0]
                    if section in ("COMPONENTS", "NETS"):
                        declared[section] = int(words[1])
                elif words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
                    layout["die"] = list(zip(points[0::2], points[1::2]))
                elif words == ["END", "DESIGN"]:
                    ended = True
                continue
            if words == ["END", section]:
                if statement:
                    raise Unreadable(f"{path}: END {section} inside a statement")
                section = None
            elif section == "COMPONENTS":
                statement.append(line)
                if words[-1].endswith(";"):
                    name, component = parse_component(" ".join(statement), path)
                    layout["components"][name] = component
                    statement = []
            elif section == "NETS" and nets:
                if words[0] == "-" and not statement:
                    collecting = True
                if collecting:
                    if "+" in words:
                        words = words[:words.index("+")]
                        collecting = False
                    statement += words
                if line.rstrip().endswith(";"):
                    if collecting and statement and statement[-1] == ";":
                        statement.pop()
                    name, pairs = parse_connections(statement, path)
                    layout["nets"][name] = pairs
                    statement = []
                    collecting = False
    if not ended:
        raise Unreadable(f"{path} ends before END DESIGN")
    if layout["design"] is None or layout["dbu"] is None or not layout["die"]:
        raise Unreadable(f"{path} lacks DESIGN, UNITS or DIEAREA")
    for name, found in (("COMPONENTS", layout["components"]), ("NETS", layout["nets"])):
        if name == "NETS" and not nets:
            continue
        if name not in declared:
            raise Unreadable(f"{path} has no {name} section")
        if declared[name] != len(found):
            raise Unreadable(f"{path}: {name} declares {declared[name]}, {len(found)} read")
    return layout


def place(layout, masters, path):
    """Size, box and kind of every component, in um."""
    dbu = layout["dbu"]
    missing = [(component["master"], name) for name, component in layout["components"].items()
               if component["master"] not in masters]
    if missing:
        raise Unreadable(f"{path}: {len(missing)} components have a master in no LEF, the first "
                         f"{missing[0][0]} of {missing[0][1]}")
    for name, component in layout["components"].items():
        entry = masters[component["master"]]
        width, height = entry["size"]
        component["area"] = width * height
        component["kind"] = kind_of(component["master"], entry)
        component["spare"] = name.startswith(SPARE_PREFIX)
        if component["x"] is not None:
            if component["orient"] in SWAPPED:
                width, height = height, width
            x, y = component["x"] / dbu, component["y"] / dbu
            component["box"] = (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def group_centre(boxes):
    """Centre of the bounding box of a group's cells."""
    return centre((min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes)))


# Plan, recipe and netlist

def read_plan(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing plan file {path}")
    plan = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != PLAN_HEADER:
        raise Unreadable(f"{path}: first line is not the header '{' '.join(PLAN_HEADER)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if (len(fields) != 4 or not re.fullmatch(r"spare_g\d+", fields[0]) or fields[0] in plan
                or not re.fullmatch(r"-?\d+(\.\d+)?", fields[1]) or not re.fullmatch(r"-?\d+(\.\d+)?", fields[2])
                or not re.fullmatch(r"\d+", fields[3])):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        plan[fields[0]] = {"x": float(fields[1]), "y": float(fields[2]), "cells": int(fields[3])}
    if not plan:
        raise Unreadable(f"{path} lists no group")
    return plan


def read_recipe(words, ties, masters):
    recipe = collections.Counter()
    for word in words:
        match = re.fullmatch(r"([^:\s]+)(?::(\d+))?", word)
        if not match or match.group(2) == "0":
            raise Unreadable(f"unparsed recipe word '{word}'")
        recipe[match.group(1)] += int(match.group(2) or 1)
    for master in list(recipe) + ties:
        if master not in masters:
            raise Unreadable(f"spare master {master} is in no LEF")
    for master in ties:
        outputs = [pin for pin, direction in signal_pins(masters[master]).items() if direction == "OUTPUT"]
        if len(outputs) != 1 or len(signal_pins(masters[master])) != 1:
            raise Unreadable(f"tie master {master} has not exactly one signal pin, an output")
    return recipe


def read_netlist(path, design, wanted=()):
    """Master and connections of every spare instance of the design's module, and of the instances
    named in wanted, by plain names."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing netlist {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"{path} has no module {design}")
    cells = {}
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign",
                                                      "supply0", "supply1", "tri"):
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed statement '{' '.join(statement.split())[:80]}'")
        master, name, body = match.groups()
        if not plain(name).startswith(SPARE_PREFIX) and plain(name) not in wanted:
            continue
        pins = {}
        rest = body
        for connection in re.finditer(CONNECTION, body):
            pins[plain(connection.group(1).strip())] = plain(connection.group(2).strip())
            rest = rest.replace(connection.group(0), "", 1)
        if rest.strip():
            raise Unreadable(f"{path}: unparsed connections of {plain(name)}: '{rest.strip()[:60]}'")
        cells[plain(name)] = {"master": master, "pins": pins}
    return cells


def read_patch(path):
    """Rows of a metal-only patch table by instance and pin."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing patch table {path}")
    with open(path) as file:
        lines = file.read().splitlines()
    patch = {}
    header = False
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            if fields != PATCH_HEADER:
                raise Unreadable(f"{path}:{number}: first line after the comments is not the header "
                                 f"'{' '.join(PATCH_HEADER)}'")
            header = True
            continue
        if (len(fields) != 4 or not all(re.fullmatch(r"[^\s#]\S*", field) for field in fields[:3])
                or not fields[3].strip()):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        instance, pin, net, function = fields
        if pin in patch.get(instance, {}):
            raise Unreadable(f"{path}:{number}: pin {instance}/{pin} given a second time, first on line "
                             f"{patch[instance][pin]['line']}")
        patch.setdefault(instance, {})[pin] = {"line": number, "net": net, "function": function.strip()}
    if not header:
        raise Unreadable(f"{path} has no header line '{' '.join(PATCH_HEADER)}'")
    if not patch:
        raise Unreadable(f"{path} has no row")
    return patch


# Checks. Each adds its failure lines to failures[kind], so that a kind can be cut short.

def find_groups(components, failures):
    """Placed spare cells by group, from their names."""
    groups = collections.defaultdict(list)
    for name, component in components.items():
        if not component["spare"]:
            continue
        match = SPARE_NAME.match(name)
        if not match:
            failures["name"].append(f"spare cell {name} is not named spare_gNNN_<cell>_<k>")
            continue
        base = MASTER_SUFFIX.sub("", component["master"]).lower()
        if match.group(2) != base:
            failures["name"].append(f"spare cell {name} is named for {match.group(2)} but is a "
                                    f"{component['master']}")
        if component["x"] is None:
            failures["placed"].append(f"spare cell {name} is not placed")
            continue
        groups[match.group(1)].append(name)
    return groups


def check_contents(components, groups, plan, expected, ties, failures):
    """Groups of the plan against those of the DEF, and each group's cells against the recipe."""
    for group in plan:
        if group not in groups:
            failures["group"].append(f"group {group} of the plan is missing from the DEF "
                                     f"(none of its {plan[group]['cells']} cells)")
    for group, names in sorted(groups.items()):
        if group not in plan:
            failures["unplanned"].append(f"{len(names)} spare cells of group {group} are not in the plan's "
                                         f"groups: {listed(sorted(names))}")
            continue
        held = collections.Counter(components[name]["master"] for name in names)
        missing = [f"{expected[master] - held[master]} of {expected[master]} {master}"
                   + (" (tie)" if master in ties else "")
                   for master in expected if held[master] < expected[master]]
        extra = [f"{held[master]} {master} where the recipe has {expected[master]}" if expected[master]
                 else f"{held[master]} {master}, which is not in the recipe"
                 for master in sorted(held) if held[master] > expected[master]]
        if missing:
            failures["group"].append(f"group {group} is missing {', '.join(missing)}")
        if extra:
            failures["count"].append(f"group {group} holds {', '.join(extra)}")
        if plan[group]["cells"] != len(names) and not missing and not extra:
            failures["count"].append(f"group {group} holds {len(names)} cells, the plan {plan[group]['cells']}")
    total = sum(expected.values())
    for group, row in plan.items():
        if row["cells"] != total:
            failures["count"].append(f"plan gives group {group} {row['cells']} cells, the recipe with its "
                                     f"ties {total}")


def spare_pin_nets(layout, failures):
    """Net of every spare pin on a net."""
    pin_net = {}
    for net, pairs in layout["nets"].items():
        for pair in pairs:
            if pair[0] != "PIN" and pair[0] not in layout["components"]:
                failures["net"].append(f"net {net} connects {pair[0]}, which is not a component")
            if pair[0].startswith(SPARE_PREFIX):
                if pair in pin_net and pin_net[pair] != net:
                    failures["net"].append(f"spare pin {pair[0]}/{pair[1]} is on nets {pin_net[pair]} and {net}")
                pin_net[pair] = net
    return pin_net


def listed(names):
    """The first three names, and '...' if there are more."""
    return ", ".join(names[:3]) + (" ..." if len(names) > 3 else "")


def described(pair):
    return f"port {pair[1]}" if pair[0] == "PIN" else f"{pair[0]}/{pair[1]}"


def check_connections(layout, masters, groups, pin_net, ties, patch, failures):
    """Each tie net reaches only its own group's spare inputs, each spare input is on its group's tie
    (SETN on the high one, the rest on the low one), and no spare output loads anything. Spares that
    the patch table uses are checked against their rows instead."""
    components = layout["components"]
    nets = layout["nets"]
    spare = "spare" if patch is None else "unused spare"
    for group, names in sorted(groups.items()):
        tie_pins = {}
        for polarity, master in zip(("low", "high"), ties):
            output = next(iter(signal_pins(masters[master])))
            cells = [name for name in names if components[name]["master"] == master]
            tie_pins[polarity] = {(name, output) for name in cells}
            for name in cells:
                net = pin_net.get((name, output))
                if net is None:
                    failures["tie"].append(f"tie {name}/{output} of group {group} drives no net")
                    continue
                for pair in nets[net]:
                    if pair == (name, output):
                        continue
                    own = (pair[0] in names and components[pair[0]]["master"] not in ties
                           and signal_pins(masters[components[pair[0]]["master"]]).get(pair[1]) == "INPUT")
                    if not own:
                        failures["tie"].append(f"tie net {net} of group {group} reaches {described(pair)}")
        for name in sorted(names):
            master = components[name]["master"]
            if master in ties:
                continue
            if patch and name in patch:
                check_used(layout, masters, name, group, patch[name], tie_pins, pin_net, failures)
                continue
            for pin, direction in sorted(signal_pins(masters[master]).items()):
                net = pin_net.get((name, pin))
                if direction == "INPUT":
                    polarity = "high" if pin == HIGH_PIN else "low"
                    if net is None:
                        failures["untied"].append(f"{spare} input {name}/{pin} is untied: on no net")
                    elif not tie_pins[polarity] & set(nets[net]):
                        failures["untied"].append(f"{spare} input {name}/{pin} is untied: on net {net}, not on "
                                                  f"the {polarity} tie of group {group}")
                elif net is not None:
                    loads = [described(pair) for pair in nets[net] if pair != (name, pin)]
                    if loads:
                        failures["output"].append(f"{spare} output {name}/{pin} loads {listed(loads)} (net {net})")


def check_used(layout, masters, name, group, rows, tie_pins, pin_net, failures):
    """A used spare in the DEF: no open input, the inputs that its rows leave out still on the
    group's tie, and its output loaded."""
    nets = layout["nets"]
    master = layout["components"][name]["master"]
    for pin, direction in sorted(signal_pins(masters[master]).items()):
        net = pin_net.get((name, pin))
        others = [pair for pair in nets[net] if pair != (name, pin)] if net is not None else []
        if direction == "INPUT":
            polarity = "high" if pin == HIGH_PIN else "low"
            if not others:
                failures["open"].append(f"used spare input {name}/{pin} is open: "
                                        + (f"alone on net {net}" if net is not None else "on no net"))
            elif pin not in rows and not tie_pins[polarity] & set(others):
                failures["untied"].append(f"used spare input {name}/{pin} is not in the patch table and not on "
                                          f"the {polarity} tie of group {group}: on net {net}")
        elif not others:
            failures["unloaded"].append(f"used spare output {name}/{pin} drives nothing"
                                        + (f" (net {net})" if net is not None else ""))


def check_patch(layout, masters, patch, netlist, failures):
    """Every row of the patch table: its instance and pin exist and the pin is on the row's net, in
    the DEF and in the netlist; no input of a used spare is open in the netlist."""
    components = layout["components"]
    by_plain = {plain(name): name for name in components}
    pin_net = {}
    for net, pairs in layout["nets"].items():
        for pair in pairs:
            if plain(pair[0]) in patch:
                pin_net[(plain(pair[0]), pair[1])] = plain(net)
    for instance, rows in sorted(patch.items()):
        first = min(row["line"] for row in rows.values())
        name = by_plain.get(instance)
        if name is None:
            failures["patch"].append(f"instance {instance} of the patch table (line {first}) is missing from "
                                     f"the DEF")
            continue
        cell = netlist.get(instance) if netlist is not None else None
        if netlist is not None and cell is None:
            failures["patch"].append(f"instance {instance} of the patch table (line {first}) is missing from "
                                     f"the netlist")
        component = components[name]
        pins = signal_pins(masters[component["master"]])
        role = "used spare" if component["spare"] else "base cell"
        for pin, row in sorted(rows.items()):
            if pin not in pins:
                failures["patch"].append(f"pin {instance}/{pin} of the patch table (line {row['line']}) is not a "
                                         f"signal pin of {component['master']}")
                continue
            may_open = component["spare"] and pins[pin] == "INPUT"
            def_net = pin_net.get((instance, pin), "")
            if def_net != row["net"] and (def_net or not may_open):
                failures["patched"].append(f"{role} pin {instance}/{pin} is on net {def_net or 'none'} in the DEF, "
                                           f"the patch table (line {row['line']}) gives {row['net']}")
            netlist_net = cell["pins"].get(pin, "") if cell else row["net"]
            if netlist_net != row["net"] and (netlist_net or not may_open):
                failures["patched"].append(f"{role} pin {instance}/{pin} is on net {netlist_net or 'none'} in the "
                                           f"netlist, the patch table (line {row['line']}) gives {row['net']}")
        if component["spare"] and cell:
            for pin, direction in sorted(pins.items()):
                if direction == "INPUT" and not cell["pins"].get(pin):
                    failures["open"].append(f"used spare input {instance}/{pin} is open in the netlist")


def check_netlist(components, masters, pin_net, netlist, failures):
    """Spare instances, their masters and the nets on their signal pins, netlist against DEF."""
    in_def = {name for name in components if components[name]["spare"]}
    in_netlist = {name for name in netlist if name.startswith(SPARE_PREFIX)}
    for names, there, not_there in ((in_netlist - in_def, "the netlist", "the DEF"),
                                    (in_def - in_netlist, "the DEF", "the netlist")):
        by_group = collections.defaultdict(list)
        for name in sorted(names):
            by_group[re.match(r"spare_g\d*", name).group(0)].append(name)
        for group, names in sorted(by_group.items()):
            failures["netlist"].append(f"{len(names)} spare instances of {group} are in {there}, not in "
                                       f"{not_there}: {listed(names)}")
    for name in sorted(in_def & in_netlist):
        master = components[name]["master"]
        if netlist[name]["master"] != master:
            failures["netlist"].append(f"spare instance {name} is a {netlist[name]['master']} in the netlist, "
                                       f"a {master} in the DEF")
            continue
        for pin in sorted(signal_pins(masters[master])):
            def_net = plain(pin_net.get((name, pin)) or "")
            netlist_net = netlist[name]["pins"].get(pin, "")
            if def_net != netlist_net:
                failures["netlist"].append(f"netlist and DEF disagree on {name}/{pin}: net {netlist_net or 'none'} "
                                           f"in the netlist, {def_net or 'none'} in the DEF")


def read_placed(path):
    """Master and lower-left corner of every spare cell as detailed placement left it."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing spare cell list {path}")
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t") != PLACED_HEADER:
        raise Unreadable(f"{path}: first line is not the header '{' '.join(PLACED_HEADER)}'")
    placed = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if (len(fields) != 4 or not fields[0].startswith(SPARE_PREFIX) or fields[0] in placed
                or not all(re.fullmatch(r"-?\d+(\.\d+)?", field) for field in fields[2:])):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        placed[fields[0]] = {"master": fields[1], "x": float(fields[2]), "y": float(fields[3])}
    return placed


def check_moved(components, placed, failures):
    """Each spare cell against its master and place after detailed placement."""
    for name, cell in sorted(placed.items()):
        component = components.get(name)
        if component is None or "box" not in component:
            continue
        if component["master"] != cell["master"]:
            failures["changed"].append(f"spare cell {name} is a {component['master']}, placed as a {cell['master']}")
        x, y = component["box"][:2]
        if abs(x - cell["x"]) > MOVE_TOLERANCE or abs(y - cell["y"]) > MOVE_TOLERANCE:
            failures["moved"].append(f"spare cell {name} moved after placement: at ({x:.4f}, {y:.4f}) um, "
                                     f"placed at ({cell['x']:.4f}, {cell['y']:.4f})")
    for name in sorted(set(components) - set(placed)):
        if components[name]["spare"]:
            failures["changed"].append(f"spare cell {name} was not there after detailed placement")


def measure(components, groups, distance, failures):
    """Group centres, the logic cell furthest from its nearest group, spare and logic areas. A spare
    that the patch uses counts as logic."""
    centres = {group: group_centre([components[name]["box"] for name in names])
               for group, names in groups.items()}
    logic = [(name, component) for name, component in components.items()
             if component["kind"] == "logic" and (component.get("used") or not component["spare"])]
    unplaced = [name for name, component in logic if component["x"] is None]
    if unplaced:
        failures["distance"].append(f"{len(unplaced)} logic cells are not placed, the first {unplaced[0]}")
    worst = None  # (distance, cell, group)
    beyond = 0
    for name, component in logic:
        if component["x"] is None or not centres:
            continue
        x, y = centre(component["box"])
        nearest, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
        if nearest > distance:
            beyond += 1
        if worst is None or nearest > worst[0]:
            worst = (nearest, name, group)
    if not logic:
        failures["distance"].append("no logic cell in the DEF")
    elif not centres:
        failures["distance"].append(f"no spare group in the DEF, so no logic cell has one within {distance:g} um")
    elif beyond:
        failures["distance"].append(f"{beyond} logic cells lie over {distance:g} um from every spare group, the "
                                    f"furthest {worst[1]} at {worst[0]:.2f} um (nearest group {worst[2]})")
    spare_cells = [component for component in components.values()
                   if component["spare"] and not component.get("used")]
    return {
        "masters": collections.Counter(component["master"] for component in spare_cells),
        "groups": {group: (centres[group], len(groups[group])) for group in sorted(groups)},
        "worst": worst,
        "logic_cells": len(logic),
        "spare_area": sum(component["area"] for component in spare_cells),
        "logic_area": sum(component["area"] for _, component in logic),
    }


def spans(layout, patch, pin_net):
    """For each used spare, the furthest placed cell on the nets of its patched pins: Manhattan
    distance between cell centres in um, the net and the cell. Ports and partitions are left out."""
    components = layout["components"]
    found = {}
    for name in patch:
        component = components.get(name)
        if component is None or not component["spare"] or "box" not in component:
            continue
        x, y = centre(component["box"])
        furthest = None
        for pin in sorted(patch[name]):
            net = pin_net.get((name, pin))
            for pair in layout["nets"].get(net, []):
                other = components.get(pair[0])
                if pair[0] == name or other is None or "box" not in other or other["kind"] == "macro":
                    continue
                ox, oy = centre(other["box"])
                reach = abs(x - ox) + abs(y - oy)
                if furthest is None or reach > furthest[0]:
                    furthest = (reach, plain(net), plain(pair[0]))
        found[name] = furthest
    return found


def patch_figures(layout, masters, groups, patch, pin_net, ties):
    """Spares used and left by group, and the base cell pins that the patch moves."""
    components = layout["components"]
    by_plain = {plain(name): name for name in components}
    reach = spans(layout, patch, pin_net)
    used = []
    moved = []
    for instance, rows in sorted(patch.items()):
        if instance not in by_plain:
            continue
        master = components[by_plain[instance]]["master"]
        if not components[by_plain[instance]]["spare"]:
            moved += [[instance, master, pin, row["net"], row["function"]] for pin, row in sorted(rows.items())]
            continue
        pins = signal_pins(masters[master])
        outputs = [row["function"] for pin, row in sorted(rows.items()) if pins.get(pin) == "OUTPUT"]
        function = "; ".join(outputs) or rows[min(rows, key=lambda pin: rows[pin]["line"])]["function"]
        match = SPARE_NAME.match(instance)
        used.append({"group": match.group(1) if match else "-", "instance": instance, "master": master,
                     "function": function, "reach": reach.get(instance),
                     "nets": " ".join(f"{pin}={rows[pin]['net']}" for pin in sorted(rows))})
    left = {}
    for group, names in sorted(groups.items()):
        left[group] = (sum(name in patch for name in names),
                       collections.Counter(MASTER_SUFFIX.sub("", components[name]["master"]) for name in names
                                           if name not in patch and components[name]["master"] not in ties))
    return {"used": sorted(used, key=lambda row: (row["group"], row["instance"])), "moved": moved, "left": left}


def check(layout, masters, plan, placed, recipe, ties, distance, netlist, patch=None):
    """Figures for the report, and the failure lines by kind."""
    failures = collections.defaultdict(list)
    components = layout["components"]
    if patch is not None:
        for name, component in components.items():
            component["used"] = component["spare"] and plain(name) in patch
    groups = find_groups(components, failures)
    check_contents(components, groups, plan, recipe + collections.Counter(ties), ties, failures)
    if placed is not None:
        check_moved(components, placed, failures)
    pin_net = spare_pin_nets(layout, failures)
    check_connections(layout, masters, groups, pin_net, ties, patch, failures)
    if patch is not None:
        check_patch(layout, masters, patch, netlist, failures)
    if netlist is not None:
        check_netlist(components, masters, pin_net, netlist, failures)
    figures = measure(components, groups, distance, failures)
    if patch is not None:
        figures["patch"] = patch_figures(layout, masters, groups, patch, pin_net, ties)
    return figures, failures


# Report

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def patch_lines(args, patch):
    used = patch["used"]
    left = sum(sum(masters.values()) for _, masters in patch["left"].values())
    lines = [f"Patch table {shown(args.patch)}: {len(used)} spares used in "
             f"{len({row['group'] for row in used})} groups, {len(patch['moved'])} base cell inputs moved, "
             f"{left} spares left besides the ties. The used spares count as logic above, not as spares. Reach "
             f"is the Manhattan distance from a used spare's centre to the furthest cell centre on the nets "
             f"of its patched pins, in um, ports and partitions left out.", ""]
    if used:
        lines += ["Spares used:", ""]
        lines += table(["group", "instance", "master", "function", "reach", "furthest cell (net)", "nets"],
                       [[row["group"], row["instance"], row["master"], row["function"],
                         f"{row['reach'][0]:.2f}" if row["reach"] else "-",
                         f"{row['reach'][2]} ({row['reach'][1]})" if row["reach"] else "-", row["nets"]]
                        for row in used])
    if patch["moved"]:
        lines += ["Base cell inputs moved:", ""]
        lines += table(["instance", "master", "pin", "net", "function"], patch["moved"])
    lines += ["Spares left in each group, ties left out:", ""]
    rows = []
    for group, (count, masters) in patch["left"].items():
        held = [f"{master}:{cells}" if cells > 1 else master for master, cells in sorted(masters.items())]
        rows.append([group, count, sum(masters.values()), " ".join(held)])
    lines += table(["group", "used", "left", "left by master"], rows)
    return lines


def report_lines(args, inputs, figures, failed, plan):
    first = f".. generated by scripts/spare_report.py from {', '.join(inputs)}"
    if args.label:
        first += f" ({args.label})"
    title = f"Spare cells of {args.level}"
    lines = [first, "", title, "=" * len(title), "",
             f"Recipe of a group besides its tie cells {args.ties[0]} and {args.ties[1]}: "
             f"{' '.join(args.recipe)}. The distance runs from the centre of each placed logic cell (LEF class "
             f"CORE, no spare, decap, filler or tap cell; macros and partitions left out) to the nearest group "
             f"centre, the centre of the bounding box of the group's cells, in um.", ""]
    if figures:
        worst = figures["worst"]
        share = 100 * figures["spare_area"] / figures["logic_area"] if figures["logic_area"] else 0.0
        lines += table(["level", "groups", "planned", "spare cells", "spare um2", "logic cells", "logic um2",
                        "spare %", "furthest logic cell", "distance", "limit"],
                       [[args.level, len(figures["groups"]), len(plan), sum(figures["masters"].values()),
                         f"{figures['spare_area']:.2f}", figures["logic_cells"], f"{figures['logic_area']:.2f}",
                         f"{share:.2f}", worst[1] if worst else "-", f"{worst[0]:.2f}" if worst else "-",
                         f"{args.distance:g}"]])
        if figures["masters"]:
            lines += ["Spare cells by master:", ""]
            lines += table(["master", "cells"], [list(item) for item in sorted(figures["masters"].items())])
        if figures["groups"]:
            lines += ["Groups: centre in this layout, cells, and the centre that detailed placement left:", ""]
            rows = []
            for group, ((x, y), cells) in figures["groups"].items():
                planned = plan.get(group)
                rows.append([group, f"{x:.3f}", f"{y:.3f}", cells,
                             f"{planned['x']:.3f} {planned['y']:.3f}" if planned else "not planned"])
            lines += table(["group", "x um", "y um", "cells", "placed centre"], rows)
        if "patch" in figures:
            lines += patch_lines(args, figures["patch"])
    lines += ["Checks:", ""]
    lines += [f"- ``{line}``" for line in failed] or ["- every check passed"]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, help="level name, the DEF's design")
    parser.add_argument("--design", help="the DEF's design and the netlist's module, when they are not the "
                        "level's name, e.g. of a derivative top")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--netlist", help="structural Verilog of the level, compared on the spare cells")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--groups", required=True, help="group list that detailed placement writes (spare_groups.tsv)")
    parser.add_argument("--cells", help="spare cells as detailed placement left them (spare_cells.tsv)")
    parser.add_argument("--recipe", nargs="+", required=True, metavar="MASTER[:COUNT]",
                        help="cells of a group besides its ties")
    parser.add_argument("--ties", nargs=2, required=True, metavar=("TIELO", "TIEHI"), help="tie masters")
    parser.add_argument("--distance", type=float, required=True, help="largest logic-to-group distance, um")
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    parser.add_argument("--patch", help="metal-only patch table (instance, pin, net, function); the spares "
                        "that it names are used")
    parser.add_argument("--label", default="", help="said on the report's first line, e.g. which build")
    args = parser.parse_args()

    inputs = [shown(path) for path in [args.def_path] + ([args.netlist] if args.netlist else [])
              + [args.groups] + ([args.cells] if args.cells else []) + ([args.patch] if args.patch else [])
              + args.lef]
    figures = None
    plan = {}
    failed = []
    try:
        masters = read_lefs(args.lef)
        recipe = read_recipe(args.recipe, args.ties, masters)
        plan = read_plan(args.groups)
        design = args.design or args.level
        layout = read_def(args.def_path)
        if layout["design"] != design:
            raise Unreadable(f"{args.def_path} holds {layout['design']}, not {design}")
        place(layout, masters, args.def_path)
        patch = read_patch(args.patch) if args.patch else None
        netlist = read_netlist(args.netlist, design, patch or ()) if args.netlist else None
        placed = read_placed(args.cells) if args.cells else None
        figures, failures = check(layout, masters, plan, placed, recipe, args.ties, args.distance, netlist, patch)
        for kind, lines in failures.items():
            failed += lines[:LISTED]
            if len(lines) > LISTED:
                failed.append(f"{len(lines) - LISTED} more failures like the last one, not listed")
    except (Unreadable, OSError, UnicodeDecodeError, ValueError) as error:
        failed.append(f"input not read: {error}")
    failed = [f"SPARE FAILED: {args.level}: {line}" for line in failed]

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as file:
        file.write("\n".join(report_lines(args, inputs, figures, failed, plan)))
    for line in failed:
        print(line)
    print(f"spare report: wrote {shown(args.report)}")
    if failed:
        return 1
    print("spare report: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
