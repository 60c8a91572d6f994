#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.001
QUIET_TOGGLES = 1e4
UNITS = ["u_ahb", "u_cdc", "u_reader", "u_frame_table", "u_tracker", "u_estimator", "u_canceller",
         "u_updater", "u_taps", "u_queue", "u_writer", "u_mapper"]
TAP_MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
QUEUE_MACRO = "RM_IHPSG13_1P_2048x64_c2_bm_bist"


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(path):
    with open(need(path)) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while True:
            if position >= len(tokens):
                raise Failure(f"{path}: unterminated group {kind}")
            name = tokens[position]
            position += 1
            if name == "}":
                return node
            if name == ";":
                continue
            following = tokens[position]
            if following == ":":
                # the kit's RAM libraries leave out some ';', and a simple attribute has one value
                word = tokens[position + 1]
                if word in ("{", "}", ";", "(", ")", ":"):
                    raise Failure(f"{path}: attribute {name} has no value")
                node["attrs"][name] = value(word)
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif following == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] == ":":
                        arguments[-1] += ":" + tokens[position + 1]
                        position += 1
                    elif tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, arguments))
                else:
                    node["groups"].append({"kind": name, "args": arguments, "attrs": {}, "groups": []})
            else:
                raise Failure(f"{path}: cannot read '{name} {following}'")

    if tokens[:2] != ["library", "("] or tokens[3:5] != [")", "{"]:
        raise Failure(f"{path}: not a Liberty library")
    position = 5
    try:
        library = group("library", [value(tokens[2])])
    except IndexError:
        raise Failure(f"{path}: the library ends early")
    if position != len(tokens):
        raise Failure(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


class Table:
    def __init__(self, node, templates, path):
        self.variables = []
        self.indices = []
        template = templates.get(node["args"][0] if node["args"] else "scalar", {})
        values_node = [child for child in node["groups"] if child["kind"] == "values"]
        if not values_node:
            raise Failure(f"{path}: a power table without values")
        rows = [numbers(row) for row in values_node[0]["args"]]
        for number in (1, 2):
            variable = template.get(f"variable_{number}")
            if variable is None:
                break
            own = [child for child in node["groups"] if child["kind"] == f"index_{number}"]
            index = numbers(own[0]["args"][0]) if own else template[f"index_{number}"]
            self.variables.append(variable)
            self.indices.append(index)
        if len(self.variables) == 0:
            self.values = rows[0][0]
        elif len(self.variables) == 1:
            self.values = [value for row in rows for value in row]
        else:
            self.values = rows

    def lookup(self, slew):
        if not self.variables:
            return self.values
        if self.variables != ["input_transition_time"]:
            raise Failure(f"a power table on {', '.join(self.variables)} needs a load")
        return interpolate(self.indices[0], self.values, slew)


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and point > index[upper]:
        upper += 1
    low, high = index[upper - 1], index[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.clock_pins = set()
        self.power = defaultdict(list)
        self.sequential = False
        self.clock_gate = False
        self.macro = False


def bus_bits(name, types, bus_type):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if match:
        first, last = int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
    if bus_type is not None:
        first, last = types[bus_type]
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    return [name]


def read_liberty(paths):
    cells = {}
    for path in paths:
        library = liberty_groups(path)
        templates = {}
        types = {}
        for node in library["groups"]:
            if node["kind"] in ("power_lut_template", "lu_table_template"):
                entry = dict(node["attrs"])
                for child in node["groups"]:
                    if child["kind"].startswith("index_"):
                        entry[child["kind"]] = numbers(child["args"][0])
                templates[node["args"][0]] = entry
            elif node["kind"] == "type":
                types[node["args"][0]] = (int(node["attrs"]["bit_from"]), int(node["attrs"]["bit_to"]))
        for node in library["groups"]:
            if node["kind"] != "cell":
                continue
            cell = Cell(node["args"][0])
            cells[cell.name] = cell
            cell.clock_gate = "clock_gating_integrated_cell" in node["attrs"]
            for child in node["groups"]:
                if child["kind"] in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    cell.sequential = True
                if child["kind"] in ("memory", "bus"):
                    cell.macro = True
            if cell.clock_gate:
                cell.sequential = False

            def add_pin(pin_node, bits, inherited):
                attrs = dict(inherited)
                attrs.update(pin_node["attrs"])
                for bit in bits:
                    if "direction" in attrs:
                        cell.direction[bit] = attrs["direction"]
                    if attrs.get("clock") == "true":
                        cell.clock_pins.add(bit)
                for power_node in pin_node["groups"]:
                    if power_node["kind"] != "internal_power" or "related_pin" in power_node["attrs"]:
                        continue
                    tables = {}
                    for table in power_node["groups"]:
                        if table["kind"] in ("rise_power", "fall_power", "power"):
                            tables[table["kind"]] = Table(table, templates, path)
                    if "power" in tables:
                        tables = {"rise_power": tables["power"], "fall_power": tables["power"]}
                    entry = (power_node["attrs"].get("when"), tables.get("rise_power"), tables.get("fall_power"))
                    for bit in bits:
                        cell.power[bit].append(entry)

            for child in node["groups"]:
                if child["kind"] == "pin":
                    for name in child["args"]:
                        add_pin(child, bus_bits(name, types, None), {})
                elif child["kind"] == "bus":
                    bus_attrs = {key: child["attrs"][key] for key in ("direction", "clock") if key in child["attrs"]}
                    for bit in bus_bits(child["args"][0], types, child["attrs"].get("bus_type")):
                        cell.direction.setdefault(bit, bus_attrs.get("direction"))
                    for pin_node in child["groups"]:
                        if pin_node["kind"] == "pin":
                            for name in pin_node["args"]:
                                add_pin(pin_node, bus_bits(name, types, None), bus_attrs)
    return cells


# boolean 'when' conditions, each pin an independent probability as OpenSTA takes it

WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!'&*|+^()01])")


def when_probability(text, duty):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read the condition '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    place = 0

    def peek():
        return tokens[place] if place < len(tokens) else None

    def primary():
        nonlocal place
        token = peek()
        if token is None:
            raise Failure(f"condition '{text}' ends early")
        place += 1
        if token == "!":
            result = 1.0 - primary()
        elif token == "(":
            result = disjunction()
            if peek() != ")":
                raise Failure(f"condition '{text}' has an open bracket")
            place += 1
        elif token in ("0", "1"):
            result = float(token)
        elif re.match(r"[A-Za-z_]", token):
            result = duty(token)
        else:
            raise Failure(f"condition '{text}' has '{token}' out of place")
        while peek() == "'":
            place += 1
            result = 1.0 - result
        return result

    def conjunction():
        nonlocal place
        result = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                place += 1
            result *= primary()
        return result

    def exclusive():
        nonlocal place
        result = conjunction()
        while peek() == "^":
            place += 1
            other = conjunction()
            result = result * (1.0 - other) + other * (1.0 - result)
        return result

    def disjunction():
        nonlocal place
        result = exclusive()
        while peek() in ("|", "+"):
            place += 1
            other = exclusive()
            result = result + other - result * other
        return result

    result = disjunction()
    if place != len(tokens):
        raise Failure(f"condition '{text}' has extra text")
    return result


def pin_internal_watts(cell, pin, instance, activity, slew, detail=None):
    # OpenSTA's input pin power: the mean of rise and fall energy, times the
    # probability of the condition, times the pin's toggles a second
    toggles, _ = activity_of(activity, instance, pin)

    def duty(name):
        return activity_of(activity, instance, name)[1]

    total = 0.0
    for when, rise, fall in cell.power.get(pin, []):
        energies = [table.lookup(slew) if table else 0.0 for table in (rise, fall)]
        energy = sum(energies) / 2.0 * 1e-12
        probability = when_probability(when, duty) if when else 1.0
        watts = energy * probability * toggles
        if detail is not None:
            detail.append((pin, when or "", energies, probability, toggles, watts))
        total += watts
    return total


def activity_of(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise Failure(f"no activity for {key}")
    return activity[key]


# sign-off files

ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applying = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if applying or not line.strip():
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot read '{line}'")
            elif line.startswith("foreach ") and "::so::activity" not in line:
                applying = True
            else:
                raise Failure(f"{path}:{number}: cannot read '{line}'")
    if not applying:
        raise Failure(f"{path}: the activity is never applied (truncated?)")
    return activity


def read_instances(path):
    rows = {}
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    with open(need(path)) as handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            raise Failure(f"{path}:1: header is '{first}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: the parts do not add up to total_w")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def liberty_paths(power_tcl):
    with open(need(power_tcl)) as handle:
        text = handle.read()
    match = re.search(r"^set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]$", text, re.M)
    if not match:
        raise Failure(f"{power_tcl}: no 'set ::so::libs' line")
    return re.findall(r'"([^"]*)"', match.group(1))


def clock_sources(clocks_log):
    sources = []
    with open(need(clocks_log)) as handle:
        for line in handle:
            if line.startswith("CLOCK "):
                sources.append(line.split()[1])
    if not sources:
        raise Failure(f"{clocks_log}: no CLOCK lines")
    return sources


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self, path):
        with open(need(path)) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = VERILOG_TOKEN.findall(text)
        leftover = VERILOG_TOKEN.sub(" ", text)
        if leftover.strip():
            raise Failure(f"{path}: cannot read '{leftover.split()[0]}'")
        self.cells = {}
        self.pins = {}
        self.outputs = set()
        position = 0

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def expect(token):
            nonlocal position
            if tokens[position] != token:
                raise Failure(f"{path}: '{token}' expected, '{tokens[position]}' found")
            position += 1

        def bits():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                result = []
                while True:
                    result += bits()
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect("}")
                    return result
            if token == ")":
                return []
            position += 1
            if "'" in token:
                return [None]
            net = name(token)
            if tokens[position] == "[":
                net += "[" + tokens[position + 1] + "]"
                position += 2
                expect("]")
            return [net]

        try:
            expect("module")
            position += 1
            while tokens[position] != ";":
                position += 1
            position += 1
            while tokens[position] != "endmodule":
                keyword = tokens[position]
                if keyword in ("input", "output", "inout", "wire"):
                    position += 1
                    width = None
                    if tokens[position] == "[":
                        width = (int(tokens[position + 1]), int(tokens[position + 3]))
                        position += 5
                    while True:
                        signal = name(tokens[position])
                        position += 1
                        members = [signal]
                        if width:
                            step = 1 if width[1] >= width[0] else -1
                            members = [f"{signal}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                        if keyword == "output":
                            self.outputs.update(members)
                        elif keyword == "inout":
                            raise Failure(f"{path}: inout port {signal}")
                        if tokens[position] == ",":
                            position += 1
                            continue
                        expect(";")
                        break
                elif keyword == "assign":
                    raise Failure(f"{path}: an assign statement, which this reader does not join")
                else:
                    cell = tokens[position]
                    instance = name(tokens[position + 1])
                    position += 2
                    expect("(")
                    connections = {}
                    while tokens[position] != ")":
                        expect(".")
                        pin = tokens[position]
                        position += 1
                        expect("(")
                        connections[pin] = bits()
                        expect(")")
                        if tokens[position] == ",":
                            position += 1
                    expect(")")
                    expect(";")
                    if instance in self.cells:
                        raise Failure(f"{path}: instance {instance} twice")
                    self.cells[instance] = cell
                    self.pins[instance] = connections

        except IndexError:
            raise Failure(f"{path}: the netlist ends early")


def pin_bits(cell, pin, width):
    # a bus pin is connected most significant bit first
    if width == 1 and pin in cell.direction:
        return [pin]
    members = sorted((bit for bit in cell.direction if bit.startswith(pin + "[")),
                     key=lambda bit: -int(bit[len(pin) + 1:-1]))
    if len(members) != width:
        raise Failure(f"{cell.name}: pin {pin} has {len(members)} bits in Liberty, {width} in the netlist")
    return members


# graph and classes

def build_graph(netlist, cells):
    loads = defaultdict(list)
    outputs_of = defaultdict(list)
    for port in netlist.outputs:
        loads[port].append(("port", port))
    for instance, connections in netlist.pins.items():
        cell = cells.get(netlist.cells[instance])
        if cell is None:
            raise Failure(f"no Liberty cell {netlist.cells[instance]} for {instance}")
        for pin, nets in connections.items():
            for bit, net in zip(pin_bits(cell, pin, len(nets)), nets):
                if net is None:
                    continue
                direction = cell.direction.get(bit)
                if direction == "output":
                    outputs_of[instance].append(net)
                elif direction == "input":
                    loads[net].append((instance, bit))
                else:
                    raise Failure(f"{cell.name}.{bit} has direction {direction}")
    return loads, outputs_of


def unit_of(instance):
    head = instance.split(".", 1)[0]
    if "." not in instance and head.startswith("spare_"):
        return "spares"
    return head


def trace_clock(sources, netlist, cells, loads, outputs_of):
    role = {}
    gates = []
    queue = [(net, "tree") for net in sources]
    while queue:
        net, part = queue.pop()
        for instance, pin in loads.get(net, []):
            if instance == "port" or instance in role:
                continue
            cell = cells[netlist.cells[instance]]
            if cell.clock_gate:
                if pin in cell.clock_pins:
                    role[instance] = "gate"
                    gates.append(instance)
                continue
            if cell.sequential or cell.macro:
                continue
            role[instance] = part
            queue += [(output, part) for output in outputs_of[instance]]
    behind = [(net, "behind") for gate in gates for net in outputs_of[gate]]
    while behind:
        net, part = behind.pop()
        for instance, pin in loads.get(net, []):
            if instance == "port" or instance in role:
                continue
            cell = cells[netlist.cells[instance]]
            if cell.sequential or cell.macro or cell.clock_gate:
                continue
            role[instance] = part
            behind += [(output, part) for output in outputs_of[instance]]
    return role


def reach_units(loads, outputs_of, logic, endpoints):
    # Each cell's set of first-reached endpoints is kept as a bit mask, so that
    # a register reached over several paths counts once.
    bit = {instance: 1 << number for number, instance in enumerate(endpoints)}
    masks = {}
    to_ports = {}
    for start in logic:
        if start in masks:
            continue
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in masks:
                continue
            successors = [load for net in outputs_of[instance] for load, _ in loads.get(net, [])]
            if not expanded:
                stack.append((instance, True))
                for successor in successors:
                    if successor in logic and successor not in masks:
                        stack.append((successor, False))
                continue
            mask = 0
            port = False
            for successor in successors:
                if successor == "port":
                    port = True
                elif successor in logic:
                    if successor not in masks:
                        raise Failure(f"a combinational loop through {successor}")
                    mask |= masks[successor]
                    port = port or to_ports[successor]
                elif successor in bit:
                    mask |= bit[successor]
            masks[instance] = mask
            to_ports[instance] = port
    unit_masks = defaultdict(int)
    for instance, value in bit.items():
        unit_masks[unit_of(instance)] |= value
    owner = {}
    for instance in logic:
        mask = masks[instance]
        if mask:
            counts = {unit: (mask & value).bit_count() for unit, value in unit_masks.items()}
            owner[instance] = max(sorted(counts), key=lambda unit: counts[unit])
        else:
            owner[instance] = "ports" if to_ports[instance] else "unloaded"
    return owner


# breakdown

def breakdown(arguments):
    power_dir = arguments.power
    instances = read_instances(os.path.join(power_dir, "instances.tsv"))
    report_path = arguments.report or os.path.join(os.path.dirname(os.path.abspath(power_dir)), "report.json")
    with open(need(report_path)) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        raise Failure(f"{report_path}: no figure power_mw")
    signoff_mw = figures["power_mw"]
    activity = read_activity(arguments.activity)
    cells = read_liberty(liberty_paths(os.path.join(power_dir, "power.tcl")))
    netlist = Netlist(arguments.netlist)
    missing = [instance for instance in netlist.cells if instance not in instances]
    if missing:
        raise Failure(f"{len(missing)} netlist instances are not in instances.tsv, {missing[0]} first")
    # the final netlist leaves out fill and the other cells without signal pins
    physical = {}
    for instance, (cell_name, *_) in instances.items():
        if instance in netlist.cells:
            continue
        cell = cells.get(cell_name)
        if cell is None or any(direction == "output" for direction in cell.direction.values()):
            raise Failure(f"{instance} ({cell_name}) of instances.tsv is not in the netlist")
        physical[instance] = cell_name
    loads, outputs_of = build_graph(netlist, cells)
    role = trace_clock(clock_sources(os.path.join(power_dir, "clocks.log")), netlist, cells, loads, outputs_of)

    rows = defaultdict(float)
    members = defaultdict(int)

    def add(label, watts, count=1):
        rows[label] += watts
        members[label] += count

    notes = []
    details = []
    leakage = 0.0
    registers = []
    quiet_ratios = []
    endpoints = []
    logic = set()
    special = {}
    for instance, cell_name in netlist.cells.items():
        cell = cells[cell_name]
        _, internal, switching, leak = instances[instance]
        leakage += leak
        dynamic = internal + switching
        if cell.macro:
            endpoints.append(instance)
            if cell_name == TAP_MACRO:
                share = {"A": 0.0, "B": 0.0}
                detail = []
                for pin in cell.power:
                    side = pin.split("_", 1)[0]
                    if side not in share:
                        raise Failure(f"{cell_name}.{pin} belongs to neither port")
                    share[side] += pin_internal_watts(cell, pin, instance, activity, arguments.clock_slew, detail)
                model = share["A"] + share["B"]
                if model <= 0.0:
                    raise Failure(f"{instance}: no internal energy on either port")
                notes.append(f"{instance}: Liberty model {model * 1e3:.4f} mW, sign-off internal {internal * 1e3:.4f} mW")
                details.append((instance, detail))
                for side in ("A", "B"):
                    add(f"tap macro {instance.split('.')[1]} port {side}", dynamic * share[side] / model)
            elif cell_name == QUEUE_MACRO:
                add("queue macros", dynamic)
            else:
                add("other macros", dynamic)
        elif cell.sequential:
            registers.append(instance)
            endpoints.append(instance)
            clock_watts = sum(pin_internal_watts(cell, pin, instance, activity, arguments.clock_slew)
                              for pin in cell.clock_pins)
            quiet = all(activity.get(f"{instance}.{pin}", (0.0, 0.0))[0] < QUIET_TOGGLES
                        for pin in cell.direction if pin not in cell.clock_pins)
            if quiet and clock_watts > 0.0 and internal > 0.0:
                quiet_ratios.append(clock_watts / internal)
            add("register clock pins", clock_watts)
            add("register data", dynamic - clock_watts)
        elif instance in role:
            add("clock ports to gates" if role[instance] == "tree" else "clock gates to sinks", dynamic)
            if role[instance] == "gate":
                endpoints.append(instance)
        elif not any(direction == "output" for direction in cell.direction.values()):
            add("filler, decap and antenna", dynamic)
        elif "tie" in cell_name:
            add("tie cells", dynamic)
        elif re.match(r"hold\d+$", instance) or "dlygate" in cell_name:
            special[instance] = "hold buffers"
        elif re.match(r"(input|output)\d+$", instance):
            special[instance] = "port buffers"
        elif instance.startswith("control_tree_"):
            special[instance] = "control trees (reset, scan enable)"
        else:
            logic.add(instance)
    for instance in physical:
        _, internal, switching, leak = instances[instance]
        leakage += leak
        add("filler, decap and antenna", internal + switching)
    for instance, label in special.items():
        _, internal, switching, _ = instances[instance]
        add(label, internal + switching)

    clock_cells = {instance for instance in role if role[instance] != "gate"}
    owner = reach_units(loads, outputs_of, logic | set(special), endpoints + sorted(clock_cells))
    for instance in logic:
        _, internal, switching, _ = instances[instance]
        add(f"logic {owner[instance]}", internal + switching)
    rows["leakage (every cell)"] = leakage
    members["leakage (every cell)"] = len(netlist.cells) + len(physical)

    # On a register whose other pins are still (reset aside), the clock pin is nearly
    # all of its internal power, which tests the clock pin model and its slew.
    if quiet_ratios:
        quiet_ratios.sort()
        notes.append(f"clock pin model over sign-off internal power of the {len(quiet_ratios)} registers with still "
                     f"data pins: median {quiet_ratios[len(quiet_ratios) // 2]:.3f}, "
                     f"tenth to ninetieth percentile {quiet_ratios[len(quiet_ratios) // 10]:.3f} to "
                     f"{quiet_ratios[len(quiet_ratios) * 9 // 10]:.3f}")
    counts = defaultdict(int)
    for instance in role:
        counts[(role[instance], netlist.cells[instance])] += 1
    return rows, members, signoff_mw, notes, details, counts, len(registers)


ORDER = ["tap macro", "queue macros", "other macros", "clock ports to gates", "clock gates to sinks",
         "register clock pins", "register data", "logic", "hold buffers", "port buffers", "control trees",
         "tie cells", "filler", "leakage"]


def ordered(rows):
    def key(label):
        for number, prefix in enumerate(ORDER):
            if label.startswith(prefix):
                if prefix == "logic":
                    unit = label.split(" ", 1)[1]
                    return (number, UNITS.index(unit) if unit in UNITS else len(UNITS), label)
                return (number, 0, label)
        return (len(ORDER), 0, label)
    return sorted(rows, key=key)


def print_table(rows, members, signoff_mw, title, rst):
    total_mw = sum(rows.values()) * 1e3
    lines = [(label, members[label], rows[label] * 1e3, rows[label] * 1e3 / total_mw * 100.0)
             for label in ordered(rows)]
    if rst:
        print(f".. list-table:: {title}")
        print("   :header-rows: 1")
        print()
        print("   * - Part\n     - Cells\n     - mW\n     - Share (%)")
        for label, count, value, share in lines:
            print(f"   * - {label}\n     - {count}\n     - {value:.3f}\n     - {share:.1f}")
        print(f"   * - total\n     -\n     - {total_mw:.3f}\n     - 100.0")
        print(f"   * - sign-off power_mw\n     -\n     - {signoff_mw:.3f}\n     -")
    else:
        print(title)
        width = max(len(label) for label, _, _, _ in lines) + 2
        print(f"  {'part':<{width}} {'cells':>7} {'mW':>9} {'%':>6}")
        for label, count, value, share in lines:
            print(f"  {label:<{width}} {count:7d} {value:9.3f} {share:6.1f}")
        print(f"  {'total':<{width}} {'':7} {total_mw:9.3f}")
        print(f"  {'sign-off power_mw':<{width}} {'':7} {signoff_mw:9.3f}")
    return total_mw


def main():
    parser = argparse.ArgumentParser(description="Breaks a sign-off power figure down by part of the block.")
    parser.add_argument("--power", required=True, help="the sign-off power folder (instances.tsv, power.tcl, clocks.log)")
    parser.add_argument("--activity", help="activity.tcl; default: the power folder's sibling activity")
    parser.add_argument("--netlist", help="the final netlist; default: the power folder's sibling layout/final.v")
    parser.add_argument("--report", help="report.json; default: beside the power folder")
    parser.add_argument("--clock-slew", type=float, default=0.05,
                        help="input slew in ns at which the register clock pin tables are read (default 0.05)")
    parser.add_argument("--title", default=None)
    parser.add_argument("--rst", action="store_true", help="print an RST list-table")
    parser.add_argument("--macro-detail", action="store_true", help="print each tap macro pin's conditions")
    parser.add_argument("--clock-cells", action="store_true", help="print the cells of each clock part")
    arguments = parser.parse_args()
    base = os.path.dirname(os.path.abspath(arguments.power))
    arguments.activity = arguments.activity or os.path.join(base, "activity", "activity.tcl")
    arguments.netlist = arguments.netlist or os.path.join(base, "layout", "final.v")

    try:
        rows, members, signoff_mw, notes, details, counts, register_count = breakdown(arguments)
    except (Failure, OSError) as problem:
        print(f"power_breakdown: FAIL: {problem}", file=sys.stderr)
        return 1
    title = arguments.title or f"power of {base}"
    total_mw = print_table(rows, members, signoff_mw, title, arguments.rst)
    print()
    print(f"leakage is taken out of every other row; {register_count} registers (flip-flops and latches), "
          f"clock pin tables read at {arguments.clock_slew} ns")
    for note in notes:
        print(note)
    if arguments.clock_cells:
        for (part, cell), count in sorted(counts.items()):
            print(f"clock {part}: {count} {cell}")
    if arguments.macro_detail:
        for instance, detail in details:
            groups = defaultdict(float)
            for pin, when, energies, probability, toggles, watts in detail:
                if pin.endswith("_CLK"):
                    if watts > 0.0:
                        print(f"{instance} {pin} when {' '.join(when.split())}: {energies[0] + energies[1]:.4f} pJ "
                              f"a cycle, probability {probability:.4f}, {toggles / 2e6:.3f} MHz, {watts * 1e3:.4f} mW")
                else:
                    groups[re.sub(r"\[\d+\]$", "", pin)] += watts
            print(f"{instance} other pins: " + ", ".join(f"{pin} {watts * 1e3:.4f}" for pin, watts in
                                                            sorted(groups.items()) if watts > 0.0) + " mW")
    error = abs(total_mw - signoff_mw) / signoff_mw
    if error > TOLERANCE:
        print(f"power_breakdown: FAIL: the rows add up to {total_mw:.4f} mW, sign-off gives {signoff_mw:.4f} mW "
              f"({error * 100:.3f} %)", file=sys.stderr)
        return 1
    print(f"rows add up to {total_mw:.4f} mW, sign-off power_mw {signoff_mw:.4f} mW ({error * 100:.4f} % apart)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
